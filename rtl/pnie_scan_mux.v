module pnie_scan_mux (
    input  wire       test_mode,
    input  wire [7:0] data_in,
    output wire [7:0] data_out
);

    wire [7:0] scan_out;

    // scan stitching replaces each tie cell with the end of its chain
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : gen_bit
            sg13g2_tielo u_tie (
                .L_LO (scan_out[bit_index])
            );

            sg13g2_mux2_2 u_mux (
                .X  (data_out[bit_index]),
                .A0 (data_in[bit_index]),
                .A1 (scan_out[bit_index]),
                .S  (test_mode)
            );
        end
    endgenerate

endmodule
