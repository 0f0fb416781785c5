module pnie_sram_256x32 (
    input  wire        clk,
    input  wire        req,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output reg  [31:0] rdata,

    input  wire        bist_en,
    input  wire        bist_req,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire [31:0] bist_wdata
);

wire [31:0] macro_dout;

RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req),
    .A_WEN       (write),
    .A_REN       (req & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_req),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_req & ~bist_write),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}})
);

// the macro holds its output between reads, so the capture register
// loads every cycle and needs no enable in front of it
always @(posedge clk) begin
    rdata <= macro_dout;
end

endmodule
