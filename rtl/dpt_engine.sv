// Traversal engine
//
// The engine owns every ray from the intake's hand-off to its retire and
// steps it down the pyramid one node per pass of the loop. A step issues
// from the intake, from the scheduler or straight from the end of the ray's
// previous step, reads its node word, ray state, t-max and queue row in
// cycles 0 and 1, is clipped in cycles 2 to 6, and in cycle 7 pushes or pops
// the ray's queue, sends its leaf records and picks the ray's next node.
// The ray's control fields travel through the clip array in its tag.
module dpt_engine #(
    parameter int CLIP_LANES = 4,
    parameter int LEAF_DEPTH = 32
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         core_run,
    input  logic         scan_en,

    // intake hand-off
    input  logic         ray_new_valid,
    output logic         ray_new_ready,
    input  logic [5:0]   ray_new_id,
    input  logic [3:0]   ray_new_slot,
    input  logic [1:0]   ray_new_level,
    input  logic [15:0]  ray_new_tmin,
    input  logic [2:0]   ray_new_error,
    input  logic [255:0] ray_new_state,
    output logic [63:0]  id_busy,

    // pyramid read
    output logic         bank_rd_valid,
    output logic [1:0]   bank_rd_bank,
    output logic [7:0]   bank_rd_row,
    input  logic [127:0] bank_rd_word,

    // hit port
    input  logic         hit_valid,
    output logic         hit_ready,
    input  logic [31:0]  hit_data,

    // leaf port
    output logic         leaf_valid,
    input  logic         leaf_ready,
    output logic [63:0]  leaf_data,

    // slot table
    output logic         resident_release_valid,
    output logic [3:0]   resident_release_slot,

    // sticky error events
    output logic         err_hit_idle,
    output logic         err_retire_early,

    // counters
    input  logic         counters_clear,
    output logic [31:0]  cnt_steps,
    output logic [31:0]  cnt_loaded_cycles,
    output logic [31:0]  cnt_loaded_steps,
    output logic [31:0]  cnt_leaves,
    output logic [31:0]  cnt_restarts
);

    localparam int POSITION_WIDTH = 61;
    localparam int TAG_WIDTH = 121;
    localparam int STATE_WIDTH = 172;

    // node numbering
    function automatic logic [6:0] first_node(input logic [1:0] depth);
        case (depth)
            2'd0: return 7'd0;
            2'd1: return 7'd1;
            2'd2: return 7'd5;
            default: return 7'd21;
        endcase
    endfunction

    function automatic logic [1:0] depth_of(input logic [6:0] node);
        if (node >= 7'd21) begin
            return 2'd3;
        end else if (node >= 7'd5) begin
            return 2'd2;
        end else if (node >= 7'd1) begin
            return 2'd1;
        end
        return 2'd0;
    endfunction

    // bank mapping
    function automatic logic [1:0] bank_of(input logic [6:0] node, input logic [1:0] depth, input logic [3:0] slot);
        return node[1:0] + depth + slot[1:0];
    endfunction

    function automatic logic [7:0] row_of(input logic [6:0] node, input logic [1:0] depth, input logic [3:0] slot);
        logic [6:0] index;
        logic [7:0] offset;
        if (depth == 2'd0) begin
            return 8'd252 + {6'd0, slot[3:2]};
        end
        index = node - first_node(depth);
        case (depth)
            2'd1: offset = 8'd0;
            2'd2: offset = 8'd1;
            default: offset = 8'd5;
        endcase
        return 8'd21 * {4'd0, slot} + offset + {3'd0, index[6:2]};
    endfunction

    // issue
    logic                      take;
    logic                      issue_table;
    logic                      issue_return;
    logic                      issue;
    logic [5:0]                table_id;
    logic [2:0]                table_reserve;
    logic [POSITION_WIDTH-1:0] table_position;
    logic [3:0]                table_slot;
    logic [1:0]                table_level;
    logic [2:0]                new_reserve;
    logic                      loaded;
    logic                      stepped;

    logic [5:0]                issue_id;
    logic [3:0]                issue_slot;
    logic [1:0]                issue_level;
    logic [6:0]                issue_node;
    logic [15:0]               issue_tlo;
    logic [3:0]                issue_count;
    logic [2:0]                issue_base;
    logic                      issue_pending;
    logic [1:0]                issue_child;
    logic [15:0]               issue_restart_time;
    logic                      issue_restart_step;
    logic                      issue_overflowed;
    logic [1:0]                issue_bank;
    logic [7:0]                issue_row;
    logic [2:0]                issue_cause;
    logic [2:0]                issue_reserve;

    logic [STATE_WIDTH-1:0]    hold_state;

    // cycle 0
    logic                      valid_0;
    logic                      new_0;
    logic [5:0]                id_0;
    logic [3:0]                slot_0;
    logic [1:0]                level_0;
    logic [6:0]                node_0;
    logic [15:0]               tlo_0;
    logic [3:0]                count_0;
    logic [2:0]                base_0;
    logic                      pending_0;
    logic [1:0]                child_0;
    logic [15:0]               restart_time_0;
    logic                      restart_step_0;
    logic                      overflowed_0;
    logic [2:0]                cause_0;
    logic [2:0]                reserve_0;
    logic                      seen_0;
    logic [255:0]              ray_word;
    logic [63:0]               tmax_word;

    // cycle 1
    logic                      valid_1;
    logic                      new_1;
    logic [5:0]                id_1;
    logic [3:0]                slot_1;
    logic [1:0]                level_1;
    logic [6:0]                node_1;
    logic [15:0]               tlo_1;
    logic [3:0]                count_1;
    logic [2:0]                base_1;
    logic                      pending_1;
    logic [1:0]                child_1;
    logic [15:0]               restart_time_1;
    logic                      restart_step_1;
    logic                      overflowed_1;
    logic [2:0]                cause_1;
    logic [2:0]                reserve_1;
    logic                      seen_1;
    logic                      forward_1;
    logic [15:0]               forward_tmax_1;
    logic [24:0]               top_entry;
    logic [24:0]               bottom_entry;
    logic [STATE_WIDTH-1:0]    state_1;
    logic [15:0]               tmax_1;
    logic [1:0]                depth_1;
    logic [6:0]                top_node_1;
    logic [1:0]                top_depth_1;
    logic [6:0]                child_node_1;

    // cycle 2
    logic                      valid_2;
    logic [6:0]                node_2;
    logic [STATE_WIDTH-1:0]    state_2;
    logic [15:0]               tlo_2;
    logic [15:0]               tmax_2;
    logic [3:0]                mask_2;
    logic [TAG_WIDTH-1:0]      tag_2;

    // cycle 7
    logic                      valid_7;
    logic [TAG_WIDTH-1:0]      tag_7;
    logic [3:0]                survive_7;
    logic [3:0][15:0]          entry_7;
    logic [3:0][15:0]          exit_7;
    logic [2:0]                count_found_7;
    logic [3:0][1:0]           order_7;
    logic [1:0]                first_7;

    logic [5:0]                id_7;
    logic [3:0]                slot_7;
    logic [1:0]                level_7;
    logic [6:0]                node_7;
    logic [1:0]                depth_7;
    logic [2:0]                cause_7;
    logic [2:0]                reserve_7;
    logic [3:0]                count_7;
    logic [2:0]                base_7;
    logic                      pending_7;
    logic [1:0]                child_7;
    logic [15:0]               restart_time_7;
    logic                      overflowed_7;
    logic [6:0]                top_node_7;
    logic                      top_leaf_parent_7;
    logic [15:0]               top_time_7;
    logic [6:0]                bottom_node_7;
    logic [15:0]               bottom_time_7;

    logic                      leaf_parent_7;
    logic                      error_7;
    logic                      descend_7;
    logic                      popping_7;
    logic                      pop_7;
    logic                      restart_7;
    logic                      finish_7;
    logic                      continue_7;
    logic                      overflow_7;
    logic [2:0]                pushes_7;
    logic [3:0]                total_7;
    logic [3:0][6:0]           child_node_7;
    logic [1:0]                child_depth_7;
    logic [7:0]                child_row_7;
    logic [1:0]                child_bank_7;
    logic [7:0]                top_row_7;
    logic [1:0]                top_bank_7;
    logic [7:0]                leaf_base_7;

    logic [6:0]                next_node;
    logic [15:0]               next_tlo;
    logic [3:0]                next_count;
    logic [2:0]                next_base;
    logic                      next_pending;
    logic [1:0]                next_child;
    logic [15:0]               next_restart_time;
    logic                      next_overflowed;
    logic [1:0]                next_bank;
    logic [7:0]                next_row;
    logic                      next_leaf_parent;
    logic [2:0]                next_reserve;
    logic [POSITION_WIDTH-1:0] next_position;

    logic                      alone_7;
    logic [2:0]                records_7;
    logic [2:0]                release_7;
    logic [3:0][55:0]          record_source;
    logic [3:0][1:0]           record_order;

    logic                      queue_write;
    logic [2:0][24:0]          queue_entry;

    // write-back
    logic                      write_valid;
    logic [5:0]                write_id;
    logic [POSITION_WIDTH-1:0] write_position;

    // hit port
    logic [5:0]                lookup_id;
    logic [1:0]                lookup_state;
    logic                      lookup_resident;
    logic [3:0]                lookup_slot;
    logic                      update_valid;
    logic [5:0]                update_id;
    logic [15:0]               update_tmax;
    logic                      retire_valid;
    logic [5:0]                retire_id;

    logic [63:0]               traversing;
    logic                      leaf_pop;
    logic                      sent_leaf;
    logic                      restarted;

    // credit need of a new ray: its root step or its error record
    assign new_reserve = (ray_new_error == 3'd0 && ray_new_level == 2'd0) ? 3'd4 : 3'd1;

    dpt_scheduler #(
        .CLIP_LANES (CLIP_LANES),
        .LEAF_DEPTH (LEAF_DEPTH)
    ) u_scheduler (
        .clk             (clk),
        .rst             (rst),
        .traversing      (traversing),
        .new_valid       (ray_new_valid),
        .new_id          (ray_new_id),
        .new_reserve     (new_reserve),
        .new_ready       (ray_new_ready),
        .return_valid    (valid_7),
        .return_id       (id_7),
        .return_continue (continue_7),
        .return_reserve  (next_reserve),
        .return_release  (release_7),
        .leaf_pop        (leaf_pop),
        .take            (take),
        .issue_table     (issue_table),
        .issue_return    (issue_return),
        .table_id        (table_id),
        .table_reserve   (table_reserve),
        .loaded          (loaded),
        .stepped         (stepped)
    );

    dpt_ray_table #(
        .POSITION_WIDTH (POSITION_WIDTH)
    ) u_ray_table (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .new_valid         (take),
        .new_id            (ray_new_id),
        .new_slot          (ray_new_slot),
        .new_level         (ray_new_level),
        .new_resident      (ray_new_error == 3'd0),
        .end_valid         (valid_7 && finish_7),
        .end_id            (id_7),
        .write_valid       (write_valid),
        .write_id          (write_id),
        .write_position    (write_position),
        .seen_valid        (update_valid),
        .seen_id           (update_id),
        .retire_valid      (retire_valid),
        .retire_id         (retire_id),
        .hit_read_id       (lookup_id),
        .hit_read_state    (lookup_state),
        .hit_read_resident (lookup_resident),
        .hit_read_slot     (lookup_slot),
        .read_id           (table_id),
        .read_position     (table_position),
        .read_slot         (table_slot),
        .read_level        (table_level),
        .seen_read_id      (id_0),
        .seen_read         (seen_0),
        .traversing        (traversing),
        .busy              (id_busy)
    );

    // issue mux
    assign issue = take || issue_table || issue_return;

    always_comb begin
        if (take) begin
            issue_id = ray_new_id;
            issue_slot = ray_new_slot;
            issue_level = ray_new_level;
            issue_node = 7'd0;
            issue_tlo = ray_new_tmin;
            issue_count = 4'd0;
            issue_base = 3'd0;
            issue_pending = 1'b0;
            issue_child = 2'd0;
            issue_restart_time = 16'd0;
            issue_restart_step = 1'b0;
            issue_overflowed = 1'b0;
            issue_bank = ray_new_slot[1:0];
            issue_row = 8'd252 + {6'd0, ray_new_slot[3:2]};
            issue_cause = ray_new_error;
            issue_reserve = new_reserve;
        end else if (issue_table) begin
            issue_id = table_id;
            issue_slot = table_slot;
            issue_level = table_level;
            {issue_overflowed, issue_row, issue_bank, issue_restart_step, issue_restart_time, issue_child, issue_pending, issue_base, issue_count, issue_tlo, issue_node} = table_position;
            issue_cause = 3'd0;
            issue_reserve = table_reserve;
        end else begin
            issue_id = id_7;
            issue_slot = slot_7;
            issue_level = level_7;
            {issue_overflowed, issue_row, issue_bank, issue_restart_step, issue_restart_time, issue_child, issue_pending, issue_base, issue_count, issue_tlo, issue_node} = next_position;
            issue_cause = 3'd0;
            issue_reserve = next_reserve;
        end
    end

    // pyramid address register
    always_ff @(posedge clk) begin
        if (rst) begin
            bank_rd_valid <= 1'b0;
        end else begin
            bank_rd_valid <= issue && issue_cause == 3'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            bank_rd_bank <= issue_bank;
            bank_rd_row <= issue_row;
        end
    end

    // The ray-state RAM has one port, and every step uses it in its cycle 0.
    // A new ray's word is held here and written in the new ray's own cycle 0,
    // then used from this register in cycle 1 in place of a read.
    always_ff @(posedge clk) begin
        if (take) begin
            hold_state <= ray_new_state[STATE_WIDTH-1:0];
        end
    end

    // cycle 0 registers
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_0 <= 1'b0;
        end else begin
            valid_0 <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            new_0 <= take;
            id_0 <= issue_id;
            slot_0 <= issue_slot;
            level_0 <= issue_level;
            node_0 <= issue_node;
            tlo_0 <= issue_tlo;
            count_0 <= issue_count;
            base_0 <= issue_base;
            pending_0 <= issue_pending;
            child_0 <= issue_child;
            restart_time_0 <= issue_restart_time;
            restart_step_0 <= issue_restart_step;
            overflowed_0 <= issue_overflowed;
            cause_0 <= issue_cause;
            reserve_0 <= issue_reserve;
        end
    end

    // cycle 0: ray state, t-max and queue row
    dpt_sram_ray u_ray_state (
        .clk   (clk),
        .ce    (valid_0),
        .we    (new_0),
        .addr  (id_0),
        .wdata ({{(256 - STATE_WIDTH){1'b0}}, hold_state}),
        .rdata (ray_word)
    );

    dpt_regfile u_tmax (
        .clk   (clk),
        .wen   (update_valid),
        .waddr (update_id),
        .wdata ({48'd0, update_tmax}),
        .wmask ({64{1'b1}}),
        .ren   (valid_0),
        .raddr (id_0),
        .rdata (tmax_word)
    );

    dpt_queue u_queue (
        .clk            (clk),
        .read_valid     (valid_0),
        .read_id        (id_0),
        .read_top       (base_0 + count_0[2:0] - 3'd1),
        .read_bottom    (base_0),
        .top_entry      (top_entry),
        .bottom_entry   (bottom_entry),
        .write_valid    (queue_write),
        .write_id       (id_7),
        .write_position (base_7 + count_7[2:0]),
        .write_count    (pushes_7[1:0]),
        .write_entry    (queue_entry)
    );

    // cycle 1 registers
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= valid_0;
        end
    end

    // A hit written in cycle 0 to the row being read is not in the read
    // data yet, so its value is taken straight from the hit port.
    always_ff @(posedge clk) begin
        if (valid_0) begin
            new_1 <= new_0;
            id_1 <= id_0;
            slot_1 <= slot_0;
            level_1 <= level_0;
            node_1 <= node_0;
            tlo_1 <= tlo_0;
            count_1 <= count_0;
            base_1 <= base_0;
            pending_1 <= pending_0;
            child_1 <= child_0;
            restart_time_1 <= restart_time_0;
            restart_step_1 <= restart_step_0;
            overflowed_1 <= overflowed_0;
            cause_1 <= cause_0;
            reserve_1 <= reserve_0;
            seen_1 <= seen_0;
            forward_1 <= update_valid && update_id == id_0;
            forward_tmax_1 <= update_tmax;
        end
    end

    // cycle 1: ray word and t-max
    assign state_1 = new_1 ? hold_state : ray_word[STATE_WIDTH-1:0];

    always_comb begin
        if (forward_1) begin
            tmax_1 = forward_tmax_1;
        end else if (seen_1) begin
            tmax_1 = tmax_word[15:0];
        end else begin
            tmax_1 = state_1[171:156];
        end
    end

    // Both candidates for the next node, the first child and the top of the
    // queue, get their pyramid address here, to keep the arithmetic out of
    // cycle 7.
    assign depth_1 = depth_of(node_1);
    assign child_node_1 = {node_1[4:0], 2'd0} + 7'd1;
    assign top_node_1 = top_entry[6:0];
    assign top_depth_1 = top_entry[24:23];

    // cycle 2 registers, the clip array's inputs
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_1) begin
            node_2 <= node_1;
            state_2 <= state_1;
            tlo_2 <= tlo_1;
            tmax_2 <= tmax_1;
            if (cause_1 != 3'd0) begin
                mask_2 <= 4'd0;
            end else if (restart_step_1) begin
                mask_2 <= 4'd1 << child_1;
            end else begin
                mask_2 <= 4'hf;
            end
            tag_2 <= {id_1, slot_1, level_1, node_1, depth_1, cause_1, reserve_1, count_1, base_1, pending_1, child_1, restart_time_1, overflowed_1,
                      top_node_1, top_depth_1 == level_1, top_entry[22:7], bottom_entry[6:0], bottom_entry[22:7],
                      row_of(child_node_1, depth_1 + 2'd1, slot_1), bank_of(child_node_1, depth_1 + 2'd1, slot_1),
                      row_of(top_node_1, top_depth_1, slot_1), bank_of(top_node_1, top_depth_1, slot_1)};
        end
    end

    // cycles 2 to 6
    dpt_clip #(
        .CLIP_LANES (CLIP_LANES),
        .TAG_WIDTH  (TAG_WIDTH)
    ) u_clip (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (valid_2),
        .in_node       (node_2),
        .in_word       (bank_rd_word),
        .in_origin_u   (state_2[15:0]),
        .in_origin_v   (state_2[31:16]),
        .in_origin_w   (state_2[47:32]),
        .in_origin_h   (state_2[63:48]),
        .in_rec_u      (state_2[86:64]),
        .in_rec_v      (state_2[109:87]),
        .in_rec_w      (state_2[132:110]),
        .in_rec_h      (state_2[155:133]),
        .in_tlo        (tlo_2),
        .in_tmax       (tmax_2),
        .in_child_mask (mask_2),
        .in_tag        (tag_2),
        .out_valid     (valid_7),
        .out_tag       (tag_7),
        .out_survive   (survive_7),
        .out_entry     (entry_7),
        .out_exit      (exit_7),
        .out_count     (count_found_7),
        .out_order     (order_7),
        .out_first     (first_7)
    );

    assign {id_7, slot_7, level_7, node_7, depth_7, cause_7, reserve_7, count_7, base_7, pending_7, child_7, restart_time_7, overflowed_7,
            top_node_7, top_leaf_parent_7, top_time_7, bottom_node_7, bottom_time_7, child_row_7, child_bank_7, top_row_7, top_bank_7} = tag_7;

    // cycle 7: what the step does
    assign leaf_parent_7 = depth_7 == level_7;
    assign error_7 = cause_7 != 3'd0;
    assign descend_7 = !error_7 && !leaf_parent_7 && count_found_7 != 3'd0;
    assign popping_7 = !error_7 && (leaf_parent_7 || count_found_7 == 3'd0);
    assign pop_7 = popping_7 && count_7 != 4'd0;
    assign restart_7 = popping_7 && count_7 == 4'd0 && pending_7;
    assign finish_7 = error_7 || (popping_7 && count_7 == 4'd0 && !pending_7);
    assign continue_7 = valid_7 && !finish_7;

    assign pushes_7 = count_found_7 - 3'd1;
    assign total_7 = count_7 + {1'b0, pushes_7};
    assign overflow_7 = descend_7 && total_7 > 4'd8;

    // cycle 7: child node numbers
    always_comb begin
        for (int child = 0; child < 4; child++) begin
            child_node_7[child] = {node_7[4:0], 2'd0} + 7'(child + 1);
        end
    end

    assign child_depth_7 = depth_7 + 2'd1;
    assign leaf_base_7 = {node_7[5:0] - first_node(level_7)[5:0], 2'd0};

    // cycle 7: next node
    always_comb begin
        next_count = 4'd0;
        next_base = base_7;
        next_pending = pending_7;
        next_child = child_7;
        next_restart_time = restart_time_7;
        next_overflowed = overflowed_7;
        if (descend_7) begin
            next_node = child_node_7[first_7];
            next_tlo = entry_7[first_7];
            next_bank = child_bank_7 + first_7;
            next_row = child_row_7;
            next_leaf_parent = child_depth_7 == level_7;
            next_count = overflow_7 ? 4'd8 : total_7;
        end else if (pop_7) begin
            next_node = top_node_7;
            next_tlo = top_time_7;
            next_bank = top_bank_7;
            next_row = top_row_7;
            next_leaf_parent = top_leaf_parent_7;
            next_count = count_7 - 4'd1;
        end else begin
            next_node = 7'd0;
            next_tlo = restart_time_7;
            next_bank = slot_7[1:0];
            next_row = 8'd252 + {6'd0, slot_7[3:2]};
            next_leaf_parent = level_7 == 2'd0;
        end
        if (overflow_7) begin
            next_base = base_7 + 3'd1;
            next_pending = 1'b1;
            next_child = bottom_node_7[1:0] - 2'd1;
            next_restart_time = bottom_time_7;
            next_overflowed = 1'b1;
        end else if (restart_7) begin
            next_pending = 1'b0;
        end
    end

    always_comb begin
        if (next_leaf_parent) begin
            next_reserve = 3'd4;
        end else if (next_count == 4'd0 && !next_pending) begin
            next_reserve = 3'd1;
        end else begin
            next_reserve = 3'd0;
        end
    end

    assign next_position = {next_overflowed, next_row, next_bank, restart_7, next_restart_time, next_child, next_pending, next_base, next_count, next_tlo, next_node};

    // cycle 7: queue push, farthest survivor first
    assign queue_write = valid_7 && descend_7 && count_found_7 >= 3'd2;

    always_comb begin
        for (int push = 0; push < 3; push++) begin
            logic [1:0] rank;
            logic [1:0] child;
            rank = 2'(count_found_7 - 3'd1 - 3'(push));
            child = order_7[rank];
            queue_entry[push] = {child_depth_7, entry_7[child], child_node_7[child]};
        end
    end

    // cycle 7: leaf records
    assign alone_7 = error_7 || (finish_7 && !(leaf_parent_7 && count_found_7 != 3'd0));

    always_comb begin
        if (!valid_7) begin
            records_7 = 3'd0;
        end else if (alone_7) begin
            records_7 = 3'd1;
        end else if (leaf_parent_7) begin
            records_7 = count_found_7;
        end else begin
            records_7 = 3'd0;
        end
    end

    assign release_7 = reserve_7 - records_7;

    always_comb begin
        for (int child = 0; child < 4; child++) begin
            record_source[child] = {3'd0, 1'b0, 1'b0, 1'b1, exit_7[child], entry_7[child], leaf_base_7 + 8'(child), slot_7, id_7};
        end
        record_order = order_7;
        if (alone_7) begin
            record_source[0] = {cause_7, error_7, 1'b0, 1'b0, 40'd0, slot_7, id_7};
            record_order[0] = 2'd0;
        end
    end

    dpt_leaf_fifo #(
        .DEPTH (LEAF_DEPTH)
    ) u_leaf_fifo (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .core_run    (core_run),
        .push_count  (records_7),
        .push_order  (record_order),
        .push_end    (finish_7),
        .push_source (record_source),
        .leaf_valid  (leaf_valid),
        .leaf_ready  (leaf_ready),
        .leaf_data   (leaf_data),
        .pop         (leaf_pop),
        .sent_leaf   (sent_leaf)
    );

    // cycle 8: write-back of a ray that did not issue again at once
    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= continue_7 && !issue_return;
        end
    end

    always_ff @(posedge clk) begin
        if (continue_7) begin
            write_id <= id_7;
            write_position <= next_position;
        end
    end

    // hit port
    dpt_hit_return u_hit_return (
        .clk              (clk),
        .rst              (rst),
        .core_run         (core_run),
        .hit_valid        (hit_valid),
        .hit_ready        (hit_ready),
        .hit_data         (hit_data),
        .lookup_id        (lookup_id),
        .lookup_state     (lookup_state),
        .lookup_resident  (lookup_resident),
        .lookup_slot      (lookup_slot),
        .update_valid     (update_valid),
        .update_id        (update_id),
        .update_tmax      (update_tmax),
        .retire_valid     (retire_valid),
        .retire_id        (retire_id),
        .release_valid    (resident_release_valid),
        .release_slot     (resident_release_slot),
        .err_hit_idle     (err_hit_idle),
        .err_retire_early (err_retire_early)
    );

    // counters
    always_ff @(posedge clk) begin
        if (rst) begin
            restarted <= 1'b0;
        end else begin
            restarted <= valid_7 && restart_7;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || counters_clear) begin
            cnt_steps <= 32'd0;
            cnt_loaded_cycles <= 32'd0;
            cnt_loaded_steps <= 32'd0;
            cnt_leaves <= 32'd0;
            cnt_restarts <= 32'd0;
        end else begin
            cnt_steps <= cnt_steps + {31'd0, stepped};
            cnt_loaded_cycles <= cnt_loaded_cycles + {31'd0, loaded};
            cnt_loaded_steps <= cnt_loaded_steps + {31'd0, loaded && stepped};
            cnt_leaves <= cnt_leaves + {31'd0, sent_leaf};
            cnt_restarts <= cnt_restarts + {31'd0, restarted};
        end
    end

    // The stack analysis says that an overflow drops exactly one entry, that
    // the dropped entry is a root child, and that a ray overflows once. rst
    // can start low at power-up, so the checks wait until it has been high
    // once and valid_7 is cleared.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_seen && !rst && valid_7) begin
            if (overflow_7) begin
                assert (total_7 == 4'd9)
                else $error("ray %0d overflow drops %0d entries", id_7, total_7 - 4'd8);
                assert (!pending_7 && !overflowed_7)
                else $error("ray %0d overflows a second time", id_7);
                assert (depth_of(bottom_node_7) == 2'd1)
                else $error("ray %0d drops node %0d, not a root child", id_7, bottom_node_7);
            end
            assert (records_7 <= reserve_7)
            else $error("ray %0d sends %0d records on %0d reserved", id_7, records_7, reserve_7);
        end
    end

endmodule
