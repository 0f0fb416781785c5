`timescale 1ns / 1ps

module tb_pnie_cancel;

parameter LANES = 2;

localparam RING = 9216;
localparam READ_LATENCY = 5;

reg clk = 1'b0;
reg rst_n = 1'b0;

always #4 clk = ~clk;

// stimulus and expected values

reg  [40:0] params [0:30];
reg  [20:0] ring [0:RING-1];
reg  [20:0] expect_ring [0:RING-1];
reg  [31:0] expect_ws [0:255];
reg         expect_written [0:255];
reg  [31:0] workspace [0:255];
integer     ws_writes [0:255];
string      folder;

reg          start = 1'b0;
reg          final_correction = 1'b0;
reg          pn945 = 1'b0;
reg  [13:0]  body_start = 14'd0;
reg  [7:0]   late_max = 8'd0;
reg  [7:0]   echo_depth = 8'd0;
reg  [7:0]   echo_boundary = 8'd0;
reg  [23:0]  path_active = 24'd0;
reg  [191:0] path_lag = 192'd0;
reg  [383:0] path_gain_i = 384'd0;
reg  [383:0] path_gain_q = 384'd0;

wire         busy;
wire         done;
wire         fb_rd_req;
wire [13:0]  fb_rd_addr;
wire         fb_rd_valid;
wire [20:0]  fb_rd_sample0;
wire [20:0]  fb_rd_sample1;
wire [20:0]  fb_rd_sample2;
wire         fb_cw_req;
wire [11:0]  fb_cw_addr;
wire [63:0]  fb_cw_data;
wire         ws_req;
wire         ws_write;
wire [7:0]   ws_addr;
wire [31:0]  ws_wdata;

pnie_cancel #(.CANCEL_LANES(LANES)) u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .final_correction (final_correction),
    .pn945            (pn945),
    .body_start       (body_start),
    .late_max         (late_max),
    .echo_depth       (echo_depth),
    .echo_boundary    (echo_boundary),
    .path_active      (path_active),
    .path_lag         (path_lag),
    .path_gain_i      (path_gain_i),
    .path_gain_q      (path_gain_q),
    .busy             (busy),
    .done             (done),
    .fb_rd_req        (fb_rd_req),
    .fb_rd_addr       (fb_rd_addr),
    .fb_rd_valid      (fb_rd_valid),
    .fb_rd_sample0    (fb_rd_sample0),
    .fb_rd_sample1    (fb_rd_sample1),
    .fb_rd_sample2    (fb_rd_sample2),
    .fb_cw_req        (fb_cw_req),
    .fb_cw_addr       (fb_cw_addr),
    .fb_cw_data       (fb_cw_data),
    .ws_req           (ws_req),
    .ws_write         (ws_write),
    .ws_addr          (ws_addr),
    .ws_wdata         (ws_wdata)
);

// frame buffer: three samples per read, five cycles later

`ifdef KIT_MEMORY

`define BANK(k) u_fb.u_bank``k.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

pnie_frame_buffer u_fb (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_req     (fb_rd_req),
    .rd_addr    (fb_rd_addr),
    .rd_valid   (fb_rd_valid),
    .rd_sample0 (fb_rd_sample0),
    .rd_sample1 (fb_rd_sample1),
    .rd_sample2 (fb_rd_sample2),
    .wr_req     (1'b0),
    .wr_addr    (12'd0),
    .wr_data    (64'd0),
    .cw_req     (fb_cw_req),
    .cw_addr    (fb_cw_addr),
    .cw_data    (fb_cw_data),
    .busy       (),
    .bist_en    (6'd0),
    .bist_req   (6'd0),
    .bist_write (6'd0),
    .bist_addr  (54'd0),
    .bist_wdata (384'd0),
    .bist_rdata ()
);

task automatic load_banks;
    integer word;
    reg [63:0] data;
    for (word = 0; word < RING / 3; word = word + 1) begin
        data = {1'b0, ring[3 * word + 2], ring[3 * word + 1], ring[3 * word]};
        case (word % 6)
            0: `BANK(0)[word / 6] = data;
            1: `BANK(1)[word / 6] = data;
            2: `BANK(2)[word / 6] = data;
            3: `BANK(3)[word / 6] = data;
            4: `BANK(4)[word / 6] = data;
            default: `BANK(5)[word / 6] = data;
        endcase
    end
endtask

task automatic read_banks;
    integer word;
    reg [63:0] data;
    for (word = 0; word < RING / 3; word = word + 1) begin
        case (word % 6)
            0: data = `BANK(0)[word / 6];
            1: data = `BANK(1)[word / 6];
            2: data = `BANK(2)[word / 6];
            3: data = `BANK(3)[word / 6];
            4: data = `BANK(4)[word / 6];
            default: data = `BANK(5)[word / 6];
        endcase
        ring[3 * word]     = data[20:0];
        ring[3 * word + 1] = data[41:21];
        ring[3 * word + 2] = data[62:42];
    end
endtask

`else

