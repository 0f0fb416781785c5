`timescale 1ns / 1ps

module tb_pnie_residual;

reg clk = 1'b0;
reg rst_n = 1'b0;

always #4 clk = ~clk;

reg  [40:0] params [0:56];
reg  [31:0] expect_fft [0:255];
reg  [15:0] expect_spectrum [0:255];
string      folder;
integer     steal_percent = 0;

reg          start = 1'b0;
reg          update_start = 1'b0;
reg          spec_first = 1'b1;
reg          pn945 = 1'b0;
reg  [1:0]   avg_shift = 2'd0;
reg  [7:0]   late_max = 8'd0;
reg  [7:0]   echo_depth = 8'd0;
reg  [23:0]  path_active = 24'd0;
reg  [191:0] path_lag = 192'd0;
reg  [383:0] path_gain_i = 384'd0;
reg  [383:0] path_gain_q = 384'd0;

wire         busy;
wire         fft_done;
wire         update_done;
wire         ws_req;
wire         ws_write;
wire [7:0]   ws_addr;
wire [31:0]  ws_wdata;
wire         spec_req;
wire         spec_write;
wire [7:0]   spec_addr;
wire [15:0]  spec_wdata;
reg          spec_grant = 1'b1;

// memories: request in cycle t, read data in cycle t+2; a stolen spectrum
// cycle reads another address, as an SPI read would

reg        steal_read;
reg [7:0]  steal_addr;
integer    errors = 0;
integer    busy_count = 0;
integer    spec_reads = 0;
integer    stolen = 0;
integer    waited;

`ifdef KIT_MEMORY

`define WORKSPACE u_fft_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`define SPECTRUM  u_spectrum_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

wire [31:0] ws_rdata;
wire [15:0] spec_rdata;

