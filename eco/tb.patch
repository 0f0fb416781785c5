--- a/tb/pnie_reset_watch.sv
+++ b/tb/pnie_reset_watch.sv
@@ -0,0 +1,181 @@
+`timescale 1ns/1ps
+
+// totals of the watches, printed once at the end
+package pnie_tb_resets;
+  int faults = 0;
+  int handovers = 0;
+  int releases = 0;
+  int memory_edges = 0;
+
+  function automatic void fault(string message);
+    faults++;
+    if (faults <= 20)
+      $display("ERROR %0.3f ns: reset watch: %s", $realtime, message);
+  endfunction
+endpackage
+
+// the corner report times dp_run through the decoder bus clears with a multicycle of two, because dp_run
+// changes only at the clk edge where div_count is 3 (clk_div4 falls). Each clk edge is judged from the
+// values before it (at the falling edge ahead of it) and after it (at the next falling edge).
+module pnie_reset_watch (
+  input wire       clk,
+  input wire       rst_n,
+  input wire       adc_clk,
+  input wire       dp_run,
+  input wire [1:0] div_count,
+  input wire [3:0] write_ptr,
+  input wire [3:0] read_ptr,
+  input wire       dp_reset_bit,
+  input wire       bist_running
+);
+  logic run_before;
+  logic [1:0] count_before;
+  bit armed = 1'b0;
+  int edges = 0;
+  int changes [4] = '{default: 0};
+
+  always @(negedge clk) begin
+    if (rst_n !== 1'b1)
+      armed = 1'b0;
+    else if (armed) begin
+      edges++;
+      if ($isunknown({dp_run, div_count}))
+        pnie_tb_resets::fault($sformatf("dp_run %b, div_count %b", dp_run, div_count));
+      else if (dp_run !== run_before) begin
+        changes[count_before]++;
+        if (count_before !== 2'd3)
+          pnie_tb_resets::fault($sformatf("dp_run changed to %b at the clk edge where div_count was %0d", dp_run,
+                                          count_before));
+      end
+    end else
+      armed = 1'b1;
+    run_before = dp_run;
+    count_before = div_count;
+  end
+
+  // samples that arrive while the datapath is held (CONTROL[1] or BIST running, as the register file
+  // shows them) are discarded: no sample that arrived before a hold ended leaves the FIFO after it. A
+  // FIFO entry's arrival is the adc_clk edge that completed its sample.
+  real arrival_ns [8] = '{default: 0.0};
+  real adc_rise_ns = 0.0;
+  real hold_end_ns = -1.0;
+  logic [3:0] write_before = '0;
+  logic [3:0] read_before = '0;
+  logic hold_before = 1'b0;
+  int holds = 0;
+  int pops_after_hold = 0;
+  bit first_pop_pending = 1'b0;
+
+  // the write pointer moves at the rising edge, and the core clock reads the entry some cycles later
+  always @(posedge adc_clk) begin
+    adc_rise_ns = $realtime;
+    #(4.0);
+    if (write_ptr === write_before + 4'd1)
+      arrival_ns[write_before[2:0]] = adc_rise_ns;
+    write_before = write_ptr;
+  end
+
+  always @(negedge clk) begin
+    if (rst_n === 1'b1 && hold_before === 1'b1 && (dp_reset_bit | bist_running) === 1'b0) begin
+      hold_end_ns = $realtime;
+      holds++;
+      first_pop_pending = 1'b1;
+    end
+    if (rst_n === 1'b1 && (dp_reset_bit | bist_running) === 1'b0 && read_ptr === read_before + 4'd1 &&
+        hold_end_ns >= 0.0) begin
+      if (first_pop_pending)
+        pops_after_hold++;
+      first_pop_pending = 1'b0;
+      if (arrival_ns[read_before[2:0]] <= hold_end_ns)
+        pnie_tb_resets::fault($sformatf("a sample that arrived at %0.3f ns left the FIFO after the hold ended at %0.3f ns",
+                                        arrival_ns[read_before[2:0]], hold_end_ns));
+    end
+    read_before = read_ptr;
+    hold_before = dp_reset_bit | bist_running;
+  end
+
+  final begin
+    if (edges == 0)
+      pnie_tb_resets::fault("no clk edge was judged");
+    $display("reset watch: %0d clk edges, dp_run changed %0d times, where div_count was 0/1/2/3: %0d/%0d/%0d/%0d",
+             edges, changes[0] + changes[1] + changes[2] + changes[3], changes[0], changes[1], changes[2], changes[3]);
+    $display("reset watch: %0d holds ended, %0d first samples after them arrived after the hold", holds,
+             pops_after_hold);
+    $display("reset watch: %0d memory handovers to BIST and %0d back, %0d memory clock edges", pnie_tb_resets::handovers,
+             pnie_tb_resets::releases, pnie_tb_resets::memory_edges);
+    if (pnie_tb_resets::faults > 0)
+      $display("ERROR reset watch: %0d faults", pnie_tb_resets::faults);
+  end
+endmodule
+
+// the macro allows no access in the cycle before or after A_BIST_EN changes, so A_MEN must be low at
+// the two clock edges before A_BIST_EN rises, while it is high, and at the two edges after it falls.
+// each edge is judged from the values at the falling edge ahead of it.
+module pnie_memory_watch (
+  input wire A_CLK,
+  input wire A_MEN,
+  input wire A_BIST_EN
+);
+  int men_low = 0;
+  int after_fall = 0;
+  logic bist_before = 1'b0;
+
+  always @(negedge A_CLK) begin
+    pnie_tb_resets::memory_edges++;
+    if (A_BIST_EN === 1'b1 && bist_before !== 1'b1) begin
+      pnie_tb_resets::handovers++;
+      if (men_low < 2 || A_MEN !== 1'b0)
+        pnie_tb_resets::fault($sformatf("%m: A_BIST_EN rises after %0d edges with A_MEN low, A_MEN %b", men_low,
+                                        A_MEN));
+    end else if (A_BIST_EN === 1'b1 && A_MEN !== 1'b0)
+      pnie_tb_resets::fault($sformatf("%m: A_MEN %b while A_BIST_EN is high", A_MEN));
+    if (A_BIST_EN === 1'b0 && bist_before === 1'b1) begin
+      pnie_tb_resets::releases++;
+      after_fall = 2;
+    end
+    if (after_fall > 0) begin
+      if (A_MEN !== 1'b0)
+        pnie_tb_resets::fault($sformatf("%m: A_MEN %b %0d edges after A_BIST_EN fell", A_MEN, 3 - after_fall));
+      after_fall--;
+    end
+    if (A_MEN === 1'b0 && A_BIST_EN === 1'b0)
+      men_low++;
+    else
+      men_low = 0;
+    bist_before = A_BIST_EN;
+  end
+endmodule
+
+// a flat netlist keeps the RTL's register names with / between the levels
+`ifdef RESET_WATCH_NETLIST
+bind pnie_chip pnie_reset_watch u_reset_watch (
+  .clk(clk),
+  .rst_n(rst_n),
+  .adc_clk(adc_clk),
+  .dp_run(\u_core/u_clock_reset/dp_run ),
+  .div_count({\u_core/u_clock_reset/div_count[1] , \u_core/u_clock_reset/div_count[0] }),
+  .write_ptr({\u_core/u_sample_if/write_ptr[3] , \u_core/u_sample_if/write_ptr[2] ,
+              \u_core/u_sample_if/write_ptr[1] , \u_core/u_sample_if/write_ptr[0] }),
+  .read_ptr({\u_core/u_sample_if/read_ptr[3] , \u_core/u_sample_if/read_ptr[2] ,
+             \u_core/u_sample_if/read_ptr[1] , \u_core/u_sample_if/read_ptr[0] }),
+  .dp_reset_bit(\u_core/u_spi_regs/control[1] ),
+  .bist_running(\u_core/u_bist/bist_running )
+);
+`else
+bind pnie_chip pnie_reset_watch u_reset_watch (
+  .clk(clk),
+  .rst_n(rst_n),
+  .adc_clk(adc_clk),
+  .dp_run(u_core.u_clock_reset.dp_run),
+  .div_count(u_core.u_clock_reset.div_count),
+  .write_ptr(u_core.u_sample_if.write_ptr),
+  .read_ptr(u_core.u_sample_if.read_ptr),
+  .dp_reset_bit(u_core.u_spi_regs.dp_reset_bit),
+  .bist_running(u_core.u_bist.bist_running)
+);
+`endif
+
+bind RM_IHPSG13_1P_512x64_c2_bm_bist pnie_memory_watch u_memory_watch (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_BIST_EN(A_BIST_EN));
+bind RM_IHPSG13_1P_256x64_c2_bm_bist pnie_memory_watch u_memory_watch (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_BIST_EN(A_BIST_EN));
+bind RM_IHPSG13_1P_256x32_c2_bm_bist pnie_memory_watch u_memory_watch (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_BIST_EN(A_BIST_EN));
+bind RM_IHPSG13_1P_256x16_c2_bm_bist pnie_memory_watch u_memory_watch (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_BIST_EN(A_BIST_EN));
--- a/tb/pnie_tb.sv
+++ b/tb/pnie_tb.sv
@@ -17,6 +17,11 @@
   localparam int SCAN_CYCLES = 4096;
   localparam int SETTLE_CYCLES = 8000;
   localparam int GATE_WINDOW_CYCLES = 2000;