reg  [READ_LATENCY-1:0] read_valid_pipe = '0;
reg  [13:0]             read_addr_pipe [0:READ_LATENCY-1];
wire [13:0]             read_addr;
integer                 stage;

assign read_addr   = read_addr_pipe[READ_LATENCY-1];
assign fb_rd_valid = read_valid_pipe[READ_LATENCY-1];
assign fb_rd_sample0 = fb_rd_valid ? ring[read_addr] : 21'bx;
assign fb_rd_sample1 = fb_rd_valid ? ring[(read_addr + 1) % RING] : 21'bx;
assign fb_rd_sample2 = fb_rd_valid ? ring[(read_addr + 2) % RING] : 21'bx;

always @(posedge clk) begin
    read_valid_pipe <= {read_valid_pipe[READ_LATENCY-2:0], fb_rd_req};
    read_addr_pipe[0] <= fb_rd_addr;
    for (stage = 1; stage < READ_LATENCY; stage = stage + 1)
        read_addr_pipe[stage] <= read_addr_pipe[stage-1];
    if (fb_cw_req) begin
        ring[fb_cw_addr * 3]     <= fb_cw_data[20:0];
        ring[fb_cw_addr * 3 + 1] <= fb_cw_data[41:21];
        ring[fb_cw_addr * 3 + 2] <= fb_cw_data[62:42];
    end
end

task automatic load_banks;
endtask

task automatic read_banks;
endtask

