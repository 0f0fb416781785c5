module pnie_ddr_out (
    input  wire       clk_rise,
    input  wire       clk_fall,
    input  wire       clk_div4,
    input  wire       rst_n,
    input  wire [9:0] out_i,
    input  wire [9:0] out_q,
    input  wire [3:0] out_weight,
    input  wire       out_valid,
    input  wire       out_sof,
    output wire [9:0] dec_data,
    output wire [1:0] dec_csi,
    output wire       dec_valid,
    output wire       dec_sof,
    output wire       dec_clk
);

    reg [9:0] rise_i;
    reg [9:0] rise_q;
    reg [3:0] rise_weight;
    reg       rise_valid;
    reg       rise_sof;

    reg [9:0] fall_q;
    reg [1:0] fall_weight;
    reg       fall_valid;
    reg       fall_sof;

    // I half, shown while clk_div4 is low
    always @(posedge clk_rise or negedge rst_n) begin
        if (!rst_n) begin
            rise_i <= 10'd0;
            rise_q <= 10'd0;
            rise_weight <= 4'd0;
            rise_valid <= 1'b0;
            rise_sof <= 1'b0;
        end else begin
            rise_i <= out_i;
            rise_q <= out_q;
            rise_weight <= out_weight;
            rise_valid <= out_valid;
            rise_sof <= out_sof;
        end
    end

    // Q half, shown while clk_div4 is high
    always @(posedge clk_fall or negedge rst_n) begin
        if (!rst_n) begin
            fall_q <= 10'd0;
            fall_weight <= 2'd0;
            fall_valid <= 1'b0;
            fall_sof <= 1'b0;
        end else begin
            fall_q <= rise_q;
            fall_weight <= rise_weight[1:0];
            fall_valid <= rise_valid;
            fall_sof <= rise_sof;
        end
    end

    pnie_ddr_mux #(
        .WIDTH (14)
    ) u_ddr_mux (
        .sel       (clk_div4),
        .low_data  ({rise_sof, rise_valid, rise_weight[3:2], rise_i}),
        .high_data ({fall_sof, fall_valid, fall_weight, fall_q}),
        .data_out  ({dec_sof, dec_valid, dec_csi, dec_data}),
        .clk_out   (dec_clk)
    );

endmodule
