module pnie_frame_buffer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         rd_req,
    input  wire [13:0]  rd_addr,
    output reg          rd_valid,
    output reg  [20:0]  rd_sample0,
    output reg  [20:0]  rd_sample1,
    output reg  [20:0]  rd_sample2,

    input  wire         wr_req,
    input  wire [11:0]  wr_addr,
    input  wire [63:0]  wr_data,

    input  wire         cw_req,
    input  wire [11:0]  cw_addr,
    input  wire [63:0]  cw_data,

    output wire         busy,

    input  wire [5:0]   bist_en,
    input  wire [5:0]   bist_req,
    input  wire [5:0]   bist_write,
    input  wire [53:0]  bist_addr,
    input  wire [383:0] bist_wdata,
    output wire [383:0] bist_rdata
);

    localparam BANKS = 6;

    // sample address s = 64 high + low, 64 high = 18 row_base + rest
    function [13:0] read_high_part;
        input [7:0] high;
        integer k;
        reg [8:0] row_base;
        reg [4:0] rest;
        begin
            read_high_part = 14'd0;
            row_base = 9'd0;
            rest = 5'd0;
            for (k = 0; k < 144; k = k + 1) begin
                read_high_part = read_high_part | ({14{high == k[7:0]}} & {row_base, rest});
                row_base = row_base + 9'd3;
                rest = rest + 5'd10;
                if (rest >= 5'd18) begin
                    row_base = row_base + 9'd1;
                    rest = rest - 5'd18;
                end
            end
        end
    endfunction

    // rest + low (0..80): row step, row step of bank 0, banks read, first bank, sample offset
    function [16:0] read_low_part;
        input [6:0] low;
        integer k;
        reg [2:0] step;
        reg [2:0] step_bank0;
        reg [5:0] first;
        reg [5:0] banks;
        reg [2:0] bank;
        reg [1:0] offset;
        begin
            read_low_part = 17'd0;
            step = 3'd0;
            bank = 3'd0;
            first = 6'd1;
            offset = 2'd0;
            for (k = 0; k < 81; k = k + 1) begin
                step_bank0 = step + {2'd0, first[5]};
                banks = first;
                if (offset != 2'd0)
                    banks = banks | {first[4:0], first[5]};
                read_low_part = read_low_part | ({17{low == k[6:0]}} & {step, step_bank0, banks, bank, offset});
                offset = offset + 2'd1;
                if (offset == 2'd3) begin
                    offset = 2'd0;
                    bank = bank + 3'd1;
                    first = {first[4:0], first[5]};
                    if (bank == 3'd6) begin
                        bank = 3'd0;
                        step = step + 3'd1;
                    end
                end
            end
        end
    endfunction

    // word address w = 64 high + low, 64 high = 6 row_base + rest
    function [11:0] word_high_part;
        input [5:0] high;
        integer k;
        reg [8:0] row_base;
        reg [3:0] rest;
        begin
            word_high_part = 12'd0;
            row_base = 9'd0;
            rest = 4'd0;
            for (k = 0; k < 48; k = k + 1) begin
                word_high_part = word_high_part | ({12{high == k[5:0]}} & {row_base, rest[2:0]});
                row_base = row_base + 9'd10;
                rest = rest + 4'd4;
                if (rest >= 4'd6) begin
                    row_base = row_base + 9'd1;
                    rest = rest - 4'd6;
                end
            end
        end
    endfunction

    // rest + low (0..67): row step and one-hot bank
    function [9:0] word_low_part;
        input [6:0] low;
        integer k;
        reg [3:0] step;
        reg [5:0] bank;
        begin
            word_low_part = 10'd0;
            step = 4'd0;
            bank = 6'd1;
            for (k = 0; k < 68; k = k + 1) begin
                word_low_part = word_low_part | ({10{low == k[6:0]}} & {step, bank});
                bank = {bank[4:0], bank[5]};
                if (bank[0])
                    step = step + 4'd1;
            end
        end
    endfunction

    // read decode, first half
    wire [8:0] read_row_base;
    wire [4:0] read_rest;

    assign {read_row_base, read_rest} = read_high_part(rd_addr[13:6]);

    reg       read1_valid;
    reg [8:0] read1_row_base;
    reg [4:0] read1_rest;
    reg [5:0] read1_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read1_valid <= 1'b0;
        else
            read1_valid <= rd_req;
    end

    always @(posedge clk) begin
        if (rd_req) begin
            read1_row_base <= read_row_base;
            read1_rest <= read_rest;
            read1_low <= rd_addr[5:0];
        end
    end

    // read decode, second half
    wire [2:0] read_step;
    wire [2:0] read_step_bank0;
    wire [5:0] read_banks;
    wire [2:0] read_first_bank;
    wire [1:0] read_offset;
    wire [8:0] read_row;
    wire [8:0] read_row_bank0;
    wire [5:0] read_hit;

    wire [6:0] read_remainder = {2'b00, read1_rest} + {1'b0, read1_low};

    assign {read_step, read_step_bank0, read_banks, read_first_bank, read_offset} = read_low_part(read_remainder);
    assign read_row = read1_row_base + {6'd0, read_step};
    assign read_row_bank0 = read1_row_base + {6'd0, read_step_bank0};
    assign read_hit = {BANKS{read1_valid}} & read_banks;

    // write queues, port 0 sample words, port 1 correction words
    wire [1:0]   push;
    wire [23:0]  push_addr;
    wire [127:0] push_data;
    wire [1:0]   queue_ready;
    wire [1:0]   queue_busy;
    wire [11:0]  queue_banks;
    wire [17:0]  queue_row;
    wire [127:0] queue_data;
    wire [1:0]   grant;

    assign push = {cw_req, wr_req};
    assign push_addr = {cw_addr, wr_addr};
    assign push_data = {cw_data, wr_data};

    genvar port;
    generate
        for (port = 0; port < 2; port = port + 1) begin : queue
            wire [11:0] addr = push_addr[12*port +: 12];
            wire [8:0]  push_row_base;
            wire [2:0]  push_rest;
            wire [6:0]  push_remainder;

            assign {push_row_base, push_rest} = word_high_part(addr[11:6]);
            assign push_remainder = {4'd0, push_rest} + {1'b0, addr[5:0]};

            reg        head_valid;
            reg        tail_valid;
            reg        in_flight;
            reg [8:0]  head_row_base;
            reg [6:0]  head_remainder;
            reg [63:0] head_data;
            reg [8:0]  tail_row_base;
            reg [6:0]  tail_remainder;
            reg [63:0] tail_data;

            // an issued head stays in place one more cycle, so it drives the write data
            wire pop = in_flight;
            wire load_head = push[port] & (pop ? ~tail_valid : ~head_valid);
            wire load_tail = push[port] & (pop ? tail_valid : (head_valid & ~tail_valid));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    head_valid <= 1'b0;
                    tail_valid <= 1'b0;
                    in_flight <= 1'b0;
                end else begin
                    in_flight <= grant[port];
                    if (pop)
                        head_valid <= tail_valid | push[port];
                    else if (push[port])
                        head_valid <= 1'b1;
                    if (load_tail)
                        tail_valid <= 1'b1;
                    else if (pop)
                        tail_valid <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (pop & tail_valid) begin
                    head_row_base <= tail_row_base;
                    head_remainder <= tail_remainder;
                    head_data <= tail_data;
                end else if (load_head) begin
                    head_row_base <= push_row_base;
                    head_remainder <= push_remainder;
                    head_data <= push_data[64*port +: 64];
                end
                if (load_tail) begin
                    tail_row_base <= push_row_base;
                    tail_remainder <= push_remainder;
                    tail_data <= push_data[64*port +: 64];
                end
            end

            wire [3:0] head_step;
            wire [5:0] head_banks;

            assign {head_step, head_banks} = word_low_part(head_remainder);
            assign queue_ready[port] = head_valid & ~in_flight;
            assign queue_busy[port] = head_valid;
            assign queue_banks[6*port +: 6] = head_banks;
            assign queue_row[9*port +: 9] = head_row_base + {5'd0, head_step};
            assign queue_data[64*port +: 64] = head_data;
        end
    endgenerate

    // reads never wait; a write goes to a bank that is not read, one write per cycle
    assign grant[0] = queue_ready[0] & ~|(read_hit & queue_banks[5:0]);
    assign grant[1] = queue_ready[1] & ~|(read_hit & queue_banks[11:6]) & ~grant[0];

    // bank pins
    reg [5:0]  bank_req;
    reg [5:0]  bank_write;
    reg [53:0] bank_addr;
    reg        correction_data_sel;
    wire [63:0] bank_wdata;
    wire [383:0] bank_rdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            correction_data_sel <= 1'b0;
        else
            correction_data_sel <= grant[1];
    end

    assign bank_wdata = correction_data_sel ? queue_data[127:64] : queue_data[63:0];

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : pins
            wire read_this = read_hit[bank];
            wire sample_write = grant[0] & queue_banks[bank];
            wire correction_write = grant[1] & queue_banks[6 + bank];
            wire [8:0] row = (bank == 0) ? read_row_bank0 : read_row;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    bank_req[bank] <= 1'b0;
                else
                    bank_req[bank] <= read_this | sample_write | correction_write;
            end

            always @(posedge clk) begin
                if (read_this | sample_write | correction_write) begin
                    bank_write[bank] <= ~read_this;
                    if (read_this)
                        bank_addr[9*bank +: 9] <= row;
                    else if (sample_write)
                        bank_addr[9*bank +: 9] <= queue_row[8:0];
                    else
                        bank_addr[9*bank +: 9] <= queue_row[17:9];
                end
            end
        end
    endgenerate

    // banks 0 to 2 north, 3 to 5 south
    pnie_sram_512x64 u_bank0 (
        .clk        (clk),
        .req        (bank_req[0]),
        .write      (bank_write[0]),
        .addr       (bank_addr[8:0]),
        .wdata      (bank_wdata),
        .rdata      (bank_rdata[63:0]),
        .bist_en    (bist_en[0]),
        .bist_req   (bist_req[0]),
        .bist_write (bist_write[0]),
        .bist_addr  (bist_addr[8:0]),
        .bist_wdata (bist_wdata[63:0])
    );

    pnie_sram_512x64 u_bank1 (
        .clk        (clk),
        .req        (bank_req[1]),
        .write      (bank_write[1]),
        .addr       (bank_addr[17:9]),
        .wdata      (bank_wdata),
        .rdata      (bank_rdata[127:64]),
        .bist_en    (bist_en[1]),
        .bist_req   (bist_req[1]),
        .bist_write (bist_write[1]),
        .bist_addr  (bist_addr[17:9]),
        .bist_wdata (bist_wdata[127:64])
    );

    pnie_sram_512x64 u_bank2 (
        .clk        (clk),
        .req        (bank_req[2]),
        .write      (bank_write[2]),
        .addr       (bank_addr[26:18]),
        .wdata      (bank_wdata),
        .rdata      (bank_rdata[191:128]),
        .bist_en    (bist_en[2]),
        .bist_req   (bist_req[2]),
        .bist_write (bist_write[2]),
        .bist_addr  (bist_addr[26:18]),
        .bist_wdata (bist_wdata[191:128])
    );

    pnie_sram_512x64 u_bank3 (
        .clk        (clk),
        .req        (bank_req[3]),
        .write      (bank_write[3]),
        .addr       (bank_addr[35:27]),
        .wdata      (bank_wdata),
        .rdata      (bank_rdata[255:192]),
        .bist_en    (bist_en[3]),
        .bist_req   (bist_req[3]),
        .bist_write (bist_write[3]),
        .bist_addr  (bist_addr[35:27]),
        .bist_wdata (bist_wdata[255:192])
    );

    pnie_sram_512x64 u_bank4 (
        .clk        (clk),
        .req        (bank_req[4]),
        .write      (bank_write[4]),
        .addr       (bank_addr[44:36]),
        .wdata      (bank_wdata),
        .rdata      (bank_rdata[319:256]),
        .bist_en    (bist_en[4]),
        .bist_req   (bist_req[4]),
        .bist_write (bist_write[4]),
        .bist_addr  (bist_addr[44:36]),
        .bist_wdata (bist_wdata[319:256])
    );

    pnie_sram_512x64 u_bank5 (
        .clk        (clk),
        .req        (bank_req[5]),
        .write      (bank_write[5]),
        .addr       (bank_addr[53:45]),
        .wdata      (bank_wdata),
        .rdata      (bank_rdata[383:320]),
        .bist_en    (bist_en[5]),
        .bist_req   (bist_req[5]),
        .bist_write (bist_write[5]),
        .bist_addr  (bist_addr[53:45]),
        .bist_wdata (bist_wdata[383:320])
    );

    assign bist_rdata = bank_rdata;

    // read pipeline while the banks work
    reg       read2_valid;
    reg       read3_valid;
    reg       read4_valid;
    reg [2:0] read2_bank;
    reg [1:0] read2_offset;
    reg [2:0] read3_bank;
    reg [1:0] read3_offset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read2_valid <= 1'b0;
            read3_valid <= 1'b0;
            read4_valid <= 1'b0;
        end else begin
            read2_valid <= read1_valid;
            read3_valid <= read2_valid;
            read4_valid <= read3_valid;
        end
    end

    always @(posedge clk) begin
        read2_bank <= read_first_bank;
        read2_offset <= read_offset;
        read3_bank <= read2_bank;
        read3_offset <= read2_offset;
    end

    // slot k takes sample (offset + k) of the two words, one-hot over bank and sample
    reg [53:0] slot_pick;
    reg [53:0] read4_pick;
    wire [2:0] read3_next_bank = (read3_bank == 3'd5) ? 3'd0 : read3_bank + 3'd1;
    integer slot;
    integer source_bank;
    integer source_sample;

    always @(*) begin
        for (slot = 0; slot < 3; slot = slot + 1) begin
            for (source_bank = 0; source_bank < BANKS; source_bank = source_bank + 1) begin
                for (source_sample = 0; source_sample < 3; source_sample = source_sample + 1) begin
                    slot_pick[18 * slot + 3 * source_bank + source_sample] =
                        (read3_bank == source_bank[2:0] && {1'b0, read3_offset} + slot[2:0] == source_sample[2:0]) ||
                        (read3_next_bank == source_bank[2:0] && {1'b0, read3_offset} + slot[2:0] == source_sample[2:0] + 3'd3);
                end
            end
        end
    end

    always @(posedge clk) begin
        read4_pick <= slot_pick;
    end

    // regional pre-select, then two candidates meet at the broadcast register
    reg [62:0] north_slots;
    reg [62:0] south_slots;
    integer pick_slot;
    integer pick_bank;
    integer pick_sample;

    always @(*) begin
        north_slots = 63'd0;
        south_slots = 63'd0;
        for (pick_slot = 0; pick_slot < 3; pick_slot = pick_slot + 1) begin
            for (pick_bank = 0; pick_bank < 3; pick_bank = pick_bank + 1) begin
                for (pick_sample = 0; pick_sample < 3; pick_sample = pick_sample + 1) begin
                    north_slots[21 * pick_slot +: 21] = north_slots[21 * pick_slot +: 21] |
                        ({21{read4_pick[18 * pick_slot + 3 * pick_bank + pick_sample]}} &
                         bank_rdata[64 * pick_bank + 21 * pick_sample +: 21]);
                    south_slots[21 * pick_slot +: 21] = south_slots[21 * pick_slot +: 21] |
                        ({21{read4_pick[18 * pick_slot + 3 * (pick_bank + 3) + pick_sample]}} &
                         bank_rdata[64 * (pick_bank + 3) + 21 * pick_sample +: 21]);
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rd_valid <= 1'b0;
        else
            rd_valid <= read4_valid;
    end

    always @(posedge clk) begin
        if (read4_valid) begin
            rd_sample0 <= north_slots[20:0] | south_slots[20:0];
            rd_sample1 <= north_slots[41:21] | south_slots[41:21];
            rd_sample2 <= north_slots[62:42] | south_slots[62:42];
        end
    end

    assign busy = read1_valid | read2_valid | read3_valid | read4_valid | rd_valid |
                  (|bank_req) | (|queue_busy);

endmodule
