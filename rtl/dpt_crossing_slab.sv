// Height slab of one child
//
// Two multipliers form the crossings of the child's minimum and maximum
// height planes. Which plane gives the entry depends only on the sign of
// the height slope, so each product is made with the matching mantissa
// (M - 1 rounds down, M with 2^S - 1 added rounds up) chosen one cycle
// earlier. The results leave as one entry and one exit bound.
module dpt_crossing_slab (
    input  logic        clk,
    input  logic        load_4,
    input  logic        load_5,
    input  logic        slope_zero,
    input  logic        slope_negative,
    input  logic [15:0] mantissa_min,
    input  logic [15:0] mantissa_max,
    input  logic [14:0] min_magnitude,
    input  logic        min_negative,
    input  logic        min_zero,
    input  logic [14:0] max_magnitude,
    input  logic        max_negative,
    input  logic        max_zero,
    input  logic [20:0] round_min_4,
    input  logic [20:0] round_max_4,
    input  logic [4:0]  exponent_4,
    output logic [15:0] entry,
    output logic [15:0] exit,
    output logic        empty
);

    logic        min_positive;
    logic        min_forward;
    logic        min_backward;
    logic        max_forward;
    logic        max_backward;

    logic [23:0] min_product_low_4;
    logic [22:0] min_product_high_4;
    logic [23:0] max_product_low_4;
    logic [22:0] max_product_high_4;
    logic        entry_from_min_4;
    logic        entry_from_max_4;
    logic        exit_from_min_4;
    logic        exit_from_max_4;
    logic        empty_4;

    logic [15:0] min_time;
    logic [15:0] max_time;

    // crossing signs
    assign min_positive = !min_zero && !min_negative;
    assign min_forward = !min_zero && (min_negative == slope_negative);
    assign min_backward = !min_zero && (min_negative != slope_negative);
    assign max_forward = !max_zero && (max_negative == slope_negative);
    assign max_backward = !max_zero && (max_negative != slope_negative);

    // products
    dpt_mul u_min_mul (
        .clk          (clk),
        .load         (load_4),
        .magnitude    (min_magnitude),
        .mantissa     (mantissa_min),
        .product_low  (min_product_low_4),
        .product_high (min_product_high_4)
    );

    dpt_mul u_max_mul (
        .clk          (clk),
        .load         (load_4),
        .magnitude    (max_magnitude),
        .mantissa     (mantissa_max),
        .product_low  (max_product_low_4),
        .product_high (max_product_high_4)
    );

    // roles
    // Rising rays enter at the minimum plane and leave at the maximum plane,
    // falling rays the other way round.
    always_ff @(posedge clk) begin
        if (load_4) begin
            entry_from_min_4 <= !slope_zero && !slope_negative && min_forward;
            entry_from_max_4 <= !slope_zero && slope_negative && max_forward;
            exit_from_min_4 <= !slope_zero && slope_negative;
            exit_from_max_4 <= !slope_zero && !slope_negative;
            if (slope_zero) begin
                empty_4 <= min_positive || max_negative;
            end else begin
                empty_4 <= slope_negative ? min_backward : max_backward;
            end
        end
    end

    // final additions and scaling
    dpt_crossing_round u_min_round (
        .product_low  (min_product_low_4),
        .product_high (min_product_high_4),
        .negate       (1'b0),
        .addend       ({11'd0, round_min_4}),
        .exponent     (exponent_4),
        .time_value   (min_time)
    );

    dpt_crossing_round u_max_round (
        .product_low  (max_product_low_4),
        .product_high (max_product_high_4),
        .negate       (1'b0),
        .addend       ({11'd0, round_max_4}),
        .exponent     (exponent_4),
        .time_value   (max_time)
    );

    // bounds
    always_ff @(posedge clk) begin
        if (load_5) begin
            if (entry_from_min_4) begin
                entry <= min_time;
            end else if (entry_from_max_4) begin
                entry <= max_time;
            end else begin
                entry <= 16'd0;
            end
            if (exit_from_min_4) begin
                exit <= min_time;
            end else if (exit_from_max_4) begin
                exit <= max_time;
            end else begin
                exit <= 16'hffff;
            end
            empty <= empty_4;
        end
    end

endmodule
