// Two-bit loadable counter with scan ports, for the equivalence check's own test
module counter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       scan_in,
    output logic       scan_out,
    input  logic       load,
    input  logic [1:0] data,
    output logic [1:0] count
);

    assign scan_out = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else if (load) begin
            count <= data;
        end else begin
            count <= count + 2'd1;
        end
    end

endmodule
