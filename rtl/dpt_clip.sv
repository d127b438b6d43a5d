// Clip array with sort and select
//
// We take a node step in loop cycle 2 and register its result at the end of
// cycle 6. Cycle 2 forms the crossing deltas, cycles 3 and 4 turn them into
// crossing times rounded outward, cycle 5 intersects each child's bounds
// with [t_lo, t_max], and cycle 6 ranks the survivors. With CLIP_LANES = 2
// the height slabs of children 2 and 3 follow those of children 0 and 1 one
// cycle behind, so the result comes one cycle later. Register names end in
// the cycle in which they hold their value.
module dpt_clip #(
    parameter int CLIP_LANES = 4,
    parameter int TAG_WIDTH  = 8
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 in_valid,
    input  logic [6:0]           in_node,
    input  logic [127:0]         in_word,
    input  logic signed [15:0]   in_origin_u,
    input  logic signed [15:0]   in_origin_v,
    input  logic signed [15:0]   in_origin_w,
    input  logic signed [15:0]   in_origin_h,
    input  logic [22:0]          in_rec_u,
    input  logic [22:0]          in_rec_v,
    input  logic [22:0]          in_rec_w,
    input  logic [22:0]          in_rec_h,
    input  logic [15:0]          in_tlo,
    input  logic [15:0]          in_tmax,
    input  logic [3:0]           in_child_mask,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic [3:0]           out_survive,
    output logic [3:0][15:0]     out_entry,
    output logic [3:0][15:0]     out_exit,
    output logic [2:0]           out_count,
    output logic [3:0][1:0]      out_order,
    output logic [1:0]           out_first
);

    if (CLIP_LANES != 4 && CLIP_LANES != 2) begin : lane_check
        $error("CLIP_LANES must be 4 or 2");
    end

    // delta = K - origin as {negative, zero, magnitude}
    // Both differences are formed and the sign picks one, which is shorter
    // than negating the difference after the fact.
    function automatic logic [16:0] crossing_operand(input logic [13:0] position, input logic [15:0] origin);
        logic [16:0] forward;
        logic [14:0] backward;
        logic [14:0] magnitude;
        forward = {3'd0, position} - {origin[15], origin};
        backward = origin[14:0] - {1'b0, position};
        magnitude = forward[16] ? backward : forward[14:0];
        return {forward[16], forward == 17'd0, magnitude};
    endfunction

    logic        upright;
    logic [4:0]  bound [3];
    logic [1:0]  depth;
    logic [4:0]  half;
    logic [4:0]  midline [3];
    logic [15:0] origin [3];
    logic [22:0] reciprocal [3];
    logic [16:0] midline_operand [3];
    logic [16:0] edge_operand [3];
    logic [16:0] min_operand [4];
    logic [16:0] max_operand [4];
    logic [15:0] mantissa_h_less;

    logic                 valid_3;
    logic                 valid_4;
    logic                 lane_valid_3;
    logic                 lane_valid_4;
    logic                 lane_valid_5;
    logic                 second_3;
    logic                 second_4;
    logic                 second_5;
    logic                 sort_valid_6;
    logic                 last_pass_5;

    logic                 upright_3;
    logic [1:0]           depth_3;
    logic                 slope_zero_3 [3];
    logic                 slope_negative_3 [3];
    logic [4:0]           exponent_3 [3];
    logic [15:0]          mantissa_3 [3];
    logic [16:0]          midline_operand_3 [3];
    logic [16:0]          edge_operand_3 [3];
    logic                 slope_zero_h_3;
    logic                 slope_negative_h_3;
    logic [4:0]           exponent_h_3;
    logic [15:0]          mantissa_min_3;
    logic [15:0]          mantissa_max_3;
    logic [15:0]          t_low_3;
    logic [15:0]          t_max_3;
    logic [3:0]           mask_3;
    logic [TAG_WIDTH-1:0] tag_3;
    logic [16:0]          lane_min_3 [CLIP_LANES];
    logic [16:0]          lane_max_3 [CLIP_LANES];

    logic [20:0]          round_h;
    logic [4:0]           exponent_h_4;
    logic [20:0]          round_min_4;
    logic [20:0]          round_max_4;
    logic [15:0]          t_low_4;
    logic [15:0]          t_max_4;
    logic [3:0]           mask_4;
    logic [TAG_WIDTH-1:0] tag_4;

    logic [15:0]          t_low_5;
    logic [15:0]          t_max_5;
    logic [3:0]           mask_5;
    logic [TAG_WIDTH-1:0] tag_5;
    logic [15:0]          midline_entry_5 [3];
    logic [15:0]          midline_exit_5 [3];
    logic                 corner_entry_5 [3];
    logic                 corner_empty_5 [3];
    logic                 centre_empty_5 [3];
    logic [15:0]          edge_entry_5 [3];
    logic [15:0]          edge_exit_5 [3];
    logic                 edge_empty_5 [3];
    logic [15:0]          slab_entry_5 [CLIP_LANES];
    logic [15:0]          slab_exit_5 [CLIP_LANES];
    logic                 slab_empty_5 [CLIP_LANES];

    logic [15:0]          corner_lower [3];
    logic [15:0]          corner_upper [3];
    logic [15:0]          centre_lower [3];
    logic [15:0]          centre_upper [3];
    logic [3:0]           child_load;

    logic [TAG_WIDTH-1:0] tag_6;
    logic [3:0][15:0]     entry_6;
    logic [3:0][15:0]     exit_6;
    logic [3:0]           dead_6;

    logic [3:0]           survive;
    logic [2:0]           count;
    logic [3:0][1:0]      order;

    // cycle 2 node geometry
    dpt_geometry u_geometry (
        .node    (in_node),
        .upright (upright),
        .bound_u (bound[0]),
        .bound_v (bound[1]),
        .bound_w (bound[2]),
        .depth   (depth)
    );

    assign half = 5'd8 >> depth;
    assign origin[0] = in_origin_u;
    assign origin[1] = in_origin_v;
    assign origin[2] = in_origin_w;
    assign reciprocal[0] = in_rec_u;
    assign reciprocal[1] = in_rec_v;
    assign reciprocal[2] = in_rec_w;

    // cycle 2 crossing operands
    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            midline[axis] = upright ? bound[axis] + half : bound[axis] - half;
            midline_operand[axis] = crossing_operand({midline[axis], 9'd0}, origin[axis]);
            edge_operand[axis] = crossing_operand({bound[axis], 9'd0}, origin[axis]);
        end
        for (int child = 0; child < 4; child++) begin
            min_operand[child] = crossing_operand({1'b0, in_word[32 * child +: 11], 2'd0}, in_origin_h);
            max_operand[child] = crossing_operand({1'b0, in_word[32 * child + 16 +: 11], 2'd0}, in_origin_h);
        end
    end

    // The slab products of a rising ray take M - 1 at the minimum plane
    // (rounding down) and M at the maximum plane, and a falling ray the
    // reverse, so the choice is made here, ahead of the multipliers.
    assign mantissa_h_less = in_rec_h[15:0] - 16'd1;

    // step valid
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            second_3 <= 1'b0;
            second_4 <= 1'b0;
            second_5 <= 1'b0;
            lane_valid_4 <= 1'b0;
            lane_valid_5 <= 1'b0;
            sort_valid_6 <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_3 <= in_valid;
            valid_4 <= valid_3;
            second_3 <= (CLIP_LANES == 2) && valid_3;
            second_4 <= second_3;
            second_5 <= second_4;
            lane_valid_4 <= lane_valid_3;
            lane_valid_5 <= lane_valid_4;
            sort_valid_6 <= lane_valid_5 && last_pass_5;
            out_valid <= sort_valid_6;
        end
    end

    assign lane_valid_3 = valid_3 || second_3;
    assign last_pass_5 = (CLIP_LANES == 4) || second_5;

    // Two lanes take a step only every other cycle, so the second pair of
    // children always finds the lanes free. rst is itself a register of the
    // reset pipeline and can start low, so the check waits until rst has
    // been high once and the step registers are cleared. reset_seen serves
    // only the check. Nothing reads it, so synthesis removes it, and its
    // start value holds only in simulation.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_seen && !rst && CLIP_LANES == 2) begin
            assert (!(in_valid && valid_3))
            else $error("clip array given a step during a second pass");
        end
    end

    // cycle 2 registers
    always_ff @(posedge clk) begin
        if (in_valid) begin
            upright_3 <= upright;
            depth_3 <= depth;
            for (int axis = 0; axis < 3; axis++) begin
                slope_zero_3[axis] <= reciprocal[axis][22];
                slope_negative_3[axis] <= reciprocal[axis][21];
                exponent_3[axis] <= reciprocal[axis][20:16];
                mantissa_3[axis] <= reciprocal[axis][15:0];
                midline_operand_3[axis] <= midline_operand[axis];
                edge_operand_3[axis] <= edge_operand[axis];
            end
            slope_zero_h_3 <= in_rec_h[22];
            slope_negative_h_3 <= in_rec_h[21];
            exponent_h_3 <= in_rec_h[20:16];
            mantissa_min_3 <= in_rec_h[21] ? in_rec_h[15:0] : mantissa_h_less;
            mantissa_max_3 <= in_rec_h[21] ? mantissa_h_less : in_rec_h[15:0];
            t_low_3 <= in_tlo;
            t_max_3 <= in_tmax;
            mask_3 <= in_child_mask;
            tag_3 <= in_tag;
        end
    end

    // cycle 2 registers of the slab lanes
    if (CLIP_LANES == 4) begin : four_lanes
        always_ff @(posedge clk) begin
            if (in_valid) begin
                for (int lane = 0; lane < 4; lane++) begin
                    lane_min_3[lane] <= min_operand[lane];
                    lane_max_3[lane] <= max_operand[lane];
                end
            end
        end
    end else begin : two_lanes
        logic [16:0] held_min [2];
        logic [16:0] held_max [2];

        // children 2 and 3 wait one cycle for the lanes
        always_ff @(posedge clk) begin
            if (in_valid) begin
                for (int lane = 0; lane < 2; lane++) begin
                    lane_min_3[lane] <= min_operand[lane];
                    lane_max_3[lane] <= max_operand[lane];
                    held_min[lane] <= min_operand[lane + 2];
                    held_max[lane] <= max_operand[lane + 2];
                end
            end else if (valid_3) begin
                for (int lane = 0; lane < 2; lane++) begin
                    lane_min_3[lane] <= held_min[lane];
                    lane_max_3[lane] <= held_max[lane];
                end
            end
        end
    end

    // cycle 3 height rounding terms
    always_comb begin
        for (int bit_index = 0; bit_index < 21; bit_index++) begin
            round_h[bit_index] = bit_index < int'(exponent_h_3) + 5;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_3) begin
            exponent_h_4 <= exponent_h_3;
            round_min_4 <= slope_negative_h_3 ? round_h : 21'd0;
            round_max_4 <= slope_negative_h_3 ? 21'd0 : round_h;
            t_low_4 <= t_low_3;
            t_max_4 <= t_max_3;
            mask_4 <= mask_3;
            tag_4 <= tag_3;
        end
    end

    // cycles 3 and 4 midline and edge crossings
    for (genvar axis = 0; axis < 3; axis++) begin : axis_crossing
        dpt_crossing_axis u_axis (
            .clk               (clk),
            .load_4            (valid_3),
            .load_5            (valid_4),
            .upright           (upright_3),
            .depth             (depth_3),
            .slope_zero        (slope_zero_3[axis]),
            .slope_negative    (slope_negative_3[axis]),
            .exponent          (exponent_3[axis]),
            .mantissa          (mantissa_3[axis]),
            .midline_magnitude (midline_operand_3[axis][14:0]),
            .midline_negative  (midline_operand_3[axis][16]),
            .midline_zero      (midline_operand_3[axis][15]),
            .edge_magnitude    (edge_operand_3[axis][14:0]),
            .edge_negative     (edge_operand_3[axis][16]),
            .edge_zero         (edge_operand_3[axis][15]),
            .midline_entry     (midline_entry_5[axis]),
            .midline_exit      (midline_exit_5[axis]),
            .corner_entry      (corner_entry_5[axis]),
            .corner_empty      (corner_empty_5[axis]),
            .centre_empty      (centre_empty_5[axis]),
            .edge_entry        (edge_entry_5[axis]),
            .edge_exit         (edge_exit_5[axis]),
            .edge_empty        (edge_empty_5[axis])
        );
    end

    // cycles 3 and 4 height slabs
    for (genvar lane = 0; lane < CLIP_LANES; lane++) begin : slab_crossing
        dpt_crossing_slab u_slab (
            .clk            (clk),
            .load_4         (lane_valid_3),
            .load_5         (lane_valid_4),
            .slope_zero     (slope_zero_h_3),
            .slope_negative (slope_negative_h_3),
            .mantissa_min   (mantissa_min_3),
            .mantissa_max   (mantissa_max_3),
            .min_magnitude  (lane_min_3[lane][14:0]),
            .min_negative   (lane_min_3[lane][16]),
            .min_zero       (lane_min_3[lane][15]),
            .max_magnitude  (lane_max_3[lane][14:0]),
            .max_negative   (lane_max_3[lane][16]),
            .max_zero       (lane_max_3[lane][15]),
            .round_min_4    (round_min_4),
            .round_max_4    (round_max_4),
            .exponent_4     (exponent_h_4),
            .entry          (slab_entry_5[lane]),
            .exit           (slab_exit_5[lane]),
            .empty          (slab_empty_5[lane])
        );
    end

    always_ff @(posedge clk) begin
        if (valid_4) begin
            t_low_5 <= t_low_4;
            t_max_5 <= t_max_4;
            mask_5 <= mask_4;
            tag_5 <= tag_4;
        end
    end

    // cycle 5 midline bounds of the corner and centre children
    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            corner_lower[axis] = corner_entry_5[axis] ? midline_entry_5[axis] : 16'd0;
            corner_upper[axis] = corner_entry_5[axis] ? 16'hffff : midline_exit_5[axis];
            centre_lower[axis] = corner_entry_5[axis] ? 16'd0 : midline_entry_5[axis];
            centre_upper[axis] = corner_entry_5[axis] ? midline_exit_5[axis] : 16'hffff;
        end
    end

    assign child_load[0] = lane_valid_5 && !second_5;
    assign child_load[1] = lane_valid_5 && !second_5;
    assign child_load[2] = lane_valid_5 && last_pass_5;
    assign child_load[3] = lane_valid_5 && last_pass_5;

    // cycle 5 child intervals
    dpt_clip_interval u_child_0 (
        .clk   (clk),
        .load  (child_load[0]),
        .lower ({t_low_5, corner_lower[0], edge_entry_5[1], edge_entry_5[2], slab_entry_5[0]}),
        .upper ({t_max_5, corner_upper[0], edge_exit_5[1], edge_exit_5[2], slab_exit_5[0]}),
        .empty (!mask_5[0] || corner_empty_5[0] || edge_empty_5[1] || edge_empty_5[2] || slab_empty_5[0]),
        .entry (entry_6[0]),
        .exit  (exit_6[0]),
        .dead  (dead_6[0])
    );

    dpt_clip_interval u_child_1 (
        .clk   (clk),
        .load  (child_load[1]),
        .lower ({t_low_5, corner_lower[1], edge_entry_5[0], edge_entry_5[2], slab_entry_5[1]}),
        .upper ({t_max_5, corner_upper[1], edge_exit_5[0], edge_exit_5[2], slab_exit_5[1]}),
        .empty (!mask_5[1] || corner_empty_5[1] || edge_empty_5[0] || edge_empty_5[2] || slab_empty_5[1]),
        .entry (entry_6[1]),
        .exit  (exit_6[1]),
        .dead  (dead_6[1])
    );

    dpt_clip_interval u_child_2 (
        .clk   (clk),
        .load  (child_load[2]),
        .lower ({t_low_5, corner_lower[2], edge_entry_5[0], edge_entry_5[1], slab_entry_5[2 % CLIP_LANES]}),
        .upper ({t_max_5, corner_upper[2], edge_exit_5[0], edge_exit_5[1], slab_exit_5[2 % CLIP_LANES]}),
        .empty (!mask_5[2] || corner_empty_5[2] || edge_empty_5[0] || edge_empty_5[1] || slab_empty_5[2 % CLIP_LANES]),
        .entry (entry_6[2]),
        .exit  (exit_6[2]),
        .dead  (dead_6[2])
    );

    dpt_clip_interval u_child_3 (
        .clk   (clk),
        .load  (child_load[3]),
        .lower ({t_low_5, centre_lower[0], centre_lower[1], centre_lower[2], slab_entry_5[3 % CLIP_LANES]}),
        .upper ({t_max_5, centre_upper[0], centre_upper[1], centre_upper[2], slab_exit_5[3 % CLIP_LANES]}),
        .empty (!mask_5[3] || centre_empty_5[0] || centre_empty_5[1] || centre_empty_5[2] || slab_empty_5[3 % CLIP_LANES]),
        .entry (entry_6[3]),
        .exit  (exit_6[3]),
        .dead  (dead_6[3])
    );

    always_ff @(posedge clk) begin
        if (lane_valid_5 && last_pass_5) begin
            tag_6 <= tag_5;
        end
    end

    // cycle 6 survivors in order
    dpt_sort4 u_sort (
        .entry   (entry_6),
        .exit    (exit_6),
        .dead    (dead_6),
        .survive (survive),
        .count   (count),
        .order   (order)
    );

    always_ff @(posedge clk) begin
        if (sort_valid_6) begin
            out_tag <= tag_6;
            out_survive <= survive;
            out_entry <= entry_6;
            out_exit <= exit_6;
            out_count <= count;
            out_order <= order;
            out_first <= order[0];
        end
    end

endmodule
