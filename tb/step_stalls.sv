// Cycles with nine rays traversing and no step issued, by cause, bound into dpt_engine for make step-stalls
module dpt_step_stalls #(
    parameter int CLIP_LANES = 4,
    parameter int LEAF_DEPTH = 32
) (
    input logic        clk,
    input logic        rst,
    input logic [63:0] traversing,
    input logic [6:0]  able_count,
    input logic        take,
    input logic        issue_table,
    input logic        issue_return,
    input logic [15:0] occupancy
);

    localparam int LOADED_RAYS = 9;

    // More records than this in the FIFO means that the link, not the
    // reserves of the steps in flight, is what holds the credit.
    localparam int LINK_RECORDS = 8;

    longint cycles = 0;
    longint crowded = 0;
    longint idle = 0;
    longint leaf_link = 0;
    longint in_flight = 0;
    longint able_idle = 0;
    longint unknown = 0;

    logic [2:0] issued;

    assign issued = {take, issue_table, issue_return};

    // core cycles out of reset
    always @(posedge clk) begin
        if (rst === 1'b0) begin
            cycles++;
            if ($countones(traversing) >= LOADED_RAYS && (|issued) !== 1'b1) begin
                idle++;
                if (issued !== 3'b000 || $isunknown({able_count, occupancy}))
                    unknown++;
                else if (able_count >= 7'(LOADED_RAYS))
                    able_idle++;
                else if (occupancy > 16'(LINK_RECORDS))
                    leaf_link++;
                else
                    in_flight++;
            end
            if ($countones(traversing) >= LOADED_RAYS)
                crowded++;
        end
    end

    final begin
        $display("STALLS lanes %0d depth %0d cycles %0d traversing %0d no_step %0d", CLIP_LANES, LEAF_DEPTH, cycles,
                 crowded, idle);
        $display("STALLS cause leaf_link %0d", leaf_link);
        $display("STALLS cause in_flight %0d", in_flight);
        $display("STALLS cause able %0d", able_idle);
        $display("STALLS cause unknown %0d", unknown);
    end

endmodule

bind dpt_engine dpt_step_stalls #(
    .CLIP_LANES (CLIP_LANES),
    .LEAF_DEPTH (LEAF_DEPTH)
) u_step_stalls (
    .clk          (clk),
    .rst          (rst),
    .traversing   (traversing),
    .able_count   (u_scheduler.able_count),
    .take         (take),
    .issue_table  (issue_table),
    .issue_return (issue_return),
    .occupancy    (16'(u_leaf_fifo.occupancy))
);
