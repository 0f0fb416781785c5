* capacitance of the decap cells between VDD and VSS at 1.2 V, typical corner
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

x_decap_8 vdd_8 0 sg13g2_decap_8
x_decap_4 vdd_4 0 sg13g2_decap_4
v_decap_8 vdd_8 0 dc 1.2 ac 1
v_decap_4 vdd_4 0 dc 1.2 ac 1

.control
ac lin 1 1e6 1e6
let sg13g2_decap_8 = -imag(i(v_decap_8)) / (2 * pi * 1e6)
let sg13g2_decap_4 = -imag(i(v_decap_4)) / (2 * pi * 1e6)
print sg13g2_decap_8 sg13g2_decap_4
.endc
.end
