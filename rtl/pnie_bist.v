module pnie_bist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_start_sync,
    input  wire         spi_bist_start,

    output reg          bist_running,
    output wire         bist_hold,
    output reg          bist_done,
    output reg          bist_fail,

    output wire [5:0]   fb_bist_en,
    output wire [5:0]   fb_bist_req,
    output wire [5:0]   fb_bist_write,
    output wire [53:0]  fb_bist_addr,
    output wire [383:0] fb_bist_wdata,
    input  wire [383:0] fb_bist_rdata,

    output wire         cir_bist_en,
    output wire         cir_bist_req,
    output wire         cir_bist_write,
    output wire [7:0]   cir_bist_addr,
    output wire [63:0]  cir_bist_wdata,
    input  wire [63:0]  cir_bist_rdata,

    output wire         fft_bist_en,
    output wire         fft_bist_req,
    output wire         fft_bist_write,
    output wire [7:0]   fft_bist_addr,
    output wire [31:0]  fft_bist_wdata,
    input  wire [31:0]  fft_bist_rdata,

    output wire         spectrum_bist_en,
    output wire         spectrum_bist_req,
    output wire         spectrum_bist_write,
    output wire [7:0]   spectrum_bist_addr,
    output wire [15:0]  spectrum_bist_wdata,
    input  wire [15:0]  spectrum_bist_rdata
);

    localparam IDLE = 3'd0;
    localparam HOLD = 3'd1;
    localparam OPEN = 3'd2;
    localparam MARCH = 3'd3;
    localparam CLOSE = 3'd4;
    localparam RELEASE = 3'd5;

    // cycles spent in each quiet state
    localparam HOLD_CYCLES = 4'd6;
    localparam OPEN_CYCLES = 4'd2;
    localparam CLOSE_CYCLES = 4'd4;
    localparam RELEASE_CYCLES = 4'd6;

    reg [2:0] state;
    reg [3:0] wait_count;
    reg [2:0] element;
    reg       second_op;
    reg [8:0] address;

    wire start = (bist_start_sync | spi_bist_start) & (state == IDLE);
    wire [8:0] collar_fail;

    assign bist_hold = bist_running;

    // march C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    wire two_ops = (element != 3'd0) && (element != 3'd5);
    wire down = (element == 3'd3) || (element == 3'd4);
    wire rising_pair = (element == 3'd1) || (element == 3'd3);
    wire falling_pair = (element == 3'd2) || (element == 3'd4);
    wire last_address = down ? (address == 9'd0) : (address == 9'd511);
    wire next_down = (element == 3'd2) || (element == 3'd3);

    wire march_en = (state == OPEN) || (state == MARCH) || (state == CLOSE);
    wire march_req = (state == MARCH);
    wire march_write = (element == 3'd0) || second_op;
    wire march_data = (rising_pair & second_op) | (falling_pair & ~second_op);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= 4'd0;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 9'd0;
            bist_running <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= HOLD;
                        wait_count <= 4'd0;
                        bist_running <= 1'b1;
                        bist_done <= 1'b0;
                        bist_fail <= 1'b0;
                    end
                end

                HOLD: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == HOLD_CYCLES - 4'd1) begin
                        state <= OPEN;
                        wait_count <= 4'd0;
                    end
                end

                OPEN: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == OPEN_CYCLES - 4'd1) begin
                        state <= MARCH;
                        element <= 3'd0;
                        second_op <= 1'b0;
                        address <= 9'd0;
                    end
                end

                MARCH: begin
                    if (two_ops & ~second_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        if (last_address) begin
                            element <= element + 3'd1;
                            address <= next_down ? 9'd511 : 9'd0;
                            if (element == 3'd5) begin
                                state <= CLOSE;
                                wait_count <= 4'd0;
                            end
                        end else if (down) begin
                            address <= address - 9'd1;
                        end else begin
                            address <= address + 9'd1;
                        end
                    end
                end

                CLOSE: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == CLOSE_CYCLES - 4'd1) begin
                        state <= RELEASE;
                        wait_count <= 4'd0;
                    end
                end

                RELEASE: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == RELEASE_CYCLES - 4'd1) begin
                        state <= IDLE;
                        bist_running <= 1'b0;
                        bist_done <= 1'b1;
                        bist_fail <= |collar_fail;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // one collar per macro
    genvar bank;
    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : fb_collar
            pnie_bist_collar #(.WIDTH(64), .ADDR_BITS(9)) u_collar (
                .clk         (clk),
                .rst_n       (rst_n),
                .clear       (start),
                .march_en    (march_en),
                .march_req   (march_req),
                .march_write (march_write),
                .march_addr  (address),
                .march_data  (march_data),
                .bist_en     (fb_bist_en[bank]),
                .bist_req    (fb_bist_req[bank]),
                .bist_write  (fb_bist_write[bank]),
                .bist_addr   (fb_bist_addr[9*bank +: 9]),
                .bist_wdata  (fb_bist_wdata[64*bank +: 64]),
                .bist_rdata  (fb_bist_rdata[64*bank +: 64]),
                .fail        (collar_fail[bank])
            );
        end
    endgenerate

    pnie_bist_collar #(.WIDTH(64), .ADDR_BITS(8)) u_cir_collar (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (start),
        .march_en    (march_en),
        .march_req   (march_req),
        .march_write (march_write),
        .march_addr  (address),
        .march_data  (march_data),
        .bist_en     (cir_bist_en),
        .bist_req    (cir_bist_req),
        .bist_write  (cir_bist_write),
        .bist_addr   (cir_bist_addr),
        .bist_wdata  (cir_bist_wdata),
        .bist_rdata  (cir_bist_rdata),
        .fail        (collar_fail[6])
    );

    pnie_bist_collar #(.WIDTH(32), .ADDR_BITS(8)) u_fft_collar (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (start),
        .march_en    (march_en),
        .march_req   (march_req),
        .march_write (march_write),
        .march_addr  (address),
        .march_data  (march_data),
        .bist_en     (fft_bist_en),
        .bist_req    (fft_bist_req),
        .bist_write  (fft_bist_write),
        .bist_addr   (fft_bist_addr),
        .bist_wdata  (fft_bist_wdata),
        .bist_rdata  (fft_bist_rdata),
        .fail        (collar_fail[7])
    );

    pnie_bist_collar #(.WIDTH(16), .ADDR_BITS(8)) u_spectrum_collar (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (start),
        .march_en    (march_en),
        .march_req   (march_req),
        .march_write (march_write),
        .march_addr  (address),
        .march_data  (march_data),
        .bist_en     (spectrum_bist_en),
        .bist_req    (spectrum_bist_req),
        .bist_write  (spectrum_bist_write),
        .bist_addr   (spectrum_bist_addr),
        .bist_wdata  (spectrum_bist_wdata),
        .bist_rdata  (spectrum_bist_rdata),
        .fail        (collar_fail[8])
    );

endmodule
