module pnie_cancel #(
    parameter CANCEL_LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start,
    input  wire         final_correction,
    input  wire         pn945,
    input  wire [13:0]  body_start,
    input  wire [15:0]  pn_inv,
    input  wire [23:0]  path_active,
    input  wire [191:0] path_lag,
    input  wire [383:0] path_gain_i,
    input  wire [383:0] path_gain_q,
    output reg          busy,
    output reg          done,

    output reg          fb_rd_req,
    output reg  [13:0]  fb_rd_addr,
    input  wire         fb_rd_valid,
    input  wire [20:0]  fb_rd_sample0,
    input  wire [20:0]  fb_rd_sample1,
    input  wire [20:0]  fb_rd_sample2,

    output reg          fb_cw_req,
    output reg  [11:0]  fb_cw_addr,
    output wire [63:0]  fb_cw_data,

    output wire         ws_req,
    output wire         ws_write,
    output reg  [7:0]   ws_addr,
    output wire [31:0]  ws_wdata
);

// lane groups start on a word boundary of the body head and cover 86 whole
// words (258 samples), so the final correction rewrites whole words only
localparam LANES  = CANCEL_LANES;

// a read returns three samples, so four lanes take two reads a slot
localparam READS  = (LANES + 2) / 3;
localparam WINDOW = 3 * READS;
localparam GROUPS = (258 + LANES - 1) / LANES;
localparam PATHS  = 24;
localparam BUFFER = (LANES == 3) ? 3 : LANES + 2;

localparam integer LAST_GROUP_INDEX = GROUPS - 1;

localparam [0:0]  LAST_PART   = (READS > 1) ? 1'b1 : 1'b0;
localparam [7:0]  LAST_GROUP  = LAST_GROUP_INDEX[7:0];
localparam [9:0]  LANE_STEP   = LANES[9:0];
localparam [2:0]  LANE_COUNT  = LANES[2:0];
localparam [14:0] RING_SIZE   = 15'd9216;
localparam [14:0] BODY_LENGTH = 15'd3780;

localparam [1:0] KIND_PATH        = 2'd0;
localparam [1:0] KIND_NEXT_HEADER = 2'd1;
localparam [1:0] KIND_BODY_HEAD   = 2'd2;

assign ws_write = 1'b1;

function [13:0] ring_wrap;
    input [14:0] value;
    begin
        if (value >= RING_SIZE)
            ring_wrap = value[13:0] - RING_SIZE[13:0];
        else
            ring_wrap = value[13:0];
    end
endfunction

function [15:0] saturate16;
    input [20:0] value;
    begin
        if (!value[20] && (|value[19:15]))
            saturate16 = 16'h7fff;
        else if (value[20] && !(&value[19:15]))
            saturate16 = 16'h8000;
        else
            saturate16 = value[15:0];
    end
endfunction

function [9:0] saturate10;
    input [18:0] value;
    begin
        if (!value[18] && (|value[17:9]))
            saturate10 = 10'h1ff;
        else if (value[18] && !(&value[17:9]))
            saturate10 = 10'h200;
        else
            saturate10 = value[9:0];
    end
endfunction

// body start divided by three

reg        setting_up;
reg [3:0]  setup_step;
reg [13:0] start_shift;
reg [1:0]  remainder;
reg [11:0] first_word;

wire [2:0] remainder_next;
wire       quotient_bit;

