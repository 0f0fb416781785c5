`timescale 1ns / 1ps

module tb_path_select;

    localparam PATHS = 24;
    localparam ESTIMATE_TIMEOUT = 20000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.2735 clk = ~clk;

    reg          start = 1'b0;
    reg          pn945 = 1'b0;
    reg          cir_first = 1'b0;
    reg          final_estimate = 1'b0;
    reg  [1:0]   smooth_shift = 2'd0;
    reg  [15:0]  path_threshold = 16'd0;
    reg          lag_valid = 1'b0;
    reg  [7:0]   lag = 8'd0;
    reg  [15:0]  lag_i = 16'd0;
    reg  [15:0]  lag_q = 16'd0;
    wire         lag_ready;
    wire         busy;
    wire         done;
    wire [23:0]  path_active;
    wire [191:0] path_lag;
    wire [383:0] path_gain_i;
    wire [383:0] path_gain_q;
    wire [19:0]  peak;
    wire         cir_req;
    wire         cir_write;
    wire [7:0]   cir_addr;
    wire [63:0]  cir_wdata;
    reg  [63:0]  cir_rdata = 64'd0;
    reg          cir_grant = 1'b1;

    pnie_path_select dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (start),
        .pn945          (pn945),
        .cir_first      (cir_first),
        .final_estimate (final_estimate),
        .smooth_shift   (smooth_shift),
        .path_threshold (path_threshold),
        .lag_valid      (lag_valid),
        .lag            (lag),
        .lag_i          (lag_i),
        .lag_q          (lag_q),
        .lag_ready      (lag_ready),
        .busy           (busy),
        .done           (done),
        .path_active    (path_active),
        .path_lag       (path_lag),
        .path_gain_i    (path_gain_i),
        .path_gain_q    (path_gain_q),
        .peak           (peak),
        .cir_req        (cir_req),
        .cir_write      (cir_write),
        .cir_addr       (cir_addr),
        .cir_wdata      (cir_wdata),
        .cir_rdata      (cir_rdata),
        .cir_grant      (cir_grant)
    );

    localparam ESTIMATES = 64;

    reg [23:0] controls [0:ESTIMATES-1];
    reg [31:0] gains [0:ESTIMATES*256-1];
    reg [67:0] cir_before [0:ESTIMATES*256-1];
    reg [40:0] expect_paths [0:ESTIMATES*PATHS-1];
    reg [19:0] expect_peaks [0:ESTIMATES-1];
    reg [67:0] cir_after [0:ESTIMATES*256-1];

    integer errors = 0;
    integer seed = 11;

    // CIR memory stand-in. The macro output changes after each read and the wrapper
    // register follows one cycle later. A denied cycle carries a read from the SPI side.
    reg [63:0] cir_memory [0:255];
    reg [255:0] cir_written = 256'd0;
    reg [63:0] macro_out = 64'd0;
    integer spi_address;

    always @(posedge clk) begin
        cir_rdata <= macro_out;
        if (cir_req && cir_grant) begin
            if (cir_write) begin
                cir_memory[cir_addr] <= cir_wdata;
                cir_written[cir_addr] <= 1'b1;
            end else begin
                if (!cir_written[cir_addr]) begin
                    $display("FAIL read of unwritten CIR word %0d", cir_addr);
                    errors = errors + 1;
                end
                macro_out <= cir_memory[cir_addr];
            end
        end else if (!cir_grant) begin
            spi_address = $random(seed) & 255;
            macro_out <= cir_written[spi_address] ? cir_memory[spi_address] : 64'h5a5a5a5a5a5a5a5a;
        end
        cir_grant <= ($random(seed) % 5) != 0;
    end

    // handshake checker
    reg busy_previous = 1'b0;
    reg done_previous = 1'b0;
    reg start_previous = 1'b0;

    always @(posedge clk) begin
        if (done && !busy) begin
            $display("FAIL done outside busy");
            errors = errors + 1;
        end
        if (done_previous && !start_previous && (busy || done)) begin
            $display("FAIL busy or done held after done");
            errors = errors + 1;
        end
        if (done_previous && start_previous && !busy) begin
            $display("FAIL start in the done cycle not taken");
            errors = errors + 1;
        end
        if (busy_previous && !busy && !done_previous) begin
            $display("FAIL busy dropped without done");
            errors = errors + 1;
        end
        busy_previous <= busy;
        done_previous <= done;
        start_previous <= start;
    end

    // lag stream source, with random gaps
    integer estimate_index;
    integer next_lag;
    reg streaming = 1'b0;

    always @(posedge clk) begin
        if (lag_valid && lag_ready) begin
            next_lag = next_lag + 1;
        end
        if (streaming && next_lag < 256 && (($random(seed) & 3) != 0 || (lag_valid && !lag_ready))) begin
            lag_valid <= 1'b1;
            lag <= next_lag[7:0];
            lag_i <= gains[estimate_index * 256 + next_lag][15:0];
            lag_q <= gains[estimate_index * 256 + next_lag][31:16];
        end else begin
            lag_valid <= 1'b0;
        end
    end

    integer cycles;
    integer slot;
    integer address;
    reg [23:0] control;
    reg [40:0] got;

    initial begin
        $readmemh("controls.hex", controls);
        $readmemh("gains.hex", gains);
        $readmemh("expect_paths.hex", expect_paths);
        $readmemh("expect_peaks.hex", expect_peaks);
        $readmemh("cir_before.hex", cir_before);
        $readmemh("cir_after.hex", cir_after);
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        // an estimate with bit 21 set starts in the done cycle of the one before
        estimate_index = 0;
        control = controls[0];
        @(negedge clk);
        while (control !== 24'hffffff) begin
            for (address = 0; address < 256; address = address + 1) begin
                cir_memory[address] = cir_before[estimate_index * 256 + address][63:0];
                cir_written[address] = cir_before[estimate_index * 256 + address][64];
            end
            pn945 = control[20];
            cir_first = control[19];
            final_estimate = control[18];
            smooth_shift = control[17:16];
            path_threshold = control[15:0];
            start = 1'b1;
            next_lag = 0;
            @(negedge clk);
            start = 1'b0;
            streaming = 1'b1;
            cycles = 1;
            while (!done && cycles < ESTIMATE_TIMEOUT) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            streaming = 1'b0;
            if (!done) begin
                $display("FAIL estimate %0d timed out", estimate_index);
                errors = errors + 1;
                $finish;
            end
            for (slot = 0; slot < PATHS; slot = slot + 1) begin
                got = {path_active[slot], path_lag[slot*8 +: 8], path_gain_q[slot*16 +: 16], path_gain_i[slot*16 +: 16]};
                if (got !== expect_paths[estimate_index * PATHS + slot]) begin
                    $display("FAIL estimate %0d path %0d got active %0d lag %0d g %0d %0d expected active %0d lag %0d g %0d %0d",
                             estimate_index, slot, got[40], got[39:32], $signed(got[15:0]), $signed(got[31:16]),
                             expect_paths[estimate_index * PATHS + slot][40],
                             expect_paths[estimate_index * PATHS + slot][39:32],
                             $signed(expect_paths[estimate_index * PATHS + slot][15:0]),
                             $signed(expect_paths[estimate_index * PATHS + slot][31:16]));
                    errors = errors + 1;
                end
            end
            if (peak !== expect_peaks[estimate_index]) begin
                $display("FAIL estimate %0d peak %0d expected %0d", estimate_index, peak, expect_peaks[estimate_index]);
                errors = errors + 1;
            end
            for (address = 0; address < 256; address = address + 1) begin
                if (cir_after[estimate_index * 256 + address][64] !== cir_written[address]
                    || (cir_written[address] && cir_memory[address] !== cir_after[estimate_index * 256 + address][63:0])) begin
                    $display("FAIL estimate %0d CIR word %0d got %h expected %h", estimate_index, address,
                             cir_memory[address], cir_after[estimate_index * 256 + address][63:0]);
                    errors = errors + 1;
                end
            end
            $display("estimate %0d pn945 %0d first %0d final %0d: %0d cycles start to done",
                     estimate_index, control[20], control[19], control[18], cycles);
            estimate_index = estimate_index + 1;
            control = controls[estimate_index];
            if (!control[21] || control === 24'hffffff) begin
                repeat (3) @(negedge clk);
            end
        end

        if (errors == 0) begin
            $display("PASS path select, %0d estimates", estimate_index);
        end else begin
            $display("FAIL path select, %0d errors", errors);
        end
        $finish;
    end

endmodule