+  localparam int STOP_PHASES = 4;
+  localparam int BODY_WAIT_CYCLES = 220000;
+  localparam int LOCK_CHECK_LINES = 1200;
+  localparam int WINDOW_LEAD_LINES = 32;
+  localparam int WINDOW_TAIL_LINES = 16;
 
   localparam real ADC_HIGH_NS = 66.137;
   localparam real ADC_LOW_NS = 66.138;
@@ -24,6 +29,8 @@
   localparam real SPI_HALF_NS = 25.0;
   localparam real SPI_GAP_NS = 100.0;
   localparam real PULSE_NS = 1000.0;
+  localparam real SPI_LAST_RISE_NS = SPI_HALF_NS + 23 * 2 * SPI_HALF_NS;
+  localparam real DEC_SETUP_NS = 8.5;
 
   localparam logic [6:0] REG_ID = 7'h00;
   localparam logic [6:0] REG_CONTROL = 7'h01;
@@ -48,6 +55,10 @@
   localparam int CS_AT_FALL = 1;
   localparam int CS_AFTER_RISE = 2;
 
+  localparam int STOP_DATAPATH = 0;
+  localparam int STOP_BIST_PAD = 1;
+  localparam int STOP_BIST_SPI = 2;
+
   // pads
   logic adc_clk = 1'b0;
   logic adc_valid = 1'b0;
@@ -103,6 +114,8 @@
   real timeout_ns = 0.0;
   int error_count = 0;
   bit run_finished = 1'b0;
+  bit delay_mode = 1'b0;
+  bit stops_only = 1'b0;
   int clk_count = 0;
 
   // case data
@@ -119,6 +132,9 @@
   int line_done_cycle [0:MAX_LINES-1];
   int line_total = 0;
   int last_valid_line = 0;