pnie_sram_256x32 u_fft_ram (
    .clk        (clk),
    .req        (ws_req),
    .write      (ws_write),
    .addr       (ws_addr),
    .wdata      (ws_wdata),
    .rdata      (ws_rdata),
    .bist_en    (1'b0),
    .bist_req   (1'b0),
    .bist_write (1'b0),
    .bist_addr  (8'd0),
    .bist_wdata (32'd0)
);

pnie_sram_256x16 u_spectrum_ram (
    .clk        (clk),
    .req        (spec_grant ? spec_req : 1'b1),
    .write      (spec_grant ? spec_write : 1'b0),
    .addr       (spec_grant ? spec_addr : steal_addr),
    .wdata      (spec_wdata),
    .rdata      (spec_rdata),
    .bist_en    (1'b0),
    .bist_req   (1'b0),
    .bist_write (1'b0),
    .bist_addr  (8'd0),
    .bist_wdata (16'd0)
);

`else

`define WORKSPACE workspace
`define SPECTRUM  spectrum

reg  [31:0] workspace [0:255];
reg  [15:0] spectrum [0:255];
reg  [31:0] ws_rdata = 32'd0;
reg  [15:0] spec_rdata = 16'd0;
reg         ws_read_pending = 1'b0;
reg  [7:0]  ws_read_addr;
reg         spec_read_pending = 1'b0;
reg  [7:0]  spec_read_addr;

always @(posedge clk) begin
    ws_read_pending <= ws_req && !ws_write;
    ws_read_addr    <= ws_addr;
    if (ws_read_pending)
        ws_rdata <= workspace[ws_read_addr];
    if (ws_req && ws_write)
        workspace[ws_addr] <= ws_wdata;

    spec_read_pending <= 1'b0;
    if (!spec_grant) begin
        spec_read_pending <= 1'b1;
        spec_read_addr    <= steal_addr;
    end else if (spec_req && !spec_write) begin
        spec_read_pending <= 1'b1;
        spec_read_addr    <= spec_addr;
    end else if (spec_req && spec_write) begin
        spectrum[spec_addr] <= spec_wdata;
    end
    if (spec_read_pending)
        spec_rdata <= spectrum[spec_read_addr];
end

`endif

pnie_residual u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .update_start (update_start),
    .spec_first   (spec_first),
    .pn945        (pn945),
    .avg_shift    (avg_shift),
    .late_max     (late_max),
    .echo_depth   (echo_depth),
    .path_active  (path_active),
    .path_lag     (path_lag),
    .path_gain_i  (path_gain_i),
    .path_gain_q  (path_gain_q),
    .busy         (busy),
    .fft_done     (fft_done),
    .update_done  (update_done),
    .ws_req       (ws_req),
    .ws_write     (ws_write),
    .ws_addr      (ws_addr),
    .ws_wdata     (ws_wdata),
    .ws_rdata     (ws_rdata),
    .spec_req     (spec_req),
    .spec_write   (spec_write),
    .spec_addr    (spec_addr),
    .spec_wdata   (spec_wdata),
    .spec_grant   (spec_grant),
    .spec_rdata   (spec_rdata)
);

always @(posedge clk) begin
    if (spec_grant && spec_req && !spec_write) begin
        spec_reads = spec_reads + 1;
        if (spec_first) begin
            $display("ERROR: spectrum read while spec_first is set");
            errors = errors + 1;
        end
    end

    steal_read  = ($urandom % 100) < steal_percent;
    steal_addr <= $urandom % 256;
    spec_grant <= !steal_read;
    if (steal_read)
        stolen = stolen + 1;

    if (rst_n && ((^({busy, fft_done, update_done, ws_req, ws_write, spec_req, spec_write})) === 1'bx)) begin
        $display("ERROR: unknown control output");
        errors = errors + 1;
    end
    if ((ws_req && ((^({ws_addr, ws_write ? ws_wdata : 32'd0})) === 1'bx)) ||
        (spec_req && ((^({spec_addr, spec_write ? spec_wdata : 16'd0})) === 1'bx))) begin
        $display("ERROR: unknown address or data with a request");
        errors = errors + 1;
    end
    if (busy)
        busy_count = busy_count + 1;
    if ((fft_done || update_done) && !busy) begin
        $display("ERROR: done outside busy");
        errors = errors + 1;
    end
end

task automatic load_paths(input integer first_line);
    integer index;
    for (index = 0; index < 24; index = index + 1) begin
        path_active[index]            = params[first_line + index][40];
        path_lag[8 * index +: 8]      = params[first_line + index][39:32];
        path_gain_i[16 * index +: 16] = params[first_line + index][31:16];
        path_gain_q[16 * index +: 16] = params[first_line + index][15:0];
    end
endtask

task automatic check_workspace(input integer round);
    integer index;
    for (index = 0; index < 256; index = index + 1) begin
        if (`WORKSPACE[index] !== expect_fft[index]) begin
            if (errors < 20)
                $display("ERROR: round %0d E(%0d) = %08h, expected %08h", round, index, `WORKSPACE[index],
                         expect_fft[index]);
            errors = errors + 1;
        end
    end
endtask

task automatic check_spectrum(input integer round);
    integer index;
    for (index = 0; index < 256; index = index + 1) begin
        if (`SPECTRUM[index] !== expect_spectrum[index]) begin
            if (errors < 20)
                $display("ERROR: round %0d S(%0d) = %04h, expected %04h", round, index, `SPECTRUM[index],
                         expect_spectrum[index]);
            errors = errors + 1;
        end
    end
endtask

task automatic check_reads(input integer round);
    if (spec_reads != (spec_first ? 0 : 256)) begin
        $display("ERROR: round %0d read the spectrum %0d times", round, spec_reads);
        errors = errors + 1;
    end
endtask

task automatic run_fft(input integer round, input integer expected_cycles);
    busy_count = 0;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    waited = 0;
    while (!fft_done && waited < 20000) begin
        @(posedge clk);
        waited = waited + 1;
    end
    if (!fft_done) begin
        $display("ERROR: no fft_done");
        errors = errors + 1;
    end
    @(posedge clk);
    if (busy_count != expected_cycles) begin
        $display("ERROR: round %0d rebuild and fft busy for %0d cycles, expected %0d", round, busy_count,
                 expected_cycles);
        errors = errors + 1;
    end
    $display("round %0d: rebuild and fft %0d cycles", round, busy_count);
endtask

task automatic run_update(input integer round);
    busy_count = 0;
    stolen = 0;
    @(posedge clk);
    update_start <= 1'b1;
    @(posedge clk);
    update_start <= 1'b0;
    waited = 0;
    while (!update_done && waited < 40000) begin
        @(posedge clk);
        waited = waited + 1;
    end
    if (!update_done) begin
        $display("ERROR: no update_done");
        errors = errors + 1;
    end
    @(posedge clk);
    $display("round %0d: update %0d cycles, %0d spectrum cycles taken", round, busy_count, stolen);
endtask

initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
        $display("FAIL: no +vectors folder given");
        $finish;
    end
    if (!$value$plusargs("steal=%d", steal_percent))
        steal_percent = 0;
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/workspace.hex"}, `WORKSPACE);
    $readmemh({folder, "/spectrum.hex"}, `SPECTRUM);

    pn945 = params[0][0];
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    load_paths(9);
    spec_first = params[4][0];
    avg_shift  = params[1][1:0];
    late_max   = params[5][7:0];
    echo_depth = params[6][7:0];
    spec_reads = 0;
    run_fft(1, params[3]);
    $readmemh({folder, "/expect_fft1.hex"}, expect_fft);
    check_workspace(1);
    run_update(1);
    $readmemh({folder, "/expect_spectrum1.hex"}, expect_spectrum);
    check_spectrum(1);
    check_reads(1);

    load_paths(33);
    spec_first = 1'b0;
    avg_shift  = params[2][1:0];
    late_max   = params[7][7:0];
    echo_depth = params[8][7:0];
    spec_reads = 0;
    run_fft(2, params[3]);
    $readmemh({folder, "/expect_fft2.hex"}, expect_fft);
    check_workspace(2);
    run_update(2);
    $readmemh({folder, "/expect_spectrum2.hex"}, expect_spectrum);
    check_spectrum(2);
    check_reads(2);

    if (errors == 0)
        $display("PASS residual pn945=%0d steal=%0d late_max=%0d,%0d echo_depth=%0d,%0d", pn945, steal_percent,
                 params[5][7:0], params[7][7:0], params[6][7:0], params[8][7:0]);
    else
        $display("FAIL residual with %0d errors", errors);
    $finish;
end

endmodule
