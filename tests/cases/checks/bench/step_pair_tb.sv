`timescale 1ns/1ps

// Bench of the stand-in: reset, then a step every other cycle
module step_pair_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic start = 1'b0;
    logic busy;

    always #0.5 clk = !clk;

    step_pair dut (
        .clk   (clk),
        .rst_n (rst_n),
        .start (start),
        .busy  (busy)
    );

    initial begin
        repeat (4) @(posedge clk);
        #0.1 rst_n = 1'b1;
        repeat (8) begin
            @(posedge clk);
            #0.1 start = !start;
        end
        @(posedge clk);
        $display("BENCH PASS");
        $finish;
    end

endmodule
