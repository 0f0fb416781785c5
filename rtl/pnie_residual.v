module pnie_residual (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start,
    input  wire         update_start,
    input  wire         spec_first,
    input  wire         pn945,
    input  wire [1:0]   avg_shift,
    input  wire [7:0]   late_max,
    input  wire [7:0]   echo_depth,
    input  wire [23:0]  path_active,
    input  wire [191:0] path_lag,
    input  wire [383:0] path_gain_i,
    input  wire [383:0] path_gain_q,
    output reg          busy,
    output reg          fft_done,
    output reg          update_done,

    output reg          ws_req,
    output reg          ws_write,
    output reg  [7:0]   ws_addr,
    output reg  [31:0]  ws_wdata,
    input  wire [31:0]  ws_rdata,

    output reg          spec_req,
    output reg          spec_write,
    output reg  [7:0]   spec_addr,
    output reg  [15:0]  spec_wdata,
    input  wire         spec_grant,
    input  wire [15:0]  spec_rdata
);

localparam PATHS = 24;

function [15:0] saturate16;
    input [17:0] value;
    begin
        if (!value[17] && (|value[16:15]))
            saturate16 = 16'h7fff;
        else if (value[17] && !(&value[16:15]))
            saturate16 = 16'h8000;
        else
            saturate16 = value[15:0];
    end
endfunction

function [7:0] reverse8;
    input [7:0] value;
    integer bit_index;
    begin
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            reverse8[bit_index] = value[7 - bit_index];
    end
endfunction

