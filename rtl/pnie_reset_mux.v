module pnie_reset_mux (
    input  wire rst_in_n,
    input  wire test_rst_n,
    input  wire test_mode,
    output wire rst_out_n
);

    sg13g2_mux2_2 u_mux (
        .X  (rst_out_n),
        .A0 (rst_in_n),
        .A1 (test_rst_n),
        .S  (test_mode)
    );

endmodule
