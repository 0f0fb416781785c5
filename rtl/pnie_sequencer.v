module pnie_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        mode_pn945,
    input  wire        sample_reset,
    input  wire [1:0]  passes_pn420,
    input  wire [1:0]  passes_pn945,
    input  wire [15:0] acq_threshold,
    input  wire [15:0] lock_threshold,
    input  wire [7:0]  echo_boundary,

    input  wire        sample_valid,
    input  wire [13:0] sample_addr,
    input  wire        sample_flag,
    input  wire        sample_gap,
    input  wire [13:0] ring_written,

    output reg         corr_start,
    output reg         corr_acquire,
    output reg         corr_pn945,
    output reg  [13:0] corr_base,
    output reg  [12:0] corr_offset,
    output reg         corr_clear_peak,
    output reg         corr_use_workspace,
    input  wire        corr_done,
    input  wire [13:0] corr_peak_addr,
    input  wire [30:0] corr_peak_mag,

    output reg         path_start,
    output reg         path_final_estimate,
    output reg         cir_first,
    output reg         cir_written,
    input  wire        path_done,
    input  wire [19:0] path_peak,
    input  wire [23:0] path_active,
    input  wire        bounds_done,

    output reg         cancel_start,
    output reg         cancel_final_correction,
    input  wire        cancel_done,

    output reg         resid_start,
    output reg         resid_update_start,
    output reg         spec_first,
    input  wire        resid_fft_done,
    input  wire        resid_update_done,

    output reg         out_start,
    output reg         spectrum_valid,
    input  wire        out_done,

    output reg         frame_pn945,
    output reg  [7:0]  frame_echo_boundary,
    output reg  [13:0] body_start,
    output reg  [1:0]  fb_owner,
    output reg  [1:0]  ws_owner,

    output reg         locked,
    output reg         acquiring,
    output reg         mode_in_use,
    output reg  [15:0] frames_out,
    output reg  [15:0] frames_lost,
    output reg  [1:0]  last_passes,
    output reg  [7:0]  last_active_paths,
    output reg         frame_sent,
    output reg         lock_acquired,
    output reg         lock_lost,

    output wire        busy
);

    localparam [14:0] RING_SIZE = 15'd9216;
    localparam [13:0] BODY_LENGTH = 14'd3780;

    localparam [1:0] OWNER_CORRELATOR = 2'd0;
    localparam [1:0] OWNER_CANCEL = 2'd1;
    localparam [1:0] OWNER_OUTPUT = 2'd2;
    localparam [1:0] OWNER_RESIDUAL = 2'd2;

    localparam [1:0] ACQ_WAIT = 2'd0;
    localparam [1:0] ACQ_SEARCH = 2'd1;
    localparam [1:0] ACQ_DECIDE = 2'd2;
    localparam [1:0] ACQ_LOCKED = 2'd3;

    localparam [2:0] PROC_IDLE = 3'd0;
    localparam [2:0] PROC_ESTIMATE = 3'd1;
    localparam [2:0] PROC_CHECK = 3'd2;
    localparam [2:0] PROC_CANCEL = 3'd3;
    localparam [2:0] PROC_FINAL = 3'd4;
    localparam [2:0] PROC_OUTPUT = 3'd5;
    localparam [2:0] PROC_UPDATE = 3'd6;

    // both candidates in parallel, the sign of the wrapped one selects
    function [13:0] ring_add;
        input [13:0] a;
        input [13:0] b;
        reg [13:0] sum;
        reg [14:0] wrapped;
        begin
            sum = a + b;
            wrapped = {1'b0, a} + {1'b0, b} - RING_SIZE;
            if (wrapped[14]) begin
                ring_add = sum;
            end else begin
                ring_add = wrapped[13:0];
            end
        end
    endfunction

    function [13:0] ring_sub;
        input [13:0] a;
        input [13:0] b;
        reg [14:0] difference;
        reg [13:0] wrapped;
        begin
            difference = {1'b0, a} - {1'b0, b};
            wrapped = a - b + RING_SIZE[13:0];
            if (difference[14]) begin
                ring_sub = wrapped;
            end else begin
                ring_sub = difference[13:0];
            end
        end
    endfunction

    function [2:0] count_four;
        input [3:0] bits;
        begin
            count_four = ({2'd0, bits[0]} + {2'd0, bits[1]}) + ({2'd0, bits[2]} + {2'd0, bits[3]});
        end
    endfunction

    reg  [1:0]  acq_state;
    reg  [2:0]  proc_state;
    reg  [1:0]  decide_step;
    reg         search_hit;
    reg         dropping;
    reg  signed [14:0] position;
    reg  signed [14:0] rebase;
    reg  [13:0] search_start;
    reg  [13:0] search_next;
    reg  [13:0] next_addr;
    reg  [1:0]  settle;
    reg  [1:0]  commit_wait;
    reg  [13:0] written_sample;
    reg  [13:0] pending_samples;
    reg  signed [14:0] position_snapshot;
    reg  signed [15:0] committed;
    reg  [8:0]  sweep;
    reg  [13:0] sweep_base;
    reg  [13:0] sweep_need;
    reg         corr_running;
    reg         sweep_live;
    reg  [14:0] peak_distance;
    reg  [13:0] peak_offset;
    reg  signed [14:0] lock_offset;
    reg         ready_pending;
    reg         flags_pending;
    reg         header_open;
    reg         ready_wait;
    reg  [13:0] header_addr;
    reg  [1:0]  pass;
    reg  [1:0]  frame_passes;
    reg  [13:0] frame_hs;
    reg  [13:0] pending_hs;
    reg         corr_seen;
    reg         bounds_seen;
    reg         output_seen;
    reg         fft_seen;
    reg  [2:0]  lost_step;
    reg         peak_low;
    reg         gap_open;

    // frame timing constants of the mode in use
    wire [9:0]  header_length = mode_in_use ? 10'd945 : 10'd420;
    wire [12:0] frame_length = mode_in_use ? 13'd4725 : 13'd4200;
    wire [13:0] search_span = mode_in_use ? 14'd4981 : 14'd4328;
    wire [14:0] search_span_wrapped = mode_in_use ? -15'sd4235 : -15'sd4888;
    wire [13:0] search_next_sum = search_start + search_span;
    wire [14:0] search_next_wrapped = {1'b0, search_start} + search_span_wrapped;
    wire [13:0] first_need = mode_in_use ? 14'd271 : 14'd143;
    wire [13:0] restart_need = mode_pn945 ? 14'd271 : 14'd143;
    wire [13:0] last_need = mode_in_use ? 14'd4980 : 14'd4327;
    wire [8:0]  last_sweep = mode_in_use ? 9'd295 : 9'd262;
    wire [13:0] frame_less_prefix = mode_in_use ? 14'd4508 : 14'd4118;
    wire [13:0] prefix_and_window = mode_in_use ? 14'd473 : 14'd210;

    // events of this cycle
    // A gap ends a lock at once. While acquiring, the search goes on until the first sample
    // after the gap restarts it, as a span that ended before the gap is still decided. A lock
    // taken from such a span ends in the next cycle, because the gap is still open.
    wire mode_change = mode_pn945 != mode_in_use;
    wire flag_sample = sample_valid & sample_flag;
    wire gap_loss = locked & (sample_gap | gap_open);
    wire restart = mode_change | sample_reset | flag_sample | gap_loss;
    wire processing = (proc_state == PROC_ESTIMATE) | (proc_state == PROC_CHECK) | (proc_state == PROC_CANCEL) | (proc_state == PROC_FINAL);
    wire drop_frame = mode_change & processing & ~dropping;
    wire check_fail = (proc_state == PROC_CHECK) & ~dropping & ~mode_change & peak_low;
    wire check_loss = check_fail & locked & ~restart;
    wire restart_search = restart | check_loss;
    wire lose_lock = locked & (restart | check_fail);
    wire decide_last = (acq_state == ACQ_DECIDE) & (decide_step == 2'd3);
    wire lock_now = decide_last & search_hit & ~restart;
    wire search_fail = decide_last & ~search_hit & ~restart;

    // sample position relative to S while acquiring, to Hs of the newest frame while locked
    wire frame_wrap = locked & ~lose_lock & sample_valid & (position == $signed({2'b00, frame_length - 13'd1}));
    wire header_start = locked & ~lose_lock & sample_valid & (position == 15'sd0);
    wire signed [14:0] step = {14'd0, sample_valid};
    wire signed [14:0] position_rebased = position + rebase + step;
    wire rebase_now = restart_search | frame_wrap | lock_now | search_fail;

    // a restart overrides the position, so the rebase is chosen from registers alone
    always @(*) begin
        if (decide_last & search_hit) begin
            rebase = lock_offset;
        end else if (decide_last) begin
            rebase = -$signed({1'b0, search_span});
        end else begin
            rebase = 15'sd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_open <= 1'b0;
        end else begin
            if (sample_valid) begin
                gap_open <= 1'b0;
            end else if (sample_gap) begin
                gap_open <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 15'sd0;
            next_addr <= 14'd0;
            settle <= 2'd0;
        end else begin
            if (restart_search) begin
                position <= step;
            end else if (frame_wrap) begin
                position <= 15'sd0;
            end else begin
                position <= position_rebased;
            end

            if (sample_valid) begin
                next_addr <= ring_add(sample_addr, 14'd1);
            end

            if (rebase_now) begin
                settle <= 2'd3;
            end else if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
        end
    end

    // committed position, every sample before it is in the ring
    wire settled = settle == 2'd0;
    wire written_moved = written_sample != ring_written;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_wait <= 2'd0;
            written_sample <= 14'd0;
            pending_samples <= 14'd0;
            position_snapshot <= 15'sd0;
            committed <= 16'sd0;
        end else begin
            if (sample_valid | rebase_now | written_moved) begin
                commit_wait <= 2'd3;
            end else if (commit_wait != 2'd0) begin
                commit_wait <= commit_wait - 2'd1;
            end

            written_sample <= ring_written;
            pending_samples <= ring_sub(next_addr, written_sample);
            position_snapshot <= position;
            committed <= position_snapshot - $signed({2'b00, pending_samples});
        end
    end

    // acquisition search
    wire correlator_free = ~corr_running & ~corr_start;
    wire sweep_go = (acq_state == ACQ_SEARCH) & ~restart & settled & correlator_free & (proc_state == PROC_IDLE) & ~ready_pending & (committed >= $signed({2'b00, sweep_need}));
    wire sweep_counted = corr_done & sweep_live;
    wire signed [14:0] lock_position = position + lock_offset + step;
    wire [13:0] next_sweep_need = sweep_need + 14'd16;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acq_state <= ACQ_WAIT;
            decide_step <= 2'd0;
            search_hit <= 1'b0;
            peak_low <= 1'b0;
            search_start <= 14'd0;
            search_next <= 14'd0;
            sweep <= 9'd0;
            sweep_base <= 14'd0;
            sweep_need <= 14'd0;
            sweep_live <= 1'b0;
            peak_distance <= 15'd0;
            peak_offset <= 14'd0;
            lock_offset <= 15'sd0;
            mode_in_use <= 1'b0;
            locked <= 1'b0;
            acquiring <= 1'b0;
            lock_acquired <= 1'b0;
            lock_lost <= 1'b0;
        end else begin
            lock_acquired <= lock_now;
            peak_low <= path_peak < {4'd0, lock_threshold};
            lock_lost <= lose_lock;
            acquiring <= ~lock_now & (~locked | lose_lock);

            if (sweep_counted | restart_search) begin
                sweep_live <= 1'b0;
            end else if (sweep_go) begin
                sweep_live <= 1'b1;
            end

            if (mode_change) begin
                mode_in_use <= mode_pn945;
            end

            if (restart_search) begin
                locked <= 1'b0;
                sweep <= 9'd0;
                sweep_need <= restart_need;
                if (sample_valid) begin
                    acq_state <= ACQ_SEARCH;
                    search_start <= sample_addr;
                    sweep_base <= sample_addr;
                end else begin
                    acq_state <= ACQ_WAIT;
                end
            end else begin
                case (acq_state)
                    ACQ_WAIT: begin
                        if (sample_valid) begin
                            acq_state <= ACQ_SEARCH;
                            search_start <= sample_addr;
                            sweep_base <= sample_addr;
                        end
                    end

                    ACQ_SEARCH: begin
                        if (sweep_counted) begin
                            if (sweep == last_sweep) begin
                                acq_state <= ACQ_DECIDE;
                                decide_step <= 2'd0;
                            end else begin
                                sweep <= sweep + 9'd1;
                                sweep_base <= ring_add(sweep_base, 14'd16);
                                if (next_sweep_need > last_need) begin
                                    sweep_need <= last_need;
                                end else begin
                                    sweep_need <= next_sweep_need;
                                end
                            end
                        end
                    end

                    ACQ_DECIDE: begin
                        decide_step <= decide_step + 2'd1;
                        case (decide_step)
                            2'd0: begin
                                search_hit <= corr_peak_mag >= {3'd0, acq_threshold, 12'd0};
                                peak_distance <= {1'b0, corr_peak_addr} - {1'b0, search_start};
                            end
                            2'd1: begin
                                if (search_next_wrapped[14]) begin
                                    search_next <= search_next_sum;
                                end else begin
                                    search_next <= search_next_wrapped[13:0];
                                end
                                if (peak_distance[14]) begin
                                    peak_offset <= peak_distance[13:0] + RING_SIZE[13:0];
                                end else begin
                                    peak_offset <= peak_distance[13:0];
                                end
                            end
                            2'd2: begin
                                // k0 is the first frame whose header starts after the search span
                                if (peak_offset < prefix_and_window) begin
                                    lock_offset <= -$signed({1'b0, peak_offset + frame_less_prefix + {1'b0, frame_length}});
                                end else begin
                                    lock_offset <= -$signed({1'b0, peak_offset + frame_less_prefix});
                                end
                            end
                            default: begin
                                if (search_hit) begin
                                    acq_state <= ACQ_LOCKED;
                                    locked <= 1'b1;
                                end else begin
                                    acq_state <= ACQ_SEARCH;
                                    sweep <= 9'd0;
                                    sweep_need <= first_need;
                                    search_start <= search_next;
                                    sweep_base <= search_next;
                                end
                            end
                        endcase
                    end

                    default: begin
                    end
                endcase
            end
        end
    end

    // frame readiness and frames whose header has started
    // The frame starts as the last sample of H(k+1) enters. A partial last word is
    // written 44 cycles after its last sample if no more arrive, before the first
    // PN420 sweep reads position 418 about 260 cycles later.
    wire ready_event = locked & ~lose_lock & ready_wait & sample_valid & (position == $signed({5'd0, header_length - 10'd1}));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_open <= 1'b0;
            ready_wait <= 1'b0;
            header_addr <= 14'd0;
        end else begin
            if (lose_lock) begin
                header_open <= 1'b0;
                ready_wait <= 1'b0;
            end else if (lock_now) begin
                header_open <= lock_position > 15'sd0;
                ready_wait <= 1'b0;
            end else if (header_start) begin
                header_open <= 1'b1;
                ready_wait <= header_open;
                header_addr <= sample_addr;
            end else if (ready_event) begin
                ready_wait <= 1'b0;
            end
        end
    end

    // frame schedule, an estimate ends once the bounds of its new path list are taken
    wire estimate_complete = (corr_seen | corr_done) & (bounds_seen | bounds_done);
    wire output_complete = (output_seen | out_done) & (fft_seen | resid_fft_done);
    wire frame_go = (proc_state == PROC_IDLE) & ready_pending & ~flags_pending & correlator_free & ~mode_change;
    wire [1:0] passes_in_use = mode_in_use ? passes_pn945 : passes_pn420;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proc_state <= PROC_IDLE;
            pass <= 2'd0;
            frame_passes <= 2'd0;
            frame_hs <= 14'd0;
            pending_hs <= 14'd0;
            frame_pn945 <= 1'b0;
            frame_echo_boundary <= 8'hfc;
            body_start <= 14'd0;
            ready_pending <= 1'b0;
            dropping <= 1'b0;
            corr_seen <= 1'b0;
            bounds_seen <= 1'b0;
            output_seen <= 1'b0;
            fft_seen <= 1'b0;
            corr_running <= 1'b0;
            corr_start <= 1'b0;
            corr_acquire <= 1'b0;
            corr_pn945 <= 1'b0;
            corr_base <= 14'd0;
            corr_offset <= 13'd0;
            corr_clear_peak <= 1'b0;
            corr_use_workspace <= 1'b0;
            path_start <= 1'b0;
            path_final_estimate <= 1'b0;
            cancel_start <= 1'b0;
            cancel_final_correction <= 1'b0;
            resid_start <= 1'b0;
            resid_update_start <= 1'b0;
            out_start <= 1'b0;
            fb_owner <= OWNER_CORRELATOR;
            ws_owner <= OWNER_CORRELATOR;
        end else begin
            corr_start <= 1'b0;
            path_start <= 1'b0;
            cancel_start <= 1'b0;
            resid_start <= 1'b0;
            resid_update_start <= 1'b0;
            out_start <= 1'b0;

            if (corr_start) begin
                corr_running <= 1'b1;
            end else if (corr_done) begin
                corr_running <= 1'b0;
            end

            if (ready_event & (~ready_pending | frame_go)) begin
                ready_pending <= 1'b1;
                pending_hs <= header_addr;
            end else if (frame_go | mode_change) begin
                ready_pending <= 1'b0;
            end

            if (drop_frame) begin
                dropping <= 1'b1;
            end

            // acquisition sweep
            if (sweep_go) begin
                corr_start <= 1'b1;
                corr_acquire <= 1'b1;
                corr_pn945 <= mode_in_use;
                corr_base <= sweep_base;
                corr_offset <= {sweep, 4'd0};
                corr_clear_peak <= sweep == 9'd0;
                corr_use_workspace <= 1'b0;
                fb_owner <= OWNER_CORRELATOR;
            end

            case (proc_state)
                PROC_IDLE: begin
                    dropping <= 1'b0;
                    if (frame_go) begin
                        proc_state <= PROC_ESTIMATE;
                        pass <= 2'd0;
                        frame_passes <= passes_in_use;
                        frame_pn945 <= mode_in_use;
                        frame_echo_boundary <= echo_boundary;
                        frame_hs <= pending_hs;
                        body_start <= ring_sub(pending_hs, BODY_LENGTH);
                        corr_seen <= 1'b0;
                        bounds_seen <= 1'b0;
                        corr_start <= 1'b1;
                        corr_acquire <= 1'b0;
                        corr_pn945 <= mode_in_use;
                        corr_base <= pending_hs;
                        corr_offset <= 13'd0;
                        corr_clear_peak <= 1'b0;
                        corr_use_workspace <= 1'b0;
                        path_start <= 1'b1;
                        path_final_estimate <= passes_in_use == 2'd0;
                        fb_owner <= OWNER_CORRELATOR;
                        ws_owner <= OWNER_CORRELATOR;
                    end
                end

                PROC_ESTIMATE: begin
                    if (corr_done) begin
                        corr_seen <= 1'b1;
                    end
                    if (bounds_done) begin
                        bounds_seen <= 1'b1;
                    end
                    if (estimate_complete) begin
                        if (dropping | drop_frame) begin
                            proc_state <= PROC_IDLE;
                        end else if (pass == 2'd0) begin
                            proc_state <= PROC_CHECK;
                        end else if (pass == frame_passes) begin
                            proc_state <= PROC_FINAL;
                            cancel_start <= 1'b1;
                            cancel_final_correction <= 1'b1;
                            fb_owner <= OWNER_CANCEL;
                            ws_owner <= OWNER_CANCEL;
                        end else begin
                            proc_state <= PROC_CANCEL;
                            pass <= pass + 2'd1;
                            cancel_start <= 1'b1;
                            cancel_final_correction <= 1'b0;
                            fb_owner <= OWNER_CANCEL;
                            ws_owner <= OWNER_CANCEL;
                        end
                    end
                end

                PROC_CHECK: begin
                    if (dropping | drop_frame | check_fail) begin
                        proc_state <= PROC_IDLE;
                    end else if (frame_passes == 2'd0) begin
                        proc_state <= PROC_FINAL;
                        cancel_start <= 1'b1;
                        cancel_final_correction <= 1'b1;
                        fb_owner <= OWNER_CANCEL;
                        ws_owner <= OWNER_CANCEL;
                    end else begin
                        proc_state <= PROC_CANCEL;
                        pass <= 2'd1;
                        cancel_start <= 1'b1;
                        cancel_final_correction <= 1'b0;
                        fb_owner <= OWNER_CANCEL;
                        ws_owner <= OWNER_CANCEL;
                    end
                end

                PROC_CANCEL: begin
                    if (cancel_done) begin
                        if (dropping | drop_frame) begin
                            proc_state <= PROC_IDLE;
                        end else begin
                            proc_state <= PROC_ESTIMATE;
                            corr_seen <= 1'b0;
                            bounds_seen <= 1'b0;
                            corr_start <= 1'b1;
                            corr_acquire <= 1'b0;
                            corr_base <= frame_hs;
                            corr_offset <= 13'd0;
                            corr_clear_peak <= 1'b0;
                            corr_use_workspace <= 1'b1;
                            path_start <= 1'b1;
                            path_final_estimate <= pass == frame_passes;
                            fb_owner <= OWNER_CORRELATOR;
                            ws_owner <= OWNER_CORRELATOR;
                        end
                    end
                end

                PROC_FINAL: begin
                    if (cancel_done) begin
                        if (dropping | drop_frame) begin
                            proc_state <= PROC_IDLE;
                        end else begin
                            proc_state <= PROC_OUTPUT;
                            output_seen <= 1'b0;
                            fft_seen <= 1'b0;
                            out_start <= 1'b1;
                            resid_start <= 1'b1;
                            fb_owner <= OWNER_OUTPUT;
                            ws_owner <= OWNER_RESIDUAL;
                        end
                    end
                end

                PROC_OUTPUT: begin
                    if (out_done) begin
                        output_seen <= 1'b1;
                    end
                    if (resid_fft_done) begin
                        fft_seen <= 1'b1;
                    end
                    if (output_complete) begin
                        proc_state <= PROC_UPDATE;
                        resid_update_start <= 1'b1;
                    end
                end

                PROC_UPDATE: begin
                    if (resid_update_done) begin
                        proc_state <= PROC_IDLE;
                    end
                end

                default: begin
                    proc_state <= PROC_IDLE;
                end
            endcase
        end
    end

    // estimate and spectrum history flags
    wire flags_event = lose_lock | mode_change;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cir_first <= 1'b1;
            cir_written <= 1'b0;
            spec_first <= 1'b1;
            spectrum_valid <= 1'b0;
            flags_pending <= 1'b0;
        end else begin
            if (path_done & path_final_estimate) begin
                cir_first <= 1'b0;
                cir_written <= 1'b1;
            end

            if ((proc_state == PROC_UPDATE) & resid_update_done) begin
                spec_first <= 1'b0;
                spectrum_valid <= 1'b1;
            end

            // a frame that was ready before the loss of lock completes with the old history,
            // so the history restarts only once the schedule is idle
            if (flags_event) begin
                flags_pending <= 1'b1;
            end else if (flags_pending & (proc_state == PROC_IDLE)) begin
                flags_pending <= 1'b0;
                cir_first <= 1'b1;
                spec_first <= 1'b1;
                spectrum_valid <= 1'b0;
            end
        end
    end

    // frame counters and the last frame sent
    wire [2:0] active_group0 = count_four(path_active[3:0]);
    wire [2:0] active_group1 = count_four(path_active[7:4]);
    wire [2:0] active_group2 = count_four(path_active[11:8]);
    wire [2:0] active_group3 = count_four(path_active[15:12]);
    wire [2:0] active_group4 = count_four(path_active[19:16]);
    wire [2:0] active_group5 = count_four(path_active[23:20]);
    wire [4:0] active_count = ({2'd0, active_group0} + {2'd0, active_group1}) + ({2'd0, active_group2} + {2'd0, active_group3}) + ({2'd0, active_group4} + {2'd0, active_group5});
    wire [1:0] open_frames = {1'b0, header_open} + {1'b0, ready_wait};
    wire ready_overflow = ready_event & ready_pending & ~frame_go;
    wire pending_dropped = mode_change & ready_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_out <= 16'd0;
            frames_lost <= 16'd0;
            lost_step <= 3'd0;
            last_passes <= 2'd0;
            last_active_paths <= 8'd0;
            frame_sent <= 1'b0;
        end else begin
            frame_sent <= out_done & (proc_state == PROC_OUTPUT);
            lost_step <= (lose_lock ? {1'b0, open_frames} : 3'd0) + {2'd0, drop_frame} + {2'd0, check_fail} + {2'd0, pending_dropped} + {2'd0, ready_overflow};
            frames_lost <= frames_lost + {13'd0, lost_step};
            if (out_done & (proc_state == PROC_OUTPUT)) begin
                frames_out <= frames_out + 16'd1;
                last_passes <= frame_passes;
                last_active_paths <= {3'd0, active_count};
            end
        end
    end

    // clock request
    // peak_low can go stale while the gate is closed. It is read only in PROC_CHECK,
    // which is entered from clocked PROC_ESTIMATE cycles, so no decision changes.
    assign busy = sample_valid | sample_gap | restart | (proc_state != PROC_IDLE) | ready_pending | dropping |
                  flags_pending | (acq_state == ACQ_DECIDE) | corr_start | corr_running | sweep_go |
                  (settle != 2'd0) | (commit_wait != 2'd0) | written_moved | (acquiring == locked) |
                  lock_acquired | lock_lost | frame_sent | (lost_step != 3'd0);

endmodule
