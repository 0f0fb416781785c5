module pnie_clock_gate (
    input  wire clk,
    input  wire en,
    input  wire test_mode,
    output wire gclk
);

    sg13g2_slgcp_1 u_gate (
        .GCLK (gclk),
        .GATE (en),
        .CLK  (clk),
        .SCE  (test_mode)
    );

endmodule
