`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;
  logic adc_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic bist_start = 1'b0;
  logic adc_valid = 1'b0;
  logic spi_mosi = 1'b0;
  logic [9:0] adc_data = '0;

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
    .adc_clk(adc_clk),
    .adc_valid(adc_valid),
    .adc_data(adc_data),
    .clk(clk),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_start(bist_start),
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

  // tester cycle, chain order, polarity and pin references, from the chain file
  `include "scan_capture_refs.svh"

  // D is sampled 0.1 ns before the capture edge
  localparam real SAMPLE_NS = CLOCK_RISE_NS - 0.1;

  localparam string OUTPUT_NAMES [19] = '{"dec_data[0]", "dec_data[1]", "dec_data[2]", "dec_data[3]", "dec_data[4]",
      "dec_data[5]", "dec_data[6]", "dec_data[7]", "dec_data[8]", "dec_data[9]", "dec_csi[0]", "dec_csi[1]", "dec_clk",
      "dec_valid", "dec_sof", "spi_miso", "irq", "bist_done", "bist_fail"};

  int patterns = 4;
  int seed = 1;
  bit capture_scan_en = 1'b0;

  logic [LONGEST-1:0] loaded [CHAINS];
  logic [LONGEST-1:0] captured [CHAINS];
  logic [LONGEST-1:0] expected [CHAINS];
  logic [LONGEST-1:0] held [CHAINS];
  logic [7:0] strobed;
  logic [18:0] outputs;
  int unknown_outputs [19];

  int compared_bits = 0;
  int changed_bits = 0;
  int unknown_captures = 0;
  int wrong_bits = 0;
  int unknown_bits = 0;
  int load_errors = 0;
  int unexpected_unknown = 0;
  int clear_errors = 0;
  int enable_errors = 0;
  int reported = 0;

  function automatic void report(string text);
    if (reported < 40)
      $display("%s", text);
    reported++;
  endfunction

  // one tester cycle, with the inputs set by the caller at its start
  task automatic tester_cycle(bit pulse, bit sample);
    #(CLOCK_FALL_NS);
    if (pulse)
      clk = 1'b0;
    #(STROBE_NS - CLOCK_FALL_NS);
    strobed = dec_data[7:0];
    outputs = {bist_fail, bist_done, irq, spi_miso, dec_sof, dec_valid, dec_clk, dec_csi, dec_data};
    #(SAMPLE_NS - STROBE_NS);
    if (sample)
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain] = flop_d[chain];
        held[chain] = flop_q[chain];
        for (int index = 0; index < LENGTH[chain]; index++) begin
          if (flop_clear[chain][index] !== 1'b1) begin
            clear_errors++;
            report($sformatf("clear of %s is %b at the capture edge", flop_name[chain][index], flop_clear[chain][index]));
          end
          if (flop_enable[chain][index] !== 1'b0) begin
            enable_errors++;
            report($sformatf("scan enable of %s is %b at the capture edge", flop_name[chain][index],
                             flop_enable[chain][index]));
          end
        end
      end
    #(CLOCK_RISE_NS - SAMPLE_NS);
    if (pulse)
      clk = 1'b1;
    #(PERIOD_NS - CLOCK_RISE_NS);
  endtask

  task automatic hold_inputs();
    test_mode = 1'b1;
    rst_n = 1'b1;
    adc_clk = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    bist_start = 1'b0;
  endtask

  // load the next pattern while the previous capture leaves
  task automatic load_unload(int pattern, bit unload);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int index = 0; index < LONGEST; index++)
        loaded[chain][index] = bit'($urandom_range(1));
    hold_inputs();
    scan_en = 1'b1;
    adc_valid = 1'b0;
    spi_mosi = 1'b0;
    adc_data[9:8] = 2'b00;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        adc_data[chain] = loaded[chain][LONGEST - 1 - cycle];
      tester_cycle(1'b1, 1'b0);
      if (!unload)
        continue;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = LENGTH[chain] - 1 - cycle;
        if (index < 0)
          continue;
        if (expected[chain][index] === 1'bx)
          continue;
        compared_bits++;
        if ($isunknown(strobed[chain])) begin
          unknown_bits++;
          report($sformatf("pattern %0d chain %0d flop %0d %s: unloaded x, captured %b", pattern - 1, chain, index + 1,
                           flop_name[chain][index], expected[chain][index]));
        end else if (strobed[chain] !== expected[chain][index]) begin
          wrong_bits++;
          report($sformatf("pattern %0d chain %0d flop %0d %s: unloaded %b, captured %b", pattern - 1, chain, index + 1,
                           flop_name[chain][index], strobed[chain], expected[chain][index]));
        end
      end
    end
  endtask

  task automatic capture(int pattern);
    hold_inputs();
    scan_en = capture_scan_en;
    adc_valid = bit'($urandom_range(1));
    spi_mosi = bit'($urandom_range(1));
    adc_data = 10'($urandom_range(1023));
    tester_cycle(1'b1, 1'b1);
    for (int bit_index = 0; bit_index < 19; bit_index++)
      if ($isunknown(outputs[bit_index]))
        unknown_outputs[bit_index]++;

    // the load itself, from the flops' outputs just before the capture edge
    for (int chain = 0; chain < CHAINS; chain++)
      for (int index = 0; index < LENGTH[chain]; index++)
        if (held[chain][index] !== (loaded[chain][index] ^ flop_inverted[chain][index])) begin
          load_errors++;
          report($sformatf("pattern %0d chain %0d flop %0d %s: loaded %b, holds %b", pattern, chain, index + 1,
                           flop_name[chain][index], loaded[chain][index] ^ flop_inverted[chain][index],
                           held[chain][index]));
        end

    // an x at D is listed and not compared, and is a fault unless an SRAM output feeds the flop
    for (int chain = 0; chain < CHAINS; chain++)
      for (int index = 0; index < LENGTH[chain]; index++) begin
        if ($isunknown(captured[chain][index])) begin
          expected[chain][index] = 1'bx;
          unknown_captures++;
          if (flop_macro[chain][index])
            $display("x at D: pattern %0d chain %0d flop %0d %s", pattern, chain, index + 1, flop_name[chain][index]);
          else begin
            unexpected_unknown++;
            report($sformatf("pattern %0d chain %0d flop %0d %s: x at D, and no SRAM output feeds it", pattern, chain,
                             index + 1, flop_name[chain][index]));
          end
        end else begin
          expected[chain][index] = captured[chain][index] ^ flop_inverted[chain][index] ^ OUT_INVERTED[chain];
          if (captured[chain][index] !== held[chain][index])
            changed_bits++;
        end
      end
  endtask

  initial begin
    int flops;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      flops += LENGTH[chain];
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("capture_scan_en=%d", capture_scan_en));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (patterns < 1) begin
      $display("no patterns");
      $display("CAPTURE FAIL");
      $finish;
    end

    // test setup with clk low, then clk high, where it rests between pulses, then rst_n released
    clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    tester_cycle(1'b0, 1'b0);
    clk = 1'b1;
    tester_cycle(1'b0, 1'b0);
    rst_n = 1'b1;
    tester_cycle(1'b0, 1'b0);

    for (int pattern = 0; pattern <= patterns; pattern++) begin
      load_unload(pattern, pattern > 0);
      if (pattern < patterns)
        capture(pattern);
    end

    $display("%0d patterns, %0d chain flops: %0d bits compared, %0d captures with x at D, %0d wrong, %0d unloaded x",
             patterns, flops, compared_bits, unknown_captures, wrong_bits, unknown_bits);
    $display("%0d captured bits differ from the bit loaded into their flop", changed_bits);
    for (int bit_index = 0; bit_index < 19; bit_index++)
      if (unknown_outputs[bit_index] > 0)
        $display("output %s unknown at %0d capture strobes", OUTPUT_NAMES[bit_index], unknown_outputs[bit_index]);
    $display("%0d of 19 outputs unknown at a capture strobe", unknown_outputs.sum() with (int'(item > 0)));
    $display("%0d load errors, %0d unexpected x at D, %0d clears and %0d scan enables wrong at the capture edge",
             load_errors, unexpected_unknown, clear_errors, enable_errors);
    if (compared_bits > 0 && wrong_bits == 0 && unknown_bits == 0 && load_errors == 0 && unexpected_unknown == 0
        && clear_errors == 0 && enable_errors == 0 && unknown_outputs.sum() == 0)
      $display("CAPTURE PASS");
    else
      $display("CAPTURE FAIL");
    $finish;
  end

endmodule
