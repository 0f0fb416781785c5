`timescale 1ns/1ps

module tb_bist;

    localparam MARCH_OPS = 10;

    reg clk = 1'b0;
    reg rst_n = 1'b1;
    reg dp_rst_n = 1'b1;

    always #4.27 clk = ~clk;

    reg bist_start_sync = 1'b0;
    reg spi_bist_start = 1'b0;
    wire bist_running;
    wire bist_hold;
    wire bist_done;
    wire bist_fail;

    // datapath reset as the clock and reset block makes it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dp_rst_n <= 1'b0;
        else
            dp_rst_n <= ~bist_hold;
    end

    // functional requests from the testbench, dropped by the datapath reset
    reg         traffic = 1'b0;
    reg         fb_rd_req_drive = 1'b0;
    reg  [13:0] fb_rd_addr = 14'd0;
    reg         fb_wr_req_drive = 1'b0;
    reg  [11:0] fb_wr_addr = 12'd0;
    reg  [63:0] fb_wr_data = 64'd0;
    reg         small_req_drive = 1'b0;
    reg         small_write = 1'b0;
    reg  [7:0]  small_addr = 8'd0;
    reg  [63:0] small_wdata = 64'd0;

    wire fb_rd_req = fb_rd_req_drive & dp_rst_n;
    wire fb_wr_req = fb_wr_req_drive & dp_rst_n;
    wire small_req = small_req_drive & dp_rst_n & ~bist_running;

    wire        fb_rd_valid;
    wire [20:0] fb_rd_sample0;
    wire [20:0] fb_rd_sample1;
    wire [20:0] fb_rd_sample2;
    wire        fb_busy;

    // clock gates as in the core, each ORed with bist_running
    reg fb_gate_open = 1'b0;
    reg bist_gate_open = 1'b0;
    reg small_gate_open = 1'b0;

    wire fb_gate_enable = fb_rd_req | fb_wr_req | fb_busy | bist_running;
    wire bist_gate_enable = bist_start_sync | spi_bist_start | bist_running;
    wire small_gate_enable = small_req | bist_running;

    always @(clk or fb_gate_enable or bist_gate_enable or small_gate_enable) begin
        if (!clk) begin
            fb_gate_open <= fb_gate_enable;
            bist_gate_open <= bist_gate_enable;
            small_gate_open <= small_gate_enable;
        end
    end

    wire gclk_fb = clk & fb_gate_open;
    wire gclk_bist = clk & bist_gate_open;
    wire gclk_small = clk & small_gate_open;

    wire [5:0]   fb_bist_en;
    wire [5:0]   fb_bist_req;
    wire [5:0]   fb_bist_write;
    wire [53:0]  fb_bist_addr;
    wire [383:0] fb_bist_wdata;
    wire [383:0] fb_bist_rdata;
    wire         cir_bist_en;
    wire         cir_bist_req;
    wire         cir_bist_write;
    wire [7:0]   cir_bist_addr;
    wire [63:0]  cir_bist_wdata;
    wire [63:0]  cir_rdata;
    wire         fft_bist_en;
    wire         fft_bist_req;
    wire         fft_bist_write;
    wire [7:0]   fft_bist_addr;
    wire [31:0]  fft_bist_wdata;
    wire [31:0]  fft_rdata;
    wire         spectrum_bist_en;
    wire         spectrum_bist_req;
    wire         spectrum_bist_write;
    wire [7:0]   spectrum_bist_addr;
    wire [15:0]  spectrum_bist_wdata;
    wire [15:0]  spectrum_rdata;

    pnie_bist u_bist (
        .clk                 (gclk_bist),
        .rst_n               (rst_n),
        .bist_start_sync     (bist_start_sync),
        .spi_bist_start      (spi_bist_start),
        .bist_running        (bist_running),
        .bist_hold           (bist_hold),
        .bist_done           (bist_done),
        .bist_fail           (bist_fail),
        .fb_bist_en          (fb_bist_en),
        .fb_bist_req         (fb_bist_req),
        .fb_bist_write       (fb_bist_write),
        .fb_bist_addr        (fb_bist_addr),
        .fb_bist_wdata       (fb_bist_wdata),
        .fb_bist_rdata       (fb_bist_rdata),
        .cir_bist_en         (cir_bist_en),
        .cir_bist_req        (cir_bist_req),
        .cir_bist_write      (cir_bist_write),
        .cir_bist_addr       (cir_bist_addr),
        .cir_bist_wdata      (cir_bist_wdata),
        .cir_bist_rdata      (cir_rdata),
        .fft_bist_en         (fft_bist_en),
        .fft_bist_req        (fft_bist_req),
        .fft_bist_write      (fft_bist_write),
        .fft_bist_addr       (fft_bist_addr),
        .fft_bist_wdata      (fft_bist_wdata),
        .fft_bist_rdata      (fft_rdata),
        .spectrum_bist_en    (spectrum_bist_en),
        .spectrum_bist_req   (spectrum_bist_req),
        .spectrum_bist_write (spectrum_bist_write),
        .spectrum_bist_addr  (spectrum_bist_addr),
        .spectrum_bist_wdata (spectrum_bist_wdata),
        .spectrum_bist_rdata (spectrum_rdata)
    );

    pnie_frame_buffer u_fb (
        .clk        (gclk_fb),
        .rst_n      (dp_rst_n),
        .rd_req     (fb_rd_req),
        .rd_addr    (fb_rd_addr),
        .rd_valid   (fb_rd_valid),
        .rd_sample0 (fb_rd_sample0),
        .rd_sample1 (fb_rd_sample1),
        .rd_sample2 (fb_rd_sample2),
        .wr_req     (fb_wr_req),
        .wr_addr    (fb_wr_addr),
        .wr_data    (fb_wr_data),
        .cw_req     (1'b0),
        .cw_addr    (12'd0),
        .cw_data    (64'd0),
        .busy       (fb_busy),
        .bist_en    (fb_bist_en),
        .bist_req   (fb_bist_req),
        .bist_write (fb_bist_write),
        .bist_addr  (fb_bist_addr),
        .bist_wdata (fb_bist_wdata),
        .bist_rdata (fb_bist_rdata)
    );

    pnie_sram_256x64 u_cir_ram (
        .clk        (gclk_small),
        .req        (small_req),
        .write      (small_write),
        .addr       (small_addr),
        .wdata      (small_wdata),
        .rdata      (cir_rdata),
        .bist_en    (cir_bist_en),
        .bist_req   (cir_bist_req),
        .bist_write (cir_bist_write),
        .bist_addr  (cir_bist_addr),
        .bist_wdata (cir_bist_wdata)
    );

    pnie_sram_256x32 u_fft_ram (
        .clk        (gclk_small),
        .req        (small_req),
        .write      (small_write),
        .addr       (small_addr),
        .wdata      (small_wdata[31:0]),
        .rdata      (fft_rdata),
        .bist_en    (fft_bist_en),
        .bist_req   (fft_bist_req),
        .bist_write (fft_bist_write),
        .bist_addr  (fft_bist_addr),
        .bist_wdata (fft_bist_wdata)
    );

    pnie_sram_256x16 u_spectrum_ram (
        .clk        (gclk_small),
        .req        (small_req),
        .write      (small_write),
        .addr       (small_addr),
        .wdata      (small_wdata[15:0]),
        .rdata      (spectrum_rdata),
        .bist_en    (spectrum_bist_en),
        .bist_req   (spectrum_bist_req),
        .bist_write (spectrum_bist_write),
        .bist_addr  (spectrum_bist_addr),
        .bist_wdata (spectrum_bist_wdata)
    );

    // macro pins: FB0..FB5, CIR, FFT, spectrum
    wire [8:0] pin_men = {u_spectrum_ram.u_macro.A_MEN, u_fft_ram.u_macro.A_MEN, u_cir_ram.u_macro.A_MEN,
                          u_fb.u_bank5.u_macro.A_MEN, u_fb.u_bank4.u_macro.A_MEN, u_fb.u_bank3.u_macro.A_MEN,
                          u_fb.u_bank2.u_macro.A_MEN, u_fb.u_bank1.u_macro.A_MEN, u_fb.u_bank0.u_macro.A_MEN};
    wire [8:0] pin_bist_en = {u_spectrum_ram.u_macro.A_BIST_EN, u_fft_ram.u_macro.A_BIST_EN, u_cir_ram.u_macro.A_BIST_EN,
                              u_fb.u_bank5.u_macro.A_BIST_EN, u_fb.u_bank4.u_macro.A_BIST_EN, u_fb.u_bank3.u_macro.A_BIST_EN,
                              u_fb.u_bank2.u_macro.A_BIST_EN, u_fb.u_bank1.u_macro.A_BIST_EN, u_fb.u_bank0.u_macro.A_BIST_EN};
    wire [8:0] pin_bist_men = {u_spectrum_ram.u_macro.A_BIST_MEN, u_fft_ram.u_macro.A_BIST_MEN, u_cir_ram.u_macro.A_BIST_MEN,
                               u_fb.u_bank5.u_macro.A_BIST_MEN, u_fb.u_bank4.u_macro.A_BIST_MEN, u_fb.u_bank3.u_macro.A_BIST_MEN,
                               u_fb.u_bank2.u_macro.A_BIST_MEN, u_fb.u_bank1.u_macro.A_BIST_MEN, u_fb.u_bank0.u_macro.A_BIST_MEN};

    integer errors = 0;
    integer cycle = 0;
    integer index;
    integer bist_accesses [0:8];
    reg [8:0] men_last = 9'd0;
    reg [8:0] men_before_last = 9'd0;
    reg [8:0] bist_men_last = 9'd0;
    reg [8:0] bist_men_before_last = 9'd0;
    reg [8:0] bist_en_last = 9'd0;
    reg [8:0] en_changed_last = 9'd0;
    reg [31:0] rng = 32'h9e3779b9;

    task report_error(input [8*64-1:0] what, input integer detail);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s (%0d)", cycle, what, detail);
        end
    endtask

    // no access on either port in the two cycles before and after A_BIST_EN changes
    always @(negedge clk) begin
        cycle = cycle + 1;
        for (index = 0; index < 9; index = index + 1) begin
            if (pin_bist_men[index] === 1'b1)
                bist_accesses[index] = bist_accesses[index] + 1;
            if (pin_bist_en[index] === 1'bx || (rst_n && pin_men[index] === 1'bx))
                report_error("unknown macro enable", index);
            if (pin_bist_en[index] !== bist_en_last[index]) begin
                if (pin_men[index] !== 1'b0 || men_last[index] !== 1'b0 || men_before_last[index] !== 1'b0)
                    report_error("A_MEN near an A_BIST_EN change", index);
                if (pin_bist_men[index] !== 1'b0 || bist_men_last[index] !== 1'b0 || bist_men_before_last[index] !== 1'b0)
                    report_error("A_BIST_MEN near an A_BIST_EN change", index);
            end
            if (en_changed_last[index] && (pin_men[index] !== 1'b0 || pin_bist_men[index] !== 1'b0))
                report_error("access right after an A_BIST_EN change", index);
            if (pin_men[index] === 1'b1 && pin_bist_en[index] === 1'b1)
                report_error("A_MEN during BIST", index);
        end
        en_changed_last = pin_bist_en ^ bist_en_last;
        men_before_last = men_last;
        men_last = pin_men;
        bist_men_before_last = bist_men_last;
        bist_men_last = pin_bist_men;
        bist_en_last = pin_bist_en;
    end

    function [31:0] next_random(input [31:0] state);
        reg [31:0] x;
        begin
            x = state;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            next_random = x;
        end
    endfunction

    // busy memories: reads and writes on every port every cycle while traffic is on
    always @(negedge clk) begin
        fb_rd_req_drive = 1'b0;
        fb_wr_req_drive = 1'b0;
        small_req_drive = 1'b0;
        if (traffic) begin
            rng = next_random(rng);
            fb_rd_req_drive = 1'b1;
            fb_rd_addr = rng[13:0] % 14'd9216;
            fb_wr_req_drive = rng[20:18] == 3'd0;
            fb_wr_addr = rng[31:20] % 12'd3072;
            fb_wr_data = {rng, rng};
            small_req_drive = 1'b1;
            small_write = rng[14];
            small_addr = rng[29:22];
            small_wdata = {rng, ~rng};
        end
    end

    task pulse_start(input integer from_spi);
        begin
            @(negedge clk);
            #1;
            if (from_spi != 0)
                spi_bist_start = 1'b1;
            else
                bist_start_sync = 1'b1;
            @(negedge clk);
            #1;
            spi_bist_start = 1'b0;
            bist_start_sync = 1'b0;
        end
    endtask

    // one run: start, count cycles, check the result and the access counts
    task run_bist(input integer from_spi, input integer expect_fail, input integer restart, input integer transient_fault,
                  output integer length);
        integer started;
        begin
            for (index = 0; index < 9; index = index + 1)
                bist_accesses[index] = 0;
            traffic = 1'b1;
            repeat (50) @(negedge clk);
            pulse_start(from_spi);
            started = cycle;
            if (bist_done !== 1'b0 || bist_running !== 1'b1)
                report_error("start not taken", 0);
            if (restart != 0) begin
                repeat (1000) @(negedge clk);
                if (transient_fault >= 0)
                    release_fault(transient_fault);
                pulse_start(0);
                repeat (2000) @(negedge clk);
                pulse_start(1);
            end
            while (bist_done !== 1'b1 && cycle - started < 20000)
                @(negedge clk);
            length = cycle - started;
            if (bist_done !== 1'b1)
                report_error("BIST never done", length);
            if (bist_fail !== expect_fail[0])
                report_error("wrong BIST result", bist_fail);
            if (bist_running !== 1'b0 || bist_hold !== 1'b0)
                report_error("hold not released", 0);
            for (index = 0; index < 9; index = index + 1) begin
                if (bist_accesses[index] != MARCH_OPS * ((index < 6) ? 512 : 256))
                    report_error("wrong number of BIST accesses", index);
            end
            traffic = 1'b0;
            @(negedge clk);
        end
    endtask

    task force_fault(input integer macro);
        begin
            case (macro)
                0: force u_fb.u_bank0.macro_dout[0] = 1'b1;
                1: force u_fb.u_bank1.macro_dout[63] = 1'b0;
                2: force u_fb.u_bank2.macro_dout[20] = 1'b1;
                3: force u_fb.u_bank3.macro_dout[41] = 1'b0;
                4: force u_fb.u_bank4.macro_dout[62] = 1'b1;
                5: force u_fb.u_bank5.macro_dout[33] = 1'b0;
                6: force u_cir_ram.macro_dout[47] = 1'b1;
                7: force u_fft_ram.macro_dout[31] = 1'b0;
                default: force u_spectrum_ram.macro_dout[5] = 1'b1;
            endcase
        end
    endtask

    task release_fault(input integer macro);
        begin
            case (macro)
                0: release u_fb.u_bank0.macro_dout[0];
                1: release u_fb.u_bank1.macro_dout[63];
                2: release u_fb.u_bank2.macro_dout[20];
                3: release u_fb.u_bank3.macro_dout[41];
                4: release u_fb.u_bank4.macro_dout[62];
                5: release u_fb.u_bank5.macro_dout[33];
                6: release u_cir_ram.macro_dout[47];
                7: release u_fft_ram.macro_dout[31];
                default: release u_spectrum_ram.macro_dout[5];
            endcase
        end
    endtask

    // the datapath works from its first cycle out of reset
    task check_datapath;
        integer wait_cycles;
        begin
            while (dp_rst_n !== 1'b1)
                @(negedge clk);
            #1;
            fb_wr_req_drive = 1'b1;
            fb_wr_addr = 12'd1234;
            fb_wr_data = 64'h0123_4567_89ab_cdef & ~(64'd1 << 63);
            fb_rd_req_drive = 1'b1;
            fb_rd_addr = 14'd3 * 14'd1000;
            @(negedge clk);
            fb_wr_req_drive = 1'b0;
            fb_rd_req_drive = 1'b0;
            repeat (4) @(negedge clk);
            if (fb_rd_valid !== 1'b1 || {fb_rd_sample2, fb_rd_sample1, fb_rd_sample0} !== 63'd0)
                report_error("first read after BIST is not the zero background", 0);
            repeat (6) @(negedge clk);
            #1;
            fb_rd_req_drive = 1'b1;
            fb_rd_addr = 14'd3 * 14'd1234;
            @(negedge clk);
            fb_rd_req_drive = 1'b0;
            wait_cycles = 0;
            while (fb_rd_valid !== 1'b1 && wait_cycles < 10) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (wait_cycles != 4 || {fb_rd_sample2, fb_rd_sample1, fb_rd_sample0} !== 63'h0123_4567_89ab_cdef)
                report_error("frame buffer wrong after BIST", wait_cycles);
        end
    endtask

    integer length;
    integer first_length;
    integer macro;

    initial begin
        #1;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        if (bist_done !== 1'b0 || bist_fail !== 1'b0 || bist_running !== 1'b0)
            report_error("BIST outputs after reset", 0);

        // good macros, started from the pad while every memory is in use
        run_bist(0, 0, 0, -1, first_length);
        $display("BIST run: %0d cycles from start to done", first_length);
        check_datapath;

        // started over SPI, further starts while running are ignored
        run_bist(1, 0, 1, -1, length);
        if (length != first_length)
            report_error("a start while running changed the run", length);

        // a fault seen only early in the run is not forgotten by a start while running
        force_fault(2);
        run_bist(0, 1, 1, 2, length);

        // one stuck output bit in each macro in turn
        for (macro = 0; macro < 9; macro = macro + 1) begin
            force_fault(macro);
            run_bist(macro % 2, 1, 0, -1, length);
            release_fault(macro);
            repeat (20) @(negedge clk);
            if (bist_done !== 1'b1 || bist_fail !== 1'b1)
                report_error("result not held", macro);
        end

        // rst_n clears the result, a good run after a failing one passes
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        if (bist_done !== 1'b0 || bist_fail !== 1'b0)
            report_error("rst_n does not clear the result", 0);
        rst_n = 1'b1;
        force_fault(4);
        run_bist(0, 1, 0, -1, length);
        release_fault(4);
        run_bist(0, 0, 0, -1, length);
        check_datapath;

        if (errors == 0)
            $display("PASS bist");
        else
            $display("FAIL bist, %0d errors", errors);
        $finish;
    end

endmodule
