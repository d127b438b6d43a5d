// Pipelined reciprocal of a slope, M = ceil(2^30 / x) with x the normalized |D|
//
// A slope enters every cycle and leaves as a 23-bit record {zero, neg, p, M}
// eight cycles later, with its tag. The magnitude and its normalization take
// a stage each, four stages of radix-4 restoring division follow with two
// steps of two quotient bits each, and the last stage rounds the quotient up
// when a remainder is left.
module dpt_reciprocal #(
    parameter int TAG_WIDTH = 4
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 in_valid,
    input  logic signed [17:0]   in_slope,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic [22:0]          out_record
);

    localparam int STAGES = 5;
    localparam int STAGE_STEPS = 2;

    // Quotient and remainder after some division steps
    typedef struct packed {
        logic [15:0] quotient;
        logic [15:0] remainder;
    } division_t;

    // Each step takes two quotient bits. 4R is compared with x, 2x and 3x at
    // once, so a step costs one subtraction in time.
    function automatic division_t divide_steps(input division_t start, input logic [15:0] divisor,
                                               input logic [17:0] divisor_3);
        division_t   result;
        logic [17:0] shifted;
        logic [18:0] less_1;
        logic [18:0] less_2;
        logic [18:0] less_3;
        result = start;
        for (int step = 0; step < STAGE_STEPS; step++) begin
            shifted = {result.remainder, 2'b00};
            less_1 = {1'b0, shifted} - {3'b000, divisor};
            less_2 = {1'b0, shifted} - {2'b00, divisor, 1'b0};
            less_3 = {1'b0, shifted} - {1'b0, divisor_3};
            if (!less_3[18]) begin
                result.remainder = less_3[15:0];
                result.quotient = {result.quotient[13:0], 2'd3};
            end else if (!less_2[18]) begin
                result.remainder = less_2[15:0];
                result.quotient = {result.quotient[13:0], 2'd2};
            end else if (!less_1[18]) begin
                result.remainder = less_1[15:0];
                result.quotient = {result.quotient[13:0], 2'd1};
            end else begin
                result.remainder = shifted[15:0];
                result.quotient = {result.quotient[13:0], 2'd0};
            end
        end
        return result;
    endfunction

    logic                 valid_0;
    logic signed [17:0]   slope_0;
    logic [TAG_WIDTH-1:0] tag_0;

    logic                 valid_1;
    logic                 zero_1;
    logic                 negative_1;
    logic [16:0]          magnitude_1;
    logic [TAG_WIDTH-1:0] tag_1;

    logic [4:0]           position;
    logic [15:0]          normalized;

    logic                 stage_valid    [STAGES];
    logic                 stage_zero     [STAGES];
    logic                 stage_negative [STAGES];
    logic [4:0]           stage_position [STAGES];
    logic [15:0]          stage_divisor  [STAGES];
    logic [17:0]          stage_divisor_3 [STAGES];
    division_t            stage_state    [STAGES];
    logic [TAG_WIDTH-1:0] stage_tag      [STAGES];

    division_t            last_state;
    logic [15:0]          mantissa;

    // input register
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_0 <= 1'b0;
        end else begin
            valid_0 <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        slope_0 <= in_slope;
        tag_0 <= in_tag;
    end

    // sign and magnitude
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= valid_0;
        end
    end

    always_ff @(posedge clk) begin
        zero_1 <= slope_0 == 18'sd0;
        negative_1 <= slope_0[17];
        magnitude_1 <= slope_0[17] ? 17'(-slope_0) : 17'(slope_0);
        tag_1 <= tag_0;
    end

    // leading one and normalization
    always_comb begin
        position = 5'd0;
        for (int bit_index = 0; bit_index < 17; bit_index++) begin
            if (magnitude_1[bit_index]) begin
                position = 5'(bit_index);
            end
        end
    end

    assign normalized = position[4] ? 16'h8000 : magnitude_1[15:0] << (4'd15 - position[3:0]);

    // division, four quotient bits a stage
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int stage = 0; stage < STAGES; stage++) begin
                stage_valid[stage] <= 1'b0;
            end
        end else begin
            stage_valid[0] <= valid_1;
            for (int stage = 1; stage < STAGES; stage++) begin
                stage_valid[stage] <= stage_valid[stage - 1];
            end
        end
    end

    // The dividend 2^30 has a single bit, so the division starts from the
    // remainder 2^14 (quotient 0) with all sixteen quotient bits to come.
    always_ff @(posedge clk) begin
        stage_zero[0] <= zero_1;
        stage_negative[0] <= negative_1;
        stage_position[0] <= position;
        stage_divisor[0] <= normalized;
        stage_divisor_3[0] <= {2'b00, normalized} + {1'b0, normalized, 1'b0};
        stage_state[0] <= {16'd0, 16'h4000};
        stage_tag[0] <= tag_1;
        for (int stage = 1; stage < STAGES; stage++) begin
            stage_zero[stage] <= stage_zero[stage - 1];
            stage_negative[stage] <= stage_negative[stage - 1];
            stage_position[stage] <= stage_position[stage - 1];
            stage_divisor[stage] <= stage_divisor[stage - 1];
            stage_divisor_3[stage] <= stage_divisor_3[stage - 1];
            stage_state[stage] <= divide_steps(stage_state[stage - 1], stage_divisor[stage - 1],
                                               stage_divisor_3[stage - 1]);
            stage_tag[stage] <= stage_tag[stage - 1];
        end
    end

    // round up and pack
    assign last_state = stage_state[STAGES - 1];
    assign mantissa = last_state.quotient + {15'd0, last_state.remainder != 16'd0};

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= stage_valid[STAGES - 1];
        end
    end

    always_ff @(posedge clk) begin
        out_tag <= stage_tag[STAGES - 1];
        if (stage_zero[STAGES - 1]) begin
            out_record <= {1'b1, 22'd0};
        end else begin
            out_record <= {1'b0, stage_negative[STAGES - 1], stage_position[STAGES - 1], mantissa};
        end
    end

endmodule