// address of a butterfly's first input
function [7:0] butterfly_addr;
    input [6:0] butterfly;
    input [2:0] fft_stage;
    reg   [7:0] low_mask;
    begin
        low_mask       = (8'd1 << fft_stage) - 8'd1;
        butterfly_addr = (({1'b0, butterfly} & ~low_mask) << 1) | ({1'b0, butterfly} & low_mask);
    end
endfunction

// phases

localparam [2:0] UPDATE_READ   = 3'd0;
localparam [2:0] UPDATE_WAIT   = 3'd1;
localparam [2:0] UPDATE_SQUARE = 3'd2;
localparam [2:0] UPDATE_POWER  = 3'd3;
localparam [2:0] UPDATE_WRITE  = 3'd4;

reg [2:0]  update_state;
reg [2:0]  square_step;

reg rebuilding;
reg rebuild_drain;
reg fft_running;
reg updating;

// the rebuild computes n and bitrev8(n) in the same path slots, so the pair
// is swapped in place only after both received values have been read

reg        slot_active;
reg [7:0]  leader;
reg [4:0]  slot;

wire [7:0] partner;
wire [7:0] next_leader;
wire       next_is_leader;

assign partner        = reverse8(leader);
assign next_leader    = leader + 8'd1;
assign next_is_leader = (reverse8(next_leader) >= next_leader);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        rebuilding  <= 1'b0;
        slot_active <= 1'b0;
        leader      <= 8'd0;
        slot        <= 5'd0;
    end else if (start && !busy) begin
        rebuilding  <= 1'b1;
        slot_active <= 1'b1;
        leader      <= 8'd0;
        slot        <= 5'd0;
    end else if (rebuilding) begin
        if (slot_active && slot != 5'd23) begin
            slot <= slot + 5'd1;
        end else begin
            slot <= 5'd0;
            if (leader == 8'd255) begin
                rebuilding  <= 1'b0;
                slot_active <= 1'b0;
            end else begin
                leader      <= next_leader;
                slot_active <= next_is_leader;
            end
        end
    end
end

// PN420 positions that a body sample reaches are left out: header position
// 164 + n below late_max, or at 420 - echo_depth and above
reg [8:0] low_limit;
reg [8:0] high_limit;

always @(posedge clk) begin
    if (start && !busy) begin
        if (pn945 || late_max <= 8'd164)
            low_limit <= 9'd0;
        else
            low_limit <= {1'b0, late_max} - 9'd164;
        if (pn945)
            high_limit <= 9'd256;
        else
            high_limit <= 9'd256 - {1'b0, echo_depth};
    end
end

reg [7:0] lag_select;
reg       active_select;
integer   path_index;

always @* begin
    lag_select    = 8'd0;
    active_select = 1'b0;
    for (path_index = 0; path_index < PATHS; path_index = path_index + 1) begin
        if (slot == path_index[4:0]) begin
            lag_select    = path_lag[8 * path_index +: 8];
            active_select = path_active[path_index];
        end
    end
end

// rebuild pipeline

reg        r1_valid;
reg        r1_first;
reg        r1_last;
reg [4:0]  r1_path;
reg [7:0]  r1_lag;
reg        r1_active;
reg [7:0]  r1_leader;
reg [7:0]  r1_partner;

reg        r2_first;
reg        r2_last;
reg [4:0]  r2_path;
reg [8:0]  r2_delta_a;
reg [8:0]  r2_delta_b;
reg        r2_mask_a;
reg        r2_mask_b;

reg        r3_first;
reg        r3_last;
reg [4:0]  r3_path;
reg [8:0]  r3_index_a;
reg [8:0]  r3_index_b;
reg        r3_mask_a;
reg        r3_mask_b;

reg        r4_first;
reg        r4_last;
reg [15:0] r4_term_a_i;
reg [15:0] r4_term_a_q;
reg [15:0] r4_term_b_i;
reg [15:0] r4_term_b_q;
reg        r4_carry_a;
reg        r4_carry_b;

reg        r5_last;
reg        r6_last;
reg        r7_last;

reg [2:0]  rebuild_stage_valid;

wire [9:0] offset_a;
wire [9:0] offset_b;
wire [9:0] phase_a;
wire [9:0] phase_b;
wire [8:0] period;
wire       chip_a;
wire       chip_b;

// chip of header position Nh - 256 + n - lag - Np, which is n - lag + 472 in PN945
// and n - lag + 82 in PN420, taken modulo Nm with one correction
assign period   = pn945 ? 9'd511 : 9'd255;
assign phase_a  = pn945 ? -10'd39 : (r2_delta_a[8] ? 10'd82 : -10'd173);
assign phase_b  = pn945 ? -10'd39 : (r2_delta_b[8] ? 10'd82 : -10'd173);
assign offset_a = {r2_delta_a[8], r2_delta_a} + phase_a;
assign offset_b = {r2_delta_b[8], r2_delta_b} + phase_b;

reg [15:0] gain_i_select;
reg [15:0] gain_q_select;

always @* begin
    gain_i_select = 16'd0;
    gain_q_select = 16'd0;
    for (path_index = 0; path_index < PATHS; path_index = path_index + 1) begin
        if (r3_path == path_index[4:0]) begin
            gain_i_select = path_gain_i[16 * path_index +: 16];
            gain_q_select = path_gain_q[16 * path_index +: 16];
        end
    end
end

pnie_pn_table u_chip_a (
    .pn945 (pn945),
    .index (r3_index_a),
    .chip  (chip_a)
);

pnie_pn_table u_chip_b (
    .pn945 (pn945),
    .index (r3_index_b),
    .chip  (chip_b)
);

wire [8:0] delta_a_next;
wire [8:0] delta_b_next;

assign delta_a_next = {1'b0, r1_leader} - {1'b0, r1_lag};
assign delta_b_next = {1'b0, r1_partner} - {1'b0, r1_lag};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        r1_valid            <= 1'b0;
        rebuild_stage_valid <= 3'd0;
    end else begin
        r1_valid            <= rebuilding && slot_active;
        rebuild_stage_valid <= {rebuild_stage_valid[1:0], r1_valid};
    end
end

always @(posedge clk) begin
    r1_first   <= (slot == 5'd0);
    r1_last    <= (slot == 5'd23);
    r1_path    <= slot;
    r1_lag     <= lag_select;
    r1_active  <= active_select;
    r1_leader  <= leader;
    r1_partner <= partner;

    r2_first   <= r1_first;
    r2_last    <= r1_last;
    r2_path    <= r1_path;
    r2_delta_a <= delta_a_next;
    r2_delta_b <= delta_b_next;
    r2_mask_a  <= r1_valid && r1_active;
    r2_mask_b  <= r1_valid && r1_active;

    r3_first   <= r2_first;
    r3_last    <= r2_last;
    r3_path    <= r2_path;
    r3_mask_a  <= r2_mask_a;
    r3_mask_b  <= r2_mask_b;
    if (offset_a[9])
        r3_index_a <= offset_a[8:0] + period;
    else
        r3_index_a <= offset_a[8:0];
    if (offset_b[9])
        r3_index_b <= offset_b[8:0] + period;
    else
        r3_index_b <= offset_b[8:0];

    r4_first   <= rebuild_stage_valid[1] && r3_first;
    r4_last    <= rebuild_stage_valid[1] && r3_last;
    r4_term_a_i <= r3_mask_a ? (gain_i_select ^ {16{chip_a}}) : 16'd0;
    r4_term_a_q <= r3_mask_a ? (gain_q_select ^ {16{chip_a}}) : 16'd0;
    r4_term_b_i <= r3_mask_b ? (gain_i_select ^ {16{chip_b}}) : 16'd0;
    r4_term_b_q <= r3_mask_b ? (gain_q_select ^ {16{chip_b}}) : 16'd0;
    r4_carry_a  <= r3_mask_a && chip_a;
    r4_carry_b  <= r3_mask_b && chip_b;

    r5_last    <= r4_last;
    r6_last    <= r5_last;
    r7_last    <= r6_last;
end

// header chip sums in halves split at bit 11, bits 10:0 with their carry and
// bits 20:11. The next pair may start right after the last path, so the
// carry is added while the rounded sums are taken.
reg  [11:0] sum_a_low_i;
reg  [11:0] sum_a_low_q;
reg  [11:0] sum_b_low_i;
reg  [11:0] sum_b_low_q;
reg  [9:0]  sum_a_high_i;
reg  [9:0]  sum_a_high_q;
reg  [9:0]  sum_b_high_i;
reg  [9:0]  sum_b_high_q;

wire [20:0] term_a_i;
wire [20:0] term_a_q;
wire [20:0] term_b_i;
wire [20:0] term_b_q;
wire        carry_a;
wire        carry_b;

assign term_a_i = {{5{r4_term_a_i[15]}}, r4_term_a_i};
assign term_a_q = {{5{r4_term_a_q[15]}}, r4_term_a_q};
assign term_b_i = {{5{r4_term_b_i[15]}}, r4_term_b_i};
assign term_b_q = {{5{r4_term_b_q[15]}}, r4_term_b_q};
assign carry_a  = r4_carry_a;
assign carry_b  = r4_carry_b;

reg  [16:0] total_a_i;
reg  [16:0] total_a_q;
reg  [16:0] total_b_i;
reg  [16:0] total_b_q;

always @(posedge clk) begin
    if (r5_last) begin
        total_a_i <= {sum_a_high_i + {9'd0, sum_a_low_i[11]}, sum_a_low_i[10:4]};
        total_a_q <= {sum_a_high_q + {9'd0, sum_a_low_q[11]}, sum_a_low_q[10:4]};
        total_b_i <= {sum_b_high_i + {9'd0, sum_b_low_i[11]}, sum_b_low_i[10:4]};
        total_b_q <= {sum_b_high_q + {9'd0, sum_b_low_q[11]}, sum_b_low_q[10:4]};
    end
end

always @(posedge clk) begin
    if (r4_first) begin
        sum_a_low_i  <= 12'd8 + {1'b0, term_a_i[10:0]} + {11'd0, carry_a};
        sum_a_low_q  <= 12'd8 + {1'b0, term_a_q[10:0]} + {11'd0, carry_a};
        sum_b_low_i  <= 12'd8 + {1'b0, term_b_i[10:0]} + {11'd0, carry_b};
        sum_b_low_q  <= 12'd8 + {1'b0, term_b_q[10:0]} + {11'd0, carry_b};
        sum_a_high_i <= term_a_i[20:11];
        sum_a_high_q <= term_a_q[20:11];
        sum_b_high_i <= term_b_i[20:11];
        sum_b_high_q <= term_b_q[20:11];
    end else begin
        sum_a_low_i  <= {1'b0, sum_a_low_i[10:0]} + {1'b0, term_a_i[10:0]} + {11'd0, carry_a};
        sum_a_low_q  <= {1'b0, sum_a_low_q[10:0]} + {1'b0, term_a_q[10:0]} + {11'd0, carry_a};
        sum_b_low_i  <= {1'b0, sum_b_low_i[10:0]} + {1'b0, term_b_i[10:0]} + {11'd0, carry_b};
        sum_b_low_q  <= {1'b0, sum_b_low_q[10:0]} + {1'b0, term_b_q[10:0]} + {11'd0, carry_b};
        sum_a_high_i <= sum_a_high_i + term_a_i[20:11] + {9'd0, sum_a_low_i[11]};
        sum_a_high_q <= sum_a_high_q + term_a_q[20:11] + {9'd0, sum_a_low_q[11]};
        sum_b_high_i <= sum_b_high_i + term_b_i[20:11] + {9'd0, sum_b_low_i[11]};
        sum_b_high_q <= sum_b_high_q + term_b_q[20:11] + {9'd0, sum_b_low_q[11]};
    end
end

// z(n) and z(bitrev8(n)) are read after the pair's last slot, so that
// z(bitrev8(n)) arrives in the cycle in which both sums are final
reg [31:0] received_a;
reg [7:0]  finished_leader;
reg        masked_a;
reg        masked_b;
reg        r2_read;
reg        r3_read;
reg        r4_read;

always @(posedge clk) begin
    if (slot_active && slot == 5'd23) begin
        finished_leader <= leader;
        masked_a        <= ({1'b0, leader} < low_limit) || ({1'b0, leader} >= high_limit);
        masked_b        <= ({1'b0, partner} < low_limit) || ({1'b0, partner} >= high_limit);
    end
    r2_read <= r1_valid && r1_last;
    r3_read <= r2_read;
    r4_read <= r3_read;
    if (r4_read)
        received_a <= ws_rdata;
end

wire [31:0] received_b;

assign received_b = ws_rdata;

// residuals, saturated in the cycle after the differences
reg  [17:0] residual_a_i;
reg  [17:0] residual_a_q;
reg  [17:0] residual_b_i;
reg  [17:0] residual_b_q;
reg  [1:0]  swap_step;

wire [31:0] residual_a;
wire [31:0] residual_b;

always @(posedge clk) begin
    if (r6_last) begin
        residual_a_i <= {{2{received_a[15]}}, received_a[15:0]} - {total_a_i[16], total_a_i};
        residual_a_q <= {{2{received_a[31]}}, received_a[31:16]} - {total_a_q[16], total_a_q};
        residual_b_i <= {{2{received_b[15]}}, received_b[15:0]} - {total_b_i[16], total_b_i};
        residual_b_q <= {{2{received_b[31]}}, received_b[31:16]} - {total_b_q[16], total_b_q};
    end
end

assign residual_a = masked_a ? 32'd0 : {saturate16(residual_a_q), saturate16(residual_a_i)};
assign residual_b = masked_b ? 32'd0 : {saturate16(residual_b_q), saturate16(residual_b_i)};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        swap_step <= 2'd0;
    else if (r7_last)
        swap_step <= 2'd2;
    else
        swap_step <= 2'd0;
end

// shared 16 x 16 multiplier

// four stages: registered operands, byte-by-digit sub-products, one row per
// four-bit digit of b, and the product as a high half and a low half split at
// bit 16 (value high * 65536 + low). Its users add the halves in their own next
// steps, because a full-width carry does not fit the cycle.
reg  [15:0] multiply_a;
reg  [15:0] multiply_b;
reg  [17:0] product_low;
reg  [16:0] product_high;

wire signed [8:0]  multiply_a_low;
wire signed [7:0]  multiply_a_high;
wire        [79:0] digit_rows;

assign multiply_a_low  = {1'b0, multiply_a[7:0]};
assign multiply_a_high = multiply_a[15:8];

genvar digit;
generate
    for (digit = 0; digit < 4; digit = digit + 1) begin : digits
        reg  [12:0] part_low;
        reg  [11:0] part_high;
        reg  [19:0] row;

        wire signed [4:0] multiply_digit;

        if (digit == 3) begin : top
            assign multiply_digit = {multiply_b[15], multiply_b[15:12]};
        end else begin : lower
            assign multiply_digit = {1'b0, multiply_b[4 * digit +: 4]};
        end

        always @(posedge clk) begin
            part_low  <= multiply_a_low * multiply_digit;
            part_high <= multiply_a_high * multiply_digit;
            row       <= {{7{part_low[12]}}, part_low} + {part_high, 8'd0};
        end

        assign digit_rows[20 * digit +: 20] = row;
    end
endgenerate

always @(posedge clk) begin
    product_low  <= {2'd0, digit_rows[15:0]} + {2'd0, digit_rows[31:20], 4'd0} + {2'd0, digit_rows[47:40], 8'd0} +
                    {2'd0, digit_rows[63:60], 12'd0};
    product_high <= {{13{digit_rows[19]}}, digit_rows[19:16]} + {{9{digit_rows[39]}}, digit_rows[39:32]} +
                    {{5{digit_rows[59]}}, digit_rows[59:48]} + {digit_rows[79], digit_rows[79:64]};
end

// one butterfly takes four cycles of the single-port workspace. In period q,
// phase 0 reads a of butterfly q-1, phase 1 reads x of butterfly q, and phases
// 2 and 3 write a' and x' of butterfly q-4. The last four periods of a stage
// only write, so that the next stage reads finished values

reg [2:0]  fft_stage;
reg [7:0]  fft_period;
reg [1:0]  fft_phase;
reg [31:0] butterfly_a;
reg [31:0] butterfly_a_late;
reg [31:0] butterfly_x;
reg [15:0] twiddle_real;
reg [15:0] twiddle_imag;
reg [15:0] twiddle_imag_negated;
reg [17:0] partial_low;
reg [16:0] partial_high;
reg [20:0] combine_low;
reg [17:0] combine_high;
reg [17:0] rotated_real;
reg [17:0] rotated_imag;
reg [31:0] result_a;
reg [31:0] result_x;

wire [6:0]  previous_butterfly;
wire [6:0]  current_butterfly;
wire [6:0]  write_butterfly;
wire [6:0]  twiddle_low_mask;
reg  [6:0]  twiddle_index;
wire [15:0] table_real;
wire [15:0] table_imag;
wire [20:0] combine_low_next;
wire [17:0] combine_high_next;
wire [17:0] rotated_next;
wire [18:0] sum_real;
wire [18:0] sum_imag;
wire [18:0] difference_real;
wire [18:0] difference_imag;

assign previous_butterfly = fft_period[6:0] - 7'd1;
assign current_butterfly  = fft_period[6:0];
assign write_butterfly    = fft_period[6:0] - 7'd4;
assign twiddle_low_mask   = (7'd1 << fft_stage) - 7'd1;

pnie_twiddle_table u_twiddle (
    .index        (twiddle_index),
    .twiddle_real (table_real),
    .twiddle_imag (table_imag)
);

// product halves added to the held partial, then the rounded sum. The real
// part subtracts x_q*wi, so that product is taken with -wi.
assign combine_low_next     = {3'd0, partial_low} + {3'd0, product_low} + {7'd0, fft_running, 13'd0};
assign combine_high_next    = {partial_high[16], partial_high} + {product_high[16], product_high};
assign rotated_next         = {combine_high[15:0], 2'd0} + {{11{combine_low[20]}}, combine_low[20:14]};

assign sum_real        = {{3{butterfly_a_late[15]}}, butterfly_a_late[15:0]} + {rotated_real[17], rotated_real};
assign sum_imag        = {{3{butterfly_a_late[31]}}, butterfly_a_late[31:16]} + {rotated_imag[17], rotated_imag};
assign difference_real = {{3{butterfly_a_late[15]}}, butterfly_a_late[15:0]} - {rotated_real[17], rotated_real};
assign difference_imag = {{3{butterfly_a_late[31]}}, butterfly_a_late[31:16]} - {rotated_imag[17], rotated_imag};

wire fft_last_period;
wire read_a_slot;
wire read_x_slot;
wire write_slot;

assign fft_last_period = (fft_period == 8'd131);
assign read_a_slot     = (fft_period >= 8'd1) && (fft_period <= 8'd128);
assign read_x_slot     = (fft_period <= 8'd127);
assign write_slot      = (fft_period >= 8'd4);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        fft_running <= 1'b0;
        fft_stage   <= 3'd0;
        fft_period  <= 8'd0;
        fft_phase   <= 2'd0;
    end else if (rebuild_drain && !rebuilding && !r1_valid && rebuild_stage_valid == 3'd0 && !r5_last && !r6_last &&
                 !r7_last && swap_step == 2'd0) begin
        fft_running <= 1'b1;
        fft_stage   <= 3'd0;
        fft_period  <= 8'd0;
        fft_phase   <= 2'd0;
    end else if (fft_running) begin
        fft_phase <= fft_phase + 2'd1;
        if (fft_phase == 2'd3) begin
            if (fft_last_period) begin
                fft_period <= 8'd0;
                fft_stage  <= fft_stage + 3'd1;
                if (fft_stage == 3'd7)
                    fft_running <= 1'b0;
            end else begin
                fft_period <= fft_period + 8'd1;
            end
        end
    end
end

// butterfly j: x_i*wr, x_q*wi, x_i*wi, x_q*wr land in phases 1, 2, 3 of
// period j+2 and phase 0 of j+3, and a' and x' are taken in phase 3 of j+3
always @(posedge clk) begin
    if (fft_phase == 2'd3)
        butterfly_a <= ws_rdata;
    if (fft_phase == 2'd3)
        butterfly_a_late <= butterfly_a;
    if (fft_phase == 2'd0)
        butterfly_x <= ws_rdata;
    // the table index is taken one cycle ahead, in the period before its use
    if (fft_phase == 2'd3)
        twiddle_index <= (current_butterfly & twiddle_low_mask) << (3'd7 - fft_stage);
    if (fft_phase == 2'd0) begin
        twiddle_real <= table_real;
        twiddle_imag <= table_imag;
    end
    twiddle_imag_negated <= 16'd0 - twiddle_imag;

    if ((fft_running && (fft_phase == 2'd1 || fft_phase == 2'd3)) ||
        (update_state == UPDATE_SQUARE && square_step == 3'd4)) begin
        partial_low  <= product_low;
        partial_high <= product_high;
    end
    if ((fft_running && (fft_phase == 2'd2 || fft_phase == 2'd0)) ||
        (update_state == UPDATE_SQUARE && square_step == 3'd5)) begin
        combine_low  <= combine_low_next;
        combine_high <= combine_high_next;
    end
    if (fft_phase == 2'd0)
        rotated_real <= rotated_next;
    if (fft_phase == 2'd2)
        rotated_imag <= rotated_next;
    // a result beyond 16 bits keeps its low 16 bits, as the workspace does
    if (fft_phase == 2'd3) begin
        result_a <= {sum_imag[16:1], sum_real[16:1]};
        result_x <= {difference_imag[16:1], difference_real[16:1]};
    end
end

// spectrum update

reg [7:0]  bin;
reg [1:0]  ws_read_age;
reg [1:0]  spec_read_age;
reg        have_power_input;
reg        have_spectrum;
reg [31:0] power_input;
reg [15:0] spectrum_old;
reg [15:0] power;
reg [16:0] average_step;

wire signed [16:0] average_difference;
wire        [17:0] power_high;
wire        [15:0] spectrum_new;

assign average_difference = {1'b0, power} - {1'b0, spectrum_old};
assign power_high         = combine_high + {{13{combine_low[20]}}, combine_low[20:16]};
assign spectrum_new       = spectrum_old + average_step[15:0];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        updating         <= 1'b0;
        update_state     <= UPDATE_READ;
        square_step      <= 3'd0;
        bin              <= 8'd0;
        ws_read_age      <= 2'd0;
        spec_read_age    <= 2'd0;
        have_power_input <= 1'b0;
        have_spectrum    <= 1'b0;
    end else if (update_start && !busy) begin
        updating         <= 1'b1;
        update_state     <= UPDATE_READ;
        bin              <= 8'd0;
    end else if (updating) begin
        ws_read_age   <= {ws_read_age[0], ws_req && !ws_write};
        spec_read_age <= {spec_read_age[0], spec_req && !spec_write && spec_grant};
        if (ws_read_age[1])
            have_power_input <= 1'b1;
        if (spec_read_age[1])
            have_spectrum <= 1'b1;

        case (update_state)
            UPDATE_READ: begin
                update_state     <= UPDATE_WAIT;
                have_power_input <= 1'b0;
                have_spectrum    <= spec_first;
            end
            UPDATE_WAIT: begin
                if (have_power_input && have_spectrum) begin
                    update_state <= UPDATE_SQUARE;
                    square_step  <= 3'd0;
                end
            end
            UPDATE_SQUARE: begin
                square_step <= square_step + 3'd1;
                if (square_step == 3'd7)
                    update_state <= UPDATE_POWER;
            end
            UPDATE_POWER: begin
                update_state <= UPDATE_WRITE;
            end
            default: begin
                if (spec_req && spec_write && spec_grant) begin
                    update_state <= UPDATE_READ;
                    bin          <= bin + 8'd1;
                    if (bin == 8'd255)
                        updating <= 1'b0;
                end
            end
        endcase
    end
end

always @(posedge clk) begin
    if (ws_read_age[1])
        power_input <= ws_rdata;
    if (spec_read_age[1])
        spectrum_old <= spec_rdata;
    if (update_state == UPDATE_SQUARE && square_step == 3'd6)
        power <= (power_high != 18'd0) ? 16'hffff : combine_low[15:0];
    if (update_state == UPDATE_SQUARE && square_step == 3'd7)
        average_step <= average_difference >>> avg_shift;
end

// multiplier operands, registered

always @(posedge clk) begin
    if (fft_running) begin
        case (fft_phase)
            2'd1: begin
                multiply_a <= butterfly_x[15:0];
                multiply_b <= twiddle_real;
            end
            2'd2: begin
                multiply_a <= butterfly_x[31:16];
                multiply_b <= twiddle_imag_negated;
            end
            2'd3: begin
                multiply_a <= butterfly_x[15:0];
                multiply_b <= twiddle_imag;
            end
            default: begin
                multiply_a <= butterfly_x[31:16];
                multiply_b <= twiddle_real;
            end
        endcase
    end else if (square_step == 3'd0) begin
        multiply_a <= power_input[15:0];
        multiply_b <= power_input[15:0];
    end else begin
        multiply_a <= power_input[31:16];
        multiply_b <= power_input[31:16];
    end
end

// workspace and spectrum ports

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        ws_req     <= 1'b0;
        ws_write   <= 1'b0;
        ws_addr    <= 8'd0;
        spec_req   <= 1'b0;
        spec_write <= 1'b0;
        spec_addr  <= 8'd0;
    end else begin
        ws_req   <= 1'b0;
        ws_write <= 1'b0;

        if (r1_valid && r1_last) begin
            ws_req  <= 1'b1;
            ws_addr <= finished_leader;
        end else if (r3_read) begin
            ws_req  <= 1'b1;
            ws_addr <= reverse8(finished_leader);
        end else if (r7_last) begin
            ws_req   <= 1'b1;
            ws_write <= 1'b1;
            ws_addr  <= reverse8(finished_leader);
        end else if (swap_step == 2'd2) begin
            ws_req   <= 1'b1;
            ws_write <= 1'b1;
            ws_addr  <= finished_leader;
        end else if (fft_running) begin
            case (fft_phase)
                2'd0: begin
                    ws_req  <= read_a_slot;
                    ws_addr <= butterfly_addr(previous_butterfly, fft_stage);
                end
                2'd1: begin
                    ws_req  <= read_x_slot;
                    ws_addr <= butterfly_addr(current_butterfly, fft_stage) | (8'd1 << fft_stage);
                end
                2'd2: begin
                    ws_req   <= write_slot;
                    ws_write <= 1'b1;
                    ws_addr  <= butterfly_addr(write_butterfly, fft_stage);
                end
                default: begin
                    ws_req   <= write_slot;
                    ws_write <= 1'b1;
                    ws_addr  <= butterfly_addr(write_butterfly, fft_stage) | (8'd1 << fft_stage);
                end
            endcase
        end else if (updating && update_state == UPDATE_READ) begin
            ws_req  <= 1'b1;
            ws_addr <= bin;
        end

        if (updating && update_state == UPDATE_READ && !spec_first) begin
            spec_req   <= 1'b1;
            spec_write <= 1'b0;
            spec_addr  <= bin;
        end else if (updating && update_state == UPDATE_POWER) begin
            spec_req   <= 1'b1;
            spec_write <= 1'b1;
            spec_addr  <= bin;
        end else if (spec_req && spec_grant) begin
            spec_req   <= 1'b0;
            spec_write <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (r7_last)
        ws_wdata <= residual_a;
    else if (swap_step == 2'd2)
        ws_wdata <= residual_b;
    else if (fft_phase == 2'd2)
        ws_wdata <= result_a;
    else
        ws_wdata <= result_x;
    if (updating && update_state == UPDATE_POWER)
        spec_wdata <= spec_first ? power : spectrum_new;
end

// completion

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        rebuild_drain <= 1'b0;
    else if (start && !busy)
        rebuild_drain <= 1'b1;
    else if (fft_running)
        rebuild_drain <= 1'b0;
end

reg  fft_ending;
wire fft_finishing;
wire update_finishing;

// the last x' write is presented in the cycle after the last phase
assign fft_finishing    = fft_running && fft_stage == 3'd7 && fft_last_period && fft_phase == 2'd3;
assign update_finishing = updating && update_state == UPDATE_WRITE && spec_req && spec_write && spec_grant &&
                          bin == 8'd255;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        busy        <= 1'b0;
        fft_ending  <= 1'b0;
        fft_done    <= 1'b0;
        update_done <= 1'b0;
    end else begin
        fft_ending  <= fft_finishing;
        fft_done    <= fft_ending;
        update_done <= update_finishing;
        if ((start || update_start) && !busy)
            busy <= 1'b1;
        else if (fft_done || update_done)
            busy <= 1'b0;
    end
end

endmodule
