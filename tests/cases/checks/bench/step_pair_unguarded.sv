// Stand-in whose check trusts its registered reset from the first edge
module step_pair (
    input  logic clk,
    input  logic rst_n,
    input  logic start,
    output logic busy
);

    logic       reset_1;
    logic       rst;
    logic [7:0] steps;

    always_ff @(posedge clk) begin
        reset_1 <= !rst_n;
        rst <= reset_1;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            steps <= 8'd0;
        end else begin
            steps <= {7'd0, start};
        end
    end

    assign busy = steps[0];

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (steps <= 8'd1)
            else $error("step count %0d", steps);
        end
    end

endmodule
