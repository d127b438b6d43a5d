// Crossing time from registered partial products, rounded and saturated
//
// The two partial products, optionally negated, are added to a rounding
// term in one carry-save sum. The caller's term sets the rounding: minus the
// delta magnitude rounds down (entries), 2^S - 1 rounds up (exits). The sum
// is then shifted right by S = exponent + 5 and saturated to 0xFFFF.
module dpt_crossing_round (
    input  logic [23:0] product_low,
    input  logic [22:0] product_high,
    input  logic        negate,
    input  logic [31:0] addend,
    input  logic [4:0]  exponent,
    output logic [15:0] time_value
);

    logic [31:0] term_low;
    logic [31:0] term_high;
    logic [31:0] sum;
    logic [31:0] scaled;

    // A negated product is its complement here. The caller adds the two
    // missing ones through the addend.
    assign term_low = {8'd0, product_low} ^ {32{negate}};
    assign term_high = {1'b0, product_high, 8'd0} ^ {32{negate}};
    assign sum = term_low + term_high + addend;

    assign scaled = sum >> (exponent + 5'd5);
    assign time_value = (|scaled[31:16]) ? 16'hffff : scaled[15:0];

endmodule