+  int gap_starts [$];
+  int gap_ends [$];
+  int check_lines [$];
   int expect_frames = 0;
   int config_total = 0;
   int event_total = 0;
@@ -139,6 +155,13 @@
   // spi bus
   bit spi_owned = 1'b0;
   int spi_transfers = 0;
+  logic [31:0] spi_word = '0;
+  int spi_length = 0;
+  int spi_stop_after = 0;
+  int spi_cs_style = 0;
+  logic [15:0] spi_read_data = '0;
+  event spi_request;
+  event spi_done;
 
   // event bookkeeping
   int stop_epoch = 0;
@@ -154,6 +177,25 @@
   bit irq_quiet = 1'b0;
   bit test_pins = 1'b0;
 
+  // lock-loss interrupt windows
+  bit window_locked = 1'b0;
+  bit window_closing = 1'b0;
+  string window_what;
+  int window_checks = 0;
+  event window_request;
+  event window_answer;
+
+  // datapath holds and stops of a body
+  bit hold_write = 1'b0;
+  bit hold_armed = 1'b0;
+  real hold_from_ns = 0.0;
+  int hold_periods = 0;
+  int hold_checks = 0;
+  int replay_frame = -1;
+  int prefix_checks = 0;
+  int stops_done = 0;
+  bit [STOP_PHASES-1:0] stop_phases = '0;
+
   // decoder bus monitor
   int reset_high_cycles = 0;
   int reset_low_cycles = 0;
@@ -187,6 +229,18 @@
   real dec_rise_ns = 0.0;
   int dec_rises = 0;
   real dec_first_rise_ns = 0.0;
