`timescale 1ns/1ps

module tb_frame_buffer;

    localparam RING = 9216;
    localparam WORDS = 3072;
    localparam LATENCY = 5;
    localparam RAW_DISTANCE = 8;

    // clock and gate, built like the core's clock gate
    reg clk = 1'b0;
    reg rst_n = 1'b1;
    reg gate_open = 1'b0;

    always #4.27 clk = ~clk;

    reg         rd_req = 1'b0;
    reg  [13:0] rd_addr = 14'd0;
    reg         wr_req = 1'b0;
    reg  [11:0] wr_addr = 12'd0;
    reg  [63:0] wr_data = 64'd0;
    reg         cw_req = 1'b0;
    reg  [11:0] cw_addr = 12'd0;
    reg  [63:0] cw_data = 64'd0;
    wire        rd_valid;
    wire [20:0] rd_sample0;
    wire [20:0] rd_sample1;
    wire [20:0] rd_sample2;
    wire        busy;
    wire [383:0] bist_rdata;

    wire gate_enable = rd_req | wr_req | cw_req | busy;

    always @(clk or gate_enable) begin
        if (!clk)
            gate_open <= gate_enable;
    end

    wire gclk = clk & gate_open;

    pnie_frame_buffer u_dut (
        .clk        (gclk),
        .rst_n      (rst_n),
        .rd_req     (rd_req),
        .rd_addr    (rd_addr),
        .rd_valid   (rd_valid),
        .rd_sample0 (rd_sample0),
        .rd_sample1 (rd_sample1),
        .rd_sample2 (rd_sample2),
        .wr_req     (wr_req),
        .wr_addr    (wr_addr),
        .wr_data    (wr_data),
        .cw_req     (cw_req),
        .cw_addr    (cw_addr),
        .cw_data    (cw_data),
        .busy       (busy),
        .bist_en    (6'd0),
        .bist_req   (6'd0),
        .bist_write (6'd0),
        .bist_addr  (54'd0),
        .bist_wdata (384'd0),
        .bist_rdata (bist_rdata)
    );

    // bank pins as the macros see them
    wire [5:0] pin_req = {u_dut.u_bank5.req, u_dut.u_bank4.req, u_dut.u_bank3.req,
                          u_dut.u_bank2.req, u_dut.u_bank1.req, u_dut.u_bank0.req};
    wire [5:0] pin_write = {u_dut.u_bank5.write, u_dut.u_bank4.write, u_dut.u_bank3.write,
                            u_dut.u_bank2.write, u_dut.u_bank1.write, u_dut.u_bank0.write};
    wire [53:0] pin_addr = {u_dut.u_bank5.addr, u_dut.u_bank4.addr, u_dut.u_bank3.addr,
                            u_dut.u_bank2.addr, u_dut.u_bank1.addr, u_dut.u_bank0.addr};
    wire [383:0] pin_wdata = {u_dut.u_bank5.wdata, u_dut.u_bank4.wdata, u_dut.u_bank3.wdata,
                              u_dut.u_bank2.wdata, u_dut.u_bank1.wdata, u_dut.u_bank0.wdata};

    // reference state
    reg [63:0] image [0:WORDS-1];
    reg        image_known [0:WORDS-1];
    reg [63:0] latest [0:WORDS-1];
    reg [63:0] previous [0:WORDS-1];
    integer    request_cycle [0:WORDS-1];
    integer    pending_cycle [0:WORDS-1];

    // reads in flight, indexed by issue cycle mod 8
    reg        issued [0:7];
    reg [13:0] issued_addr [0:7];
    reg [62:0] exact [0:7];
    reg [62:0] newest [0:7];
    reg [62:0] older [0:7];
    reg [2:0]  strict [0:7];

    integer cycle = 0;
    integer errors = 0;
    integer reads_checked = 0;
    integer strict_checked = 0;
    integer writes_done = 0;
    integer max_write_delay = 0;
    integer phase_max_delay = 0;
    integer late_writes = 0;
    integer hard_delay = 1;
    integer busy_cycles = 0;
    integer gated_cycles = 0;
    reg [31:0] rng = 32'h1f2e3d4c;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (gate_open)
            busy_cycles <= busy_cycles + 1;
        else
            gated_cycles <= gated_cycles + 1;
    end

    function [31:0] next_random(input [31:0] state);
        reg [31:0] x;
        begin
            x = state;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            next_random = x;
        end
    endfunction

    task random_below(input integer limit, output integer value);
        begin
            rng = next_random(rng);
            value = rng % limit;
        end
    endtask

    task report_error(input [8*64-1:0] what, input integer detail0, input integer detail1);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s (%0d, %0d)", cycle, what, detail0, detail1);
        end
    endtask

    function [20:0] word_sample(input [63:0] word, input integer index);
        begin
            word_sample = word[21 * index +: 21];
        end
    endfunction

    function integer ring_next(input integer address, input integer step);
        begin
            ring_next = (address + step) % RING;
        end
    endfunction

    // pins in this cycle update the image
    task watch_pins;
        integer bank;
        integer word;
        integer delay;
        begin
            for (bank = 0; bank < 6; bank = bank + 1) begin
                if (pin_req[bank] === 1'b1 && pin_write[bank] === 1'b1) begin
                    word = 6 * pin_addr[9 * bank +: 9] + bank;
                    if (pending_cycle[word] < 0) begin
                        report_error("write nobody asked for", word, bank);
                    end else begin
                        delay = cycle - pending_cycle[word];
                        if (delay > max_write_delay)
                            max_write_delay = delay;
                        if (delay > phase_max_delay)
                            phase_max_delay = delay;
                        // a read issued RAW_DISTANCE cycles after the request reaches the pins two cycles later
                        if (delay > RAW_DISTANCE + 1) begin
                            late_writes = late_writes + 1;
                            if (hard_delay != 0)
                                report_error("write too late", word, delay);
                        end
                        if (pin_wdata[64 * bank +: 64] !== latest[word])
                            report_error("write data differs", word, bank);
                        pending_cycle[word] = -1;
                    end
                    image[word] = pin_wdata[64 * bank +: 64];
                    image_known[word] = 1'b1;
                    writes_done = writes_done + 1;
                end
                if (pin_req[bank] === 1'bx || (pin_req[bank] === 1'b1 && pin_write[bank] === 1'bx))
                    report_error("unknown bank control", bank, 0);
            end
        end
    endtask

    // the read issued last cycle reaches its pins next cycle, after every write seen so far
    task settle_expectation;
        integer slot;
        integer index;
        integer sample;
        integer word;
        begin
            slot = (cycle - 1) % 8;
            if (cycle >= 1 && issued[slot]) begin
                for (index = 0; index < 3; index = index + 1) begin
                    sample = ring_next(issued_addr[slot], index);
                    word = sample / 3;
                    if (!image_known[word])
                        report_error("stimulus read an unwritten word", word, 0);
                    exact[slot][21 * index +: 21] = word_sample(image[word], sample % 3);
                end
            end
        end
    endtask

    task check_output;
        integer slot;
        integer index;
        reg [62:0] seen;
        begin
            seen = {rd_sample2, rd_sample1, rd_sample0};
            slot = (cycle - LATENCY) % 8;
            if (cycle < LATENCY) begin
                if (rd_valid !== 1'b0)
                    report_error("rd_valid without a read", 0, 0);
            end else if (rd_valid !== issued[slot]) begin
                report_error("rd_valid not exactly 5 cycles after rd_req", rd_valid, issued[slot]);
            end else if (issued[slot]) begin
                reads_checked = reads_checked + 1;
                if (seen !== exact[slot])
                    report_error("read data differs from the banks", issued_addr[slot], 0);
                for (index = 0; index < 3; index = index + 1) begin
                    if (strict[slot][index]) begin
                        strict_checked = strict_checked + 1;
                        if (seen[21 * index +: 21] !== newest[slot][21 * index +: 21])
                            report_error("read misses a write 8 or more cycles old", issued_addr[slot], index);
                    end else if (seen[21 * index +: 21] !== newest[slot][21 * index +: 21] &&
                                 seen[21 * index +: 21] !== older[slot][21 * index +: 21]) begin
                        report_error("read returns neither old nor new data", issued_addr[slot], index);
                    end
                end
            end
        end
    endtask

    task issue_read(input integer address);
        integer slot;
        integer index;
        integer sample;
        integer word;
        begin
            slot = cycle % 8;
            rd_req = 1'b1;
            rd_addr = address[13:0];
            issued[slot] = 1'b1;
            issued_addr[slot] = address[13:0];
            for (index = 0; index < 3; index = index + 1) begin
                sample = ring_next(address, index);
                word = sample / 3;
                newest[slot][21 * index +: 21] = word_sample(latest[word], sample % 3);
                older[slot][21 * index +: 21] = word_sample(previous[word], sample % 3);
                strict[slot][index] = (hard_delay != 0) && (cycle - request_cycle[word] >= RAW_DISTANCE);
            end
        end
    endtask

    task issue_write(input integer port, input integer word);
        reg [63:0] data;
        begin
            rng = next_random(rng);
            data[31:0] = rng;
            rng = next_random(rng);
            data[63:32] = {1'b0, rng[30:0]};
            if (pending_cycle[word] >= 0)
                report_error("stimulus wrote a word twice in flight", word, 0);
            previous[word] = latest[word];
            latest[word] = data;
            request_cycle[word] = cycle;
            pending_cycle[word] = cycle;
            if (port == 0) begin
                wr_req = 1'b1;
                wr_addr = word[11:0];
                wr_data = data;
            end else begin
                cw_req = 1'b1;
                cw_addr = word[11:0];
                cw_data = data;
            end
        end
    endtask

    // one word not written for a while, so a read sees at most one recent write
    task quiet_word(output integer word);
        integer tries;
        begin
            random_below(WORDS, word);
            tries = 0;
            while ((cycle - request_cycle[word] < 16 || pending_cycle[word] >= 0) && tries < 100) begin
                random_below(WORDS, word);
                tries = tries + 1;
            end
        end
    endtask

    // per cycle: check, then drive the next requests
    task next_cycle;
        begin
            @(negedge clk);
            watch_pins;
            settle_expectation;
            check_output;
            issued[cycle % 8] = 1'b0;
            rd_req = 1'b0;
            wr_req = 1'b0;
            cw_req = 1'b0;
        end
    endtask

    task random_address(output integer address);
        integer pick;
        begin
            random_below(16, pick);
            if (pick == 0)
                random_below(4, address);
            else if (pick == 1)
                address = RING - 1 - (rng % 4);
            else
                random_below(RING, address);
        end
    endtask

    task end_phase(input [8*24-1:0] name);
        integer wait_cycles;
        begin
            wait_cycles = 0;
            while (wait_cycles < 20) begin
                next_cycle;
                wait_cycles = wait_cycles + 1;
            end
            if (busy !== 1'b0)
                report_error("busy stays high when idle", 0, 0);
            $display("%0s: longest write delay %0d cycles", name, phase_max_delay);
            phase_max_delay = 0;
        end
    endtask

    integer word;
    integer address;
    integer step;
    integer pick;
    integer count;
    integer next_sample_write;
    integer next_correction_write;
    integer index;

    initial begin
        for (index = 0; index < WORDS; index = index + 1) begin
            image_known[index] = 1'b0;
            latest[index] = 64'd0;
            previous[index] = 64'd0;
            request_cycle[index] = -1000;
            pending_cycle[index] = -1;
        end
        for (index = 0; index < 8; index = index + 1)
            issued[index] = 1'b0;

        #1;
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        next_cycle;

        // fill through both ports, no reads
        word = 0;
        while (word < WORDS) begin
            if (cycle % 2 == 0) begin
                issue_write(0, word);
                word = word + 1;
            end else if (cycle % 4 == 1) begin
                issue_write(1, word);
                word = word + 1;
            end
            next_cycle;
        end
        end_phase("fill");

        // random reads every cycle starve a bank at random, so the write delay is only reported here
        hard_delay = 0;
        next_sample_write = cycle + 5;
        next_correction_write = cycle + 7;
        for (count = 0; count < 20000; count = count + 1) begin
            random_address(address);
            issue_read(address);
            if (cycle >= next_sample_write) begin
                quiet_word(word);
                issue_write(0, word);
                random_below(13, step);
                next_sample_write = cycle + 40 + step;
            end
            if (cycle >= next_correction_write) begin
                quiet_word(word);
                issue_write(1, word);
                random_below(9, step);
                next_correction_write = cycle + 8 + step;
            end
            next_cycle;
        end
        end_phase("random reads, full rate");

        // half-rate random reads with bounded write delay
        hard_delay = 1;
        for (count = 0; count < 20000; count = count + 1) begin
            random_below(2, pick);
            if (pick == 0) begin
                random_address(address);
                issue_read(address);
            end
            if (cycle >= next_sample_write) begin
                quiet_word(word);
                issue_write(0, word);
                random_below(9, step);
                next_sample_write = cycle + 4 + step;
            end
            if (cycle >= next_correction_write) begin
                quiet_word(word);
                issue_write(1, word);
                random_below(5, step);
                next_correction_write = cycle + 4 + step;
            end
            next_cycle;
        end
        end_phase("random reads, half rate");

        // streams of step 1, 2 and 3 as the units read; every write is read back exactly 8 cycles later
        for (step = 1; step <= 3; step = step + 1) begin
            random_below(RING, address);
            next_sample_write = cycle + 3;
            next_correction_write = cycle + 1;
            for (count = 0; count < 6000; count = count + 1) begin
                issue_read(address);
                if (cycle >= next_correction_write) begin
                    word = ring_next(address, RAW_DISTANCE * step) / 3;
                    if (cycle - request_cycle[word] >= 16 && pending_cycle[word] < 0) begin
                        issue_write(1, word);
                        next_correction_write = cycle + 4;
                    end
                end
                if (cycle >= next_sample_write) begin
                    word = (ring_next(address, RAW_DISTANCE * step) / 3 + 1) % WORDS;
                    if (cycle - request_cycle[word] >= 16 && pending_cycle[word] < 0) begin
                        issue_write(0, word);
                        next_sample_write = cycle + 46;
                    end
                end
                address = ring_next(address, step);
                next_cycle;
            end
            end_phase("stream");
        end

        // ring end: reads across 9215 to 0 right after writes to words 3071 and 0
        issue_write(0, WORDS - 1);
        issue_write(1, 0);
        next_cycle;
        repeat (RAW_DISTANCE - 1) next_cycle;
        for (address = RING - 4; address < RING + 2; address = address + 1) begin
            issue_read(address % RING);
            next_cycle;
        end
        end_phase("ring end");

        // two sample words back to back into a bank that is being read, a third one as the first leaves
        address = 3 * 600;
        issue_read(address);
        issue_write(0, 606);
        next_cycle;
        issue_read(address);
        issue_write(0, 612);
        next_cycle;
        repeat (3) begin
            issue_read(address);
            next_cycle;
        end
        count = 0;
        while (!(pin_req[0] === 1'b1 && pin_write[0] === 1'b1) && count < 50) begin
            next_cycle;
            count = count + 1;
        end
        if (count == 50)
            report_error("queued write never reaches its bank", 606, 0);
        issue_write(0, 618);
        next_cycle;
        repeat (RAW_DISTANCE) next_cycle;
        issue_read(3 * 606);
        next_cycle;
        issue_read(3 * 612 + 1);
        next_cycle;
        issue_read(3 * 618 + 2);
        next_cycle;
        end_phase("queue of two");

        // bursts between idle gaps, requests in the first cycle after the clock restarts
        for (count = 0; count < 400; count = count + 1) begin
            random_below(12, pick);
            repeat (pick) next_cycle;
            random_below(6, pick);
            repeat (pick + 1) begin
                random_address(address);
                issue_read(address);
                random_below(3, step);
                if (step == 0 && cycle >= next_correction_write) begin
                    quiet_word(word);
                    issue_write(1, word);
                    next_correction_write = cycle + 4;
                end else if (step == 1 && cycle >= next_sample_write) begin
                    quiet_word(word);
                    issue_write(0, word);
                    next_sample_write = cycle + 3;
                end
                next_cycle;
            end
        end
        end_phase("bursts");

        for (index = 0; index < WORDS; index = index + 1) begin
            if (pending_cycle[index] >= 0)
                report_error("write never done", index, pending_cycle[index]);
        end

        $display("reads %0d, strictly checked samples %0d, writes %0d, longest write delay %0d, late writes over %0d cycles %0d",
                 reads_checked, strict_checked, writes_done, max_write_delay, RAW_DISTANCE + 1, late_writes);
        $display("clock cycles open %0d, gated %0d", busy_cycles, gated_cycles);
        if (errors == 0 && reads_checked > 45000)
            $display("PASS frame buffer");
        else
            $display("FAIL frame buffer, %0d errors", errors);
        $finish;
    end

endmodule
