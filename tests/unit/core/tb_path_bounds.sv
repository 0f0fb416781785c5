`timescale 1ns/1ps

module tb_path_bounds;

    localparam integer MAX_VECTORS = 8192;
    localparam integer SCAN_LIMIT = 40;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    reg          start = 1'b0;
    reg          pn945 = 1'b0;
    reg  [7:0]   echo_boundary = 8'd0;
    reg  [23:0]  path_active = 24'd0;
    reg  [191:0] path_lag = 192'd0;
    wire         busy;
    wire         done;
    wire [7:0]   late_max;
    wire [7:0]   echo_depth;

    pnie_path_bounds dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .pn945         (pn945),
        .echo_boundary (echo_boundary),
        .path_active   (path_active),
        .path_lag      (path_lag),
        .busy          (busy),
        .done          (done),
        .late_max      (late_max),
        .echo_depth    (echo_depth)
    );

    // the same unit behind a clock gate that opens on start and busy, as in the core
    reg  gate_enable = 1'b0;
    wire gated_clk = clk & gate_enable;
    wire gated_busy;
    wire gated_done;
    wire [7:0] gated_late_max;
    wire [7:0] gated_echo_depth;

    always @(clk or start or gated_busy) begin
        if (!clk) begin
            gate_enable <= start | gated_busy;
        end
    end

    pnie_path_bounds gated (
        .clk           (gated_clk),
        .rst_n         (rst_n),
        .start         (start),
        .pn945         (pn945),
        .echo_boundary (echo_boundary),
        .path_active   (path_active),
        .path_lag      (path_lag),
        .busy          (gated_busy),
        .done          (gated_done),
        .late_max      (gated_late_max),
        .echo_depth    (gated_echo_depth)
    );

    always @(negedge clk) begin
        if (rst_n && {gated_busy, gated_done, gated_late_max, gated_echo_depth} !== {busy, done, late_max, echo_depth}) begin
            fail("gated unit differs from the free-running one");
        end
    end

    reg [255:0] vectors [0:MAX_VECTORS-1];
    reg [255:0] word;
    reg [7:0]   late_held;
    reg [7:0]   depth_held;
    integer index;
    integer count;
    integer errors;
    integer cycles;
    integer seed = 5;
    reg [31:0] noise;

    task automatic fail(input [8*80-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $display("FAIL vector %0d: %0s", index, text);
            end
        end
    endtask

    initial begin
        for (index = 0; index < MAX_VECTORS; index = index + 1) begin
            vectors[index] = {256{1'b1}};
        end
        $readmemh("path_bounds.hex", vectors);

        count = 0;
        errors = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        if (busy !== 1'b0 || done !== 1'b0 || late_max !== 8'd0 || echo_depth !== 8'd0) begin
            fail("outputs after reset");
        end

        for (index = 0; index < MAX_VECTORS && vectors[index] !== {256{1'b1}}; index = index + 1) begin
            word = vectors[index];
            @(negedge clk);
            path_lag = word[191:0];
            path_active = word[215:192];
            echo_boundary = word[223:216];
            pn945 = word[224];
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            cycles = 1;
            while (!done && cycles < SCAN_LIMIT) begin
                if (!busy) fail("busy low before done");
                @(negedge clk);
                cycles = cycles + 1;
            end
            if (!done) begin
                fail("no done");
            end else if (late_max !== word[239:232] || echo_depth !== word[247:240]) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("FAIL vector %0d: late_max %0d echo_depth %0d, expected %0d and %0d",
                             index, late_max, echo_depth, word[239:232], word[247:240]);
                end
            end
            if (!busy) fail("busy low in the done cycle");

            // the bounds hold while the list is rebuilt
            late_held = late_max;
            depth_held = echo_depth;
            repeat (index % 4) begin
                path_lag = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
                noise = $random(seed);
                path_active = noise[23:0];
                echo_boundary = noise[31:24];
                pn945 = noise[0];
                @(negedge clk);
                if (late_max !== late_held || echo_depth !== depth_held) fail("bounds changed without a start");
                if (done || busy) fail("done or busy without a start");
            end
            count = count + 1;
        end

        if (count == 0) begin
            $display("FAIL no vectors read");
        end else if (errors == 0) begin
            $display("PASS path bounds, %0d vectors, %0d cycles from start to done", count, cycles);
        end else begin
            $display("FAIL path bounds, %0d errors in %0d vectors", errors, count);
        end
        $finish;
    end

endmodule
