module pnie_ddr_mux #(
    parameter WIDTH = 14
) (
    input  wire             sel,
    input  wire [WIDTH-1:0] low_data,
    input  wire [WIDTH-1:0] high_data,
    output wire [WIDTH-1:0] data_out,
    output wire             clk_out
);

    wire tie_low;
    wire tie_high;

    // forwarded clock through the same cell as the data
    sg13g2_tielo u_tie_low (
        .L_LO (tie_low)
    );

    sg13g2_tiehi u_tie_high (
        .L_HI (tie_high)
    );

    sg13g2_mux2_2 u_clk_mux (
        .X  (clk_out),
        .A0 (tie_low),
        .A1 (tie_high),
        .S  (sel)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : gen_bit
            sg13g2_mux2_2 u_mux (
                .X  (data_out[bit_index]),
                .A0 (low_data[bit_index]),
                .A1 (high_data[bit_index]),
                .S  (sel)
            );
        end
    endgenerate

endmodule
