`timescale 1ns/1ps

module scan_shift_tb;

  localparam real CLK_PERIOD_NS = 40.0;
  localparam int CHAINS = 8;
  localparam int COMPARED_BITS = 256;

  logic clk = 1'b0;
  logic [9:0] adc_data = '0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;

  wire dec_clk;
  wire dec_valid;
  wire dec_sof;
  wire [9:0] dec_data;
  wire [1:0] dec_csi;
  wire spi_miso;
  wire irq;
  wire bist_done;
  wire bist_fail;

  pnie_chip dut (
    .adc_clk(1'b0),
    .adc_valid(1'b0),
    .adc_data(adc_data),
    .clk(clk),
    .rst_n(rst_n),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_start(1'b0),
    .dec_clk(dec_clk),
    .dec_valid(dec_valid),
    .dec_sof(dec_sof),
    .dec_data(dec_data),
    .dec_csi(dec_csi),
    .spi_miso(spi_miso),
    .irq(irq),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // chain lengths and output polarity from the netlist
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][$];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int polarity;
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("no length given for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      polarity = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), polarity));
      inverted[chain] = polarity != 0;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // shift: apply at the falling edge, judge the output just before it
    for (int cycle = 0; cycle < longest + COMPARED_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shifted;
        shifted = cycle - length[chain];
        if (shifted >= 0 && shifted < COMPARED_BITS) begin
          if ($isunknown(dec_data[chain]))
            unknown[chain]++;
          else if (dec_data[chain] !== (pattern[chain][shifted] ^ inverted[chain]))
            wrong[chain]++;
        end
        pattern[chain].push_back(bit'($urandom_range(1)));
        adc_data[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      if (wrong[chain] != 0 || unknown[chain] != 0)
        $display("chain %0d (%0d flops): %0d of %0d bits wrong, %0d unknown", chain, length[chain], wrong[chain],
                 COMPARED_BITS, unknown[chain]);
    if (wrong.sum() == 0 && unknown.sum() == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
