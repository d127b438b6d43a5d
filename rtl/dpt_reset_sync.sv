// Reset synchronizer, asserted at once and released on the second clock edge
module dpt_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic run
);

    logic stage_1;
    logic stage_2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    assign run = stage_2 | test_mode;

endmodule
