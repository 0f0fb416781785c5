module pnie_bist_collar #(
    parameter WIDTH = 64,
    parameter ADDR_BITS = 9
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 clear,

    input  wire                 march_en,
    input  wire                 march_req,
    input  wire                 march_write,
    input  wire [8:0]           march_addr,
    input  wire                 march_data,

    output reg                  bist_en,
    output reg                  bist_req,
    output reg                  bist_write,
    output reg  [ADDR_BITS-1:0] bist_addr,
    output wire [WIDTH-1:0]     bist_wdata,
    input  wire [WIDTH-1:0]     bist_rdata,

    output reg                  fail
);

    // a smaller macro skips the upper addresses of the shared march
    wire in_range = (march_addr >> ADDR_BITS) == 9'd0;

    reg       data_bit;
    reg [2:0] check;
    reg [2:0] expect_bit;

    assign bist_wdata = {WIDTH{data_bit}};

    wire mismatch = |(bist_rdata ^ {WIDTH{expect_bit[2]}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
            bist_req <= 1'b0;
            check <= 3'd0;
            fail <= 1'b0;
        end else begin
            bist_en <= march_en;
            bist_req <= march_req & in_range;
            check <= {check[1:0], march_req & ~march_write & in_range};
            if (clear)
                fail <= 1'b0;
            else if (check[2] & mismatch)
                fail <= 1'b1;
        end
    end

    // read data returns two cycles after the request leaves this collar
    always @(posedge clk) begin
        bist_write <= march_write;
        bist_addr <= march_addr[ADDR_BITS-1:0];
        data_bit <= march_data;
        expect_bit <= {expect_bit[1:0], march_data};
    end

endmodule