+  real half_start_ns = 0.0;
+  real period_start_ns = 0.0;
+
+  // decoder bus at the pins in delay mode: the value before the last change and when it settled
+  logic [13:0] pin_bus = '0;
+  logic [13:0] pin_bus_before = '0;
+  real pin_change_ns = -1.0;
+  real pin_settled_ns = -1.0;
+  real pin_edge_ns = -1.0;
+  int pin_edges_checked = 0;
+  real clk_rise_ns = 0.0;
+  real pin_delay_ns = -1.0;
 
 `ifdef GATE_WATCH
   // clock gate window
@@ -201,6 +255,16 @@
     run_finished = 1'b1;
     if (idle_data_samples > 0)
       fail($sformatf("%0d samples in all between bodies had dec_data or dec_csi not 0", idle_data_samples));
+    if (delay_mode && pin_edges_checked == 0)
+      fail("delay mode: no dec_clk edge was checked against the 8.5 ns before it");
+    else if (delay_mode && pin_delay_ns <= 0.0)
+      fail("delay mode: dec_clk rises with clk, so the design carries no delays");
+    else if (delay_mode)
+      note($sformatf("delay mode: decoder bus stable %0.1f ns before %0d dec_clk edges, dec_clk %0.3f ns after clk",
+                     DEC_SETUP_NS, pin_edges_checked, pin_delay_ns));
+    if (window_checks > 0 || hold_checks > 0)
+      note($sformatf("%0d lock-loss interrupt windows, %0d datapath holds with dec_valid low from the next period",
+                     window_checks, hold_checks));
     $display("FIGURE cycles %0d", clk_count);
     $display("%0d errors, %0d frames out, %0d aborted, %0d SPI transfers", error_count, frames_complete,
              frames_aborted, spi_transfers);
@@ -346,6 +410,15 @@
         last_valid_line = line_total;
       line_total++;
     end
+
+    // stretches of adc_valid low between valid lines: the first sample after each ends the lock
+    gap_starts.delete();
+    gap_ends.delete();
+    for (index = 1; index <= last_valid_line; index++)
+      if (adc_lines[index][20] !== 1'b1 && adc_lines[index-1][20] === 1'b1)
+        gap_starts.push_back(index);
+      else if (adc_lines[index][20] === 1'b1 && adc_lines[index-1][20] !== 1'b1)
+        gap_ends.push_back(index);
     event_total = 0;
     while (event_total < MAX_EVENTS && event_words[event_total] !== 32'hffffffff)
       event_total++;
@@ -360,6 +433,7 @@
       index++;
     if (index != expect_frames)
       fail($sformatf("frames.hex lists %0d frames, expect.hex holds %0d", index, expect_frames));
+    find_lock_checks();
     if (lost_words[0] === 32'hffffffff) begin
       fail("lost.hex holds no count");
       expected_lost = 0;
@@ -388,6 +462,43 @@
     return 1'b1;
   endfunction
 
+  // a frame that the case does not send, though its next header arrived with no event or stretch of
+  // adc_valid low since the frame before, was lost at its lock check, which ends the lock.
+  function automatic void find_lock_checks();
+    int frame;
+    int index;
+    int ready;
+    int toggles;
+    bit quiet;
+    check_lines.delete();
+    for (frame = 0; frame < expect_frames; frame++) begin
+      toggles = 0;
+      for (index = 0; index < event_total; index++)
+        if (event_words[index][7:0] == 8'h05 && event_words[index][31:8] < frame_lines[frame])
+          toggles++;
+      ready = frame_lines[frame] + (((config_mode() ^ toggles[0]) == 1'b1) ? 4725 : 4200);
+      if ((frame + 1 < expect_frames && frame_lines[frame + 1] == ready) || ready + LOCK_CHECK_LINES > last_valid_line)
+        continue;
+      quiet = 1'b1;
+      for (index = 0; index < event_total; index++)
+        if (event_words[index][31:8] > frame_lines[frame] && event_words[index][31:8] <= ready + LOCK_CHECK_LINES)
+          quiet = 1'b0;
+      for (index = frame_lines[frame]; index <= ready + LOCK_CHECK_LINES; index++)
+        if (adc_lines[index][20] !== 1'b1)
+          quiet = 1'b0;
+      if (quiet)
+        check_lines.push_back(ready);
+    end
+  endfunction
+
+  function automatic logic config_mode();
+    int index;
+    for (index = 0; index < config_total; index++)
+      if (config_words[index][22:16] == REG_CONTROL)
+        return config_words[index][0];
+    return 1'b0;
+  endfunction
+
   // clocks
   task automatic run_clock();
     int period_ps;
@@ -404,8 +515,10 @@
     end
   endtask
 
-  always @(posedge clk)
+  always @(posedge clk) begin
     clk_count++;
+    clk_rise_ns = $realtime;
+  end
 
   function automatic real adc_period_ns(int period);
     return adc_first_rise_ns + period * ADC_PERIOD_NS;
@@ -488,41 +601,61 @@
     spi_owned = 1'b0;
   endtask
 
-  // shifts the first stop_after bits of a transfer of length bits, then raises spi_cs_n
+  // shifts the first stop_after bits of a transfer of length bits, then raises spi_cs_n. one process drives
+  // the pins for every transfer, because the simulator copies a task into each caller, and the many
+  // copies of the shift loop doubled the bench's build time
   task automatic spi_shift(input logic [31:0] word, input int length, input int stop_after, input int cs_style,
                            output logic [15:0] read_data);
+    spi_word = word;
+    spi_length = length;
+    spi_stop_after = stop_after;
+    spi_cs_style = cs_style;
+    -> spi_request;
+    @(spi_done);
+    read_data = spi_read_data;
+  endtask
+
+  task automatic run_spi_host();
     int edge_index;
     logic miso_bit;
-    read_data = '0;
-    spi_transfers++;
-    if (x_checks && spi_miso !== 1'b0)
-      fail("spi_miso not low before the transfer");
-    spi_cs_n = 1'b0;
-    spi_mosi = word[length-1];
-    for (edge_index = 1; edge_index <= stop_after; edge_index++) begin
-      #(SPI_HALF_NS - 0.5);
-      miso_bit = spi_miso;
-      if (length == 32 && edge_index > 16)
-        read_data = {read_data[14:0], miso_bit};
-      else if (x_checks && miso_bit !== 1'b0)
-        fail($sformatf("spi_miso %b before rising edge %0d, outside the read data", miso_bit, edge_index));
-      #(0.5);
-      spi_sclk = 1'b1;
-      if (edge_index == stop_after && cs_style == CS_AFTER_RISE) begin
-        #(1.0);
-        spi_cs_n = 1'b1;
-        #(SPI_HALF_NS - 1.0);
-      end else
+    forever begin
+      @(spi_request);
+      spi_read_data = '0;
+      spi_transfers++;
+      if (x_checks && spi_miso !== 1'b0)
+        fail("spi_miso not low before the transfer");
+      spi_cs_n = 1'b0;
+      spi_mosi = spi_word[spi_length-1];
+      for (edge_index = 1; edge_index <= spi_stop_after; edge_index++) begin
+        #(SPI_HALF_NS - 0.5);
+        miso_bit = spi_miso;
+        if (spi_length == 32 && edge_index > 16)
+          spi_read_data = {spi_read_data[14:0], miso_bit};
+        else if (x_checks && miso_bit !== 1'b0)
+          fail($sformatf("spi_miso %b before rising edge %0d, outside the read data", miso_bit, edge_index));
+        #(0.5);
+        spi_sclk = 1'b1;
+        if (edge_index == spi_length && hold_write) begin
+          hold_write = 1'b0;
+          arm_hold_check();
+        end
+        if (edge_index == spi_stop_after && spi_cs_style == CS_AFTER_RISE) begin
+          #(1.0);
+          spi_cs_n = 1'b1;
+          #(SPI_HALF_NS - 1.0);
+        end else
+          #(SPI_HALF_NS);
+        spi_sclk = 1'b0;
+        if (edge_index < spi_length)
+          spi_mosi = spi_word[spi_length-1-edge_index];
+      end
+      if (spi_cs_style == CS_LATE)
         #(SPI_HALF_NS);
-      spi_sclk = 1'b0;
-      if (edge_index < length)
-        spi_mosi = word[length-1-edge_index];
+      spi_cs_n = 1'b1;
+      spi_mosi = 1'b0;
+      #(SPI_GAP_NS);
+      -> spi_done;
     end
-    if (cs_style == CS_LATE)
-      #(SPI_HALF_NS);
-    spi_cs_n = 1'b1;
-    spi_mosi = 1'b0;
-    #(SPI_GAP_NS);
   endtask
 
   task automatic spi_write_raw(logic [6:0] address, logic [15:0] data, int cs_style);
@@ -558,10 +691,12 @@
                      value, mask));
   endtask
 
+  // only the lock-loss interrupt is enabled, so irq shows IRQ_STATUS bit 2 alone
   task automatic configure_raw();
     int index;
     for (index = 0; index < config_total; index++)
       spi_write_raw(config_words[index][22:16], config_words[index][15:0], CS_LATE);
+    spi_write_raw(REG_IRQ_ENABLE, 16'h0004, CS_LATE);
   endtask
 
   task automatic reset_shadows();
@@ -638,10 +773,52 @@
       if (dec_sof === 1'b1 && previous_sof !== 1'b1)
         sof_seen_cycle = clk_count;
       previous_sof = dec_sof;
-      monitor_step(dec_clk, {dec_valid, dec_sof, dec_csi, dec_data});
+      if (!delay_mode)
+        monitor_step(dec_clk, {dec_valid, dec_sof, dec_csi, dec_data});
     end
   end
 
+  // with delays the pins change some ns after each dec_clk edge, so the bus is judged at the pins: it must
+  // have settled DEC_SETUP_NS before each edge, and the value before the edge is what the FPGA captures.
+  always @(dec_valid or dec_sof or dec_csi or dec_data) begin
+    if ($realtime != pin_change_ns) begin
+      pin_bus_before = pin_bus;
+      pin_settled_ns = pin_change_ns;
+    end
+    pin_bus = {dec_valid, dec_sof, dec_csi, dec_data};
+    pin_change_ns = $realtime;
+  end
+
+  always @(dec_clk)
+    if (delay_mode)
+      pin_edge();
+
+  function automatic void pin_edge();
+    logic [13:0] captured;
+    real settled_ns;
+    if (!divider_checks || test_pins || $isunknown(dec_clk))
+      return;
+    if (!tracking) begin
+      tracking = 1'b1;
+      first_half_ready = 1'b0;
+      pin_edge_ns = $realtime;
+      return;
+    end
+    if (pin_change_ns == $realtime) begin
+      captured = pin_bus_before;
+      settled_ns = pin_settled_ns;
+    end else begin
+      captured = pin_bus;
+      settled_ns = pin_change_ns;
+    end
+    pin_edges_checked++;
+    if ($realtime - settled_ns < DEC_SETUP_NS)
+      fail($sformatf("decoder bus changed %0.3f ns before the %s dec_clk edge, at %0.3f ns", $realtime - settled_ns,
+                     dec_clk ? "rising" : "falling", settled_ns));
+    take_half(~dec_clk, captured, pin_edge_ns);
+    pin_edge_ns = $realtime;
+  endfunction
+
   always @(posedge dec_clk) begin
     if (divider_checks && reset_high_cycles >= 24) begin
       if (dec_rises > 0 && (($realtime - dec_rise_ns) > 4.0 * clk_period_ns + 0.01 ||
@@ -650,6 +827,7 @@
       if (dec_rises == 0)
         dec_first_rise_ns = $realtime;
       dec_rises++;
+      pin_delay_ns = $realtime - clk_rise_ns;
     end else
       dec_rises = 0;
     dec_rise_ns = $realtime;
@@ -663,6 +841,7 @@
       half_bus = bus;
       half_whole = 1'b0;
       first_half_ready = 1'b0;
+      half_start_ns = $realtime - clk_period_ns / 2.0;
     end else if (level === half_level) begin
       half_length++;
       if (bus !== half_bus && !stopping)
@@ -671,29 +850,50 @@
       if (half_whole && half_length != 2)
         fail($sformatf("dec_clk at %b for %0d clk periods, expected 2", half_level, half_length));
       if (half_whole)
-        take_half(half_level, half_bus);
+        take_half(half_level, half_bus, half_start_ns);
       half_level = level;
       half_length = 1;
       half_bus = bus;
       half_whole = 1'b1;
+      half_start_ns = $realtime - clk_period_ns / 2.0;
     end
   endfunction
 
-  function automatic void take_half(logic level, logic [13:0] bus);
+  function automatic void take_half(logic level, logic [13:0] bus, real start_ns);
     if (level == 1'b0) begin
       first_half_bus = bus;
       first_half_ready = 1'b1;
+      period_start_ns = start_ns;
     end else if (first_half_ready) begin
       first_half_ready = 1'b0;
-      take_sample(first_half_bus, bus);
+      take_sample(first_half_bus, bus, period_start_ns);
     end
   endfunction
 
-  function automatic void take_sample(logic [13:0] i_half, logic [13:0] q_half);
+  function automatic void arm_hold_check();
+    hold_armed = 1'b1;
+    hold_from_ns = $realtime;
+    hold_periods = 0;
+  endfunction
+
+  // only an rst_n pulse may tear the sample in flight. A datapath reset or BIST start lets the period in
+  // flight end whole, and dec_valid is low from the next period on. The core clock takes the request a few
+  // cycles after its pin or SPI edge, and with delays the pins lag a further period, so the period
+  // judged is the second (third with delays) that begins after that edge.
+  function automatic void take_sample(logic [13:0] i_half, logic [13:0] q_half, real start_ns);
     logic valid;
     logic sof;
     logic [23:0] value;
-    // an asynchronous stop may tear the sample in flight
+    if (hold_armed && start_ns > hold_from_ns) begin
+      hold_periods++;
+      if (hold_periods == (delay_mode ? 3 : 2)) begin
+        hold_armed = 1'b0;
+        hold_checks++;
+        if (i_half[13] !== 1'b0 || q_half[13] !== 1'b0)
+          fail($sformatf("dec_valid high in dec_clk period %0d after the datapath hold requested at %0.3f ns",
+                         hold_periods, hold_from_ns));
+      end
+    end
     if (i_half[13:12] !== q_half[13:12]) begin
       if (stopping && in_frame) begin
         frames_aborted++;
@@ -720,6 +920,8 @@
         if (frame_epoch != stop_epoch) begin
           frames_aborted++;
           note($sformatf("frame %0d stopped by an event after %0d samples", frames_complete, frame_sample));
+          if (replay_frame >= 0)
+            check_prefix();
         end else
           fail($sformatf("frame %0d: dec_valid fell after %0d of %0d samples", frames_complete, frame_sample,
                          FRAME_SAMPLES));
@@ -754,6 +956,27 @@
     end
   endfunction
 
+  // a body stopped in the replayed stream holds the case's frame up to the stop
+  function automatic void check_prefix();
+    int index;
+    int mismatches;
+    mismatches = 0;
+    for (index = 0; index < frame_sample; index++)
+      if (received[index] !== expect_samples[replay_frame * FRAME_SAMPLES + index][23:0]) begin
+        mismatches++;
+        if (mismatches <= 4)
+          fail($sformatf("stopped body sample %0d: expected %s, got %s", index,
+                         sample_text(expect_samples[replay_frame * FRAME_SAMPLES + index][23:0]),
+                         sample_text(received[index])));
+      end
+    if (frame_sample == 0)
+      fail("stopped body held no sample");
+    else if (mismatches == 0) begin
+      prefix_checks++;
+      note($sformatf("the %0d samples before the stop equal frame %0d of the case", frame_sample, replay_frame));
+    end
+  endfunction
+
   function automatic int frame_mismatches(int expected_frame);
     int index;
     int count;
@@ -836,7 +1059,7 @@
   assert property (@(dec_clk) disable iff (!divider_checks || !rst_n || reset_high_cycles < 24 || stopping)
                    dec_clk |-> $stable({dec_valid, dec_sof}))
     else fail("dec_valid or dec_sof changed between the two halves of a sample");
-  assert property (@(negedge clk) disable iff (!x_checks) dec_sof |-> dec_valid)
+  assert property (@(negedge clk) disable iff (!x_checks || delay_mode) dec_sof |-> dec_valid)
     else fail("dec_sof high while dec_valid is low");
   assert property (@(negedge clk) disable iff (!x_checks) spi_cs_n |-> !spi_miso)
     else fail("spi_miso high while spi_cs_n is high");
@@ -867,7 +1090,7 @@
     spi_lock();
     if (bit_index == 1) begin
       stop_epoch++;
-      stop_until_ns = $realtime + 5000.0;
+      hold_write = 1'b1;
     end
     spi_write_raw(REG_CONTROL, control_shadow | (16'h1 << bit_index), CS_LATE);
     if (bit_index == 1) begin
@@ -944,8 +1167,8 @@
   task automatic bist_event();
     int start_cycle;
     stop_epoch++;
-    stop_until_ns = $realtime + 5000.0;
     start_cycle = clk_count;
+    arm_hold_check();
     bist_start = 1'b1;
     fork
       check_bist_run("the bist_start pad", start_cycle);
@@ -956,32 +1179,141 @@
     bist_start = 1'b0;
   endtask
 
+  // each event and each first sample after a stretch of adc_valid low is framed by a lock-loss window. The
+  // chip stays locked through a stretch until its first sample arrives, so an event in a stretch meets a
+  // locked chip, and the stretch's end then meets an acquiring one.
   task automatic play_events();
     int index;
     int line;
+    int stretch;
+    int check;
     logic [7:0] code;
+    string what;
+    stretch = 0;
+    check = 0;
     for (index = 0; index < event_total; index++) begin
       line = {8'h00, event_words[index][31:8]};
       code = event_words[index][7:0];
       pending_event_line = line;
+      windows_before(line, stretch, check);
+
+      case (code)
+        8'h01: what = "datapath reset";
+        8'h02: what = "sample reset";
+        8'h03: what = "rst_n pulse";
+        8'h04: what = "BIST from the pad";
+        8'h05: what = "mode change";
+        default: what = "unknown event";
+      endcase
+      if (code != 8'h03) begin
+        wait_line(line - WINDOW_LEAD_LINES);
+        lock_window_open($sformatf("%s at line %0d", what, line));
+      end
+
       wait_line(line);
       if (adc_periods - 1 - stream_start > line + 16)
         fail($sformatf("event %02h for line %0d started late, at line %0d", code, line,
                        adc_periods - 1 - stream_start));
       note($sformatf("event %02h at line %0d", code, line));
       case (code)
-        8'h01: control_bit_event(line, 1, "datapath reset");
-        8'h02: control_bit_event(line, 2, "sample reset");
+        8'h01: control_bit_event(line, 1, what);
+        8'h02: control_bit_event(line, 2, what);
         8'h03: reset_event(line);
         8'h04: bist_event();
-        8'h05: spi_write(REG_CONTROL, control_shadow ^ 16'h0001);
+        8'h05: begin
+          spi_write(REG_CONTROL, control_shadow ^ 16'h0001);
+          wait_cycles(100);
+        end
         default: fail($sformatf("unknown event code %02h at line %0d", code, line));
       endcase
+      while (bist_checks_running > 0)
+        #(1000.0);
+      if (code != 8'h03)
+        lock_window_close();
+
+      if (stretch < gap_ends.size() && gap_starts[stretch] <= line) begin
+        lock_window_open($sformatf("first sample after the %s, line %0d", what, gap_ends[stretch]));
+        wait_line(gap_ends[stretch] + WINDOW_TAIL_LINES);
+        lock_window_close();
+        stretch++;
+      end
     end
+    windows_before(MAX_LINES, stretch, check);
     pending_event_line = MAX_LINES;
     events_done = 1'b1;
   endtask
 
+  // windows of the stretches and lock checks that come before a line, in their order
+  task automatic windows_before(int line, inout int stretch, inout int check);
+    bit gap_next;
+    bit check_next;
+    forever begin
+      gap_next = stretch < gap_ends.size() && gap_ends[stretch] <= line;
+      check_next = check < check_lines.size() && check_lines[check] <= line;
+      if (gap_next && (!check_next || gap_ends[stretch] < check_lines[check])) begin
+        wait_line(gap_ends[stretch] - WINDOW_LEAD_LINES);
+        lock_window_open($sformatf("first sample after a stretch of adc_valid low, line %0d", gap_ends[stretch]));
+        wait_line(gap_ends[stretch] + WINDOW_TAIL_LINES);
+        lock_window_close();
+        stretch++;
+      end else if (check_next) begin
+        wait_line(check_lines[check] - 2 * WINDOW_LEAD_LINES);
+        lock_window_open($sformatf("lock check of the frame ready at line %0d", check_lines[check]));
+        wait_line(check_lines[check] + LOCK_CHECK_LINES);
+        lock_window_close();
+        check++;
+      end else
+        return;
+    end
+  endtask
+
+  // IRQ_STATUS bit 2 is cleared and STATUS read before a lock-loss event, and both are read after it. one
+  // process makes these transfers for every window, because the simulator copies a task into each caller.
+  task automatic lock_window_open(string what);
+    window_what = what;
+    window_closing = 1'b0;
+    -> window_request;
+    @(window_answer);
+  endtask
+
+  task automatic lock_window_close();
+    window_closing = 1'b1;
+    -> window_request;
+    @(window_answer);
+  endtask
+
+  task automatic run_windows();
+    logic [15:0] data;
+    logic [15:0] status;
+    string state;
+    forever begin
+      @(window_request);
+      if (!window_closing) begin
+        spi_write(REG_IRQ_STATUS, 16'h0004);
+        spi_read(REG_STATUS, status);
+        window_locked = status[0];
+      end else begin
+        spi_read(REG_IRQ_STATUS, data);
+        spi_read(REG_STATUS, status);
+        window_checks++;
+        if (window_locked)
+          state = "locked";
+        else
+          state = "not locked";
+        if (data[2] !== window_locked)
+          fail($sformatf("%s while %s: IRQ_STATUS 0x%04h, bit 2 should be %b", window_what, state, data,
+                         window_locked));
+        else if (irq !== data[2])
+          fail($sformatf("irq %b after the %s with IRQ_STATUS 0x%04h and IRQ_ENABLE 0x0004", irq, window_what, data));
+        else if (window_locked && status[0] !== 1'b0)
+          fail($sformatf("STATUS 0x%04h still shows lock after the %s", status, window_what));
+        else
+          note($sformatf("%s while %s: IRQ_STATUS bit 2 %b, irq %b", window_what, state, data[2], irq));
+      end
+      -> window_answer;
+    end
+  endtask
+
   // spi_cs_n raised in mid-transfer, then the next transfer at once (100 ns later)
   task automatic spi_cut_checks();
     logic [15:0] data;
@@ -1177,15 +1509,23 @@
       finish_run();
     if (timeout_ns == 0.0)
       timeout_ns = 200000.0 + config_total * 3000.0 + (line_total + 64) * ADC_PERIOD_NS + event_total * 200000.0 +
-                   (QUIET_CYCLES + 180000) * clk_period_ns + SPECTRUM_BINS * 4000.0;
+                   (QUIET_CYCLES + 180000) * clk_period_ns + SPECTRUM_BINS * 4000.0 +
+                   (stop_count() + 1) * (BODY_WAIT_CYCLES + 20000) * clk_period_ns;
     fork
       run_watchdog();
+      run_windows();
     join_none
 
     power_up();
     spi_lock();
     configure_raw();
     spi_unlock();
+    if (stops_only) begin
+      fork
+        run_stops();
+      join
+      return;
+    end
     wait_adc_periods(1);
     stream_start = adc_periods + 8;
     note($sformatf("configured, line 0 at adc period %0d", stream_start));
@@ -1262,6 +1602,164 @@
       scan_output_checks();
     if (test_name == "resets")
       test_mode_hold_checks();
+    fork
+      run_stops();
+    join
+  endtask
+
+  function automatic int stop_count();
+    if (test_name == "resets" || test_name == "bist" || test_name == "mode")
+      return STOP_PHASES + 1;
+    return 0;
+  endfunction
+
+  // the case's stream is played again from its first line after eight periods of adc_valid low, so the
+  // chip acquires as it did at the start and sends the case's first frame. That body is stopped at each
+  // divider phase, by a datapath reset in the resets run, a BIST start from the pad in the bist run and
+  // from the register in the mode run, while the stream goes on.
+  task automatic run_stops();
+    int kind;
+    int phase;
+    bit stopped;
+    if (stop_count() == 0) begin
+      if (stops_only)
+        fail($sformatf("the %s run stops no body", test_name));
+      return;
+    end
+    kind = (test_name == "resets") ? STOP_DATAPATH : (test_name == "bist") ? STOP_BIST_PAD : STOP_BIST_SPI;
+    replay_frame = 0;
+    if (control_shadow[0] !== 1'b0) begin
+      lock_window_open("mode change to PN420");
+      spi_write(REG_CONTROL, control_shadow & ~16'h0001);
+      wait_cycles(100);
+      lock_window_close();
+    end
+
+    for (phase = 0; phase < STOP_PHASES; phase++) begin
+      stop_body(kind, phase, stopped);
+      if (!stopped)
+        return;
+    end
+
+    // the same hold, a sample reset and a mode change while the chip acquires must not report a loss
+    replay_stream();
+    wait_line(WINDOW_LEAD_LINES);
+    lock_window_open($sformatf("%s while acquiring", stop_name(kind)));
+    hold_datapath(kind, -1);
+    lock_window_close();
+    if (kind == STOP_DATAPATH) begin
+      lock_window_open("sample reset while acquiring");
+      spi_write(REG_CONTROL, control_shadow | 16'h0004);
+      wait_cycles(200);
+      spi_write(REG_CONTROL, control_shadow & ~16'h0004);
+      lock_window_close();
+    end else if (kind == STOP_BIST_SPI) begin
+      lock_window_open("mode change while acquiring");
+      spi_write(REG_CONTROL, control_shadow ^ 16'h0001);
+      wait_cycles(100);
+      lock_window_close();
+      spi_write(REG_CONTROL, control_shadow ^ 16'h0001);
+    end
+    stream_start = -1;
+
+    if (stops_done != STOP_PHASES || stop_phases != '1)
+      fail($sformatf("%0d of %0d bodies stopped, phases %b", stops_done, STOP_PHASES, stop_phases));
+    else if (prefix_checks < STOP_PHASES)
+      fail($sformatf("%0d of %0d stopped bodies compared with the case's first frame", prefix_checks, STOP_PHASES));
+    else
+      note($sformatf("%s stopped a body at each of the %0d divider phases", stop_name(kind), STOP_PHASES));
+  endtask
+
+  function automatic string stop_name(int kind);
+    case (kind)
+      STOP_DATAPATH: return "datapath reset";
+      STOP_BIST_PAD: return "BIST from the pad";
+      default: return "BIST from the register";
+    endcase
+  endfunction
+
+  task automatic replay_stream();
+    wait_adc_periods(1);
+    stream_start = adc_periods + 8;
+  endtask
+
+  task automatic stop_body(int kind, int phase, output bit stopped);
+    int limit;
+    stopped = 1'b0;
+    replay_stream();
+    limit = clk_count + BODY_WAIT_CYCLES;
+    while (!in_frame && clk_count < limit)
+      @(negedge clk);
+    if (!in_frame) begin
+      fail($sformatf("no body %0d clk cycles after the stream was played again", BODY_WAIT_CYCLES));
+      return;
+    end
+    lock_window_open($sformatf("%s at divider phase %0d", stop_name(kind), phase));
+    if (!window_locked)
+      fail("STATUS shows no lock while a body is sent");
+    if (!in_frame) begin
+      fail("body ended before it was stopped");
+      return;
+    end
+    hold_datapath(kind, phase);
+    lock_window_close();
+    if (in_frame)
+      fail("body still open after the stop");
+    stops_done++;
+    stop_phases[phase] = 1'b1;
+    stopped = 1'b1;
+  endtask
+
+  // waits until lead_ns before the instant phase + 0.5 clk periods after a falling edge of dec_clk
+  task automatic wait_phase(int phase, real lead_ns);
+    real target_ns;
+    @(negedge dec_clk);
+    target_ns = $realtime + (phase + 0.5) * clk_period_ns;
+    while (target_ns - lead_ns < $realtime)
+      target_ns += 4.0 * clk_period_ns;
+    wait_until_ns(target_ns - lead_ns);
+  endtask
+
+  // holds the datapath as the stop does, with its request at the given divider phase (-1: any time)
+  task automatic hold_datapath(int kind, int phase);
+    int start_cycle;
+    case (kind)
+      STOP_DATAPATH: begin
+        spi_lock();
+        if (phase >= 0)
+          wait_phase(phase, SPI_LAST_RISE_NS);
+        stop_epoch++;
+        hold_write = 1'b1;
+        spi_write_raw(REG_CONTROL, control_shadow | 16'h0002, CS_LATE);
+        #(200.0);
+        quiet_reason = "datapath reset";
+        quiet_required = 1'b1;
+        #(PULSE_NS - 200.0);
+        if (phase >= 0)
+          wait_phase(phase, SPI_LAST_RISE_NS);
+        quiet_required = 1'b0;
+        spi_write_raw(REG_CONTROL, control_shadow & ~16'h0002, CS_LATE);
+        spi_unlock();
+      end
+      STOP_BIST_PAD: begin
+        if (phase >= 0)
+          wait_phase(phase, 0.0);
+        bist_event();
+      end
+      default: begin
+        spi_lock();
+        if (phase >= 0)
+          wait_phase(phase, SPI_LAST_RISE_NS);
+        stop_epoch++;
+        hold_write = 1'b1;
+        start_cycle = clk_count;
+        spi_write_raw(REG_BIST, 16'h0001, CS_LATE);
+        spi_unlock();
+        check_bist_run("the BIST register", start_cycle);
+      end
+    endcase
+    while (bist_checks_running > 0)
+      #(1000.0);
   endtask
 
   // the RTL ties the chain outputs low and stitching puts the chain ends in their place, so each bit
@@ -1337,9 +1835,10 @@
   task automatic bist_register_checks();
     int cycles;
     int start_cycle;
+    lock_window_open("BIST from the register");
     spi_lock();
     stop_epoch++;
-    stop_until_ns = $realtime + 5000.0;
+    hold_write = 1'b1;
     spi_write_raw(REG_BIST, 16'h0001, CS_LATE);
     spi_unlock();
     start_cycle = clk_count - $rtoi((2.0 * SPI_HALF_NS + SPI_GAP_NS) / clk_period_ns);
@@ -1366,6 +1865,7 @@
     wait_cycles(20);
     if (bist_done !== 1'b1)
       fail("bist_done did not hold");
+    lock_window_close();
   endtask
 
   // rst_n is released just before rising edge bit_index + 1. on a read the clocks left after the release
@@ -1487,6 +1987,8 @@
       adc_delay_ns = (test_name == "resets") ? 25.0 : 5.0;
     if (!$value$plusargs("timeout_us=%f", timeout_ns))
       timeout_ns = 0.0;
+    delay_mode = $test$plusargs("delays");
+    stops_only = $test$plusargs("stops_only");
     timeout_ns = timeout_ns * 1000.0;
     if (!$value$plusargs("case=%s", case_name))
       case_name = test_name;
@@ -1498,6 +2000,7 @@
     fork
       run_clock();
       run_adc();
+      run_spi_host();
     join_none
 
     case (test_name)
