`timescale 1ns/1ps

// Traversal engine against a shadow model of every ray
module engine_tb;

    parameter int CLIP_LANES = 4;

    localparam int LOOP = (CLIP_LANES == 4) ? 8 : 9;
    localparam int TAG_WIDTH = 121;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         core_run = 1'b0;

    logic         ray_new_valid = 1'b0;
    logic         ray_new_ready;
    logic [5:0]   ray_new_id = '0;
    logic [3:0]   ray_new_slot = '0;
    logic [1:0]   ray_new_level = '0;
    logic [15:0]  ray_new_tmin = '0;
    logic [2:0]   ray_new_error = '0;
    logic [255:0] ray_new_state = '0;
    logic [63:0]  id_busy;

    logic         bank_rd_valid;
    logic [1:0]   bank_rd_bank;
    logic [7:0]   bank_rd_row;
    logic [127:0] bank_rd_word;

    logic         hit_valid = 1'b0;
    logic         hit_ready;
    logic [31:0]  hit_data = '0;

    logic         leaf_valid;
    logic         leaf_ready = 1'b0;
    logic [63:0]  leaf_data;

    logic         resident_release_valid;
    logic [3:0]   resident_release_slot;
    logic         err_hit_idle;
    logic         err_retire_early;
    logic         counters_clear = 1'b0;
    logic [31:0]  cnt_steps;
    logic [31:0]  cnt_loaded_cycles;
    logic [31:0]  cnt_loaded_steps;
    logic [31:0]  cnt_leaves;
    logic [31:0]  cnt_restarts;

    always #0.5 clk = !clk;

    dpt_engine #(
        .CLIP_LANES (CLIP_LANES)
    ) dut (
        .clk                    (clk),
        .rst                    (rst),
        .core_run               (core_run),
        .scan_en                (1'b0),
        .ray_new_valid          (ray_new_valid),
        .ray_new_ready          (ray_new_ready),
        .ray_new_id             (ray_new_id),
        .ray_new_slot           (ray_new_slot),
        .ray_new_level          (ray_new_level),
        .ray_new_tmin           (ray_new_tmin),
        .ray_new_error          (ray_new_error),
        .ray_new_state          (ray_new_state),
        .id_busy                (id_busy),
        .bank_rd_valid          (bank_rd_valid),
        .bank_rd_bank           (bank_rd_bank),
        .bank_rd_row            (bank_rd_row),
        .bank_rd_word           (bank_rd_word),
        .hit_valid              (hit_valid),
        .hit_ready              (hit_ready),
        .hit_data               (hit_data),
        .leaf_valid             (leaf_valid),
        .leaf_ready             (leaf_ready),
        .leaf_data              (leaf_data),
        .resident_release_valid (resident_release_valid),
        .resident_release_slot  (resident_release_slot),
        .err_hit_idle           (err_hit_idle),
        .err_retire_early       (err_retire_early),
        .counters_clear         (counters_clear),
        .cnt_steps              (cnt_steps),
        .cnt_loaded_cycles      (cnt_loaded_cycles),
        .cnt_loaded_steps       (cnt_loaded_steps),
        .cnt_leaves             (cnt_leaves),
        .cnt_restarts           (cnt_restarts)
    );

    // results
    int passed = 0;
    int failed = 0;

    function automatic void check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("FAIL %0t: %s", $time, what);
            end
        end
    endfunction

    // pyramid banks: word valid in the second cycle after the address
    logic [127:0] bank_memory [4][256];
    logic [127:0] bank_read;

    always @(posedge clk) begin
        if (bank_rd_valid) begin
            bank_read <= bank_memory[bank_rd_bank][bank_rd_row];
        end
        bank_rd_word <= bank_read;
    end

    function automatic int first_node(input int depth);
        return (depth == 0) ? 0 : (depth == 1) ? 1 : (depth == 2) ? 5 : 21;
    endfunction

    function automatic int depth_of(input int node);
        return (node >= 21) ? 3 : (node >= 5) ? 2 : (node >= 1) ? 1 : 0;
    endfunction

    function automatic int bank_of(input int node, input int slot);
        return (node + depth_of(node) + slot) % 4;
    endfunction

    function automatic int row_of(input int node, input int slot);
        int depth;
        int offset;
        depth = depth_of(node);
        if (depth == 0) begin
            return 252 + slot / 4;
        end
        offset = (depth == 1) ? 0 : (depth == 2) ? 1 : 5;
        return 21 * slot + offset + (node - first_node(depth)) / 4;
    endfunction

    // reciprocal record {zero, neg, p, M}
    function automatic logic [22:0] reciprocal(input int slope);
        longint magnitude;
        longint scaled;
        longint mantissa;
        int     exponent;
        if (slope == 0) begin
            return {1'b1, 22'd0};
        end
        magnitude = (slope < 0) ? -slope : slope;
        exponent = 0;
        for (int bit_index = 0; bit_index <= 16; bit_index++) begin
            if (((magnitude >> bit_index) & 1) == 1) begin
                exponent = bit_index;
            end
        end
        scaled = (exponent <= 15) ? (magnitude << (15 - exponent)) : (magnitude >> 1);
        mantissa = ((64'd1 << 30) + scaled - 1) / scaled;
        return {1'b0, slope < 0, 5'(exponent), 16'(mantissa)};
    endfunction

    // test controls
    int  slot_level [12];
    int  ready_percent = 100;
    int  hit_percent = 30;
    int  gap_cycles = 4;
    int  error_percent = 5;
    bit  intake_on = 1'b0;
    int  rays_to_send = 0;
    int  rays_sent = 0;
    int  rays_retired = 0;
    int  keep_in_flight = 64;
    int  crossing_percent = 80;
    longint now = 0;

    // shadow model of each ray
    bit          model_busy [64];
    bit          model_active [64];
    bit          tester_owns [64];
    int          model_slot [64];
    int          model_level [64];
    int          model_cause [64];
    int          model_node [64];
    int          model_tlo [64];
    int          model_mask [64];
    int          model_tmax [64];
    int          model_tmax_low [64];
    logic [171:0] model_state [64];
    int          stack_node [64][$];
    int          stack_time [64][$];
    bit          model_pending [64];
    int          model_child [64];
    int          model_restart_time [64];
    bit          model_overflowed [64];
    logic [55:0] expected [64][$];
    longint      update_cycle [64][$];
    int          update_value [64][$];
    longint      last_step [64];
    int          model_steps = 0;
    int          model_leaves = 0;
    int          model_restarts = 0;
    int          interval_checks = 0;
    bit          alone = 1'b0;
    int          resident_retires = 0;

    // tester's hit queue
    logic [31:0] hit_queue [$];
    longint      hit_due [$];

    function automatic logic [55:0] leaf_record(input int id, input int index, input int entry, input int exit_time);
        return {3'd0, 1'b0, 1'b0, 1'b1, 16'(exit_time), 16'(entry), 8'(index), 4'(model_slot[id]), 6'(id)};
    endfunction

    function automatic logic [55:0] end_record(input int id);
        return {3'(model_cause[id]), model_cause[id] != 0, 1'b1, 1'b0, 40'd0, 4'(model_slot[id]), 6'(id)};
    endfunction

    // new ray for a free id
    task automatic make_ray(input int id);
        int slot;
        int level;
        int u0;
        int v0;
        int w0;
        int h0;
        int du;
        int dv;
        int dw;
        int dh;
        int tmin;
        int tmax;
        int cause;
        logic [255:0] word;
        slot = $urandom_range(11);
        level = slot_level[slot];
        cause = ($urandom_range(99) < error_percent) ? $urandom_range(4, 1) : 0;
        if ($urandom_range(99) < crossing_percent) begin
            // through a point inside the triangle, entering it near t = 1.5
            do begin
                int target_u;
                int target_v;
                target_u = $urandom_range(8192);
                target_v = $urandom_range(8192 - target_u);
                du = $urandom_range(10000) - 5000;
                dv = $urandom_range(10000) - 5000;
                u0 = target_u - (3 * du) / 2;
                v0 = target_v - (3 * dv) / 2;
            end while (8192 - u0 - v0 < -16000 || 8192 - u0 - v0 > 16000);
            h0 = 2800 + $urandom_range(2600);
            dh = $urandom_range(600) - 300;
            tmin = $urandom_range(200);
            tmax = ($urandom_range(3) == 0) ? 16'hfffe : tmin + 1024 + $urandom_range(8000);
        end else begin
            u0 = $urandom_range(12000) - 2000;
            v0 = $urandom_range(12000) - 2000;
            du = $urandom_range(24000) - 12000;
            dv = $urandom_range(24000) - 12000;
            h0 = $urandom_range(8192);
            dh = $urandom_range(6000) - 3000;
            tmin = $urandom_range(1500);
            tmax = ($urandom_range(3) == 0) ? 16'hfffe : tmin + $urandom_range(12000);
        end
        w0 = 8192 - u0 - v0;
        dw = -(du + dv);
        if (tmax > 16'hfffe) begin
            tmax = 16'hfffe;
        end
        word = '0;
        word[15:0] = 16'(u0);
        word[31:16] = 16'(v0);
        word[47:32] = 16'(w0);
        word[63:48] = 16'(h0);
        word[86:64] = reciprocal(du);
        word[109:87] = reciprocal(dv);
        word[132:110] = reciprocal(dw);
        word[155:133] = reciprocal(dh);
        word[171:156] = 16'(tmax);
        ray_new_id <= 6'(id);
        ray_new_slot <= 4'(slot);
        ray_new_level <= 2'(level);
        ray_new_tmin <= 16'(tmin);
        ray_new_error <= 3'(cause);
        ray_new_state <= word;
    endtask

    // hand-off seen at this edge
    task automatic accept_ray();
        int id;
        id = int'(ray_new_id);
        model_busy[id] = 1'b1;
        model_active[id] = 1'b1;
        tester_owns[id] = 1'b1;
        model_slot[id] = int'(ray_new_slot);
        model_level[id] = int'(ray_new_level);
        model_cause[id] = int'(ray_new_error);
        model_node[id] = 0;
        model_tlo[id] = int'(ray_new_tmin);
        model_mask[id] = (ray_new_error != 0) ? 0 : 15;
        model_state[id] = ray_new_state[171:0];
        model_tmax[id] = int'(ray_new_state[171:156]);
        model_tmax_low[id] = model_tmax[id];
        stack_node[id].delete();
        stack_time[id].delete();
        model_pending[id] = 1'b0;
        model_overflowed[id] = 1'b0;
        expected[id].delete();
        update_cycle[id].delete();
        update_value[id].delete();
        last_step[id] = -1;
        rays_sent++;
    endtask

    // t-max that a step with cycle 0 in the given cycle must see
    function automatic int tmax_at(input int id, input longint cycle_0);
        int value;
        value = int'(model_state[id][171:156]);
        for (int index = 0; index < update_cycle[id].size(); index++) begin
            if (update_cycle[id][index] <= cycle_0) begin
                value = update_value[id][index];
            end
        end
        return value;
    endfunction

    // the ray leaves its last step
    task automatic model_end(input int id, input int records);
        if (records > 0) begin
            logic [55:0] last;
            last = expected[id][$];
            last[51] = 1'b1;
            expected[id][$] = last;
        end else begin
            expected[id].push_back(end_record(id));
        end
        model_active[id] = 1'b0;
    endtask

    task automatic model_pop(input int id, input int records);
        if (stack_node[id].size() > 0) begin
            model_node[id] = stack_node[id].pop_back();
            model_tlo[id] = stack_time[id].pop_back();
            model_mask[id] = 15;
        end else if (model_pending[id]) begin
            model_node[id] = 0;
            model_tlo[id] = model_restart_time[id];
            model_mask[id] = 1 << model_child[id];
            model_pending[id] = 1'b0;
            model_restarts++;
        end else begin
            model_end(id, records);
        end
    endtask

    // one step from the survivors that the clip array reported
    task automatic model_step(input int id, input logic [3:0] survive, input logic [3:0][15:0] entry, input logic [3:0][15:0] exit_time);
        int order [$];
        int node;
        int depth;
        node = model_node[id];
        depth = depth_of(node);
        check((survive & ~4'(model_mask[id])) == 4'd0, $sformatf("ray %0d survivor outside the child mask", id));
        for (int child = 0; child < 4; child++) begin
            if (survive[child]) begin
                int place;
                place = order.size();
                while (place > 0 && entry[order[place - 1]] > entry[child]) begin
                    place--;
                end
                order.insert(place, child);
            end
        end
        if (model_cause[id] != 0) begin
            model_end(id, 0);
        end else if (depth == model_level[id]) begin
            foreach (order[rank]) begin
                int child;
                child = order[rank];
                expected[id].push_back(leaf_record(id, 4 * (node - first_node(depth)) + child, int'(entry[child]), int'(exit_time[child])));
                model_leaves++;
            end
            model_pop(id, order.size());
        end else if (order.size() > 0) begin
            for (int rank = order.size() - 1; rank >= 1; rank--) begin
                stack_node[id].push_back(4 * node + 1 + order[rank]);
                stack_time[id].push_back(int'(entry[order[rank]]));
            end
            if (stack_node[id].size() > 8) begin
                int dropped;
                dropped = stack_node[id].pop_front();
                model_restart_time[id] = stack_time[id].pop_front();
                check(depth_of(dropped) == 1 && !model_overflowed[id] && stack_node[id].size() == 8, $sformatf("ray %0d overflow outside the analysis", id));
                model_child[id] = dropped - 1;
                model_pending[id] = 1'b1;
                model_overflowed[id] = 1'b1;
            end
            model_node[id] = 4 * node + 1 + order[0];
            model_tlo[id] = int'(entry[order[0]]);
            model_mask[id] = 15;
        end else begin
            model_pop(id, 0);
        end
    endtask

    // monitors
    logic         address_valid [4];
    logic [1:0]   address_bank [4];
    logic [7:0]   address_row [4];
    int           hit_idle_events = 0;
    int           retire_early_events = 0;
    int           releases = 0;

    always @(posedge clk) begin
        if (!rst) begin
            // step inputs in cycle 2
            if (dut.valid_2) begin
                int id;
                id = int'(dut.tag_2[TAG_WIDTH-1 -: 6]);
                check(model_active[id], $sformatf("step of ray %0d that should have ended", id));
                check(int'(dut.node_2) == model_node[id], $sformatf("ray %0d steps node %0d, model %0d", id, dut.node_2, model_node[id]));
                check(int'(dut.tlo_2) == model_tlo[id], $sformatf("ray %0d t_lo %0d, model %0d", id, dut.tlo_2, model_tlo[id]));
                check(int'(dut.mask_2) == model_mask[id], $sformatf("ray %0d child mask %0h, model %0h", id, dut.mask_2, model_mask[id]));
                check(dut.state_2 == model_state[id], $sformatf("ray %0d state word differs", id));
                check(int'(dut.tmax_2) == tmax_at(id, now - 2), $sformatf("ray %0d t_max %0d, model %0d", id, dut.tmax_2, tmax_at(id, now - 2)));
                if (model_cause[id] != 0) begin
                    check(!address_valid[(now - 2) % 4], $sformatf("error ray %0d read the banks", id));
                end else begin
                    check(address_valid[(now - 2) % 4] && int'(address_bank[(now - 2) % 4]) == bank_of(model_node[id], model_slot[id]) && int'(address_row[(now - 2) % 4]) == row_of(model_node[id], model_slot[id]), $sformatf("ray %0d node %0d read at a wrong address", id, model_node[id]));
                end
                if (last_step[id] >= 0 && alone) begin
                    check(now - last_step[id] == LOOP, $sformatf("lone ray %0d stepped again after %0d cycles", id, now - last_step[id]));
                    interval_checks++;
                end else if (last_step[id] >= 0 && now - last_step[id] < LOOP) begin
                    check(1'b0, $sformatf("ray %0d stepped again after %0d cycles", id, now - last_step[id]));
                end
                last_step[id] = now;
                model_steps++;
            end
            address_valid[now % 4] = bank_rd_valid;
            address_bank[now % 4] = bank_rd_bank;
            address_row[now % 4] = bank_rd_row;

            // step results in cycle 7
            if (dut.valid_7) begin
                int id;
                id = int'(dut.tag_7[TAG_WIDTH-1 -: 6]);
                model_step(id, dut.survive_7, dut.entry_7, dut.exit_7);
            end

            // hit port transfers
            if (hit_valid && hit_ready) begin
                int id;
                id = int'(hit_data[5:0]);
                if (hit_data[22] && model_busy[id]) begin
                    update_cycle[id].push_back(now + 1);
                    update_value[id].push_back(int'(hit_data[21:6]));
                end
                if (hit_data[23] && model_busy[id] && !model_active[id]) begin
                    model_busy[id] = 1'b0;
                    rays_retired++;
                    resident_retires += (model_cause[id] == 0) ? 1 : 0;
                end
            end
            if (err_hit_idle) begin
                hit_idle_events++;
            end
            if (err_retire_early) begin
                retire_early_events++;
            end
            if (resident_release_valid) begin
                releases++;
            end

            // leaf port
            if (leaf_valid && leaf_ready) begin
                int id;
                logic [55:0] record;
                id = int'(leaf_data[5:0]);
                record = leaf_data[55:0];
                check(leaf_data[63:56] == 8'd0, "leaf record with upper bits set");
                if (expected[id].size() == 0) begin
                    check(1'b0, $sformatf("unexpected record %h of ray %0d", record, id));
                end else begin
                    logic [55:0] model_record;
                    model_record = expected[id].pop_front();
                    check(record == model_record, $sformatf("ray %0d record %h, model %h", id, record, model_record));
                end
                // tester: lower t-max on some leaves, retire after the end
                if (record[50] && $urandom_range(99) < hit_percent) begin
                    int value;
                    value = int'(record[33:18]) + $urandom_range(int'(record[49:34] - record[33:18]));
                    if (value < model_tmax_low[id]) begin
                        model_tmax_low[id] = value;
                        hit_queue.push_back({8'd0, 1'b0, 1'b1, 16'(value), 6'(id)});
                        hit_due.push_back(now + $urandom_range(6));
                    end
                end
                if (record[51]) begin
                    hit_queue.push_back({8'd0, 1'b1, 1'b0, 16'd0, 6'(id)});
                    hit_due.push_back(now + $urandom_range(20));
                end
            end
        end
        now++;
    end

    // tester drive
    always @(posedge clk) begin
        if (rst) begin
            hit_valid <= 1'b0;
        end else begin
            if (hit_valid && hit_ready) begin
                void'(hit_queue.pop_front());
                void'(hit_due.pop_front());
            end
            if (hit_queue.size() > 0 && hit_due[0] <= now) begin
                hit_valid <= 1'b1;
                hit_data <= hit_queue[0];
            end else begin
                hit_valid <= 1'b0;
            end
            leaf_ready <= $urandom_range(99) < ready_percent;
        end
    end

    // intake drive
    int gap = 0;

    always @(posedge clk) begin
        if (rst) begin
            ray_new_valid <= 1'b0;
        end else begin
            if (ray_new_valid && ray_new_ready) begin
                accept_ray();
                ray_new_valid <= 1'b0;
                gap = gap_cycles;
            end else if (gap > 0) begin
                gap--;
            end
            if (!(ray_new_valid && !ray_new_ready) && gap == 0 && intake_on && rays_sent < rays_to_send) begin
                int in_flight;
                int start;
                in_flight = 0;
                for (int id = 0; id < 64; id++) begin
                    in_flight += model_busy[id] ? 1 : 0;
                end
                if (!(ray_new_valid && ray_new_ready) && in_flight < keep_in_flight) begin
                    start = $urandom_range(63);
                    for (int step = 0; step < 64; step++) begin
                        int id;
                        id = (start + step) % 64;
                        if (!model_busy[id] && !id_busy[id] && !ray_new_valid) begin
                            make_ray(id);
                            ray_new_valid <= 1'b1;
                            break;
                        end
                    end
                end
            end
        end
    end

    // pyramid contents: wide height bounds so that most slabs pass
    task automatic fill_banks(input int narrow_percent);
        for (int bank = 0; bank < 4; bank++) begin
            for (int row = 0; row < 256; row++) begin
                logic [127:0] word;
                for (int child = 0; child < 4; child++) begin
                    int low;
                    int high;
                    if ($urandom_range(99) < narrow_percent) begin
                        low = $urandom_range(2047);
                        high = low + $urandom_range(2047 - low);
                    end else begin
                        low = $urandom_range(300);
                        high = 1700 + $urandom_range(347);
                    end
                    word[32 * child +: 32] = {16'(high), 16'(low)};
                end
                bank_memory[bank][row] = word;
            end
        end
    endtask

    task automatic wait_idle(input int limit);
        int waited;
        waited = 0;
        while (waited < limit && (rays_retired < rays_sent || ray_new_valid || hit_queue.size() > 0 || hit_valid)) begin
            @(posedge clk);
            waited++;
        end
        check(rays_retired == rays_sent, $sformatf("%0d of %0d rays retired", rays_retired, rays_sent));
    endtask

    task automatic run_rays(input int count, input int limit);
        rays_to_send = rays_sent + count;
        intake_on = 1'b1;
        while (rays_sent < rays_to_send) begin
            @(posedge clk);
        end
        intake_on = 1'b0;
        wait_idle(limit);
    endtask

    // A core reset drops every ray without records, and the neighbours with it.
    task automatic core_reset();
        @(negedge clk);
        core_run = 1'b0;
        rst = 1'b1;
        intake_on = 1'b0;
        repeat (4) @(posedge clk);
        for (int id = 0; id < 64; id++) begin
            model_busy[id] = 1'b0;
            model_active[id] = 1'b0;
            expected[id].delete();
        end
        hit_queue.delete();
        hit_due.delete();
        rays_to_send = rays_sent;
        rays_retired = rays_sent;
        model_steps = 0;
        model_leaves = 0;
        model_restarts = 0;
        @(negedge clk);
        rst = 1'b0;
        core_run = 1'b1;
    endtask

    task automatic check_counters(input string phase);
        check(int'(cnt_steps) == model_steps, $sformatf("%s: cnt_steps %0d, model %0d", phase, cnt_steps, model_steps));
        check(int'(cnt_leaves) == model_leaves, $sformatf("%s: cnt_leaves %0d, model %0d", phase, cnt_leaves, model_leaves));
        check(int'(cnt_restarts) == model_restarts, $sformatf("%s: cnt_restarts %0d, model %0d", phase, cnt_restarts, model_restarts));
    endtask

    task automatic clear_counters();
        @(negedge clk);
        counters_clear = 1'b1;
        @(negedge clk);
        counters_clear = 1'b0;
        @(posedge clk);
        model_steps = 0;
        model_leaves = 0;
        model_restarts = 0;
        check(cnt_steps == 0 && cnt_leaves == 0 && cnt_loaded_cycles == 0 && cnt_restarts == 0, "counters clear");
    endtask

    initial begin
        int seed;
        int rays;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("rays=%d", rays)) begin
            rays = 3000;
        end
        void'($urandom(seed));
        for (int slot = 0; slot < 12; slot++) begin
            slot_level[slot] = (slot < 6) ? 3 : slot % 4;
        end
        fill_banks(5);
        for (int id = 0; id < 64; id++) begin
            model_busy[id] = 1'b0;
            model_active[id] = 1'b0;
        end

        repeat (5) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        core_run = 1'b1;
        repeat (5) @(posedge clk);
        check(hit_ready, "hit_ready high out of reset");

        // one ray alone steps once per loop
        error_percent = 0;
        keep_in_flight = 1;
        crossing_percent = 100;
        for (int slot = 0; slot < 12; slot++) begin
            slot_level[slot] = 3;
        end
        interval_checks = 0;
        alone = 1'b1;
        run_rays(4, 20000);
        alone = 1'b0;
        check(interval_checks > 8, $sformatf("lone rays gave %0d loop intervals", interval_checks));
        check_counters("lone rays");
        clear_counters();

        // full load with the leaf port always ready
        for (int slot = 0; slot < 12; slot++) begin
            slot_level[slot] = (slot < 6) ? 3 : slot % 4;
        end
        error_percent = 5;
        keep_in_flight = 64;
        crossing_percent = 80;
        gap_cycles = 4;
        ready_percent = 100;
        hit_percent = 5;
        run_rays(rays / 3, 200000);
        hit_percent = 30;
        check_counters("full load");
        $display("full load: %0d steps, %0d loaded cycles, %0d loaded steps, %0d leaves, %0d restarts",
                 cnt_steps, cnt_loaded_cycles, cnt_loaded_steps, cnt_leaves, cnt_restarts);
        check(cnt_loaded_cycles > 1000, $sformatf("only %0d loaded cycles", cnt_loaded_cycles));
        if (CLIP_LANES == 4) begin
            check(cnt_loaded_steps == cnt_loaded_cycles, "a step in every loaded cycle");
        end
        clear_counters();

        // leaf port stalls and faster rays
        crossing_percent = 50;
        ready_percent = 40;
        gap_cycles = 1;
        run_rays(rays / 3, 400000);
        check_counters("leaf stalls");
        clear_counters();

        // long stalls: the port closes for a while at a time
        crossing_percent = 80;
        fork
            begin
                run_rays(rays / 3, 400000);
            end
            begin
                while (intake_on || rays_retired < rays_sent) begin
                    ready_percent = 0;
                    repeat ($urandom_range(400)) @(posedge clk);
                    ready_percent = 100;
                    repeat ($urandom_range(200)) @(posedge clk);
                end
                ready_percent = 100;
            end
        join
        check_counters("long stalls");

        // core reset in mid-traffic, then rays from the first cycle after it
        rays_to_send = rays_sent + 100000;
        intake_on = 1'b1;
        repeat (3000) @(posedge clk);
        core_reset();
        check(id_busy == 64'd0 && !leaf_valid && hit_ready, "core reset frees every id and empties the leaf port");
        check(cnt_steps == 0 && cnt_leaves == 0 && cnt_loaded_cycles == 0 && cnt_loaded_steps == 0 && cnt_restarts == 0, "core reset clears the counters");
        run_rays(rays / 6, 200000);
        check_counters("after reset");

        // protocol errors: hit for a free id, retire before the end
        begin
            int idle_before;
            int early_before;
            idle_before = hit_idle_events;
            early_before = retire_early_events;
            for (int id = 0; id < 64; id++) begin
                if (!model_busy[id] && !id_busy[id]) begin
                    hit_queue.push_back({8'd0, 1'b1, 1'b1, 16'd5, 6'(id)});
                    hit_due.push_back(now);
                    break;
                end
            end
            repeat (10) @(posedge clk);
            check(hit_idle_events == idle_before + 1, "HIT_IDLE event for a free id");
            keep_in_flight = 1;
            ready_percent = 0;
            rays_to_send = rays_sent + 1;
            intake_on = 1'b1;
            while (rays_sent < rays_to_send) begin
                @(posedge clk);
            end
            intake_on = 1'b0;
            for (int id = 0; id < 64; id++) begin
                if (model_busy[id] && model_active[id]) begin
                    hit_queue.push_back({8'd0, 1'b1, 1'b0, 16'd0, 6'(id)});
                    hit_due.push_back(now);
                end
            end
            repeat (10) @(posedge clk);
            check(retire_early_events == early_before + 1, "RETIRE_EARLY event for a ray still traversing");
            ready_percent = 100;
            wait_idle(20000);
        end

        repeat (4) @(posedge clk);
        check(releases == resident_retires, $sformatf("%0d resident releases, %0d resident rays retired", releases, resident_retires));
        $display("engine_tb: %0d rays, %0d steps in the last phase", rays_sent, model_steps);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "engine_tb failed");
        end
        $finish;
    end

    // watchdog
    initial begin
        #50000000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "engine_tb timed out");
    end

endmodule
