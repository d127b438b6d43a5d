// Midline and edge crossings of one barycentric axis
//
// One multiplier forms the midline product. The midline crossing is rounded
// both ways, because the corner child and the centre child use it with
// opposite constraints. The edge product is the midline product plus or
// minus M << (12 - depth), so the edge needs no multiplier of its own. The
// results leave as entry and exit bounds with neutral values (0 and 0xFFFF)
// where a bound does not apply.
module dpt_crossing_axis (
    input  logic        clk,
    input  logic        load_4,
    input  logic        load_5,
    input  logic        upright,
    input  logic [1:0]  depth,
    input  logic        slope_zero,
    input  logic        slope_negative,
    input  logic [4:0]  exponent,
    input  logic [15:0] mantissa,
    input  logic [14:0] midline_magnitude,
    input  logic        midline_negative,
    input  logic        midline_zero,
    input  logic [14:0] edge_magnitude,
    input  logic        edge_negative,
    input  logic        edge_zero,
    output logic [15:0] midline_entry,
    output logic [15:0] midline_exit,
    output logic        corner_entry,
    output logic        corner_empty,
    output logic        centre_empty,
    output logic [15:0] edge_entry,
    output logic [15:0] edge_exit,
    output logic        edge_empty
);

    logic        entry_role;
    logic        midline_positive;
    logic        midline_forward;
    logic        midline_backward;
    logic        edge_positive;
    logic        edge_forward;
    logic        edge_backward;
    logic        negate;
    logic        shift_subtract;
    logic [31:0] round_up;
    logic [31:0] half_product;
    logic [31:0] edge_round;
    logic [31:0] edge_addend;

    logic [23:0] product_low_4;
    logic [22:0] product_high_4;
    logic [15:0] midline_low_addend_4;
    logic [20:0] round_up_4;
    logic [31:0] edge_addend_4;
    logic [4:0]  exponent_4;
    logic        negate_4;
    logic        midline_entry_valid_4;
    logic        midline_exit_valid_4;
    logic        corner_entry_4;
    logic        corner_empty_4;
    logic        centre_empty_4;
    logic        edge_entry_valid_4;
    logic        edge_exit_valid_4;
    logic        edge_empty_4;

    logic [15:0] midline_low;
    logic [15:0] midline_high;
    logic [15:0] edge_time;

    // crossing signs
    // The corner child and the edges share the constraint type (c >= K when
    // upright), so one role bit covers both, and the centre takes the other.
    assign entry_role = upright ^ slope_negative;
    assign midline_positive = !midline_zero && !midline_negative;
    assign midline_forward = !midline_zero && (midline_negative == slope_negative);
    assign midline_backward = !midline_zero && (midline_negative != slope_negative);
    assign edge_positive = !edge_zero && !edge_negative;
    assign edge_forward = !edge_zero && (edge_negative == slope_negative);
    assign edge_backward = !edge_zero && (edge_negative != slope_negative);

    // midline product
    dpt_mul u_mul (
        .clk          (clk),
        .load         (load_4),
        .magnitude    (midline_magnitude),
        .mantissa     (mantissa),
        .product_low  (product_low_4),
        .product_high (product_high_4)
    );

    // rounding terms
    always_comb begin
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            round_up[bit_index] = bit_index < int'(exponent) + 5;
        end
    end
    assign half_product = {4'd0, mantissa, 12'd0} >> depth;

    // edge product from the midline product
    // |delta_edge| * M is +-P_mid -+ (M << (12 - depth)), with the signs set
    // by the two deltas and the orientation. A negated product enters the
    // sum as its complement, so its two missing ones are added here.
    assign negate = edge_negative ^ midline_negative;
    assign shift_subtract = edge_negative ^ upright;
    assign edge_round = entry_role ? -{17'd0, edge_magnitude} : round_up;
    assign edge_addend = (shift_subtract ? -half_product : half_product) + edge_round + (negate ? 32'd2 : 32'd0);

    always_ff @(posedge clk) begin
        if (load_4) begin
            midline_low_addend_4 <= -{1'b0, midline_magnitude};
            round_up_4 <= round_up[20:0];
            edge_addend_4 <= edge_addend;
            exponent_4 <= exponent;
            negate_4 <= negate;
            midline_entry_valid_4 <= !slope_zero && midline_forward;
            midline_exit_valid_4 <= !slope_zero;
            corner_entry_4 <= !slope_zero && entry_role;
            edge_entry_valid_4 <= !slope_zero && entry_role && edge_forward;
            edge_exit_valid_4 <= !slope_zero && !entry_role;
            if (slope_zero) begin
                corner_empty_4 <= upright ? midline_positive : midline_negative;
                centre_empty_4 <= upright ? midline_negative : midline_positive;
                edge_empty_4 <= upright ? edge_positive : edge_negative;
            end else begin
                corner_empty_4 <= !entry_role && midline_backward;
                centre_empty_4 <= entry_role && midline_backward;
                edge_empty_4 <= !entry_role && edge_backward;
            end
        end
    end

    // final additions and scaling
    dpt_crossing_round u_midline_low (
        .product_low  (product_low_4),
        .product_high (product_high_4),
        .negate       (1'b0),
        .addend       ({{16{midline_low_addend_4[15]}}, midline_low_addend_4}),
        .exponent     (exponent_4),
        .time_value   (midline_low)
    );

    dpt_crossing_round u_midline_high (
        .product_low  (product_low_4),
        .product_high (product_high_4),
        .negate       (1'b0),
        .addend       ({11'd0, round_up_4}),
        .exponent     (exponent_4),
        .time_value   (midline_high)
    );

    dpt_crossing_round u_edge (
        .product_low  (product_low_4),
        .product_high (product_high_4),
        .negate       (negate_4),
        .addend       (edge_addend_4),
        .exponent     (exponent_4),
        .time_value   (edge_time)
    );

    // bounds
    always_ff @(posedge clk) begin
        if (load_5) begin
            midline_entry <= midline_entry_valid_4 ? midline_low : 16'd0;
            midline_exit <= midline_exit_valid_4 ? midline_high : 16'hffff;
            corner_entry <= corner_entry_4;
            corner_empty <= corner_empty_4;
            centre_empty <= centre_empty_4;
            edge_entry <= edge_entry_valid_4 ? edge_time : 16'd0;
            edge_exit <= edge_exit_valid_4 ? edge_time : 16'hffff;
            edge_empty <= edge_empty_4;
        end
    end

endmodule
