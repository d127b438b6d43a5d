// Step scheduler and leaf credit
//
// Each cycle at most one step issues: the intake's new ray first, then one
// of two ready slots (the round-robin pick from the ray table, and the ray
// parked when it came back from the clip array and lost the issue), then the
// returning ray itself. The pick is made one cycle ahead, and a ray in either
// slot already holds its leaf credit, so it can always issue. A ray counts as
// blocked for credit only when the pick has just seen it short of credit, and
// then with nine rays able to step a slot is full and a step issues.
module dpt_scheduler #(
    parameter int CLIP_LANES = 4,
    parameter int LEAF_DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [63:0] traversing,

    // intake hand-off
    input  logic        new_valid,
    input  logic [5:0]  new_id,
    input  logic [2:0]  new_reserve,
    output logic        new_ready,

    // step leaving the clip array
    input  logic        return_valid,
    input  logic [5:0]  return_id,
    input  logic        return_continue,
    input  logic [2:0]  return_reserve,
    input  logic [2:0]  return_release,

    input  logic        leaf_pop,

    // issue
    output logic        take,
    output logic        issue_table,
    output logic        issue_return,
    output logic [5:0]  table_id,
    output logic [2:0]  table_reserve,

    output logic        loaded,
    output logic        stepped
);

    localparam int CREDIT_WIDTH = $clog2(LEAF_DEPTH) + 2;

    typedef logic signed [CREDIT_WIDTH-1:0] credit_t;

    logic [63:0] in_loop;
    logic [63:0] need_one;
    logic [63:0] need_four;
    logic [63:0] blocked;

    logic        pick_valid;
    logic [5:0]  pick_id;
    logic [2:0]  pick_reserve;
    logic        park_valid;
    logic [5:0]  park_id;
    logic [2:0]  park_reserve;
    logic        prefer_pick;
    logic        select_pick;
    logic [5:0]  last_grant;
    logic        issued_last;
    logic        took_last;

    logic        pick_valid_next;
    logic [5:0]  pick_id_next;
    logic [2:0]  pick_reserve_next;
    logic        park_valid_next;
    logic [5:0]  park_id_next;
    logic [2:0]  park_reserve_next;
    logic        prefer_pick_next;
    logic        select_pick_next;

    credit_t     credit;
    credit_t     credit_early;
    logic signed [3:0] return_change;
    credit_t     credit_base;
    credit_t     credit_next;
    logic        credit_at_least [13];
    logic        new_has_four;
    logic        return_has_one;
    logic        return_has_four;
    logic        pick_has_one;
    logic        pick_has_four;

    logic        issue_allowed;
    logic        issue_pick;
    logic        issue_park;
    logic        return_fits;
    logic        park;
    logic        pick_accept;
    logic        pick_new;
    logic [63:0] candidate;
    logic [63:0] fits;
    logic [63:0] eligible;
    logic [63:0] above;
    logic        grant_valid;
    logic [5:0]  grant_id;
    logic [2:0]  grant_reserve;
    logic [6:0]  able_count;
    logic        loaded_step;
    logic        loaded_last;

    // Lowest requesting id by a binary tree, carrying the winner's reserve
    // along so that it is ready as early as the id.
    function automatic logic [9:0] lowest(input logic [63:0] request, input logic [63:0] one, input logic [63:0] four);
        logic       found [64];
        logic [5:0] index [64];
        logic [2:0] reserve [64];
        for (int ray = 0; ray < 64; ray++) begin
            found[ray] = request[ray];
            index[ray] = 6'(ray);
            reserve[ray] = four[ray] ? 3'd4 : {2'd0, one[ray]};
        end
        for (int width = 32; width >= 1; width = width / 2) begin
            for (int node = 0; node < width; node++) begin
                if (found[2 * node]) begin
                    index[node] = index[2 * node];
                    reserve[node] = reserve[2 * node];
                end else begin
                    index[node] = index[2 * node + 1];
                    reserve[node] = reserve[2 * node + 1];
                end
                found[node] = found[2 * node] || found[2 * node + 1];
            end
        end
        return {found[0], index[0], reserve[0]};
    endfunction

    function automatic logic [6:0] population(input logic [63:0] bits);
        logic [6:0] sum [64];
        for (int ray = 0; ray < 64; ray++) begin
            sum[ray] = {6'd0, bits[ray]};
        end
        for (int width = 32; width >= 1; width = width / 2) begin
            for (int node = 0; node < width; node++) begin
                sum[node] = sum[2 * node] + sum[2 * node + 1];
            end
        end
        return sum[0];
    endfunction

    // Credit is the FIFO space left after every reserve held by a step in
    // the loop or by a ray in a ready slot. Each check below compares it with
    // a constant, chosen by what this cycle's earlier claims take, to keep a
    // subtraction off the pick.
    always_comb begin
        for (int level = 0; level < 13; level++) begin
            credit_at_least[level] = credit >= credit_t'(level);
        end
    end

    assign issue_allowed = (CLIP_LANES == 4) || !issued_last;
    assign new_has_four = credit_at_least[4];
    assign new_ready = issue_allowed && !took_last && new_has_four;
    assign take = new_valid && new_ready;

    always_comb begin
        if (!take) begin
            return_has_one = credit_at_least[1];
            return_has_four = credit_at_least[4];
        end else if (new_reserve == 3'd4) begin
            return_has_one = credit_at_least[5];
            return_has_four = credit_at_least[8];
        end else begin
            return_has_one = credit_at_least[2];
            return_has_four = credit_at_least[5];
        end
    end

    // The pick leaves four entries for a ray that may park in this cycle.
    always_comb begin
        if (!take && !return_valid) begin
            pick_has_one = credit_at_least[1];
            pick_has_four = credit_at_least[4];
        end else if (!take || (new_reserve == 3'd4 && !return_valid)) begin
            pick_has_one = credit_at_least[5];
            pick_has_four = credit_at_least[8];
        end else if (new_reserve == 3'd4) begin
            pick_has_one = credit_at_least[9];
            pick_has_four = credit_at_least[12];
        end else if (return_valid) begin
            pick_has_one = credit_at_least[6];
            pick_has_four = credit_at_least[9];
        end else begin
            pick_has_one = credit_at_least[2];
            pick_has_four = credit_at_least[5];
        end
    end

    // ready slots
    assign issue_table = issue_allowed && !take && (pick_valid || park_valid);
    assign issue_pick = issue_table && select_pick;
    assign issue_park = issue_table && !select_pick;

    // returning ray
    assign return_fits = (return_reserve == 3'd0) || (return_reserve == 3'd1 && return_has_one) || (return_reserve == 3'd4 && return_has_four);
    assign issue_return = return_valid && return_continue && return_fits && issue_allowed && !take && !pick_valid && !park_valid;
    assign park = return_valid && return_continue && return_fits && !issue_return && (!park_valid || issue_park);

    // round-robin pick
    always_comb begin
        for (int ray = 0; ray < 64; ray++) begin
            candidate[ray] = traversing[ray] && !in_loop[ray];
            fits[ray] = (!need_one[ray] && !need_four[ray]) || (need_one[ray] && pick_has_one) || (need_four[ray] && pick_has_four);
        end
        if (pick_valid) begin
            candidate[pick_id] = 1'b0;
        end
        if (park_valid) begin
            candidate[park_id] = 1'b0;
        end
    end

    assign eligible = candidate & fits;
    assign above = ~((64'd2 << last_grant) - 64'd1);
    assign pick_accept = !pick_valid || issue_pick;

    always_comb begin
        logic [9:0] upper;
        logic [9:0] lower;
        upper = lowest(eligible & above, need_one, need_four);
        lower = lowest(eligible, need_one, need_four);
        grant_valid = lower[9];
        grant_id = upper[9] ? upper[8:3] : lower[8:3];
        grant_reserve = upper[9] ? upper[2:0] : lower[2:0];
    end

    assign pick_new = pick_accept && grant_valid;

    // next state of the ready slots
    assign pick_valid_next = pick_accept ? grant_valid : pick_valid;
    assign pick_id_next = pick_new ? grant_id : pick_id;
    assign pick_reserve_next = pick_new ? grant_reserve : pick_reserve;
    assign park_valid_next = park || (park_valid && !issue_park);
    assign park_id_next = park ? return_id : park_id;
    assign park_reserve_next = park ? return_reserve : park_reserve;
    assign prefer_pick_next = (issue_table && pick_valid && park_valid) ? !prefer_pick : prefer_pick;
    assign select_pick_next = pick_valid_next && (!park_valid_next || prefer_pick_next);

    always_ff @(posedge clk) begin
        if (rst) begin
            pick_valid <= 1'b0;
            park_valid <= 1'b0;
            prefer_pick <= 1'b0;
            select_pick <= 1'b0;
            last_grant <= 6'd63;
            issued_last <= 1'b0;
            took_last <= 1'b0;
        end else begin
            pick_valid <= pick_valid_next;
            park_valid <= park_valid_next;
            prefer_pick <= prefer_pick_next;
            select_pick <= select_pick_next;
            if (pick_new) begin
                last_grant <= grant_id;
            end
            issued_last <= take || issue_table || issue_return;
            took_last <= take;
        end
    end

    // The table read address is chosen a cycle early, so that the read of
    // the ray table starts from a register.
    always_ff @(posedge clk) begin
        pick_id <= pick_id_next;
        pick_reserve <= pick_reserve_next;
        park_id <= park_id_next;
        park_reserve <= park_reserve_next;
        table_id <= select_pick_next ? pick_id_next : park_id_next;
        table_reserve <= select_pick_next ? pick_reserve_next : park_reserve_next;
    end

    // Leaf credit. The early terms are summed first, then the returning
    // ray's release and new reserve, and the pick's reserve last.
    always_comb begin
        credit_early = credit;
        if (take) begin
            credit_early = credit_early - credit_t'(new_reserve);
        end
        if (leaf_pop) begin
            credit_early = credit_early + credit_t'(1);
        end
        return_change = 4'sd0;
        if (return_valid) begin
            return_change = return_change + 4'(return_release);
        end
        if (issue_return || park) begin
            return_change = return_change - 4'(return_reserve);
        end
        credit_base = credit_early + credit_t'(return_change);
        if (!pick_new || grant_reserve == 3'd0) begin
            credit_next = credit_base;
        end else if (grant_reserve == 3'd1) begin
            credit_next = credit_base - credit_t'(1);
        end else begin
            credit_next = credit_base - credit_t'(4);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            credit <= credit_t'(LEAF_DEPTH);
        end else begin
            credit <= credit_next;
        end
    end

    // per-ray flags
    always_ff @(posedge clk) begin
        if (rst) begin
            in_loop <= '0;
            blocked <= '0;
        end else begin
            for (int ray = 0; ray < 64; ray++) begin
                if (return_valid && return_id == 6'(ray)) begin
                    in_loop[ray] <= !return_continue || issue_return;
                    blocked[ray] <= return_continue && !return_fits;
                end else begin
                    if ((take && new_id == 6'(ray)) || (issue_table && table_id == 6'(ray))) begin
                        in_loop[ray] <= 1'b1;
                    end
                    blocked[ray] <= candidate[ray] && !fits[ray];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (return_valid) begin
            need_one[return_id] <= return_reserve == 3'd1;
            need_four[return_id] <= return_reserve == 3'd4;
        end
    end

    // Loaded cycles are counted one cycle late together with the steps. At
    // two lanes the cycle after an issue cannot issue, so a loaded cycle
    // without a step counts only when the issuing cycle before it was loaded.
    assign able_count = population(traversing & ~blocked);

    always_ff @(posedge clk) begin
        if (rst) begin
            loaded_step <= 1'b0;
            loaded_last <= 1'b0;
            stepped <= 1'b0;
        end else begin
            loaded_step <= able_count >= 7'd9;
            loaded_last <= loaded_step;
            stepped <= take || issue_table || issue_return;
        end
    end

    assign loaded = loaded_step && (stepped || loaded_last);

    // checks of the credit arithmetic and of the loaded-cycle rule
    // rst comes from an unreset flop of the reset pipeline and can start low,
    // so the checks wait until it has been high once and has cleared the credit.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_seen && !rst) begin
            assert (credit >= credit_t'(0) && credit <= credit_t'(LEAF_DEPTH))
            else $error("leaf credit out of range: %0d", credit);
            if (CLIP_LANES == 4 && able_count >= 7'd9) begin
                assert (take || issue_table || issue_return)
                else $error("no step issued with %0d rays able to step", able_count);
            end
        end
    end

endmodule
