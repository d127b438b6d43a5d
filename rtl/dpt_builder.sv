// Pyramid builder: displacement stream, beat checks, node words and slot table
//
// A triangle's first beat takes its slot in the cycle after the port accepts
// it, and the beat itself then waits until no ray is resident in the slot.
// Each beat is one leaf parent. Stage 0 checks it against its triangle and
// reserves room in the bank write buffers, stage 1 forms the four leaf bounds
// and the node's own bounds, and stage 2 folds the node into the depth-2,
// depth-1 and root accumulators and issues every word that the beat
// completes, at most four. A slot becomes ready when its last word has left
// the write buffers.
module dpt_builder (
    input  logic              clk,
    input  logic              rst,
    input  logic              core_run,
    input  logic              disp_enable,

    input  logic              disp_tvalid,
    output logic              disp_tready,
    input  logic [127:0]      disp_tdata,
    input  logic              disp_tlast,

    input  logic              slot_check_valid,
    input  logic [3:0]        slot_check_slot,
    input  logic              slot_check_gen,
    output logic [1:0]        slot_check_result,
    output logic              slot_check_stale,
    output logic [1:0]        slot_check_level,
    input  logic              ray_held,

    input  logic              resident_release_valid,
    input  logic [3:0]        resident_release_slot,

    output logic [3:0]        write_valid,
    output logic [3:0][1:0]   write_bank,
    output logic [3:0][7:0]   write_row,
    output logic [3:0][87:0]  write_data,
    output logic [3:0]        write_slot,
    input  logic [3:0]        write_done,
    input  logic [11:0]       slot_pending,

    output logic [23:0]       slot_state,
    output logic [11:0]       slot_gen,
    output logic              builder_busy,

    input  logic              counters_clear,
    output logic [31:0]       cnt_build_cycles,
    output logic [31:0]       cnt_build_triangles,

    output logic              err_beat_slot,
    output logic              err_beat_level,
    output logic              err_beat_order,
    output logic              err_beat_short,
    output logic              err_beat_long
);

    localparam int BUFFER_DEPTH = 4;

    // Bounds of one child, 11 bits each as the stream carries them
    typedef struct packed {
        logic [10:0] high;
        logic [10:0] low;
    } bounds_t;

    typedef struct packed {
        logic        first;
        logic        parity;
        logic        last;
        logic [1:0]  depth;
        logic        gen;
        logic [3:0]  slot;
        logic [6:0]  node;
        logic [5:0][10:0] height;
    } beat_t;

    function automatic bounds_t merge(input bounds_t a, input bounds_t b);
        bounds_t result;
        result.low = (a.low < b.low) ? a.low : b.low;
        result.high = (a.high > b.high) ? a.high : b.high;
        return result;
    endfunction

    function automatic bounds_t span3(input logic [10:0] a, input logic [10:0] b, input logic [10:0] c);
        bounds_t first_pair;
        bounds_t third;
        first_pair.low = (a < b) ? a : b;
        first_pair.high = (a > b) ? a : b;
        third.low = c;
        third.high = c;
        return merge(first_pair, third);
    endfunction

    function automatic logic [6:0] first_node(input logic [1:0] depth);
        case (depth)
            2'd0: first_node = 7'd0;
            2'd1: first_node = 7'd1;
            2'd2: first_node = 7'd5;
            default: first_node = 7'd21;
        endcase
    endfunction

    function automatic logic [6:0] last_node(input logic [1:0] depth);
        case (depth)
            2'd0: last_node = 7'd0;
            2'd1: last_node = 7'd4;
            2'd2: last_node = 7'd20;
            default: last_node = 7'd84;
        endcase
    endfunction

    // stream port
    beat_t       incoming;
    beat_t       main_beat;
    beat_t       skid_beat;
    logic        main_valid;
    logic        main_fresh;
    logic        skid_valid;
    logic        skid_valid_next;
    logic        port_ready_q;
    logic        port_take;
    logic        port_first;
    logic        consume;

    assign incoming.first = port_first;
    assign incoming.parity = 1'b0;
    assign incoming.last = disp_tlast;
    assign incoming.depth = disp_tdata[109:108];
    assign incoming.gen = disp_tdata[107];
    assign incoming.slot = disp_tdata[106:103];
    assign incoming.node = disp_tdata[102:96];
    assign incoming.height[0] = disp_tdata[10:0];
    assign incoming.height[1] = disp_tdata[26:16];
    assign incoming.height[2] = disp_tdata[42:32];
    assign incoming.height[3] = disp_tdata[58:48];
    assign incoming.height[4] = disp_tdata[74:64];
    assign incoming.height[5] = disp_tdata[90:80];

    assign disp_tready = port_ready_q && core_run;
    assign port_take = disp_tvalid && disp_tready;

    assign skid_valid_next = main_valid && !consume && (skid_valid || port_take);

    always_ff @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
            main_fresh <= 1'b0;
            skid_valid <= 1'b0;
            port_ready_q <= 1'b0;
            port_first <= 1'b1;
        end else begin
            if (!main_valid || consume) begin
                main_valid <= skid_valid || port_take;
            end
            main_fresh <= (!main_valid || consume) && !skid_valid && port_take;
            skid_valid <= skid_valid_next;
            port_ready_q <= !skid_valid_next && disp_enable;
            if (port_take) begin
                port_first <= disp_tlast;
            end
        end
    end

    // A first beat gets its triangle's parity in its start cycle, in main or
    // in the skid register, wherever it is at the end of that cycle.
    logic start_pending;
    logic start_parity;

    always_ff @(posedge clk) begin
        if (!main_valid || consume) begin
            main_beat <= skid_valid ? skid_beat : incoming;
        end
        if (port_take && main_valid && !consume) begin
            skid_beat <= incoming;
        end
        if (start_pending && main_fresh && main_valid && !consume) begin
            main_beat.parity <= start_parity;
        end
        if (start_pending && !main_fresh && skid_valid) begin
            if (!main_valid || consume) begin
                main_beat.parity <= start_parity;
            end else begin
                skid_beat.parity <= start_parity;
            end
        end
    end

    // slot start, in the cycle after the first beat is accepted
    // Each start flips the slot's parity. A beat, a failure or a final word
    // that carries an older parity belongs to a triangle that a newer one has
    // already replaced, and no longer changes the slot's state.
    logic [3:0]  start_slot;
    logic        start_gen;
    logic [1:0]  start_depth;
    logic        start_valid;
    logic [11:0] slot_parity;
    logic [11:0] parity_after_start;

    always_ff @(posedge clk) begin
        if (rst) begin
            start_pending <= 1'b0;
        end else begin
            start_pending <= port_take && port_first;
        end
    end

    always_ff @(posedge clk) begin
        if (port_take) begin
            start_slot <= incoming.slot;
            start_gen <= incoming.gen;
            start_depth <= incoming.depth;
        end
    end

    assign start_valid = start_pending && start_slot < 4'd12;
    assign start_parity = !slot_parity[start_slot];

    always_comb begin
        for (int slot = 0; slot < 12; slot++) begin
            parity_after_start[slot] = slot_parity[slot] ^ (start_valid && start_slot == 4'(slot));
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_parity <= 12'd0;
        end else begin
            slot_parity <= parity_after_start;
        end
    end

    // triangle context
    logic        discarding;
    logic [3:0]  triangle_slot;
    logic        triangle_gen;
    logic [1:0]  triangle_depth;
    logic        triangle_parity;
    logic [6:0]  expected_node;

    logic        main_start_now;
    logic [3:0]  context_slot;
    logic        context_gen;
    logic [1:0]  context_depth;
    logic        context_parity;
    logic [6:0]  context_expected;
    logic [6:0]  context_first;
    logic [6:0]  context_last;

    // the beat in main was accepted on the last edge and its slot starts now
    assign main_start_now = main_fresh && start_pending;

    assign context_slot = main_beat.first ? main_beat.slot : triangle_slot;
    assign context_gen = main_beat.first ? main_beat.gen : triangle_gen;
    assign context_depth = main_beat.first ? main_beat.depth : triangle_depth;
    assign context_first = first_node(context_depth);
    assign context_last = last_node(context_depth);
    assign context_expected = main_beat.first ? context_first : expected_node;
    assign context_parity = !main_beat.first ? triangle_parity : main_start_now ? start_parity : main_beat.parity;

    // beat checks
    logic        invalid_slot;
    logic        level_bad;
    logic        order_bad;
    logic        short_bad;
    logic        long_bad;
    logic        beat_bad;
    logic        beat_final;

    assign invalid_slot = main_beat.first && main_beat.slot >= 4'd12;
    assign level_bad = main_beat.node < context_first || main_beat.node > context_last;
    assign order_bad = main_beat.slot != context_slot || main_beat.gen != context_gen
                       || main_beat.depth != context_depth || main_beat.node != context_expected;
    assign short_bad = main_beat.last && main_beat.node != context_last;
    assign long_bad = !main_beat.last && main_beat.node == context_last;
    assign beat_bad = level_bad || order_bad || short_bad || long_bad;
    assign beat_final = main_beat.last && main_beat.node == context_last;

    // words that the beat completes, by bank
    logic [5:0]      index;
    logic [1:0]      leaf_parent_bank;
    logic [2:0]      complete;
    logic [2:0]      fold;
    logic [2:0][1:0] child;
    logic [1:0]      depth_1_index;
    logic [3:0]      depth_2_index;
    logic [2:0][1:0] ancestor_bank;
    logic [3:0][2:0] need;
    logic [3:0][2:0] credit;
    logic            credits_ok;

    assign index = 6'(main_beat.node - context_first);
    assign leaf_parent_bank = main_beat.node[1:0] + context_depth + context_slot[1:0];

    // Ancestors are kept by their own depth d (0 to 2), with their number
    // within that depth and the child number that this beat's branch has there.
    always_comb begin
        complete = 3'b000;
        fold = 3'b000;
        child = '0;
        depth_1_index = 2'd0;
        depth_2_index = 4'd0;
        case (context_depth)
            2'd3: begin
                depth_2_index = index[5:2];
                depth_1_index = index[5:4];
                child[2] = index[1:0];
                child[1] = index[3:2];
                child[0] = index[5:4];
                fold = {1'b1, index[1:0] == 2'd3, index[3:0] == 4'd15};
                complete = {index[1:0] == 2'd3, index[3:0] == 4'd15, index[5:0] == 6'd63};
            end
            2'd2: begin
                depth_1_index = index[3:2];
                child[1] = index[1:0];
                child[0] = index[3:2];
                fold = {1'b0, 1'b1, index[1:0] == 2'd3};
                complete = {1'b0, index[1:0] == 2'd3, index[3:0] == 4'd15};
            end
            2'd1: begin
                child[0] = index[1:0];
                fold = 3'b001;
                complete = {2'b00, index[1:0] == 2'd3};
            end
            default: begin
                fold = 3'b000;
                complete = 3'b000;
            end
        endcase
    end

    // bank = (node + depth + slot) mod 4, and first(d) is 1 mod 4 for d >= 1
    assign ancestor_bank[0] = context_slot[1:0];
    assign ancestor_bank[1] = depth_1_index + 2'd2 + context_slot[1:0];
    assign ancestor_bank[2] = depth_2_index[1:0] + 2'd3 + context_slot[1:0];

    always_comb begin
        credits_ok = 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
            need[bank] = {2'd0, leaf_parent_bank == 2'(bank)};
            for (int depth = 0; depth < 3; depth++) begin
                need[bank] = need[bank] + {2'd0, complete[depth] && ancestor_bank[depth] == 2'(bank)};
            end
            if (need[bank] > credit[bank]) begin
                credits_ok = 1'b0;
            end
        end
    end

    // stage 0 decision
    // A first beat in its start cycle is held while the intake holds a ray
    // for the same slot, since that ray may still be counted at the edge.
    logic [11:0] count_zero;
    logic        proceed;
    logic        good;
    logic        failing;
    logic        fail_current;

    always_comb begin
        proceed = 1'b0;
        if (main_valid && main_beat.first && !invalid_slot) begin
            proceed = count_zero[main_beat.slot]
                      && !(main_start_now && ray_held && slot_check_slot == main_beat.slot);
        end else if (main_valid && !main_beat.first && !discarding) begin
            proceed = 1'b1;
        end
    end

    assign consume = main_valid && (invalid_slot || (!main_beat.first && discarding)
                                    || (proceed && (beat_bad || credits_ok)));
    assign good = proceed && !beat_bad && credits_ok;
    assign failing = proceed && beat_bad;
    assign fail_current = failing && context_parity == parity_after_start[context_slot];

    always_ff @(posedge clk) begin
        if (rst) begin
            discarding <= 1'b0;
        end else if (consume) begin
            if (main_beat.last) begin
                discarding <= 1'b0;
            end else if (failing || invalid_slot) begin
                discarding <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (main_beat.first && (good || failing)) begin
            triangle_slot <= context_slot;
            triangle_gen <= context_gen;
            triangle_depth <= context_depth;
            triangle_parity <= context_parity;
        end
        if (good) begin
            expected_node <= main_beat.node + 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            err_beat_slot <= 1'b0;
            err_beat_level <= 1'b0;
            err_beat_order <= 1'b0;
            err_beat_short <= 1'b0;
            err_beat_long <= 1'b0;
        end else begin
            err_beat_slot <= consume && invalid_slot;
            err_beat_level <= failing && level_bad;
            err_beat_order <= failing && !level_bad && order_bad;
            err_beat_short <= failing && !level_bad && !order_bad && short_bad;
            err_beat_long <= failing && !level_bad && !order_bad && long_bad;
        end
    end

    // buffer credits
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int bank = 0; bank < 4; bank++) begin
                credit[bank] <= 3'(BUFFER_DEPTH);
            end
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                credit[bank] <= credit[bank] - (good ? need[bank] : 3'd0) + {2'd0, write_done[bank]};
            end
        end
    end

    // stage 1 registers
    logic            valid_1;
    logic [5:0][10:0] height_1;
    logic [3:0]      slot_1;
    logic            parity_1;
    logic [1:0]      depth_1;
    logic [3:0]      row_offset_1;
    logic            final_1;
    logic [1:0]      leaf_parent_bank_1;
    logic [2:0]      complete_1;
    logic [2:0]      fold_1;
    logic [2:0][1:0] child_1;
    logic [1:0]      ancestor_offset_1;
    logic [2:0][1:0] ancestor_bank_1;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= good;
        end
    end

    always_ff @(posedge clk) begin
        if (good) begin
            height_1 <= main_beat.height;
            slot_1 <= context_slot;
            parity_1 <= context_parity;
            depth_1 <= context_depth;
            row_offset_1 <= index[5:2];
            final_1 <= beat_final;
            leaf_parent_bank_1 <= leaf_parent_bank;
            complete_1 <= complete;
            fold_1 <= fold;
            child_1 <= child;
            ancestor_offset_1 <= depth_2_index[3:2];
            ancestor_bank_1 <= ancestor_bank;
        end
    end

    // leaf bounds and rows
    bounds_t [3:0]   leaf;
    bounds_t         node_bounds;
    logic [7:0]      slot_base;
    logic [7:0]      root_row;
    logic [7:0]      leaf_parent_row;
    logic [2:0][7:0] ancestor_row;

    assign leaf[0] = span3(height_1[0], height_1[5], height_1[4]);
    assign leaf[1] = span3(height_1[1], height_1[5], height_1[3]);
    assign leaf[2] = span3(height_1[2], height_1[4], height_1[3]);
    assign leaf[3] = span3(height_1[3], height_1[4], height_1[5]);
    // The node's bounds come straight from the six lanes, one compare level
    // shallower than merging the four leaves.
    assign node_bounds = merge(span3(height_1[0], height_1[1], height_1[2]), span3(height_1[3], height_1[4], height_1[5]));

    assign slot_base = {slot_1, 4'd0} + {2'd0, slot_1, 2'd0} + {4'd0, slot_1};
    assign root_row = 8'd252 + {6'd0, slot_1[3:2]};

    always_comb begin
        case (depth_1)
            2'd0: leaf_parent_row = root_row;
            2'd1: leaf_parent_row = slot_base;
            2'd2: leaf_parent_row = slot_base + 8'd1 + {4'd0, row_offset_1};
            default: leaf_parent_row = slot_base + 8'd5 + {4'd0, row_offset_1};
        endcase
    end

    assign ancestor_row[0] = root_row;
    assign ancestor_row[1] = slot_base;
    assign ancestor_row[2] = slot_base + 8'd1 + {6'd0, ancestor_offset_1};

    // stage 2 registers
    logic            valid_2;
    bounds_t [3:0]   leaf_2;
    bounds_t         node_bounds_2;
    logic [3:0]      slot_2;
    logic            parity_2;
    logic [1:0]      depth_2;
    logic            final_2;
    logic [1:0]      leaf_parent_bank_2;
    logic [7:0]      leaf_parent_row_2;
    logic [2:0]      complete_2;
    logic [2:0]      fold_2;
    logic [2:0][1:0] child_2;
    logic [2:0][1:0] ancestor_bank_2;
    logic [2:0][7:0] ancestor_row_2;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_1) begin
            leaf_2 <= leaf;
            node_bounds_2 <= node_bounds;
            slot_2 <= slot_1;
            parity_2 <= parity_1;
            depth_2 <= depth_1;
            final_2 <= final_1;
            leaf_parent_bank_2 <= leaf_parent_bank_1;
            leaf_parent_row_2 <= leaf_parent_row;
            complete_2 <= complete_1;
            fold_2 <= fold_1;
            child_2 <= child_1;
            ancestor_bank_2 <= ancestor_bank_1;
            ancestor_row_2 <= ancestor_row;
        end
    end

    // fold into the accumulators
    // The value folded into depth d is the bounds of the depth d + 1 node
    // that this beat completes, taken straight from the deeper accumulators'
    // running bounds, so no fold waits for another.
    localparam bounds_t NO_BOUNDS = {11'd0, 11'h7FF};

    bounds_t [2:0][2:0] accumulator;
    bounds_t [2:0]      running;
    bounds_t            running_used_1;
    bounds_t            running_used_2;
    bounds_t [2:0]      upward;

    assign running_used_1 = (depth_2 > 2'd1) ? running[1] : NO_BOUNDS;
    assign running_used_2 = (depth_2 > 2'd2) ? running[2] : NO_BOUNDS;

    assign upward[2] = node_bounds_2;
    assign upward[1] = merge(running_used_2, node_bounds_2);
    assign upward[0] = merge(merge(running_used_1, running_used_2), node_bounds_2);

    always_ff @(posedge clk) begin
        for (int depth = 0; depth < 3; depth++) begin
            if (valid_2 && fold_2[depth]) begin
                if (child_2[depth] == 2'd0) begin
                    running[depth] <= upward[depth];
                end else begin
                    running[depth] <= merge(running[depth], upward[depth]);
                end
                if (child_2[depth] != 2'd3) begin
                    accumulator[depth][child_2[depth]] <= upward[depth];
                end
            end
        end
    end

    // write requests: leaf parent, depth 2, depth 1, root
    logic       request_final;
    logic [3:0] request_slot;
    logic       request_parity;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 4'd0;
            request_final <= 1'b0;
        end else begin
            write_valid[0] <= valid_2;
            write_valid[1] <= valid_2 && complete_2[2];
            write_valid[2] <= valid_2 && complete_2[1];
            write_valid[3] <= valid_2 && complete_2[0];
            request_final <= valid_2 && final_2;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_2) begin
            request_slot <= slot_2;
            request_parity <= parity_2;
            write_bank[0] <= leaf_parent_bank_2;
            write_row[0] <= leaf_parent_row_2;
            write_data[0] <= leaf_2;
            for (int depth = 0; depth < 3; depth++) begin
                write_bank[3 - depth] <= ancestor_bank_2[depth];
                write_row[3 - depth] <= ancestor_row_2[depth];
                write_data[3 - depth] <= {upward[depth], accumulator[depth][2], accumulator[depth][1], accumulator[depth][0]};
            end
        end
    end

    assign write_slot = request_slot;

    // slot readiness
    // A slot is ready once its final beat's words are in the write buffers
    // and none of its words is left there. One slot turns ready a cycle.
    logic [11:0] draining;
    logic [11:0] ready_candidate;
    logic        ready_valid;
    logic [3:0]  ready_slot;

    assign ready_candidate = draining & ~slot_pending;

    always_comb begin
        ready_valid = 1'b0;
        ready_slot = 4'd0;
        for (int slot = 11; slot >= 0; slot--) begin
            if (ready_candidate[slot]) begin
                ready_valid = 1'b1;
                ready_slot = 4'(slot);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            draining <= 12'd0;
        end else begin
            for (int slot = 0; slot < 12; slot++) begin
                if (start_valid && start_slot == 4'(slot)) begin
                    draining[slot] <= 1'b0;
                end else if (request_final && request_slot == 4'(slot) && request_parity == slot_parity[slot]) begin
                    draining[slot] <= 1'b1;
                end else if (ready_valid && ready_slot == 4'(slot)) begin
                    draining[slot] <= 1'b0;
                end
            end
        end
    end

    dpt_slot_table u_slot_table (
        .clk           (clk),
        .rst           (rst),
        .check_valid   (slot_check_valid),
        .check_slot    (slot_check_slot),
        .check_gen     (slot_check_gen),
        .check_result  (slot_check_result),
        .check_stale   (slot_check_stale),
        .check_level   (slot_check_level),
        .release_valid (resident_release_valid),
        .release_slot  (resident_release_slot),
        .start_valid   (start_valid),
        .start_slot    (start_slot),
        .start_gen     (start_gen),
        .start_level   (start_depth),
        .fail_valid    (fail_current),
        .fail_slot     (context_slot),
        .ready_valid   (ready_valid),
        .ready_slot    (ready_slot),
        .count_zero    (count_zero),
        .slot_state    (slot_state),
        .slot_gen      (slot_gen)
    );

    // build counters
    // A triangle is in progress from its start until its slot leaves BUILDING.
    // It counts as built when its last beat passes the checks, so one that a
    // rebuild of its slot replaces before its words are all written still
    // counts.
    logic build_active;

    always_comb begin
        build_active = start_valid;
        for (int slot = 0; slot < 12; slot++) begin
            if (slot_state[2 * slot +: 2] == 2'd1) begin
                build_active = 1'b1;
            end
        end
    end

    assign builder_busy = build_active;

    always_ff @(posedge clk) begin
        if (rst || counters_clear) begin
            cnt_build_cycles <= 32'd0;
            cnt_build_triangles <= 32'd0;
        end else begin
            cnt_build_cycles <= cnt_build_cycles + {31'd0, build_active};
            cnt_build_triangles <= cnt_build_triangles + {31'd0, valid_1 && final_1};
        end
    end

endmodule
