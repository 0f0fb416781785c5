module pnie_cancel #(
    parameter CANCEL_LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start,
    input  wire         final_correction,
    input  wire         pn945,
    input  wire [13:0]  body_start,
    input  wire [7:0]   late_max,
    input  wire [7:0]   echo_depth,
    input  wire [7:0]   echo_boundary,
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

// lane groups of the final correction start on a word boundary of the body head
// and cover 86 whole words (258 samples), so the body head is rewritten in whole
// words only
localparam LANES  = CANCEL_LANES;

// a read returns three samples, so four lanes take two reads of each kind
localparam READS  = (LANES + 2) / 3;
localparam PATHS  = 24;
localparam BUFFER = (LANES == 3) ? 3 : LANES + 2;

localparam [4:0]  READ_SLOTS  = 3 * READS;
localparam [9:0]  LANE_STEP   = LANES[9:0];
localparam [2:0]  LANE_COUNT  = LANES[2:0];
localparam [14:0] RING_SIZE   = 15'd9216;
localparam [14:0] BODY_LENGTH = 15'd3780;

// next header start plus Nh - 256, where the residual's samples begin
localparam [14:0] HEADER_END_PN420 = 15'd3944;
localparam [14:0] HEADER_END_PN945 = 15'd4469;

localparam [1:0] KIND_BODY_HEAD   = 2'd0;
localparam [1:0] KIND_NEXT_HEADER = 2'd1;
localparam [1:0] KIND_HEADER_END  = 2'd2;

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
    input [16:0] value;
    begin
        if (value[16] != value[15])
            saturate16 = value[16] ? 16'h8000 : 16'h7fff;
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

// run settings, taken at start because the path list changes at the end of every estimate

reg       correcting;
reg [7:0] late_limit;
reg [7:0] boundary;

wire       starting;
wire [9:0] restore_start;

