`timescale 1ns/1ps

module tb_spi_regs;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic grant_random = 1'b0;

    always #4.2735 clk = ~clk;

    wire spi_clk;
    wire spi_rst_n;
    wire core_rst_n;
    wire spi_miso;
    wire mode;
    wire dp_reset_bit;
    wire sample_reset_bit;
    wire [1:0] passes_pn420;
    wire [1:0] passes_pn945;
    wire [15:0] pn_inv;
    wire [15:0] acq_threshold;
    wire [15:0] lock_threshold;
    wire [15:0] path_threshold;
    wire [1:0] smooth_shift;
    wire [1:0] avg_shift;
    wire [3:0] csi_shift;
    wire [3:0] csi_default;
    wire [7:0] echo_boundary;
    wire spi_bist_start;
    wire irq;
    wire spi_spec_req;
    wire [7:0] spi_spec_addr;
    wire spi_cir_req;
    wire [7:0] spi_cir_addr;
    wire regs_busy;
    wire gclk_regs;

    logic spectrum_valid = 1'b0;
    logic cir_written = 1'b0;
    logic bist_done = 1'b0;
    logic event_frame_sent = 1'b0;
    logic event_lock_acquired = 1'b0;
    logic event_lock_lost = 1'b0;
    logic spec_grant;
    logic cir_grant;
    logic [15:0] spec_rdata;
    logic [63:0] cir_rdata;

    pnie_clock_reset u_clock_reset (
        .clk               (clk),
        .adc_clk           (1'b0),
        .spi_sclk          (spi_sclk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .spi_cs_n          (spi_cs_n),
        .bist_start        (1'b0),
        .dp_reset_bit      (dp_reset_bit),
        .sample_reset_bit  (sample_reset_bit),
        .bist_hold         (1'b0),
        .fb_clk_en         (1'b0),
        .corr_clk_en       (1'b0),
        .path_clk_en       (1'b0),
        .cancel_clk_en     (1'b0),
        .resid_clk_en      (1'b0),
        .out_clk_en        (1'b0),
        .bist_clk_en       (1'b0),
        .sequencer_clk_en  (1'b0),
        .regs_clk_en       (regs_busy),
        .sample_clk_en     (1'b0),
        .gclk_fb           (),
        .gclk_corr         (),
        .gclk_path         (),
        .gclk_cancel       (),
        .gclk_resid        (),
        .gclk_out          (),
        .gclk_bist         (),
        .gclk_sequencer    (),
        .gclk_regs         (gclk_regs),
        .gclk_sample       (),
        .clk_div4          (),
        .div_phase         (),
        .clk_div4_rise     (),
        .clk_div4_fall     (),
        .adc_clk_rise      (),
        .adc_clk_fall      (),
        .spi_clk           (spi_clk),
        .core_rst_n        (core_rst_n),
        .adc_rst_n         (),
        .dp_rst_n          (),
        .sample_core_rst_n (),
        .spi_rst_n         (spi_rst_n),
        .bist_start_sync   ()
    );

    pnie_spi_regs dut (
        .spi_clk             (spi_clk),
        .spi_rst_n           (spi_rst_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso),
        .clk                 (clk),
        .gclk                (gclk_regs),
        .core_rst_n          (core_rst_n),
        .mode                (mode),
        .dp_reset_bit        (dp_reset_bit),
        .sample_reset_bit    (sample_reset_bit),
        .passes_pn420        (passes_pn420),
        .passes_pn945        (passes_pn945),
        .pn_inv              (pn_inv),
        .acq_threshold       (acq_threshold),
        .lock_threshold      (lock_threshold),
        .path_threshold      (path_threshold),
        .smooth_shift        (smooth_shift),
        .avg_shift           (avg_shift),
        .csi_shift           (csi_shift),
        .csi_default         (csi_default),
        .echo_boundary       (echo_boundary),
        .spi_bist_start      (spi_bist_start),
        .irq                 (irq),
        .status_locked       (1'b1),
        .status_acquiring    (1'b0),
        .spectrum_valid      (spectrum_valid),
        .cir_written         (cir_written),
        .mode_in_use         (1'b1),
        .bist_running        (1'b0),
        .bist_done           (bist_done),
        .bist_fail           (1'b1),
        .frames_out          (16'h1234),
        .frames_lost         (16'h0042),
        .last_passes         (2'd3),
        .last_paths          (8'd17),
        .event_frame_sent    (event_frame_sent),
        .event_lock_acquired (event_lock_acquired),
        .event_lock_lost     (event_lock_lost),
        .spi_spec_req        (spi_spec_req),
        .spi_spec_addr       (spi_spec_addr),
        .spi_spec_grant      (spec_grant),
        .spi_spec_rdata      (spec_rdata),
        .spi_cir_req         (spi_cir_req),
        .spi_cir_addr        (spi_cir_addr),
        .spi_cir_grant       (cir_grant),
        .spi_cir_rdata       (cir_rdata),
        .busy                (regs_busy)
    );

    // the same unit on the free clock, every output must match cycle by cycle
    wire free_spi_miso;
    wire free_mode;
    wire free_dp_reset_bit;
    wire free_sample_reset_bit;
    wire [1:0] free_passes_pn420;
    wire [1:0] free_passes_pn945;
    wire [15:0] free_pn_inv;
    wire [15:0] free_acq_threshold;
    wire [15:0] free_lock_threshold;
    wire [15:0] free_path_threshold;
    wire [1:0] free_smooth_shift;
    wire [1:0] free_avg_shift;
    wire [3:0] free_csi_shift;
    wire [3:0] free_csi_default;
    wire [7:0] free_echo_boundary;
    wire free_spi_bist_start;
    wire free_irq;
    wire free_spi_spec_req;
    wire [7:0] free_spi_spec_addr;
    wire free_spi_cir_req;
    wire [7:0] free_spi_cir_addr;

    wire [111:0] gated_outputs = {spi_miso, mode, dp_reset_bit, sample_reset_bit, passes_pn420, passes_pn945, pn_inv,
                                  acq_threshold, lock_threshold, path_threshold, smooth_shift, avg_shift, csi_shift, csi_default,
                                  echo_boundary, spi_bist_start, irq, spi_spec_req, spi_spec_addr, spi_cir_req, spi_cir_addr};
    wire [111:0] free_outputs = {free_spi_miso, free_mode, free_dp_reset_bit, free_sample_reset_bit, free_passes_pn420,
                                 free_passes_pn945, free_pn_inv, free_acq_threshold, free_lock_threshold, free_path_threshold,
                                 free_smooth_shift, free_avg_shift, free_csi_shift, free_csi_default, free_echo_boundary,
                                 free_spi_bist_start, free_irq, free_spi_spec_req, free_spi_spec_addr, free_spi_cir_req,
                                 free_spi_cir_addr};

    pnie_spi_regs reference (
        .spi_clk             (spi_clk),
        .spi_rst_n           (spi_rst_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (free_spi_miso),
        .clk                 (clk),
        .gclk                (clk),
        .core_rst_n          (core_rst_n),
        .mode                (free_mode),
        .dp_reset_bit        (free_dp_reset_bit),
        .sample_reset_bit    (free_sample_reset_bit),
        .passes_pn420        (free_passes_pn420),
        .passes_pn945        (free_passes_pn945),
        .pn_inv              (free_pn_inv),
        .acq_threshold       (free_acq_threshold),
        .lock_threshold      (free_lock_threshold),
        .path_threshold      (free_path_threshold),
        .smooth_shift        (free_smooth_shift),
        .avg_shift           (free_avg_shift),
        .csi_shift           (free_csi_shift),
        .csi_default         (free_csi_default),
        .echo_boundary       (free_echo_boundary),
        .spi_bist_start      (free_spi_bist_start),
        .irq                 (free_irq),
        .status_locked       (1'b1),
        .status_acquiring    (1'b0),
        .spectrum_valid      (spectrum_valid),
        .cir_written         (cir_written),
        .mode_in_use         (1'b1),
        .bist_running        (1'b0),
        .bist_done           (bist_done),
        .bist_fail           (1'b1),
        .frames_out          (16'h1234),
        .frames_lost         (16'h0042),
        .last_passes         (2'd3),
        .last_paths          (8'd17),
        .event_frame_sent    (event_frame_sent),
        .event_lock_acquired (event_lock_acquired),
        .event_lock_lost     (event_lock_lost),
        .spi_spec_req        (free_spi_spec_req),
        .spi_spec_addr       (free_spi_spec_addr),
        .spi_spec_grant      (spec_grant),
        .spi_spec_rdata      (spec_rdata),
        .spi_cir_req         (free_spi_cir_req),
        .spi_cir_addr        (free_spi_cir_addr),
        .spi_cir_grant       (cir_grant),
        .spi_cir_rdata       (cir_rdata),
        .busy                ()
    );

    integer gated_cycles = 0;
    integer compared_cycles = 0;
    integer mismatches = 0;

    always @(negedge clk) begin
        if (core_rst_n) begin
            compared_cycles = compared_cycles + 1;
            if (!regs_busy) begin
                gated_cycles = gated_cycles + 1;
            end
            if (gated_outputs !== free_outputs) begin
                mismatches = mismatches + 1;
            end
        end
    end

    // memory stand-ins: data two cycles after a granted request
    logic spec_taken = 1'b0;
    logic cir_taken = 1'b0;
    logic [7:0] spec_taken_addr;
    logic [7:0] cir_taken_addr;
    integer spec_reads = 0;
    integer cir_reads = 0;

    function automatic [15:0] spectrum_word(input [7:0] bin);
        spectrum_word = {bin, ~bin} ^ 16'h3c5a;
    endfunction

    function automatic [63:0] cir_word(input [7:0] lag);
        cir_word = {16'hdead, 16'hbeef, {lag, 8'h5a} ^ 16'h0f0f, {8'ha5, lag}};
    endfunction

    logic [1:0] grant_dice = 2'b11;

    always @(negedge clk) begin
        grant_dice <= $random;
    end

    assign spec_grant = ~grant_random | grant_dice[0];
    assign cir_grant = ~grant_random | grant_dice[1];

    always @(posedge clk) begin
        spec_taken <= spi_spec_req & spec_grant & core_rst_n;
        cir_taken <= spi_cir_req & cir_grant & core_rst_n;
        spec_taken_addr <= spi_spec_addr;
        cir_taken_addr <= spi_cir_addr;
        if (spec_taken) begin
            spec_rdata <= spectrum_word(spec_taken_addr);
            spec_reads = spec_reads + 1;
        end
        if (cir_taken) begin
            cir_rdata <= cir_word(cir_taken_addr);
            cir_reads = cir_reads + 1;
        end
    end

    integer bist_pulses = 0;

    always @(posedge clk) begin
        if (spi_bist_start) begin
            bist_pulses = bist_pulses + 1;
        end
    end

    // checks
    integer passed = 0;
    integer failed = 0;

    task automatic expect_value(input string what, input [15:0] got, input [15:0] expected);
        if (got === expected) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL %0s: got %h, expected %h at %0t", what, got, expected, $time);
        end
    endtask

    // spi host, mode 0 at 20 MHz, tx left aligned
    // finish 1 raises cs_n right after the last rising edge, 0 after the last falling edge
    // release_at is the bit before whose rising edge rst_n is released (-1 for none)
    task automatic spi_shift(input integer count, input [31:0] tx, input integer finish,
                             input integer release_at, output [31:0] rx);
        integer k;
        rx = 32'd0;
        spi_cs_n = 1'b0;
        for (k = 0; k < count; k = k + 1) begin
            spi_mosi = tx[31 - k];
            if (k == release_at) begin
                rst_n = 1'b1;
            end
            #24;
            rx = {rx[30:0], spi_miso};
            #1;
            spi_sclk = 1'b1;
            if ((k == count - 1) && (finish == 1)) begin
                #2;
                spi_cs_n = 1'b1;
                #23;
            end else begin
                #25;
            end
            spi_sclk = 1'b0;
        end
        if (release_at == count) begin
            rst_n = 1'b1;
        end
        #5;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #100;
    endtask

    task automatic spi_write(input [6:0] addr, input [15:0] data, input integer finish);
        logic [31:0] rx;
        spi_shift(24, {1'b0, addr, data, 8'd0}, finish, -1, rx);
    endtask

    task automatic spi_read(input [6:0] addr, output [15:0] data);
        logic [31:0] rx;
        spi_shift(32, {1'b1, addr, 24'd0}, 0, -1, rx);
        data = rx[15:0];
        if (rx[31:16] !== 16'd0) begin
            failed = failed + 1;
            $display("FAIL miso not low outside the data bits: %h", rx[31:16]);
        end
    endtask

    task automatic read_expect(input [6:0] addr, input [15:0] expected);
        logic [15:0] value;
        spi_read(addr, value);
        expect_value($sformatf("read 0x%02h", addr), value, expected);
    endtask

    task automatic reset_chip();
        rst_n = 1'b0;
        #50;
        rst_n = 1'b1;
        #100;
    endtask

    localparam integer RESET_VALUE_COUNT = 21;
    logic [15:0] reset_values [0:RESET_VALUE_COUNT-1];

    integer position;
    integer address;
    logic [31:0] rx_word;
    logic [15:0] value;

    initial begin
        reset_values[0] = 16'h5049;
        reset_values[1] = 16'h0000;
        reset_values[2] = 16'h0023;
        reset_values[3] = 16'h8000;
        reset_values[4] = 16'h0040;
        reset_values[5] = 16'h0100;
        reset_values[6] = 16'h0004;
        reset_values[7] = 16'h8422;
        reset_values[8] = 16'h0000;
        reset_values[9] = 16'h0000;
        reset_values[10] = 16'h0061;
        reset_values[11] = 16'h1234;
        reset_values[12] = 16'h0042;
        reset_values[13] = 16'h0000;
        reset_values[14] = 16'h0000;
        reset_values[15] = 16'h0000;
        reset_values[16] = 16'h0000;
        reset_values[17] = 16'h0000;
        reset_values[18] = 16'h0000;
        reset_values[19] = 16'h1103;
        reset_values[20] = 16'h00fc;

        // first transfer after rst_n, cs_n raised right after the last rising edge
        #1;
        rst_n = 1'b0;
        #30;
        rst_n = 1'b1;
        #100;
        spi_write(7'h03, 16'h1357, 1);
        expect_value("pn_inv port after first write", pn_inv, 16'h1357);
        read_expect(7'h03, 16'h1357);

        // the same at idle, cs_n raised right after the last falling edge
        spi_write(7'h04, 16'h2468, 0);
        read_expect(7'h04, 16'h2468);

        // reset values
        reset_chip();
        for (address = 0; address < RESET_VALUE_COUNT; address = address + 1) begin
            read_expect(address[6:0], reset_values[address]);
        end
        expect_value("echo boundary port at reset", {8'd0, echo_boundary}, 16'h00fc);
        read_expect(7'h15, 16'h0000);
        read_expect(7'h7f, 16'h0000);

        // every writable field
        spi_write(7'h01, 16'hfff9, 0);
        expect_value("control fields", {13'd0, sample_reset_bit, dp_reset_bit, mode}, 16'h0001);
        read_expect(7'h01, 16'h0001);
        spi_write(7'h01, 16'h0006, 0);
        expect_value("control fields", {13'd0, sample_reset_bit, dp_reset_bit, mode}, 16'h0006);
        spi_write(7'h01, 16'h0000, 0);
        spi_write(7'h02, 16'hffff, 0);
        read_expect(7'h02, 16'h0033);
        expect_value("passes", {12'd0, passes_pn945, passes_pn420}, 16'h000f);
        spi_write(7'h05, 16'hbeef, 0);
        spi_write(7'h06, 16'h0bad, 0);
        expect_value("lock threshold", lock_threshold, 16'hbeef);
        expect_value("path threshold", path_threshold, 16'h0bad);
        spi_write(7'h07, 16'h5ffb, 0);
        read_expect(7'h07, 16'h5f33);
        expect_value("averaging", {csi_default, csi_shift, 2'd0, avg_shift, 2'd0, smooth_shift}, 16'h5f33);
        spi_write(7'h0e, 16'hff81, 0);
        read_expect(7'h0e, 16'h0081);
        spi_write(7'h10, 16'h1234, 0);
        read_expect(7'h10, 16'h0034);
        spi_write(7'h14, 16'hffff, 0);
        read_expect(7'h14, 16'h00ff);
        expect_value("echo boundary port", {8'd0, echo_boundary}, 16'h00ff);
        spi_write(7'h14, 16'h5a35, 0);
        read_expect(7'h14, 16'h0035);
        expect_value("echo boundary port", {8'd0, echo_boundary}, 16'h0035);
        spi_write(7'h00, 16'h0000, 0);
        spi_write(7'h0a, 16'h0000, 0);
        spi_write(7'h15, 16'hffff, 0);
        read_expect(7'h15, 16'h0000);
        read_expect(7'h00, 16'h5049);
        read_expect(7'h0a, 16'h0061);
        read_expect(7'h05, 16'hbeef);

        // writes cut short before the 24th bit
        for (position = 1; position < 24; position = position + 1) begin
            spi_shift(position, {1'b0, 7'h03, 16'hffff, 8'd0}, 0, -1, rx_word);
            expect_value("pn_inv after a cut transfer", pn_inv, 16'h8000);
        end
        read_expect(7'h03, 16'h8000);

        // bist start pulse, only on a 1
        spi_write(7'h0d, 16'h0000, 0);
        expect_value("no bist start on 0", bist_pulses[15:0], 16'd0);
        spi_write(7'h0d, 16'h0001, 0);
        expect_value("bist start pulses", bist_pulses[15:0], 16'd1);

        // interrupt events, clear by writing ones, irq enables
        @(negedge clk);
        event_frame_sent = 1'b1;
        @(negedge clk);
        event_frame_sent = 1'b0;
        event_lock_lost = 1'b1;
        @(negedge clk);
        event_lock_lost = 1'b0;
        @(negedge clk);
        bist_done = 1'b1;
        #50;
        read_expect(7'h09, 16'h000d);
        expect_value("irq with no enable", {15'd0, irq}, 16'd0);
        spi_write(7'h08, 16'h0004, 0);
        expect_value("irq enabled", {15'd0, irq}, 16'd1);
        spi_write(7'h09, 16'h0004, 0);
        read_expect(7'h09, 16'h0009);
        expect_value("irq after clear", {15'd0, irq}, 16'd0);
        @(negedge clk);
        event_lock_acquired = 1'b1;
        @(negedge clk);
        event_lock_acquired = 1'b0;
        #50;
        read_expect(7'h09, 16'h000b);
        spi_write(7'h09, 16'h000f, 0);
        read_expect(7'h09, 16'h0000);

        // memory reads are 0 until the memory has been written
        spi_write(7'h0e, 16'h0033, 0);
        spi_write(7'h10, 16'h0077, 0);
        read_expect(7'h0f, 16'h0000);
        read_expect(7'h11, 16'h0000);
        read_expect(7'h12, 16'h0000);
        expect_value("no memory access while unwritten", spec_reads[15:0] + cir_reads[15:0], 16'd0);

        spectrum_valid = 1'b1;
        cir_written = 1'b1;
        grant_random = 1'b1;
        read_expect(7'h0f, spectrum_word(8'h33));
        read_expect(7'h11, cir_word(8'h77) >> 0);
        read_expect(7'h12, cir_word(8'h77) >> 16);
        spi_write(7'h10, 16'h0012, 0);
        read_expect(7'h12, cir_word(8'h77) >> 16);

        // a CIR_I read cut short leaves CIR_Q as it was
        spi_shift(20, {1'b1, 7'h11, 24'd0}, 0, -1, rx_word);
        read_expect(7'h12, cir_word(8'h77) >> 16);
        read_expect(7'h11, cir_word(8'h12) >> 0);
        read_expect(7'h12, cir_word(8'h12) >> 16);
        spi_write(7'h0e, 16'h00fe, 0);
        read_expect(7'h0f, spectrum_word(8'hfe));
        grant_random = 1'b0;

        // rst_n released in the middle of a transfer at every bit position
        for (position = 0; position <= 24; position = position + 1) begin
            rst_n = 1'b0;
            #60;
            spi_shift(24, {1'b0, 7'h03, 16'h4321, 8'd0}, 0, position, rx_word);
            expect_value($sformatf("pn_inv, rst_n released before bit %0d", position), pn_inv, 16'h8000);
            read_expect(7'h03, 16'h8000);
        end

        // a read interrupted the same way returns nothing
        for (position = 0; position <= 32; position = position + 4) begin
            rst_n = 1'b0;
            #60;
            spi_shift(32, {1'b1, 7'h00, 24'd0}, 0, position, rx_word);
            expect_value($sformatf("miso of a read, rst_n released before bit %0d", position), rx_word[15:0], 16'h0000);
        end

        spi_write(7'h03, 16'h0f0f, 0);
        read_expect(7'h03, 16'h0f0f);

        // cs_n raised in mid-transfer, then a transfer right after
        spi_shift(13, {1'b0, 7'h04, 16'h7777, 8'd0}, 0, -1, rx_word);
        spi_write(7'h04, 16'h0abc, 1);
        read_expect(7'h04, 16'h0abc);

        if (mismatches != 0) begin
            failed = failed + 1;
            $display("FAIL gated register file differs from the free-running one in %0d cycles", mismatches);
        end
        if (regs_busy !== 1'b0) begin
            failed = failed + 1;
            $display("FAIL clock gate open with the SPI idle");
        end
        $display("clock request low in %0d of %0d cycles", gated_cycles, compared_cycles);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("TEST PASS tb_spi_regs");
        end else begin
            $display("TEST FAIL tb_spi_regs");
        end
        $finish;
    end

    initial begin
        #5000000;
        $display("TEST FAIL tb_spi_regs: time-out");
        $finish;
    end

endmodule