`endif

integer errors = 0;
integer busy_count = 0;
integer done_count = 0;
integer word_writes = 0;
integer ring_reads = 0;
integer last_word_cycle = -100;
integer cycle = 0;
reg     done_seen = 1'b0;
integer first_word;

always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n && ((^({busy, done, fb_rd_req, fb_cw_req, ws_req, ws_write})) === 1'bx)) begin
        $display("ERROR: unknown control output at cycle %0d", cycle);
        errors = errors + 1;
    end
    if ((fb_rd_req && ((^fb_rd_addr) === 1'bx)) || (fb_cw_req && ((^({fb_cw_addr, fb_cw_data})) === 1'bx)) ||
        (ws_req && ((^({ws_addr, ws_wdata})) === 1'bx))) begin
        $display("ERROR: unknown address or data with a request at cycle %0d", cycle);
        errors = errors + 1;
    end
    if (fb_rd_req && fb_rd_addr >= RING) begin
        $display("ERROR: read address %0d outside the ring", fb_rd_addr);
        errors = errors + 1;
    end
    if ((fb_rd_req || fb_cw_req || ws_req) && !busy) begin
        $display("ERROR: request while not busy at cycle %0d", cycle);
        errors = errors + 1;
    end
    if (fb_rd_req)
        ring_reads = ring_reads + 1;

    if (fb_cw_req) begin
        if (cycle - last_word_cycle < 4) begin
            $display("ERROR: correction writes %0d cycles apart", cycle - last_word_cycle);
            errors = errors + 1;
        end
        if (fb_cw_addr != (first_word + word_writes) % 3072) begin
            $display("ERROR: correction write %0d to word %0d, expected %0d", word_writes, fb_cw_addr,
                     (first_word + word_writes) % 3072);
            errors = errors + 1;
        end
        if (fb_cw_data[63] !== 1'b0) begin
            $display("ERROR: word bit 63 set");
            errors = errors + 1;
        end
        last_word_cycle = cycle;
        word_writes = word_writes + 1;
    end

    if (ws_req) begin
        if (ws_write !== 1'b1) begin
            $display("ERROR: workspace read request");
            errors = errors + 1;
        end
        workspace[ws_addr] <= ws_wdata;
        ws_writes[ws_addr] = ws_writes[ws_addr] + 1;
    end

    if (busy)
        busy_count = busy_count + 1;
    if (done) begin
        done_count = done_count + 1;
        if (!busy) begin
            $display("ERROR: done outside busy");
            errors = errors + 1;
        end
    end
    if (done_seen && busy) begin
        $display("ERROR: busy after done");
        errors = errors + 1;
    end
    if (done)
        done_seen <= 1'b1;
end

integer index;
integer expected_cycles;
integer expected_words;

initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
        $display("FAIL: no +vectors folder given");
        $finish;
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/ring.hex"}, ring);
    $readmemh({folder, "/expect_ring.hex"}, expect_ring);
    $readmemh({folder, "/expect_ws.hex"}, expect_ws);
    $readmemh({folder, "/expect_written.hex"}, expect_written);
    for (index = 0; index < 256; index = index + 1) begin
        workspace[index] = 32'd0;
        ws_writes[index] = 0;
    end

    body_start       = params[0][13:0];
    pn945            = params[1][0];
    final_correction = params[2][0];
    late_max         = params[3][7:0];
    echo_depth       = params[4][7:0];
    echo_boundary    = params[5][7:0];
    expected_cycles  = params[6];
    for (index = 0; index < 24; index = index + 1) begin
        path_active[index]              = params[7 + index][40];
        path_lag[8 * index +: 8]        = params[7 + index][39:32];
        path_gain_i[16 * index +: 16]   = params[7 + index][31:16];
        path_gain_q[16 * index +: 16]   = params[7 + index][15:0];
    end
    first_word = body_start / 3;
    expected_words = final_correction ? 86 : 0;

    load_banks();
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;

    fork
        begin
            wait (done_seen);
            repeat (12) @(posedge clk);
        end
        begin
            repeat (20000) @(posedge clk);
            $display("ERROR: no done within 20000 cycles");
            errors = errors + 1;
        end
    join_any

    read_banks();
    for (index = 0; index < 256; index = index + 1) begin
        if (ws_writes[index] != expect_written[index]) begin
            $display("ERROR: workspace address %0d written %0d times, expected %0d", index, ws_writes[index],
                     expect_written[index]);
            errors = errors + 1;
        end else if (expect_written[index] && workspace[index] !== expect_ws[index]) begin
            $display("ERROR: workspace(%0d) = %08h, expected %08h", index, workspace[index], expect_ws[index]);
            errors = errors + 1;
        end
    end
    if (!final_correction && ring_reads != 0) begin
        $display("ERROR: %0d ring reads in a pass", ring_reads);
        errors = errors + 1;
    end
    for (index = 0; index < RING; index = index + 1) begin
        if (ring[index] !== expect_ring[index]) begin
            $display("ERROR: ring sample %0d = %06h, expected %06h", index, ring[index], expect_ring[index]);
            errors = errors + 1;
        end
    end
    if (word_writes != expected_words) begin
        $display("ERROR: %0d correction writes, expected %0d", word_writes, expected_words);
        errors = errors + 1;
    end
    if (done_count != 1) begin
        $display("ERROR: %0d done pulses", done_count);
        errors = errors + 1;
    end
    if (busy_count != expected_cycles) begin
        $display("ERROR: busy for %0d cycles, expected %0d", busy_count, expected_cycles);
        errors = errors + 1;
    end

    if (errors == 0)
        $display("PASS cancel lanes=%0d final=%0d pn945=%0d late_max=%0d echo_depth=%0d cycles=%0d", LANES,
                 final_correction, pn945, late_max, echo_depth, busy_count);
    else
        $display("FAIL cancel lanes=%0d with %0d errors", LANES, errors);
    $finish;
end

endmodule
