// Probe around the top-level bench: arbitration losses, reorder-buffer occupancy, query stays, level
// steps and the rate over each busy span, read inside the design while the bench runs one of its own runs

`timescale 1ns/1ps

module rate_probe_tb;

    localparam int LANES = `BENCH_LANES;
    localparam int ENTRIES = 6 * LANES;
    localparam int REQUESTERS = LANES + 1;

    fomalhaut_icp_tb #(.LANES(LANES)) bench ();

    wire clk = bench.clk;

    // Signals of the search core and the result path
    wire [18*LANES-1:0]  lane_request = `CORE.u_search_core.lane_request;
    wire [8*LANES-1:0]   lane_split_address = `CORE.u_search_core.lane_split_address;
    wire [LANES-1:0]     lane_grant = `CORE.u_search_core.lane_grant;
    wire                 rob_req = `CORE.u_search_core.rob_req;
    wire                 rob_grant = `CORE.u_search_core.rob_grant;
    wire [11:0]          rob_index = `CORE.u_search_core.rob_index;
    wire [2*ENTRIES-1:0] state = `CORE.u_search_core.state;
    wire                 entry_write = `CORE.u_search_core.entry_write;
    wire [5:0]           entry_slot = `CORE.u_search_core.entry_slot;
    wire [ENTRIES-1:0]   entry_select = `CORE.u_search_core.entry_select;
    wire                 ret_valid = `CORE.u_search_core.ret_valid;
    wire [5:0]           ret_slot = `CORE.u_search_core.ret_slot;
    wire [6:0]           occupied = `CORE.u_result_path.reorder.occupied;
    wire                 alloc_valid = `CORE.u_result_path.reorder.alloc_valid;
    wire                 result_take = `CORE.u_result_path.result_take;
    wire [5:0]           head = `CORE.u_result_path.reorder.head;
    wire [63:0]          filled = `CORE.u_result_path.reorder.filled;
    wire                 head_valid = `CORE.u_result_path.reorder.head_valid;
    wire                 result_valid = `CORE.u_result_path.reorder.result_valid;
    wire                 core_rst = `CORE.rst;
    wire                 ml_req = `CORE.ml_req;
    wire                 rst_n = bench.rst_n;
    wire                 ring_rst_n = bench.ring_rst_n;
    wire                 pt_tvalid = bench.pt_tvalid;
    wire                 pt_tready = bench.pt_tready;
    wire                 entry_valid = `CORE.u_search_core.entry_valid;
    wire                 entry_ready = `CORE.u_search_core.entry_ready;
    wire                 alloc_ready = `CORE.u_result_path.reorder.alloc_ready;
    wire                 result_match = `CORE.u_result_path.reorder.result_match;
    wire                 engine_empty = `CORE.path_empty & `CORE.search_empty & `CORE.rob_empty;

    // Steps held in REQ, one a lane
    wire [LANES-1:0] issue_valid;
    for (genvar l = 0; l < LANES; l++) begin : lane_probe
        assign issue_valid[l] = `CORE.u_search_core.lane_unit[l].search.issue_valid;
    end

    // Lane slots: a step that moves on, a step that lost its grant, or no step while the lane's
    // contexts are in flight, done or free
    wire [LANES-1:0] lane_advance;
    wire [LANES-1:0] lane_in_flight;
    wire [LANES-1:0] lane_done_only;
    wire [ENTRIES-1:0] context_used;
    for (genvar l = 0; l < LANES; l++) begin : slot_probe
        wire [11:0] lane_state = state[12*l +: 12];
        wire [5:0]  active;
        wire [5:0]  done;
        for (genvar e = 0; e < 6; e++) begin : context_kind
            assign active[e] = lane_state[2*e] ^ lane_state[2*e+1];
            assign done[e] = &lane_state[2*e +: 2];
            assign context_used[6*l+e] = |lane_state[2*e +: 2];
        end
        assign lane_advance[l] = `CORE.u_search_core.lane_unit[l].search.advance;
        assign lane_in_flight[l] = |active;
        assign lane_done_only[l] = !(|active) && (|done);
    end

    // Level steps: cycles from the context read to the write-back, for steps that lost no grant
    int level_hist [0:LANES-1][0:15];
    for (genvar l = 0; l < LANES; l++) begin : level_probe
        wire       load = `CORE.u_search_core.lane_unit[l].search.issue_load;
        wire [5:0] pick = `CORE.u_search_core.lane_unit[l].search.issue_pick;
        wire       burst = `CORE.u_search_core.lane_unit[l].search.read_burst;
        wire [5:0] written = `CORE.u_search_core.lane_unit[l].search.write_select;
        wire       level_write = `CORE.u_search_core.lane_unit[l].search.update_write;
        longint    read_at [0:5];
        bit        lost [0:5];
        bit        level [0:5];
        initial for (int d = 0; d < 16; d++) level_hist[l][d] = 0;
        always @(posedge clk) begin
            for (int e = 0; e < 6; e++) begin
                if (written[e] && level_write && level[e] && !lost[e]) begin
                    level_hist[l][(cycles - read_at[e] + 1 > 15) ? 15 : cycles - read_at[e] + 1]++;
                end
                if (load && pick[e]) begin
                    read_at[e] = cycles;
                    lost[e] = 0;
                    level[e] = !burst;
                end
            end
            if ((|lane_request[18*l +: 18]) && !lane_grant[l]) begin
                for (int e = 0; e < 6; e++) if (`CORE.u_search_core.lane_unit[l].search.issue_context[e]) lost[e] = 1;
            end
        end
    end

    // Counters
    longint step_cycles = 0;
    longint split_granted = 0;
    longint surfel_granted = 0;
    longint cycles = 0;
    longint lane_wait [0:LANES-1];
    longint lane_busy [0:LANES-1];
    longint rob_requests = 0;
    longint rob_wait = 0;
    int     rob_wait_now = 0;
    int     rob_wait_max = 0;
    int     lane_wait_now [0:LANES-1];
    int     lane_wait_max = 0;
    longint surfel_contended = 0;
    longint split_contended = 0;
    longint surfel_requests = 0;
    longint split_requests = 0;
    int     most_on_one_bank = 0;
    int     occupied_max = 0;
    longint rob_full_cycles = 0;
    longint rob_full_idle_lanes = 0;
    longint entries = 0;
    longint retires = 0;
    longint stay_total = 0;
    longint stay_max = 0;
    int     stay_max_slot = -1;
    longint stay_max_entry = 0;
    longint entry_cycle [0:63];
    longint full_first = -1;
    longint blocked_cycles = 0;
    longint blocked_neu_idle = 0;
    longint blocked_idle_lanes = 0;
    bit     blocked_before = 0;
    int     blocked_spells = 0;
    longint blocked_start = 0;
    longint full_last = -1;
    longint full_spells = 0;
    bit     full_before = 0;
    bit     rst_n_before = 1;
    bit     ring_rst_n_before = 1;
    bit     grant_during_load = 0;
    int     load_cycles = 0;
    int     load_lane_requests = 0;

    // Spans: from a point taken by an empty engine to the unit's last take before it is empty again
    typedef struct {
        longint first;
        longint last;
        longint cycles;
        longint retires;
        longint moving;
        longint lost_split;
        longint lost_surfel;
        longint lost_same_word;
        longint split_reads;
        longint surfel_reads;
        longint in_flight;
        longint done_only;
        longint free;
        longint every_lane_moving;
        longint taken;
        longint started;
        longint entry_waiting;
        longint contexts_full;
        longint rob_full;
        longint rob_full_ready_head;
        longint stream_held;
    } span_figures;

    span_figures span;
    span_figures span_at_take;
    span_figures all_contexts;
    span_figures held_stream;
    span_figures held_stream_at_last;
    bit          span_open = 0;
    bit          fill_member [0:63];
    int          fill_entered = 0;
    int          fill_left = 0;
    longint      fill_full_at = -1;
    longint      fill_last_entry = 0;
    longint      fill_done_at = -1;
    int          span_number = 0;

    function automatic string lane_text(span_figures figures);
        real lane_cycles;
        lane_cycles = (figures.cycles > 0) ? real'(figures.cycles * LANES) : 1.0;
        return $sformatf({"lane slots moving %.1f %%, lost grant %.1f %% (split %.1f, %.1f of it to the same word, surfel %.1f), no step with contexts in flight %.1f %%, ",
                          "done %.1f %%, free %.1f %%; every lane moving %.1f %% of cycles; split reads %.2f a cycle, surfel reads %.2f a cycle"},
                         100.0 * figures.moving / lane_cycles, 100.0 * (figures.lost_split + figures.lost_surfel) / lane_cycles,
                         100.0 * figures.lost_split / lane_cycles, 100.0 * figures.lost_same_word / lane_cycles,
                         100.0 * figures.lost_surfel / lane_cycles,
                         100.0 * figures.in_flight / lane_cycles, 100.0 * figures.done_only / lane_cycles,
                         100.0 * figures.free / lane_cycles,
                         100.0 * figures.every_lane_moving / (figures.cycles > 0 ? figures.cycles : 1),
                         real'(figures.split_reads) / (figures.cycles > 0 ? figures.cycles : 1),
                         real'(figures.surfel_reads) / (figures.cycles > 0 ? figures.cycles : 1));
    endfunction

    function automatic string hold_text(span_figures figures);
        real cycles_held;
        cycles_held = (figures.cycles > 0) ? real'(figures.cycles) : 1.0;
        return $sformatf({"unit took %0d results, %0d matched (one in %.2f cycles); query at context entry %.1f %% of cycles, ",
                          "refused there %.1f %%; reorder buffer full %.1f %% (%.1f %% with its oldest result ready); point stream held %.1f %%"},
                         figures.taken, figures.started, figures.started > 0 ? cycles_held / figures.started : 0.0,
                         100.0 * figures.entry_waiting / cycles_held, 100.0 * figures.contexts_full / cycles_held,
                         100.0 * figures.rob_full / cycles_held, 100.0 * figures.rob_full_ready_head / cycles_held,
                         100.0 * figures.stream_held / cycles_held);
    endfunction

    // A lane that lost a split read to a lane granted the same word of the same macro
    function automatic bit same_word_granted(int lane);
        for (int other = 0; other < LANES; other++) begin
            if (other != lane && lane_grant[other] && lane_request[18*other+16 +: 2] == lane_request[18*lane+16 +: 2]
                    && lane_split_address[8*other +: 8] == lane_split_address[8*lane +: 8]) return 1;
        end
        return 0;
    endfunction

    task automatic count_cycle(inout span_figures figures);
        int moving_now;
        figures.cycles++;
        moving_now = 0;
        for (int l = 0; l < LANES; l++) begin
            if (issue_valid[l] && lane_advance[l]) moving_now++;
            else if (issue_valid[l] && |lane_request[18*l+16 +: 2]) begin
                figures.lost_split++;
                if (same_word_granted(l)) figures.lost_same_word++;
            end
            else if (issue_valid[l]) figures.lost_surfel++;
            else if (lane_in_flight[l]) figures.in_flight++;
            else if (lane_done_only[l]) figures.done_only++;
            else figures.free++;
        end
        for (int l = 0; l < LANES; l++) begin
            if (lane_grant[l] && |lane_request[18*l+16 +: 2]) figures.split_reads++;
            else if (lane_grant[l]) figures.surfel_reads++;
        end
        figures.moving += moving_now;
        if (moving_now == LANES) figures.every_lane_moving++;
        if (ret_valid) figures.retires++;
        if (result_valid && result_take) figures.taken++;
        if (result_valid && result_take && result_match) figures.started++;
        if (entry_valid) figures.entry_waiting++;
        if (entry_valid && !entry_ready) figures.contexts_full++;
        if (!alloc_ready) figures.rob_full++;
        if (!alloc_ready && filled[head]) figures.rob_full_ready_head++;
        if (pt_tvalid && !pt_tready) figures.stream_held++;
    endtask

    // Only spans with more queries than contexts are printed, because a shorter one cannot fill the lanes
    task automatic report_span();
        real per_query;
        real moving_per_cycle;
        real slots;
        if (span_at_take.retires <= ENTRIES) return;
        per_query = real'(span_at_take.cycles) / span_at_take.retires;
        slots = real'(span_at_take.moving) / span_at_take.retires;
        $display("PROBE span %0d, cycles %0d to %0d: %0d queries in %0d cycles, %.2f cycles a query, %.2f lane cycles a query, %.1f lane slots a query",
                 span_number, span_at_take.first, span_at_take.last, span_at_take.retires, span_at_take.cycles,
                 per_query, per_query * LANES, slots);
        $display("PROBE span %0d lanes: %s", span_number, lane_text(span_at_take));
        $display("PROBE span %0d intake: %s", span_number, hold_text(span_at_take));
        if (held_stream_at_last.cycles > 0) begin
            $display("PROBE span %0d from the first to the last cycle with the point stream held, cycles %0d to %0d: %0d retired, %.2f cycles a query; %s",
                     span_number, held_stream_at_last.first, held_stream_at_last.last, held_stream_at_last.retires,
                     real'(held_stream_at_last.cycles) / (held_stream_at_last.retires > 0 ? held_stream_at_last.retires : 1), hold_text(held_stream_at_last));
        end
        if (fill_done_at >= 0) begin
            $display("PROBE span %0d first fill: %0d queries entered by cycle %0d, every context in use from cycle %0d, the last of them retired at cycle %0d, %.2f cycles a query from the span's start",
                     span_number, ENTRIES, fill_last_entry, fill_full_at, fill_done_at,
                     real'(fill_done_at - span_at_take.first + 1) / ENTRIES);
        end
        if (all_contexts.cycles == 0) begin
            $display("PROBE span %0d never had every context in use", span_number);
            return;
        end
        moving_per_cycle = real'(all_contexts.moving) / all_contexts.cycles;
        $display("PROBE span %0d with every context in use, %0d cycles: %.2f lane slots a cycle, so %.2f cycles a query and %.2f lane cycles a query at %.1f slots a query",
                 span_number, all_contexts.cycles, moving_per_cycle, slots / moving_per_cycle, slots / moving_per_cycle * LANES, slots);
        $display("PROBE span %0d with every context in use: %s", span_number, lane_text(all_contexts));
        $display("PROBE span %0d with every context in use: %0d retired; %s", span_number, all_contexts.retires, hold_text(all_contexts));
    endtask

    task automatic track_span();
        if (core_rst) begin
            span_open = 0;
        end else begin
            if (!span_open && pt_tvalid && pt_tready) begin
                span = '{default: 0};
                span_at_take = '{default: 0};
                all_contexts = '{default: 0};
                held_stream = '{default: 0};
                held_stream_at_last = '{default: 0};
                span.first = cycles;
                span_open = 1;
                for (int slot = 0; slot < 64; slot++) fill_member[slot] = 0;
                fill_entered = 0;
                fill_left = 0;
                fill_full_at = -1;
                fill_done_at = -1;
            end
            if (span_open) begin
                count_cycle(span);
                if (&context_used) count_cycle(all_contexts);

                // First fill: the first contexts' worth of queries, when every context filled before a retire
                if (entry_write && span.retires == 0 && fill_entered < ENTRIES) begin
                    fill_member[entry_slot] = 1;
                    fill_entered++;
                    fill_left++;
                    fill_last_entry = cycles;
                end
                if (&context_used && fill_full_at < 0 && fill_entered == ENTRIES) fill_full_at = cycles;
                if (ret_valid && fill_member[ret_slot]) begin
                    fill_member[ret_slot] = 0;
                    fill_left--;
                    if (fill_left == 0 && fill_full_at >= 0) fill_done_at = cycles;
                end

                // From the first to the last cycle with the point stream held
                if (held_stream.cycles == 0 && pt_tvalid && !pt_tready) held_stream.first = cycles;
                if (held_stream.cycles > 0 || (pt_tvalid && !pt_tready)) count_cycle(held_stream);
                if (pt_tvalid && !pt_tready) begin
                    held_stream.last = cycles;
                    held_stream_at_last = held_stream;
                end

                // Figures up to the unit's last take
                if (result_valid && result_take) begin
                    span.last = cycles;
                    span_at_take = span;
                end

                if (engine_empty && !pt_tvalid) begin
                    span_open = 0;
                    report_span();
                    span_number++;
                end
            end
        end
    endtask

    initial begin
        for (int l = 0; l < LANES; l++) begin
            lane_wait[l] = 0;
            lane_busy[l] = 0;
            lane_wait_now[l] = 0;
        end
    end

    always @(posedge clk) begin
        int on_bank;
        int used_lane;
        int idle;
        cycles++;
        for (int l = 0; l < LANES; l++) begin
            step_cycles += issue_valid[l] ? 1 : 0;
            if (lane_grant[l]) begin
                if (|lane_request[18*l+16 +: 2]) split_granted++;
                else surfel_granted++;
            end
        end

        // Lanes: a cycle with a request and no grant is a lost slot
        for (int l = 0; l < LANES; l++) begin
            if (|lane_request[18*l +: 18]) begin
                lane_busy[l]++;
                if (!lane_grant[l]) begin
                    lane_wait[l]++;
                    lane_wait_now[l]++;
                    if (lane_wait_now[l] > lane_wait_max) lane_wait_max = lane_wait_now[l];
                end else begin
                    lane_wait_now[l] = 0;
                end
            end else begin
                lane_wait_now[l] = 0;
            end
        end

        // Reorder buffer's surfel reads
        if (rob_req) begin
            rob_requests += rob_grant ? 1 : 0;
            if (!rob_grant) begin
                rob_wait++;
                rob_wait_now++;
                if (rob_wait_now > rob_wait_max) rob_wait_max = rob_wait_now;
            end else begin
                rob_wait_now = 0;
            end
        end

        // Requesters on one macro in one cycle
        for (int b = 0; b < 18; b++) begin
            on_bank = 0;
            for (int l = 0; l < LANES; l++) on_bank += lane_request[18*l + b] ? 1 : 0;
            if (b < 16 && rob_req && rob_index[3:0] == b[3:0]) on_bank++;
            if (b < 16) begin
                surfel_requests += on_bank;
                if (on_bank > 1) surfel_contended += on_bank - 1;
            end else begin
                split_requests += on_bank;
                if (on_bank > 1) split_contended += on_bank - 1;
            end
            if (on_bank > most_on_one_bank) most_on_one_bank = on_bank;
        end

        // Map loader writes while no other requester may be granted
        if (ml_req) begin
            load_cycles++;
            if (|lane_request || rob_req) load_lane_requests++;
            if (|lane_grant || rob_grant) grant_during_load = 1;
        end

        // Occupancy and the spells in which the reorder buffer is full
        if (occupied > occupied_max) occupied_max = occupied;
        if (occupied == 7'd64) begin
            rob_full_cycles++;
            idle = 0;
            for (int l = 0; l < LANES; l++) idle += (|lane_request[18*l +: 18]) ? 0 : 1;
            rob_full_idle_lanes += idle;
            if (!full_before) begin
                full_spells++;
                if (full_first < 0) full_first = cycles;
            end
            full_last = cycles;
        end
        full_before = (occupied == 7'd64);

        // Full because the oldest query has not finished, rather than behind the normal-equation unit
        if (occupied == 7'd64 && !filled[head]) begin
            blocked_cycles++;
            if (!head_valid && !result_valid) blocked_neu_idle++;
            idle = 0;
            for (int l = 0; l < LANES; l++) idle += (|lane_request[18*l +: 18]) ? 0 : 1;
            blocked_idle_lanes += idle;
            if (!blocked_before) begin
                blocked_spells++;
                blocked_start = cycles;
                $display("PROBE cycle %0d: reorder buffer full behind unfinished slot %0d, which entered a context %0d cycles ago",
                         cycles, head, cycles - entry_cycle[head]);
            end
        end else if (blocked_before) begin
            $display("PROBE cycle %0d: slot %0d done, intake held %0d cycles behind it", cycles, head, cycles - blocked_start);
        end
        blocked_before = (occupied == 7'd64 && !filled[head]);

        // Query stays from context entry to retire
        if (!core_rst && entry_write) begin
            entry_cycle[entry_slot] = cycles;
            entries++;
        end
        if (!core_rst && ret_valid) begin
            longint stay;
            stay = cycles - entry_cycle[ret_slot];
            retires++;
            stay_total += stay;
            if (stay > stay_max) begin
                stay_max = stay;
                stay_max_slot = ret_slot;
                stay_max_entry = entry_cycle[ret_slot];
            end
        end

        // The lanes at each fall of rst_n
        if (rst_n_before && !rst_n) begin
            string line;
            line = $sformatf("PROBE reset at cycle %0d: contexts in use by lane", cycles);
            for (int l = 0; l < LANES; l++) begin
                used_lane = 0;
                for (int e = 0; e < 6; e++) used_lane += (state[2*(6*l+e) +: 2] != 2'd0) ? 1 : 0;
                line = {line, $sformatf(" %0d", used_lane)};
            end
            line = {line, $sformatf(", lanes requesting %b, reorder occupancy %0d", lane_requesting(), occupied)};
            $display("%s", line);
        end
        rst_n_before = rst_n;

        // The lanes at each fall of ring_rst_n
        if (ring_rst_n_before && !ring_rst_n) begin
            string line;
            line = $sformatf("PROBE ring reset at cycle %0d: contexts in use by lane", cycles);
            for (int l = 0; l < LANES; l++) begin
                used_lane = 0;
                for (int e = 0; e < 6; e++) used_lane += (state[2*(6*l+e) +: 2] != 2'd0) ? 1 : 0;
                line = {line, $sformatf(" %0d", used_lane)};
            end
            line = {line, $sformatf(", lanes requesting %b, reorder occupancy %0d", lane_requesting(), occupied)};
            $display("%s", line);
        end
        ring_rst_n_before = ring_rst_n;

        track_span();
    end

    function automatic logic [LANES-1:0] lane_requesting();
        for (int l = 0; l < LANES; l++) lane_requesting[l] = |lane_request[18*l +: 18];
    endfunction

    final begin
        longint waits;
        longint busy;
        waits = 0;
        busy = 0;
        for (int l = 0; l < LANES; l++) begin
            waits += lane_wait[l];
            busy += lane_busy[l];
        end
        $display("PROBE lanes %0d, cycles %0d", LANES, cycles);
        for (int l = 0; l < LANES; l++) begin
            string line;
            line = $sformatf("PROBE lane %0d level steps without a lost grant, by cycles from context read to write-back:", l);
            for (int d = 0; d < 16; d++) if (level_hist[l][d] > 0) line = {line, $sformatf(" %0d cycles x%0d", d, level_hist[l][d])};
            $display("%s", line);
        end
        $display("PROBE lane request cycles %0d, lost grants %0d (%.2f %%), longest wait %0d cycles",
                 busy, waits, 100.0 * waits / (busy > 0 ? busy : 1), lane_wait_max);
        $display("PROBE surfel requests %0d, of them beyond one a macro a cycle %0d; split requests %0d, beyond one %0d; most on one macro %0d",
                 surfel_requests, surfel_contended, split_requests, split_contended, most_on_one_bank);
        $display("PROBE reorder-buffer reads %0d, cycles lost %0d, longest wait %0d cycles", rob_requests, rob_wait, rob_wait_max);
        $display("PROBE map writes %0d cycles, with another request %0d, grant during a write %0d", load_cycles, load_lane_requests, grant_during_load);
        $display("PROBE reorder occupancy max %0d, full %0d cycles in %0d spells (first at %0d, last at %0d), idle lane cycles while full %0d",
                 occupied_max, rob_full_cycles, full_spells, full_first, full_last, rob_full_idle_lanes);
        $display("PROBE lane cycles holding a step %0d (%.1f a query), granted split reads %0d, surfel reads %0d",
                 step_cycles, 1.0 * step_cycles / (retires > 0 ? retires : 1), split_granted, surfel_granted);
        $display("PROBE full behind an unfinished oldest query %0d cycles in %0d spells, normal-equation unit idle %0d of them, idle lane cycles %0d",
                 blocked_cycles, blocked_spells, blocked_neu_idle, blocked_idle_lanes);
        $display("PROBE queries entered %0d, retired %0d, mean stay %.1f cycles, longest %0d cycles (slot %0d, entered at cycle %0d)",
                 entries, retires, 1.0 * stay_total / (retires > 0 ? retires : 1), stay_max, stay_max_slot, stay_max_entry);
    end

endmodule