assign remainder_next = {remainder, start_shift[13]};
assign quotient_bit   = (remainder_next >= 3'd3);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        setting_up <= 1'b0;
        setup_step <= 4'd0;
    end else if (start && !busy) begin
        setting_up <= 1'b1;
        setup_step <= 4'd0;
    end else if (setting_up) begin
        setup_step <= setup_step + 4'd1;
        if (setup_step == 4'd15)
            setting_up <= 1'b0;
    end
end

wire dividing;

assign dividing = setting_up && (setup_step < 4'd14);

always @(posedge clk) begin
    if (start && !busy) begin
        start_shift <= body_start;
        remainder   <= 2'd0;
    end else if (dividing) begin
        start_shift <= {start_shift[12:0], 1'b0};
        first_word  <= {first_word[10:0], quotient_bit};
        if (quotient_bit)
            remainder <= remainder_next[1:0] - 2'd3;
        else
            remainder <= remainder_next[1:0];
    end
end

// slot issue

reg        issuing;
reg [4:0]  slot;
reg        part;
reg [7:0]  group;
reg [13:0] head_base;
reg [13:0] tail_base;
reg [9:0]  group_n;

wire [4:0] last_slot;
wire       last_part;
wire       group_end;
wire [1:0] slot_kind;

assign last_slot = final_correction ? 5'd25 : 5'd24;
assign last_part = (part == LAST_PART);
assign group_end = issuing && last_part && (slot == last_slot);
assign slot_kind = (slot == 5'd24) ? KIND_NEXT_HEADER : ((slot == 5'd25) ? KIND_BODY_HEAD : KIND_PATH);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        issuing <= 1'b0;
        slot    <= 5'd0;
        part    <= 1'b0;
        group   <= 8'd0;
    end else if (setting_up && setup_step == 4'd15) begin
        issuing <= 1'b1;
        slot    <= 5'd0;
        part    <= 1'b0;
        group   <= 8'd0;
    end else if (issuing) begin
        if (!last_part) begin
            part <= 1'b1;
        end else begin
            part <= 1'b0;
            if (slot == last_slot) begin
                slot  <= 5'd0;
                group <= group + 8'd1;
                if (group == LAST_GROUP)
                    issuing <= 1'b0;
            end else begin
                slot <= slot + 5'd1;
            end
        end
    end
end

always @(posedge clk) begin
    if (setting_up && setup_step == 4'd14) begin
        head_base <= {1'b0, first_word, 1'b0} + {2'b00, first_word};
        group_n   <= 10'd0 - {8'd0, remainder};
    end
    if (setting_up && setup_step == 4'd15)
        tail_base <= ring_wrap({1'b0, head_base} + BODY_LENGTH);
    if (group_end) begin
        head_base <= ring_wrap({1'b0, head_base} + {5'd0, LANE_STEP});
        tail_base <= ring_wrap({1'b0, tail_base} + {5'd0, LANE_STEP});
        group_n   <= group_n + LANE_STEP;
    end
end

// path list selects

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

// stage 1 path fields

reg        s1_valid;
reg [1:0]  s1_kind;
reg        s1_part;
reg [4:0]  s1_path;
reg        s1_first;
reg        s1_last_path;
reg        s1_last_slot;
reg [7:0]  s1_lag;
reg        s1_active;
reg [13:0] s1_base;
reg [9:0]  s1_n;

wire [13:0] base_select;

assign base_select = (slot_kind == KIND_BODY_HEAD) ? head_base : tail_base;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        s1_valid <= 1'b0;
    else
        s1_valid <= issuing;
end

always @(posedge clk) begin
    s1_kind      <= slot_kind;
    s1_part      <= part;
    s1_path      <= slot;
    s1_first     <= (slot == 5'd0);
    s1_last_path <= (slot == 5'd23);
    s1_last_slot <= (slot == last_slot);
    s1_n         <= group_n;
    if (slot_kind == KIND_PATH) begin
        s1_lag    <= lag_select;
        s1_active <= active_select;
    end else begin
        s1_lag    <= 8'd0;
        s1_active <= 1'b0;
    end
    if (part)
        s1_base <= ring_wrap({1'b0, base_select} + 15'd3);
    else
        s1_base <= base_select;
end

// stage 2 frame-buffer read

wire [14:0] read_difference;

assign read_difference = {1'b0, s1_base} - {7'd0, s1_lag};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        fb_rd_req  <= 1'b0;
        fb_rd_addr <= 14'd0;
    end else begin
        fb_rd_req <= s1_valid;
        if (read_difference[14])
            fb_rd_addr <= read_difference[13:0] + RING_SIZE[13:0];
        else
            fb_rd_addr <= read_difference[13:0];
    end
end

// slot tags

reg [11:2] stage_valid;
reg [1:0]  stage_kind [2:11];
reg        stage_part [2:11];
reg        stage_first [2:11];
reg        stage_last_path [2:11];
reg        stage_last_slot [2:11];
reg [4:0]  s2_path;
integer    stage;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        stage_valid <= 10'd0;
    else
        stage_valid <= {stage_valid[10:2], s1_valid};
end

always @(posedge clk) begin
    stage_kind[2]      <= s1_kind;
    stage_part[2]      <= s1_part;
    stage_first[2]     <= s1_first;
    stage_last_path[2] <= s1_last_path;
    stage_last_slot[2] <= s1_last_slot;
    for (stage = 3; stage <= 11; stage = stage + 1) begin
        stage_kind[stage]      <= stage_kind[stage-1];
        stage_part[stage]      <= stage_part[stage-1];
        stage_first[stage]     <= stage_first[stage-1];
        stage_last_path[stage] <= stage_last_path[stage-1];
        stage_last_slot[stage] <= stage_last_slot[stage-1];
    end
    s2_path <= s1_path;
end

reg  header_first;
wire body_starting;
wire header_done;
wire data_arrive;
wire output_trigger;

assign header_done       = stage_valid[6] && (stage_kind[6] == KIND_PATH) && (stage_part[6] == LAST_PART) &&
                           stage_last_path[6];
assign data_arrive       = stage_valid[7] && fb_rd_valid;
assign output_trigger    = stage_valid[11] && stage_last_slot[11] && (stage_part[11] == LAST_PART);

// group start flags
always @(posedge clk) begin
    header_first <= stage_valid[3] && (stage_kind[3] == KIND_PATH) && (stage_part[3] == LAST_PART) &&
                    stage_first[3];
end

// each lane keeps its own copies of this flag and of its path mask, one per sum
// half, because of their fan-out
assign body_starting = stage_valid[9] && (stage_kind[9] == KIND_PATH) && (stage_part[9] == LAST_PART) &&
                       stage_first[9];

// path gain, registered ahead of the header sums and the hq rows

reg [15:0] gain_select_i;
reg [15:0] gain_select_q;
reg [15:0] gain_i;
reg [15:0] gain_q;
reg [15:0] header_gain_i;
reg [15:0] header_gain_q;

always @* begin
    gain_select_i = 16'd0;
    gain_select_q = 16'd0;
    for (path_index = 0; path_index < PATHS; path_index = path_index + 1) begin
        if (s2_path == path_index[4:0]) begin
            gain_select_i = path_gain_i[16 * path_index +: 16];
            gain_select_q = path_gain_q[16 * path_index +: 16];
        end
    end
end

always @(posedge clk) begin
    gain_i        <= gain_select_i;
    gain_q        <= gain_select_q;
    header_gain_i <= gain_i;
    header_gain_q <= gain_q;
end

// body tail gain hq

// the PN_INV product is taken in rows of four-bit digits, and the rows are summed
// in two halves split at bit 16, so that every carry chain stays short
reg [16:0] rotated_i;
reg [16:0] rotated_q;
reg [5:0]  scaled_low_i;
reg [5:0]  scaled_low_q;
reg [17:0] scaled_high_i;
reg [17:0] scaled_high_q;
reg [15:0] hq_i;
reg [15:0] hq_q;

wire signed [16:0] rotated_signed_i;
wire signed [16:0] rotated_signed_q;
wire        [83:0] digit_rows_i;
wire        [83:0] digit_rows_q;
wire        [18:0] scaled_low_next_i;
wire        [18:0] scaled_low_next_q;
wire        [17:0] scaled_high_next_i;
wire        [17:0] scaled_high_next_q;
wire        [20:0] scaled_i;
wire        [20:0] scaled_q;

assign rotated_signed_i = rotated_i;
assign rotated_signed_q = rotated_q;

// PN_INV is static while busy, and each component's rows take their own copy
// of it to keep its fan-out low
reg [15:0] inverse_i;
reg [15:0] inverse_q;

always @(posedge clk) begin
    inverse_i <= pn_inv;
    inverse_q <= pn_inv;
end

genvar digit;
generate
    for (digit = 0; digit < 4; digit = digit + 1) begin : digits
        reg  [20:0] row_i;
        reg  [20:0] row_q;

        wire signed [4:0] inverse_digit_i;
        wire signed [4:0] inverse_digit_q;

        assign inverse_digit_i = {1'b0, inverse_i[4 * digit +: 4]};
        assign inverse_digit_q = {1'b0, inverse_q[4 * digit +: 4]};

        always @(posedge clk) begin
            row_i <= rotated_signed_i * inverse_digit_i;
            row_q <= rotated_signed_q * inverse_digit_q;
        end

        assign digit_rows_i[21 * digit +: 21] = row_i;
        assign digit_rows_q[21 * digit +: 21] = row_q;
    end
endgenerate

assign scaled_low_next_i  = {3'd0, digit_rows_i[15:0]} + {3'd0, digit_rows_i[32:21], 4'd0} +
                            {3'd0, digit_rows_i[49:42], 8'd0} + {3'd0, digit_rows_i[66:63], 12'd0} + 19'd4096;
assign scaled_low_next_q  = {3'd0, digit_rows_q[15:0]} + {3'd0, digit_rows_q[32:21], 4'd0} +
                            {3'd0, digit_rows_q[49:42], 8'd0} + {3'd0, digit_rows_q[66:63], 12'd0} + 19'd4096;
assign scaled_high_next_i = {{13{digit_rows_i[20]}}, digit_rows_i[20:16]} +
                            {{9{digit_rows_i[41]}}, digit_rows_i[41:33]} +
                            {{5{digit_rows_i[62]}}, digit_rows_i[62:50]} + {digit_rows_i[83], digit_rows_i[83:67]};
assign scaled_high_next_q = {{13{digit_rows_q[20]}}, digit_rows_q[20:16]} +
                            {{9{digit_rows_q[41]}}, digit_rows_q[41:33]} +
                            {{5{digit_rows_q[62]}}, digit_rows_q[62:50]} + {digit_rows_q[83], digit_rows_q[83:67]};
assign scaled_i           = {scaled_high_i, 3'd0} + {15'd0, scaled_low_i};
assign scaled_q           = {scaled_high_q, 3'd0} + {15'd0, scaled_low_q};

always @(posedge clk) begin
    rotated_i               <= {gain_i[15], gain_i} + {gain_q[15], gain_q};
    rotated_q               <= {gain_q[15], gain_q} - {gain_i[15], gain_i};
    scaled_low_i            <= scaled_low_next_i[18:13];
    scaled_low_q            <= scaled_low_next_q[18:13];
    scaled_high_i           <= scaled_high_next_i;
    scaled_high_q           <= scaled_high_next_q;
    hq_i                    <= saturate16(scaled_i);
    hq_q                    <= saturate16(scaled_q);
end

// frame-buffer samples

wire [20:0] arriving [0:WINDOW-1];
reg  [19:0] next_header_hold [0:WINDOW-1];
reg  [20:0] body_head_hold [0:WINDOW-1];

genvar position;
generate
    for (position = 0; position < WINDOW; position = position + 1) begin : window
        localparam [0:0] POSITION_PART = (position >= 3) ? 1'b1 : 1'b0;

        if (position % 3 == 0) begin : first
            assign arriving[position] = fb_rd_sample0;
        end else if (position % 3 == 1) begin : second
            assign arriving[position] = fb_rd_sample1;
        end else begin : third
            assign arriving[position] = fb_rd_sample2;
        end

        if (position < LANES) begin : hold
            always @(posedge clk) begin
                if (data_arrive && stage_part[7] == POSITION_PART) begin
                    if (stage_kind[7] == KIND_NEXT_HEADER)
                        next_header_hold[position] <= arriving[position][19:0];
                    if (stage_kind[7] == KIND_BODY_HEAD)
                        body_head_hold[position] <= arriving[position];
                end
            end
        end
    end
endgenerate

// first read of a two-read slot
generate
    if (READS > 1) begin : early_reads
        reg [19:0] path_window [0:2];

        for (position = 0; position < 3; position = position + 1) begin : capture
            always @(posedge clk) begin
                if (data_arrive && stage_kind[7] == KIND_PATH && !stage_part[7])
                    path_window[position] <= arriving[position][19:0];
            end
        end
    end
endgenerate

// lanes

reg  [9:0]  out_n;
wire [31:0] lane_cleaned [0:LANES-1];
wire [20:0] lane_word [0:LANES-1];
wire        lane_inside [0:LANES-1];

genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
        localparam [9:0] LANE_OFFSET  = lane;
        localparam [0:0] SAMPLE_EARLY = (lane < 3 * (READS - 1));

        // header chip at Nh + n - lag
        reg  [9:0]  delta;
        reg  [8:0]  chip_index;
        reg         chip_late;
        reg  [9:4]  mask;

        wire [9:0]  delta_next;
        wire [9:0]  shifted;
        wire [8:0]  period;
        wire        chip;

        assign delta_next = s1_n + LANE_OFFSET - {2'b00, s1_lag};
        assign shifted    = delta + (pn945 ? 10'd217 : 10'd83);
        assign period     = pn945 ? 9'd511 : 9'd255;

        always @(posedge clk) begin
            delta     <= delta_next;
            chip_late <= chip;
            if (shifted[9])
                chip_index <= shifted[8:0] + period;
            else
                chip_index <= shifted[8:0];
        end

        // paths with lag above n
        reg mask_early;
        reg mask_index;

        always @(posedge clk) begin
            mask_early <= s1_valid && s1_active && delta_next[9] && (s1_part == LAST_PART);
            mask_index <= mask_early;
            mask[4]    <= mask_index;
            mask[9:5]  <= mask[8:4];
        end

        pnie_pn_table u_chip (
            .pn945 (pn945),
            .index (chip_index),
            .chip  (chip)
        );

        // header tail sums, bits 10:0 with their carry and bits 20:11
        reg  [11:0] header_low_i;
        reg  [11:0] header_low_q;
        reg  [9:0]  header_high_i;
        reg  [9:0]  header_high_q;
        reg  [16:0] header_tail_i;
        reg  [16:0] header_tail_q;

        wire [20:0] gain_wide_i;
        wire [20:0] gain_wide_q;
        wire [20:0] header_term_i;
        wire [20:0] header_term_q;
        wire [11:0] header_low_start_i;
        wire [11:0] header_low_start_q;
        wire [9:0]  header_high_start_i;
        wire [9:0]  header_high_start_q;
        wire        header_carry;

        assign gain_wide_i    = {{5{header_gain_i[15]}}, header_gain_i};
        assign gain_wide_q    = {{5{header_gain_q[15]}}, header_gain_q};
        assign header_term_i  = mask[4] ? (gain_wide_i ^ {21{chip_late}}) : 21'd0;
        assign header_term_q  = mask[4] ? (gain_wide_q ^ {21{chip_late}}) : 21'd0;
        assign header_carry   = mask[4] && chip_late;

        assign header_low_start_i  = header_first ? 12'd8 : {1'b0, header_low_i[10:0]};
        assign header_low_start_q  = header_first ? 12'd8 : {1'b0, header_low_q[10:0]};
        assign header_high_start_i = header_first ? 10'd0 : header_high_i;
        assign header_high_start_q = header_first ? 10'd0 : header_high_q;

        // masked slots add zero, so the sums need no load enable
        always @(posedge clk) begin
            header_low_i  <= header_low_start_i + {1'b0, header_term_i[10:0]} + {11'd0, header_carry};
            header_low_q  <= header_low_start_q + {1'b0, header_term_q[10:0]} + {11'd0, header_carry};
            header_high_i <= header_high_start_i + header_term_i[20:11] + {9'd0, header_low_i[11] & ~header_first};
            header_high_q <= header_high_start_q + header_term_q[20:11] + {9'd0, header_low_q[11] & ~header_first};
            if (header_done) begin
                header_tail_i <= {header_high_i, header_low_i[10:4]};
                header_tail_q <= {header_high_q, header_low_q[10:4]};
            end
        end

        // body tail
        wire [19:0] sample;

        if (SAMPLE_EARLY) begin : early_sample
            assign sample = early_reads.path_window[lane];
        end else begin : late_sample
            assign sample = arriving[lane][19:0];
        end

        reg  [9:0]  sample_i;
        reg  [9:0]  sample_q;
        reg  [10:0] sample_sum;

        always @(posedge clk) begin
            sample_i   <= sample[9:0];
            sample_q   <= sample[19:10];
            sample_sum <= {sample[9], sample[9:0]} + {sample[19], sample[19:10]};
        end

        // each product is taken as four sub-products of the coefficient's low byte
        // and signed high part and the sample's five low bits and signed high part,
        // then summed in halves split at bit 14. The low halves' carries enter the
        // high halves of the body sums one cycle later.
        // lane copies of the coefficients, to keep the fan-out of the sub-product
        // rows low
        reg  [15:0] coefficient_i;
        reg  [17:0] coefficient_negated_sum;
        reg  [16:0] coefficient_difference;

        always @(posedge clk) begin
            coefficient_i           <= hq_i;
            coefficient_negated_sum <= 18'd0 - {{2{hq_i[15]}}, hq_i} - {{2{hq_q[15]}}, hq_q};
            coefficient_difference  <= {hq_q[15], hq_q} - {hq_i[15], hq_i};
        end

        wire signed [8:0] common_coefficient_low;
        wire signed [7:0] common_coefficient_high;
        wire signed [8:0] quadrature_coefficient_low;
        wire signed [9:0] quadrature_coefficient_high;
        wire signed [8:0] in_phase_coefficient_low;
        wire signed [8:0] in_phase_coefficient_high;
        wire signed [5:0] common_sample_low;
        wire signed [5:0] common_sample_high;
        wire signed [5:0] quadrature_sample_low;
        wire signed [4:0] quadrature_sample_high;
        wire signed [5:0] in_phase_sample_low;
        wire signed [4:0] in_phase_sample_high;

        assign common_coefficient_low      = {1'b0, coefficient_i[7:0]};
        assign common_coefficient_high     = coefficient_i[15:8];
        assign quadrature_coefficient_low  = {1'b0, coefficient_negated_sum[7:0]};
        assign quadrature_coefficient_high = coefficient_negated_sum[17:8];
        assign in_phase_coefficient_low    = {1'b0, coefficient_difference[7:0]};
        assign in_phase_coefficient_high   = coefficient_difference[16:8];
        assign common_sample_low           = {1'b0, sample_sum[4:0]};
        assign common_sample_high          = sample_sum[10:5];
        assign quadrature_sample_low       = {1'b0, sample_q[4:0]};
        assign quadrature_sample_high      = sample_q[9:5];
        assign in_phase_sample_low         = {1'b0, sample_i[4:0]};
        assign in_phase_sample_high        = sample_i[9:5];

        // sub-products, named by coefficient part then sample part
        reg  [13:0] common_low_low;
        reg  [13:0] common_low_high;
        reg  [13:0] common_high_low;
        reg  [13:0] common_high_high;
        reg  [13:0] quadrature_low_low;
        reg  [13:0] quadrature_low_high;
        reg  [13:0] quadrature_high_low;
        reg  [13:0] quadrature_high_high;
        reg  [13:0] in_phase_low_low;
        reg  [13:0] in_phase_low_high;
        reg  [13:0] in_phase_high_low;
        reg  [13:0] in_phase_high_high;

        always @(posedge clk) begin
            common_low_low       <= common_coefficient_low * common_sample_low;
            common_low_high      <= common_coefficient_low * common_sample_high;
            common_high_low      <= common_coefficient_high * common_sample_low;
            common_high_high     <= common_coefficient_high * common_sample_high;
            quadrature_low_low   <= quadrature_coefficient_low * quadrature_sample_low;
            quadrature_low_high  <= quadrature_coefficient_low * quadrature_sample_high;
            quadrature_high_low  <= quadrature_coefficient_high * quadrature_sample_low;
            quadrature_high_high <= quadrature_coefficient_high * quadrature_sample_high;
            in_phase_low_low     <= in_phase_coefficient_low * in_phase_sample_low;
            in_phase_low_high    <= in_phase_coefficient_low * in_phase_sample_high;
            in_phase_high_low    <= in_phase_coefficient_high * in_phase_sample_low;
            in_phase_high_high   <= in_phase_coefficient_high * in_phase_sample_high;
        end

        // product = low_low + low_high * 2^5 + high_low * 2^8 + high_high * 2^13,
        // where low_low is below 2^13
        reg  [15:0] common_low;
        reg  [15:0] quadrature_low;
        reg  [15:0] in_phase_low;
        reg  [13:0] common_high;
        reg  [13:0] quadrature_high;
        reg  [13:0] in_phase_high;

        always @(posedge clk) begin
            common_low      <= {2'd0, common_low_low} + {2'd0, common_low_high[8:0], 5'd0} +
                               {2'd0, common_high_low[5:0], 8'd0} + {2'd0, common_high_high[0], 13'd0};
            quadrature_low  <= {2'd0, quadrature_low_low} + {2'd0, quadrature_low_high[8:0], 5'd0} +
                               {2'd0, quadrature_high_low[5:0], 8'd0} + {2'd0, quadrature_high_high[0], 13'd0};
            in_phase_low    <= {2'd0, in_phase_low_low} + {2'd0, in_phase_low_high[8:0], 5'd0} +
                               {2'd0, in_phase_high_low[5:0], 8'd0} + {2'd0, in_phase_high_high[0], 13'd0};
            common_high     <= {{9{common_low_high[13]}}, common_low_high[13:9]} +
                               {{6{common_high_low[13]}}, common_high_low[13:6]} +
                               {common_high_high[13], common_high_high[13:1]};
            quadrature_high <= {{9{quadrature_low_high[13]}}, quadrature_low_high[13:9]} +
                               {{6{quadrature_high_low[13]}}, quadrature_high_low[13:6]} +
                               {quadrature_high_high[13], quadrature_high_high[13:1]};
            in_phase_high   <= {{9{in_phase_low_high[13]}}, in_phase_low_high[13:9]} +
                               {{6{in_phase_high_low[13]}}, in_phase_high_low[13:6]} +
                               {in_phase_high_high[13], in_phase_high_high[13:1]};
        end

        // body tail sums, bits 13:0 with their carries and bits 30:14
        reg  [17:0] body_low_i;
        reg  [17:0] body_low_q;
        reg  [16:0] body_high_i;
        reg  [16:0] body_high_q;
        reg         first_low_i;
        reg         first_low_q;
        reg         first_high_i;
        reg         first_high_q;
        reg         mask_low_i;
        reg         mask_low_q;
        reg         mask_high_i;
        reg         mask_high_q;

        always @(posedge clk) begin
            first_low_i  <= body_starting;
            first_low_q  <= body_starting;
            first_high_i <= body_starting;
            first_high_q <= body_starting;
            mask_low_i   <= mask[9];
            mask_low_q   <= mask[9];
            mask_high_i  <= mask[9];
            mask_high_q  <= mask[9];
        end

        wire [17:0] body_low_start_i;
        wire [17:0] body_low_start_q;
        wire [16:0] body_high_start_i;
        wire [16:0] body_high_start_q;
        wire [3:0]  body_carry_i;
        wire [3:0]  body_carry_q;
        wire [15:0] common_low_i;
        wire [15:0] common_low_q;
        wire [15:0] quadrature_low_i;
        wire [15:0] in_phase_low_q;
        wire [13:0] common_high_i;
        wire [13:0] common_high_q;
        wire [13:0] quadrature_high_i;
        wire [13:0] in_phase_high_q;

        assign body_low_start_i       = first_low_i ? 18'd8192 : {4'd0, body_low_i[13:0]};
        assign body_low_start_q       = first_low_q ? 18'd8192 : {4'd0, body_low_q[13:0]};
        assign body_high_start_i      = first_high_i ? 17'd0 : body_high_i;
        assign body_high_start_q      = first_high_q ? 17'd0 : body_high_q;
        assign body_carry_i           = first_high_i ? 4'd0 : body_low_i[17:14];
        assign body_carry_q           = first_high_q ? 4'd0 : body_low_q[17:14];
        assign common_low_i           = mask_low_i ? common_low : 16'd0;
        assign common_low_q           = mask_low_q ? common_low : 16'd0;
        assign quadrature_low_i       = mask_low_i ? quadrature_low : 16'd0;
        assign in_phase_low_q         = mask_low_q ? in_phase_low : 16'd0;
        assign common_high_i          = mask_high_i ? common_high : 14'd0;
        assign common_high_q          = mask_high_q ? common_high : 14'd0;
        assign quadrature_high_i      = mask_high_i ? quadrature_high : 14'd0;
        assign in_phase_high_q        = mask_high_q ? in_phase_high : 14'd0;

        always @(posedge clk) begin
            body_low_i  <= body_low_start_i + {2'd0, common_low_i} + {2'd0, quadrature_low_i};
            body_low_q  <= body_low_start_q + {2'd0, common_low_q} + {2'd0, in_phase_low_q};
            body_high_i <= body_high_start_i + {13'd0, body_carry_i} + {{3{common_high_i[13]}}, common_high_i} +
                           {{3{quadrature_high_i[13]}}, quadrature_high_i};
            body_high_q <= body_high_start_q + {13'd0, body_carry_q} + {{3{common_high_q[13]}}, common_high_q} +
                           {{3{in_phase_high_q[13]}}, in_phase_high_q};
        end

        // cleaned header head and corrected body head, saturated one cycle later
        reg  [17:0] cleaned_i;
        reg  [17:0] cleaned_q;
        reg  [18:0] corrected_i;
        reg  [18:0] corrected_q;

        wire [19:0] next_header;
        wire [20:0] body_head;
        wire [9:0]  lane_n;

        assign next_header = next_header_hold[lane];
        assign body_head   = body_head_hold[lane];
        assign lane_n      = out_n + LANE_OFFSET;

        always @(posedge clk) begin
            cleaned_i   <= {{8{next_header[9]}}, next_header[9:0]} - {body_high_i[16], body_high_i};
            cleaned_q   <= {{8{next_header[19]}}, next_header[19:10]} - {body_high_q[16], body_high_q};
            corrected_i <= {{9{body_head[9]}}, body_head[9:0]} - {{2{header_tail_i[16]}}, header_tail_i} +
                           {{2{body_high_i[16]}}, body_high_i};
            corrected_q <= {{9{body_head[19]}}, body_head[19:10]} - {{2{header_tail_q[16]}}, header_tail_q} +
                           {{2{body_high_q[16]}}, body_high_q};
        end

        assign lane_cleaned[lane] = {saturate16({{3{cleaned_q[17]}}, cleaned_q}),
                                     saturate16({{3{cleaned_i[17]}}, cleaned_i})};
        assign lane_inside[lane]  = (lane_n <= 10'd255);
        assign lane_word[lane]    = lane_inside[lane] ?
                                    {body_head[20], saturate10(corrected_q), saturate10(corrected_i)} :
                                    body_head;
    end
endgenerate

reg result_trigger;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        result_trigger <= 1'b0;
    else
        result_trigger <= output_trigger;
end

always @(posedge clk) begin
    if (setting_up && setup_step == 4'd15)
        out_n <= group_n;
    else if (result_trigger)
        out_n <= out_n + LANE_STEP;
end

// workspace writes

reg  [31:0]      write_data [0:LANES-1];
reg  [LANES-1:0] write_enable;
reg  [2:0]       writes_left;
integer          write_index;

assign ws_req   = write_enable[0];
assign ws_wdata = write_data[0];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_enable <= {LANES{1'b0}};
        writes_left  <= 3'd0;
        ws_addr      <= 8'd0;
    end else if (result_trigger) begin
        for (write_index = 0; write_index < LANES; write_index = write_index + 1)
            write_enable[write_index] <= lane_inside[write_index];
        writes_left <= LANE_COUNT;
        ws_addr     <= out_n[7:0];
    end else if (writes_left != 3'd0) begin
        write_enable <= write_enable >> 1;
        writes_left  <= writes_left - 3'd1;
        ws_addr      <= ws_addr + 8'd1;
    end
end

always @(posedge clk) begin
    for (write_index = 0; write_index < LANES; write_index = write_index + 1) begin
        if (result_trigger)
            write_data[write_index] <= lane_cleaned[write_index];
        else if (write_index < LANES - 1)
            write_data[write_index] <= write_data[write_index + 1];
    end
end

// body head words

reg [20:0] corrected_word [0:LANES-1];
reg        word_trigger;
reg [20:0] word_buffer [0:BUFFER-1];
reg [2:0]  buffer_count;
reg [1:0]  write_gap;
reg [11:0] word_addr;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        word_trigger <= 1'b0;
    else
        word_trigger <= result_trigger && final_correction;
end

always @(posedge clk) begin
    for (write_index = 0; write_index < LANES; write_index = write_index + 1) begin
        if (result_trigger)
            corrected_word[write_index] <= lane_word[write_index];
    end
end

wire word_ready;

assign word_ready = (buffer_count >= 3'd3) && !fb_cw_req && (write_gap == 2'd0);
assign fb_cw_data = {1'b0, word_buffer[2], word_buffer[1], word_buffer[0]};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        buffer_count <= 3'd0;
        write_gap    <= 2'd0;
        fb_cw_req    <= 1'b0;
        fb_cw_addr   <= 12'd0;
    end else begin
        if (setting_up)
            buffer_count <= 3'd0;
        else if (word_trigger)
            buffer_count <= buffer_count + LANE_COUNT;
        else if (fb_cw_req)
            buffer_count <= buffer_count - 3'd3;

        fb_cw_req <= word_ready;
        if (word_ready) begin
            fb_cw_addr <= word_addr;
            write_gap  <= 2'd3;
        end else if (write_gap != 2'd0) begin
            write_gap <= write_gap - 2'd1;
        end
    end
end

// with three lanes every group is exactly one word
generate
    if (LANES == 3) begin : whole_words
        always @(posedge clk) begin
            if (word_trigger) begin
                word_buffer[0] <= corrected_word[0];
                word_buffer[1] <= corrected_word[1];
                word_buffer[2] <= corrected_word[2];
            end
        end
    end else begin : packed_words
        integer buffer_index;
        integer lane_index;

        always @(posedge clk) begin
            for (buffer_index = 0; buffer_index < BUFFER; buffer_index = buffer_index + 1) begin
                if (word_trigger) begin
                    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
                        if (buffer_count + lane_index[2:0] == buffer_index[2:0])
                            word_buffer[buffer_index] <= corrected_word[lane_index];
                    end
                end else if (fb_cw_req && buffer_index + 3 < BUFFER) begin
                    word_buffer[buffer_index] <= word_buffer[buffer_index + 3];
                end
            end
        end
    end
endgenerate

always @(posedge clk) begin
    if (setting_up && setup_step == 4'd14)
        word_addr <= first_word;
    else if (word_ready)
        word_addr <= (word_addr == 12'd3071) ? 12'd0 : word_addr + 12'd1;
end

// completion

wire finished;

assign finished = !setting_up && !issuing && !s1_valid && (stage_valid == 10'd0) && !result_trigger && !word_trigger &&
                  (writes_left == 3'd0) && (buffer_count < 3'd3) && !fb_cw_req;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        busy <= 1'b0;
        done <= 1'b0;
    end else if (done) begin
        busy <= 1'b0;
        done <= 1'b0;
    end else if (start && !busy) begin
        busy <= 1'b1;
    end else if (busy && finished) begin
        done <= 1'b1;
    end
end

endmodule
