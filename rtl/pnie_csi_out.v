module pnie_csi_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [13:0] body_start,
    input  wire        spectrum_valid,
    input  wire [3:0]  csi_default,
    input  wire [3:0]  csi_shift,
    input  wire [1:0]  div_phase,
    output reg         busy,
    output reg         done,
    output reg         first_sample,
    output reg         fb_rd_req,
    output reg  [13:0] fb_rd_addr,
    input  wire        fb_rd_valid,
    input  wire [20:0] fb_rd_sample0,
    output reg         spec_req,
    output reg  [7:0]  spec_addr,
    input  wire        spec_grant,
    input  wire [15:0] spec_rdata,
    output reg  [9:0]  out_i,
    output reg  [9:0]  out_q,
    output reg  [3:0]  out_weight,
    output reg         out_valid,
    output reg         out_sof
);

    localparam [11:0] FRAME_SAMPLES = 12'd3780;
    localparam [11:0] LAST_SLOT = 12'd3782;
    localparam [13:0] LAST_SAMPLE = 14'd9215;
    localparam [11:0] BIN_STEP = 12'd256;
    localparam [11:0] BIN_HALF = 12'd1890;

    wire prepare_slot = (div_phase == 2'd1);
    wire load_slot = (div_phase == 2'd2);
    wire prepare_spectrum = (div_phase == 2'd3);

    reg         started;
    reg         use_spectrum;
    reg  [11:0] slot_index;
    reg  [11:0] fetch_index;
    reg  [13:0] fetch_addr;
    reg  [4:0]  fetch_pipe;
    reg  [19:0] body_stage;

    reg  [11:0] spec_index;
    reg  [7:0]  bin;
    reg  [11:0] bin_rest;
    wire [11:0] bin_rest_next = bin_rest + BIN_STEP;
    reg  [1:0]  spec_pipe;
    reg  [15:0] spec_shifted;
    reg         spec_shifted_valid;
    reg  [3:0]  weight_stage;

    wire        load_sample = started & load_slot & (slot_index >= 12'd2) & (slot_index < LAST_SLOT);
    wire        load_end = started & load_slot & (slot_index == LAST_SLOT);

    // frame control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            started <= 1'b0;
            use_spectrum <= 1'b0;
            slot_index <= 12'd0;
        end else begin
            done <= busy & started & prepare_slot & (slot_index == LAST_SLOT);
            if (start) begin
                busy <= 1'b1;
                started <= 1'b0;
                use_spectrum <= spectrum_valid;
                slot_index <= 12'd0;
            end else if (done) begin
                busy <= 1'b0;
                started <= 1'b0;
            end else begin
                if (busy & prepare_slot) begin
                    started <= 1'b1;
                end

                if (started & load_slot) begin
                    slot_index <= slot_index + 12'd1;
                end
            end
        end
    end

    // body fetch, one per slot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_rd_req <= 1'b0;
            fb_rd_addr <= 14'd0;
            fetch_index <= 12'd0;
            fetch_addr <= 14'd0;
            fetch_pipe <= 5'd0;
        end else begin
            fetch_pipe <= {fetch_pipe[3:0], fb_rd_req};
            fb_rd_req <= 1'b0;
            if (start) begin
                fetch_index <= 12'd0;
                fetch_addr <= body_start;
            end else if (busy & prepare_slot & (fetch_index < FRAME_SAMPLES)) begin
                fb_rd_req <= 1'b1;
                fb_rd_addr <= fetch_addr;
                fetch_index <= fetch_index + 12'd1;
                if (fetch_addr == LAST_SAMPLE) begin
                    fetch_addr <= 14'd0;
                end else begin
                    fetch_addr <= fetch_addr + 14'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (fetch_pipe[4] & fb_rd_valid) begin
            body_stage <= fb_rd_sample0[19:0];
        end
    end

    // weight fetch, bin kept as quotient and remainder
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spec_req <= 1'b0;
            spec_addr <= 8'd0;
            spec_index <= 12'd0;
            bin <= 8'd0;
            bin_rest <= BIN_HALF;
            spec_pipe <= 2'd0;
            spec_shifted_valid <= 1'b0;
        end else begin
            spec_pipe <= {spec_pipe[0], spec_req & spec_grant};
            spec_shifted_valid <= spec_pipe[1];
            if (start) begin
                spec_req <= 1'b0;
                spec_index <= 12'd0;
                bin <= 8'd0;
                bin_rest <= BIN_HALF;
            end else if (started & use_spectrum & prepare_spectrum & (spec_index < FRAME_SAMPLES)) begin
                spec_req <= 1'b1;
                spec_addr <= bin;
                spec_index <= spec_index + 12'd1;
                if (bin_rest_next >= FRAME_SAMPLES) begin
                    bin_rest <= bin_rest_next - FRAME_SAMPLES;
                    bin <= bin + 8'd1;
                end else begin
                    bin_rest <= bin_rest_next;
                end
            end else if (spec_grant) begin
                spec_req <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (spec_pipe[1]) begin
            spec_shifted <= spec_rdata >> csi_shift;
        end
    end

    // weight = 15 - min(15, bitlength)
    always @(posedge clk) begin
        if (spec_shifted_valid) begin
            casez (spec_shifted)
                16'b1???????????????: weight_stage <= 4'd0;
                16'b01??????????????: weight_stage <= 4'd0;
                16'b001?????????????: weight_stage <= 4'd1;
                16'b0001????????????: weight_stage <= 4'd2;
                16'b00001???????????: weight_stage <= 4'd3;
                16'b000001??????????: weight_stage <= 4'd4;
                16'b0000001?????????: weight_stage <= 4'd5;
                16'b00000001????????: weight_stage <= 4'd6;
                16'b000000001???????: weight_stage <= 4'd7;
                16'b0000000001??????: weight_stage <= 4'd8;
                16'b00000000001?????: weight_stage <= 4'd9;
                16'b000000000001????: weight_stage <= 4'd10;
                16'b0000000000001???: weight_stage <= 4'd11;
                16'b00000000000001??: weight_stage <= 4'd12;
                16'b000000000000001?: weight_stage <= 4'd13;
                16'b0000000000000001: weight_stage <= 4'd14;
                default:              weight_stage <= 4'd15;
            endcase
        end
    end

    // the output registers load at the end of the div_phase 2 cycle, one clk period
    // after clk_div4 rises, so no clk_div4 edge samples them as they change
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_i <= 10'd0;
            out_q <= 10'd0;
            out_weight <= 4'd0;
            out_valid <= 1'b0;
            out_sof <= 1'b0;
            first_sample <= 1'b0;
        end else begin
            first_sample <= load_sample & (slot_index == 12'd2);
            if (load_sample) begin
                out_i <= body_stage[9:0];
                out_q <= body_stage[19:10];
                out_weight <= use_spectrum ? weight_stage : csi_default;
                out_valid <= 1'b1;
                out_sof <= (slot_index == 12'd2);
            end else if (load_end) begin
                out_i <= 10'd0;
                out_q <= 10'd0;
                out_weight <= 4'd0;
                out_valid <= 1'b0;
                out_sof <= 1'b0;
            end
        end
    end

endmodule
