module pnie_path_select (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         pn945,
    input  wire         cir_first,
    input  wire         final_estimate,
    input  wire [1:0]   smooth_shift,
    input  wire [15:0]  path_threshold,

    input  wire         lag_valid,
    input  wire [7:0]   lag,
    input  wire [15:0]  lag_i,
    input  wire [15:0]  lag_q,
    output wire         lag_ready,

    output reg          busy,
    output reg          done,
    output reg  [23:0]  path_active,
    output reg  [191:0] path_lag,
    output reg  [383:0] path_gain_i,
    output reg  [383:0] path_gain_q,
    output reg  [19:0]  peak,

    output wire         cir_req,
    output wire         cir_write,
    output wire [7:0]   cir_addr,
    output wire [63:0]  cir_wdata,
    input  wire [63:0]  cir_rdata,
    input  wire         cir_grant
);

    localparam PATHS = 24;

    localparam ACCEPT = 3'd0;
    localparam READ = 3'd1;
    localparam WAIT = 3'd2;
    localparam CAPTURE = 3'd3;
    localparam SMOOTH = 3'd4;
    localparam WRITE = 3'd5;
    localparam HANDOFF = 3'd6;

    integer entry;

    // a start in the done cycle is taken, the pipeline is empty by then
    wire launch = start & (~busy | done);

    // front: read s_prev, smooth, write the CIR word
    reg [2:0]  front_state;
    reg        last_accepted;
    reg [7:0]  item_lag;
    reg [15:0] item_gain_i;
    reg [15:0] item_gain_q;
    reg [15:0] previous_i;
    reg [15:0] previous_q;
    reg [15:0] step_i;
    reg [15:0] step_q;
    reg [15:0] smooth_i;
    reg [15:0] smooth_q;
    wire       back_free;

    wire [16:0] difference_i = {item_gain_i[15], item_gain_i} - {cir_rdata[47], cir_rdata[47:32]};
    wire [16:0] difference_q = {item_gain_q[15], item_gain_q} - {cir_rdata[63], cir_rdata[63:48]};
    wire [16:0] shifted_i = $signed(difference_i) >>> smooth_shift;
    wire [16:0] shifted_q = $signed(difference_q) >>> smooth_shift;

    assign lag_ready = busy & (front_state == ACCEPT) & ~last_accepted;
    assign cir_req = (front_state == READ) | (front_state == WRITE);
    assign cir_write = front_state == WRITE;
    assign cir_addr = item_lag;
    assign cir_wdata = {smooth_q, smooth_i, item_gain_q, item_gain_i};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_state <= ACCEPT;
            last_accepted <= 1'b0;
        end else if (launch) begin
            front_state <= ACCEPT;
            last_accepted <= 1'b0;
        end else begin
            case (front_state)
                ACCEPT: begin
                    if (lag_valid & lag_ready) begin
                        last_accepted <= lag == 8'd255;
                        front_state <= cir_first ? SMOOTH : READ;
                    end
                end
                READ: begin
                    if (cir_grant) begin
                        front_state <= WAIT;
                    end
                end
                WAIT: begin
                    front_state <= CAPTURE;
                end
                CAPTURE: begin
                    front_state <= SMOOTH;
                end
                SMOOTH: begin
                    front_state <= final_estimate ? WRITE : HANDOFF;
                end
                WRITE: begin
                    if (cir_grant) begin
                        front_state <= HANDOFF;
                    end
                end
                default: begin
                    if (back_free) begin
                        front_state <= ACCEPT;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (lag_valid & lag_ready) begin
            item_lag <= lag;
            item_gain_i <= lag_i;
            item_gain_q <= lag_q;
        end
        if (front_state == CAPTURE) begin
            previous_i <= cir_rdata[47:32];
            previous_q <= cir_rdata[63:48];
            step_i <= shifted_i[15:0];
            step_q <= shifted_q[15:0];
        end
        if (front_state == SMOOTH) begin
            if (cir_first) begin
                smooth_i <= item_gain_i;
                smooth_q <= item_gain_q;
            end else begin
                smooth_i <= previous_i + step_i;
                smooth_q <= previous_q + step_q;
            end
        end
    end

    // back: four squares per lag through one squarer (s_i, s_q, g_i, g_q)
    reg        back_valid;
    reg [1:0]  back_phase;
    reg [7:0]  back_lag;
    reg [15:0] back_gain_i;
    reg [15:0] back_gain_q;
    reg [15:0] back_smooth_i;
    reg [15:0] back_smooth_q;
    wire       handoff = (front_state == HANDOFF) & back_free;

    assign back_free = ~back_valid | (back_phase == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_valid <= 1'b0;
            back_phase <= 2'd0;
        end else if (handoff) begin
            back_valid <= 1'b1;
            back_phase <= 2'd0;
        end else if (back_valid) begin
            back_phase <= back_phase + 2'd1;
            if (back_phase == 2'd3) begin
                back_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (handoff) begin
            back_lag <= item_lag;
            back_gain_i <= item_gain_i;
            back_gain_q <= item_gain_q;
            back_smooth_i <= smooth_i;
            back_smooth_q <= smooth_q;
        end
    end

    reg [15:0] square_operand;
    reg [15:0] square_magnitude;

    always @(*) begin
        case (back_phase)
            2'd0: square_operand = back_smooth_i;
            2'd1: square_operand = back_smooth_q;
            2'd2: square_operand = back_gain_i;
            default: square_operand = back_gain_q;
        endcase
        if (square_operand[15]) begin
            square_magnitude = ~square_operand + 16'd1;
        end else begin
            square_magnitude = square_operand;
        end
    end

    // squarer pipeline, each byte product taken as two rows of four bits. The
    // square and the pair sum are kept in halves split at bit 16 until the last
    // stage.
    reg        valid_a;
    reg [1:0]  phase_a;
    reg        candidate_a;
    reg [15:0] magnitude_a;
    reg        valid_b;
    reg [1:0]  phase_b;
    reg        candidate_b;
    reg [11:0] high_row_low;
    reg [11:0] high_row_high;
    reg [11:0] cross_row_low;
    reg [11:0] cross_row_high;
    reg [11:0] low_row_low;
    reg [11:0] low_row_high;
    reg        valid_c;
    reg [1:0]  phase_c;
    reg        candidate_c;
    reg [17:0] square_low;
    reg [15:0] square_high;
    reg [17:0] held_low;
    reg [15:0] held_high;
    reg        valid_d;
    reg [1:0]  phase_d;
    reg        candidate_d;
    reg [18:0] sum_low;
    reg [15:0] sum_high;
    reg        candidate_e;
    reg        magnitude_valid;
    reg        power_valid;
    reg [31:0] square_sum;

    wire [7:0] byte_high = magnitude_a[15:8];
    wire [7:0] byte_low = magnitude_a[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
            valid_d <= 1'b0;
            magnitude_valid <= 1'b0;
            power_valid <= 1'b0;
        end else begin
            valid_a <= back_valid;
            valid_b <= valid_a;
            valid_c <= valid_b;
            valid_d <= valid_c;
            magnitude_valid <= valid_d & (phase_d == 2'd1);
            power_valid <= valid_d & (phase_d == 2'd3);
        end
    end

    always @(posedge clk) begin
        phase_a <= back_phase;
        candidate_a <= pn945 | (back_lag != 8'd255);
        magnitude_a <= square_magnitude;

        phase_b <= phase_a;
        candidate_b <= candidate_a;
        high_row_low <= byte_high * byte_high[3:0];
        high_row_high <= byte_high * byte_high[7:4];
        cross_row_low <= byte_high * byte_low[3:0];
        cross_row_high <= byte_high * byte_low[7:4];
        low_row_low <= byte_low * byte_low[3:0];
        low_row_high <= byte_low * byte_low[7:4];

        // square = high^2 * 2^16 + high * low * 2^9 + low^2
        phase_c <= phase_b;
        candidate_c <= candidate_b;
        square_low <= {6'd0, low_row_low} + {2'd0, low_row_high, 4'd0} + {2'd0, cross_row_low[6:0], 9'd0} +
                      {2'd0, cross_row_high[2:0], 13'd0};
        square_high <= {4'd0, high_row_low} + {high_row_high, 4'd0} + {11'd0, cross_row_low[11:7]} +
                       {7'd0, cross_row_high[11:3]};

        if (valid_c & ~phase_c[0]) begin
            held_low <= square_low;
            held_high <= square_high;
        end
        phase_d <= phase_c;
        candidate_d <= candidate_c;
        sum_low <= {1'b0, held_low} + {1'b0, square_low};
        sum_high <= held_high + square_high;

        candidate_e <= candidate_d;
        square_sum <= {sum_high + {13'd0, sum_low[18:16]}, sum_low[15:0]};
    end

    // the pair sum is m(l) when magnitude_valid and g power when power_valid

    // lag and gain of the lag being inserted, kept until its list entry is written
    reg [7:0]  insert_lag;
    reg [15:0] insert_gain_i;
    reg [15:0] insert_gain_q;

    always @(posedge clk) begin
        if (back_valid & (back_phase == 2'd3)) begin
            insert_lag <= back_lag;
            insert_gain_i <= back_gain_i;
            insert_gain_q <= back_gain_q;
        end
    end

    // sorted list, strongest first, ties keep the earlier lag ahead. The compare
    // takes one cycle and the list update the next, since a lag comes at most
    // every four cycles.
    reg  [PATHS-1:0]    entry_valid;
    reg  [PATHS*32-1:0] entry_magnitude;
    reg  [PATHS-1:0]    beaten;
    reg  [31:0]         insert_magnitude;
    reg                 insert_active;
    reg                 insert;
    wire [PATHS-1:0]    beaten_next;
    wire [PATHS-1:0]    shift = {beaten[PATHS-2:0], 1'b0};
    wire [PATHS-1:0]    place = beaten & ~shift;
    wire compare = magnitude_valid & candidate_e;

    genvar slot;
    generate
        for (slot = 0; slot < PATHS; slot = slot + 1) begin : g_compare
            wire [31:0] stored = entry_magnitude[slot*32 +: 32];
            wire upper_greater = square_sum[31:16] > stored[31:16];
            wire upper_equal = square_sum[31:16] == stored[31:16];
            wire lower_greater = square_sum[15:0] > stored[15:0];

            assign beaten_next[slot] = ~entry_valid[slot] | upper_greater | (upper_equal & lower_greater);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            insert <= 1'b0;
        end else begin
            insert <= compare & ~launch;
        end
    end

    always @(posedge clk) begin
        beaten <= beaten_next;
        insert_magnitude <= square_sum;
        insert_active <= square_sum[31:12] >= {4'd0, path_threshold};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= {PATHS{1'b0}};
            path_active <= {PATHS{1'b0}};
            path_lag <= {PATHS*8{1'b0}};
            path_gain_i <= {PATHS*16{1'b0}};
            path_gain_q <= {PATHS*16{1'b0}};
        end else if (launch) begin
            entry_valid <= {PATHS{1'b0}};
            path_active <= {PATHS{1'b0}};
        end else if (insert) begin
            for (entry = 0; entry < PATHS; entry = entry + 1) begin
                if (shift[entry]) begin
                    entry_valid[entry] <= entry_valid[entry-1];
                    path_active[entry] <= path_active[entry-1];
                    path_lag[entry*8 +: 8] <= path_lag[(entry-1)*8 +: 8];
                    path_gain_i[entry*16 +: 16] <= path_gain_i[(entry-1)*16 +: 16];
                    path_gain_q[entry*16 +: 16] <= path_gain_q[(entry-1)*16 +: 16];
                end else if (place[entry]) begin
                    entry_valid[entry] <= 1'b1;
                    path_active[entry] <= insert_active;
                    path_lag[entry*8 +: 8] <= insert_lag;
                    path_gain_i[entry*16 +: 16] <= insert_gain_i;
                    path_gain_q[entry*16 +: 16] <= insert_gain_q;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (insert) begin
            for (entry = 0; entry < PATHS; entry = entry + 1) begin
                if (shift[entry]) begin
                    entry_magnitude[entry*32 +: 32] <= entry_magnitude[(entry-1)*32 +: 32];
                end else if (place[entry]) begin
                    entry_magnitude[entry*32 +: 32] <= insert_magnitude;
                end
            end
        end
    end

    // lock peak over the candidates, from the current estimate
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak <= 20'd0;
        end else if (launch) begin
            peak <= 20'd0;
        end else if (power_valid & candidate_e & (square_sum[31:12] > peak)) begin
            peak <= square_sum[31:12];
        end
    end

    // completion
    wire squares_in_flight = valid_a | valid_b | valid_c | valid_d | magnitude_valid | power_valid | insert;
    wire finished = last_accepted & (front_state == ACCEPT) & ~back_valid & ~squares_in_flight;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else if (launch) begin
            busy <= 1'b1;
            done <= 1'b0;
        end else if (done) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else if (busy & finished) begin
            done <= 1'b1;
        end
    end

endmodule