assign starting      = start && !busy;
assign restore_start = (echo_depth >= 8'd2) ? 10'd165 - {2'd0, echo_depth} : 10'd164;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        correcting <= 1'b0;
    else if (starting)
        correcting <= final_correction;
end

always @(posedge clk) begin
    if (starting) begin
        late_limit <= late_max;
        boundary   <= echo_boundary;
    end
end

// body start divided by three, final correction only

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
    end else if (starting && final_correction) begin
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
    if (starting) begin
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

// slot issue, one path a cycle for every lane

reg        issuing;
reg [4:0]  slot;
reg [9:0]  group_n;
reg [9:0]  last_n;
reg [13:0] head_base;
reg [13:0] tail_base;
reg [13:0] header_end_base;

wire [9:0] next_n;
wire       last_group;
wire       group_end;

assign next_n     = group_n + LANE_STEP;
assign last_group = ($signed(next_n) > $signed(last_n));
assign group_end  = issuing && (slot == 5'd23);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        issuing <= 1'b0;
        slot    <= 5'd0;
    end else if ((starting && !final_correction && !pn945) || (setting_up && setup_step == 4'd15)) begin
        issuing <= 1'b1;
        slot    <= 5'd0;
    end else if (issuing) begin
        if (slot == 5'd23) begin
            slot <= 5'd0;
            if (last_group)
                issuing <= 1'b0;
        end else begin
            slot <= slot + 5'd1;
        end
    end
end

// a pass rebuilds workspace addresses restore_start to 255, and the final
// correction covers the body head from the word boundary. Addresses below 164
// hold header positions 255 higher, which have the same chips in PN420.
always @(posedge clk) begin
    if (starting) begin
        group_n <= restore_start;
        last_n  <= 10'd255;
    end
    if (setting_up && setup_step == 4'd14) begin
        head_base <= {1'b0, first_word, 1'b0} + {2'b00, first_word};
        group_n   <= 10'd0 - {8'd0, remainder};
        last_n    <= 10'd257 - {8'd0, remainder};
    end
    if (setting_up && setup_step == 4'd15) begin
        tail_base       <= ring_wrap({1'b0, head_base} + BODY_LENGTH);
        header_end_base <= ring_wrap({1'b0, head_base} + (pn945 ? HEADER_END_PN945 : HEADER_END_PN420));
    end
    if (group_end) begin
        head_base       <= ring_wrap({1'b0, head_base} + {5'd0, LANE_STEP});
        tail_base       <= ring_wrap({1'b0, tail_base} + {5'd0, LANE_STEP});
        header_end_base <= ring_wrap({1'b0, header_end_base} + {5'd0, LANE_STEP});
        group_n         <= next_n;
    end
end

// frame-buffer reads in the first slots of a group

wire       read_slot;
wire [1:0] read_kind;
wire       read_part;
reg [13:0] read_base;

assign read_slot = issuing && correcting && (slot < READ_SLOTS);
assign read_kind = (READS > 1) ? slot[2:1] : slot[1:0];
assign read_part = (READS > 1) ? slot[0] : 1'b0;

always @* begin
    case (read_kind)
        KIND_BODY_HEAD:   read_base = head_base;
        KIND_NEXT_HEADER: read_base = tail_base;
        default:          read_base = header_end_base;
    endcase
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        fb_rd_req  <= 1'b0;
        fb_rd_addr <= 14'd0;
    end else begin
        fb_rd_req <= read_slot;
        if (read_part)
            fb_rd_addr <= ring_wrap({1'b0, read_base} + 15'd3);
        else
            fb_rd_addr <= read_base;
    end
end

// read tags until the data arrives five cycles after the request
reg [6:1] read_valid;
reg [2:0] read_tag [1:6];
integer   stage;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        read_valid <= 6'd0;
    else
        read_valid <= {read_valid[5:1], read_slot};
end

always @(posedge clk) begin
    read_tag[1] <= {read_part, read_kind};
    for (stage = 2; stage <= 6; stage = stage + 1)
        read_tag[stage] <= read_tag[stage-1];
end

wire       data_arrive;
wire       arrive_part;
wire [1:0] arrive_kind;

assign data_arrive = read_valid[6] && fb_rd_valid;
assign arrive_part = read_tag[6][2];
assign arrive_kind = read_tag[6][1:0];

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
reg        s1_first;
reg        s1_last;
reg [4:0]  s1_path;
reg [7:0]  s1_lag;
reg        s1_active;
reg        s1_cyclic;
reg [9:0]  s1_n;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        s1_valid <= 1'b0;
    else
        s1_valid <= issuing;
end

// in a pass every path takes the cyclic chip index, in the final correction
// the late paths take the header tail of H(k) where the lag exceeds n
always @(posedge clk) begin
    s1_first  <= (slot == 5'd0);
    s1_last   <= (slot == 5'd23);
    s1_path   <= slot;
    s1_lag    <= lag_select;
    s1_active <= active_select;
    s1_cyclic <= !correcting || (!pn945 && (lag_select >= boundary));
    s1_n      <= group_n;
end

// slot tags

reg  [5:2] stage_valid;
reg  [3:2] stage_first;
reg  [5:2] stage_last;
reg  [4:0] s2_path;
reg        header_first;
reg        sums_ready;
reg        result_trigger;

wire       sums_taken;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage_valid    <= 4'd0;
        sums_ready     <= 1'b0;
        result_trigger <= 1'b0;
    end else begin
        stage_valid    <= {stage_valid[4:2], s1_valid};
        sums_ready     <= sums_taken;
        result_trigger <= sums_ready;
    end
end

always @(posedge clk) begin
    stage_first  <= {stage_first[2], s1_first};
    stage_last   <= {stage_last[4:2], s1_last};
    s2_path      <= s1_path;
    header_first <= stage_valid[3] && stage_first[3];
end

assign sums_taken = stage_valid[5] && stage_last[5];

// path gain, registered twice ahead of the lane sums

reg [15:0] gain_select_i;
reg [15:0] gain_select_q;
reg [15:0] gain_i;
reg [15:0] gain_q;
reg [15:0] lane_gain_i;
reg [15:0] lane_gain_q;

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
    gain_i      <= gain_select_i;
    gain_q      <= gain_select_q;
    lane_gain_i <= gain_i;
    lane_gain_q <= gain_q;
end

// frame-buffer samples

wire [20:0] arriving [0:2];
reg  [20:0] body_head_hold [0:LANES-1];
reg  [19:0] next_header_hold [0:LANES-1];
reg  [19:0] header_end_hold [0:LANES-1];

assign arriving[0] = fb_rd_sample0;
assign arriving[1] = fb_rd_sample1;
assign arriving[2] = fb_rd_sample2;

genvar position;
generate
    for (position = 0; position < LANES; position = position + 1) begin : window
        localparam [0:0] POSITION_PART = (position >= 3) ? 1'b1 : 1'b0;

        always @(posedge clk) begin
            if (data_arrive && arrive_part == POSITION_PART) begin
                if (arrive_kind == KIND_BODY_HEAD)
                    body_head_hold[position] <= arriving[position % 3];
                if (arrive_kind == KIND_NEXT_HEADER)
                    next_header_hold[position] <= arriving[position % 3][19:0];
                if (arrive_kind == KIND_HEADER_END)
                    header_end_hold[position] <= arriving[position % 3][19:0];
            end
        end
    end
endgenerate

// lanes

reg  [9:0]  out_n;
wire [31:0] lane_data [0:LANES-1];
wire [20:0] lane_word [0:LANES-1];
wire        lane_inside [0:LANES-1];

genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
        localparam [9:0] LANE_OFFSET = lane;

        // chip index of n - lag - Np, or of Nh + n - lag - Np for a header tail,
        // taken modulo Nm with one correction
        reg  [9:0]  delta;
        reg         cyclic;
        reg  [8:0]  chip_index;
        reg         chip_value;
        reg         mask_early;
        reg         mask_index;
        reg         mask_sum;

        wire [9:0]  delta_next;
        wire [9:0]  chip_offset;
        wire [9:0]  shifted;
        wire [8:0]  period;
        wire        chip;

        assign delta_next  = s1_n + LANE_OFFSET - {2'b00, s1_lag};
        assign chip_offset = !delta[9] ? (pn945 ? -10'd217 : -10'd82) :
                             cyclic    ? (pn945 ? 10'd294 : 10'd173) :
                                         (pn945 ? 10'd217 : 10'd83);
        assign shifted     = delta + chip_offset;
        assign period      = pn945 ? 9'd511 : 9'd255;

        always @(posedge clk) begin
            delta      <= delta_next;
            cyclic     <= s1_cyclic;
            chip_value <= chip;
            if (shifted[9])
                chip_index <= shifted[8:0] + period;
            else
                chip_index <= shifted[8:0];
            mask_early <= s1_valid && s1_active;
            mask_index <= mask_early;
            mask_sum   <= mask_index;
        end

        pnie_pn_table u_chip (
            .pn945 (pn945),
            .index (chip_index),
            .chip  (chip)
        );

        // chip sums, bits 10:0 with their carry and bits 20:11. The next group may
        // start right after the last path, so the last carry is added while the
        // rounded sums are taken.
        reg  [11:0] sum_low_i;
        reg  [11:0] sum_low_q;
        reg  [9:0]  sum_high_i;
        reg  [9:0]  sum_high_q;
        reg  [16:0] total_i;
        reg  [16:0] total_q;

        wire [20:0] term_i;
        wire [20:0] term_q;
        wire [11:0] sum_low_start_i;
        wire [11:0] sum_low_start_q;
        wire [9:0]  sum_high_start_i;
        wire [9:0]  sum_high_start_q;
        wire        term_carry;

        assign term_i     = mask_sum ? ({{5{lane_gain_i[15]}}, lane_gain_i} ^ {21{chip_value}}) : 21'd0;
        assign term_q     = mask_sum ? ({{5{lane_gain_q[15]}}, lane_gain_q} ^ {21{chip_value}}) : 21'd0;
        assign term_carry = mask_sum && chip_value;

        assign sum_low_start_i  = header_first ? 12'd8 : {1'b0, sum_low_i[10:0]};
        assign sum_low_start_q  = header_first ? 12'd8 : {1'b0, sum_low_q[10:0]};
        assign sum_high_start_i = header_first ? 10'd0 : sum_high_i;
        assign sum_high_start_q = header_first ? 10'd0 : sum_high_q;

        // masked slots add zero, so the sums need no load enable
        always @(posedge clk) begin
            sum_low_i  <= sum_low_start_i + {1'b0, term_i[10:0]} + {11'd0, term_carry};
            sum_low_q  <= sum_low_start_q + {1'b0, term_q[10:0]} + {11'd0, term_carry};
            sum_high_i <= sum_high_start_i + term_i[20:11] + {9'd0, sum_low_i[11] & ~header_first};
            sum_high_q <= sum_high_start_q + term_q[20:11] + {9'd0, sum_low_q[11] & ~header_first};
            if (sums_taken) begin
                total_i <= {sum_high_i + {9'd0, sum_low_i[11]}, sum_low_i[10:4]};
                total_q <= {sum_high_q + {9'd0, sum_low_q[11]}, sum_low_q[10:4]};
            end
        end

        // corrected body head, saturated one cycle later
        reg  [18:0] corrected_i;
        reg  [18:0] corrected_q;

        wire [20:0] body_head;
        wire [19:0] next_header;
        wire [19:0] header_end;
        wire [9:0]  lane_n;
        wire        lane_late;

        assign body_head   = body_head_hold[lane];
        assign next_header = next_header_hold[lane];
        assign header_end  = header_end_hold[lane];
        assign lane_n      = out_n + LANE_OFFSET;
        assign lane_late   = (lane_n < {2'b00, late_limit});

        always @(posedge clk) begin
            corrected_i <= {{9{body_head[9]}}, body_head[9:0]} + {{9{next_header[9]}}, next_header[9:0]} -
                           {{2{total_i[16]}}, total_i};
            corrected_q <= {{9{body_head[19]}}, body_head[19:10]} + {{9{next_header[19]}}, next_header[19:10]} -
                           {{2{total_q[16]}}, total_q};
        end

        // a pass writes the rebuilt header, the final correction the raw samples
        // at the header's end for the residual
        assign lane_data[lane]   = correcting ?
                                   {{6{header_end[19]}}, header_end[19:10], {6{header_end[9]}}, header_end[9:0]} :
                                   {saturate16(total_q), saturate16(total_i)};
        assign lane_inside[lane] = (lane_n <= 10'd255);
        assign lane_word[lane]   = lane_late ? {body_head[20], saturate10(corrected_q), saturate10(corrected_i)} :
                                   body_head;
    end
endgenerate

always @(posedge clk) begin
    if (starting)
        out_n <= restore_start;
    else if (setting_up && setup_step == 4'd15)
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
            write_data[write_index] <= lane_data[write_index];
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
        word_trigger <= result_trigger && correcting;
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

// completion, at once for a PN945 pass, which changes nothing

wire finished;

assign finished = !setting_up && !issuing && !s1_valid && (stage_valid == 4'd0) && !sums_ready && !result_trigger &&
                  !word_trigger && (writes_left == 3'd0) && (buffer_count < 3'd3) && !fb_cw_req;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        busy <= 1'b0;
        done <= 1'b0;
    end else if (done) begin
        busy <= 1'b0;
        done <= 1'b0;
    end else if (starting) begin
        busy <= 1'b1;
    end else if (busy && finished) begin
        done <= 1'b1;
    end
end

endmodule
