module pnie_clock_mux (
    input  wire clk_in,
    input  wire test_clk,
    input  wire test_mode,
    output wire clk_out
);

    sg13g2_mux2_2 u_mux (
        .X  (clk_out),
        .A0 (clk_in),
        .A1 (test_clk),
        .S  (test_mode)
    );

endmodule
