// Stand-in whose check waits for its registered reset, counting two steps for one after it
module step_pair (
    input  logic clk,
    input  logic rst_n,
    input  logic start,
    output logic busy
);

    logic       reset_1;
    logic       rst;
    logic [7:0] steps;
    logic       reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        reset_1 <= !rst_n;
        rst <= reset_1;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            steps <= 8'd0;
            reset_seen <= 1'b1;
        end else begin
            steps <= {6'd0, start, start};
        end
    end

    assign busy = steps[0];

    always_ff @(posedge clk) begin
        if (reset_seen && !rst) begin
            assert (steps <= 8'd1)
            else $error("step count %0d", steps);
        end
    end

endmodule
