// Entry, exit and empty flag of one child
module dpt_clip_interval (
    input  logic            clk,
    input  logic            load,
    input  logic [4:0][15:0] lower,
    input  logic [4:0][15:0] upper,
    input  logic            empty,
    output logic [15:0]     entry,
    output logic [15:0]     exit,
    output logic            dead
);

    logic [15:0] lower_01;
    logic [15:0] lower_23;
    logic [15:0] lower_0123;
    logic [15:0] upper_01;
    logic [15:0] upper_23;
    logic [15:0] upper_0123;

    // largest entry bound
    assign lower_01 = (lower[0] > lower[1]) ? lower[0] : lower[1];
    assign lower_23 = (lower[2] > lower[3]) ? lower[2] : lower[3];
    assign lower_0123 = (lower_01 > lower_23) ? lower_01 : lower_23;

    // smallest exit bound
    assign upper_01 = (upper[0] < upper[1]) ? upper[0] : upper[1];
    assign upper_23 = (upper[2] < upper[3]) ? upper[2] : upper[3];
    assign upper_0123 = (upper_01 < upper_23) ? upper_01 : upper_23;

    always_ff @(posedge clk) begin
        if (load) begin
            entry <= (lower_0123 > lower[4]) ? lower_0123 : lower[4];
            exit <= (upper_0123 < upper[4]) ? upper_0123 : upper[4];
            dead <= empty;
        end
    end

endmodule
