# pieces of the substrate that the kit's deck derives in deep mode, where the chip area is
# the extent of every cell, against the top cell's extent alone
source($input, $topcell || "pnie_chip")
deep

start = Time.now
nwell = polygons(31, 0)
pactiv = polygons(1, 0).join(polygons(1, 22)) & polygons(14, 0)
puts "pwell: nwell #{nwell.count} flat, #{nwell.hier_count} in the hierarchy (#{(Time.now - start).round(1)} s)"

[["every cell", extent("*")], ["top cell", extent]].each do |label, chip|
  start = Time.now
  pwell = chip - nwell
  puts "pwell: #{label}: pwell #{pwell.count} flat, #{pwell.hier_count} in the hierarchy (#{(Time.now - start).round(1)} s)"
  start = Time.now
  ptap = pactiv & pwell
  puts "pwell: #{label}: pactiv and pwell #{ptap.count} flat, #{ptap.hier_count} in the hierarchy (#{(Time.now - start).round(1)} s)"
end
