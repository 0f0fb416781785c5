`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 8.547;
  localparam real ADC_PERIOD_NS = 132.275;
  localparam real SPI_PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 2000;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic adc_valid = 1'b0;
  logic [9:0] adc_data = '0;
  logic rst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_start = 1'b0;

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

  // free-running clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #37.0;
    forever #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  end

  // unknown outputs, first time of each
  localparam int OUTPUTS = 9;
  string output_names [OUTPUTS] = '{"dec_clk", "dec_valid", "dec_sof", "dec_data", "dec_csi", "spi_miso", "irq",
                                    "bist_done", "bist_fail"};
  realtime first_unknown [OUTPUTS];
  bit judging = 1'b0;
  int unknown_count = 0;

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(bist_fail), $isunknown(bist_done), $isunknown(irq), $isunknown(spi_miso), $isunknown(dec_csi),
            $isunknown(dec_data), $isunknown(dec_sof), $isunknown(dec_valid), $isunknown(dec_clk)};
  endfunction

  always @(clk) begin
    if (judging) begin
      logic [OUTPUTS-1:0] unknown;
      unknown = unknown_outputs();
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index] && first_unknown[index] == 0) begin
          first_unknown[index] = $realtime;
          unknown_count++;
        end
      end
    end
  end

  // spi mode 0 read, data sampled just before rising edges 17 to 32
  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [15:0] command;
    command = {1'b1, address, 8'h00};
    spi_cs_n = 1'b0;
    #(SPI_PERIOD_NS / 2.0);
    for (int edge_index = 1; edge_index <= 32; edge_index++) begin
      spi_mosi = edge_index <= 16 ? command[16 - edge_index] : 1'b0;
      #(SPI_PERIOD_NS / 2.0 - 0.5);
      if (edge_index >= 17)
        data[32 - edge_index] = spi_miso;
      #0.5;
      spi_sclk = 1'b1;
      #(SPI_PERIOD_NS / 2.0);
      spi_sclk = 1'b0;
    end
    #(SPI_PERIOD_NS / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100.0;
  endtask

  logic [15:0] id_value;
  logic [15:0] status_value;

  initial begin
    foreach (first_unknown[index])
      first_unknown[index] = 0;

    // reset with clocks running, from an unknown start
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    judging = 1'b1;
    repeat (RESET_CYCLES - 4) @(negedge clk);
    rst_n = 1'b1;

    // idle, then register reads
    repeat (RUN_CYCLES / 2) @(negedge clk);
    spi_read(7'h00, id_value);
    spi_read(7'h0a, status_value);
    repeat (RUN_CYCLES / 2) @(negedge clk);

    foreach (first_unknown[index])
      if (first_unknown[index] != 0)
        $display("%s unknown from %0.3f ns", output_names[index], first_unknown[index]);
    if (id_value !== 16'h5049)
      $display("ID read as %h, expected 5049", id_value);
    if ($isunknown(status_value))
      $display("STATUS read as %h", status_value);

    if (unknown_count == 0 && id_value === 16'h5049 && !$isunknown(status_value))
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL");
    $finish;
  end

endmodule
