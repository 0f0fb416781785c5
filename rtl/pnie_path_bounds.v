module pnie_path_bounds (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         pn945,
    input  wire [7:0]   echo_boundary,
    input  wire [23:0]  path_active,
    input  wire [191:0] path_lag,
    output reg          busy,
    output reg          done,
    output reg  [7:0]   late_max,
    output reg  [7:0]   echo_depth
);

    localparam [4:0] LAST_ENTRY = 5'd23;

    // The list is scanned one entry a cycle after each path selection. Both maxima
    // taken at once over all 24 entries would cost about 2,000 cells and 13 ns.
    reg  [4:0]   entry;
    wire [255:0] lag_table = {64'd0, path_lag};
    wire [31:0]  active_table = {8'd0, path_active};
    wire [7:0]   lag = lag_table[entry*8 +: 8];
    wire         active = active_table[entry];
    wire         pre_echo = ~pn945 & (lag >= echo_boundary);
    wire [7:0]   depth = ~lag;

    // busy stays up in the done cycle, so a gated clock still clears done
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            entry <= 5'd0;
            late_max <= 8'd0;
            echo_depth <= 8'd0;
        end else if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            entry <= 5'd0;
            late_max <= 8'd0;
            echo_depth <= 8'd0;
        end else if (done) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else if (busy) begin
            if (active & ~pre_echo & (lag > late_max)) begin
                late_max <= lag;
            end
            if (active & pre_echo & (depth > echo_depth)) begin
                echo_depth <= depth;
            end
            if (entry == LAST_ENTRY) begin
                done <= 1'b1;
            end else begin
                entry <= entry + 5'd1;
            end
        end
    end

endmodule
