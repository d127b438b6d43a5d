// Unsigned 15 x 16 multiply, partial products registered
//
// The multiplier is split by the low eight and high seven bits of the first
// operand, and both partial products are registered. The final addition is
// left to the next cycle, where it merges with the rounding term, so that
// neither cycle carries a full 16-bit multiply.
module dpt_mul (
    input  logic        clk,
    input  logic        load,
    input  logic [14:0] magnitude,
    input  logic [15:0] mantissa,
    output logic [23:0] product_low,
    output logic [22:0] product_high
);

    logic [23:0] partial_low;
    logic [22:0] partial_high;

    assign partial_low = {16'd0, magnitude[7:0]} * {8'd0, mantissa};
    assign partial_high = {16'd0, magnitude[14:8]} * {7'd0, mantissa};

    always_ff @(posedge clk) begin
        if (load) begin
            product_low <= partial_low;
            product_high <= partial_high;
        end
    end

endmodule
