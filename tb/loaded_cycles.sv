// Loaded-cycle rule judged on every cycle, bound into dpt_scheduler for make loaded-cycles
module dpt_loaded_cycles #(
    parameter int LANES = 2,
    parameter int CLIP_LANES = 4
) (
    input logic        clk,
    input logic        rst,
    input logic [63:0] traversing,
    input logic [63:0] blocked,
    input logic        take,
    input logic        issue_table,
    input logic        issue_return,
    input logic        loaded
);

    localparam int LOADED_RAYS = 9;

    longint cycles = 0;
    longint loaded_cycles = 0;
    longint after_idle = 0;
    longint after_issue = 0;
    longint mismatches = 0;
    longint unknown = 0;

    logic reset_seen = 1'b0;
    logic judged = 1'b0;
    logic expected = 1'b0;
    logic able_last = 1'b0;
    logic issued_last = 1'b0;
    logic able;
    logic issued;

    initial begin
        if (LANES != CLIP_LANES)
            $error("LOADED rule set for %0d lanes, scheduler built with %0d", LANES, CLIP_LANES);
    end

    // The scheduler shows a cycle's verdict on loaded in the cycle after it,
    // so each cycle compares the verdict drawn in the one before.
    always @(posedge clk) begin
        if (rst === 1'b1) begin
            reset_seen = 1'b1;
            judged = 1'b0;
            able_last = 1'b0;
            issued_last = 1'b0;
        end else if (reset_seen) begin
            cycles++;
            if ($isunknown({rst, traversing, blocked, take, issue_table, issue_return, loaded})) begin
                unknown++;
                $error("LOADED unknown scheduler signals in cycle %0d", cycles);
            end

            if (judged) begin
                if (loaded !== expected) begin
                    mismatches++;
                    $error("LOADED mismatch at %0t: loaded %b for the cycle before, rule gives %b", $time, loaded,
                           expected);
                end
                if (expected)
                    loaded_cycles++;
            end

            // At two lanes the cycle after an issue cannot issue, so a stepless
            // loaded cycle there is left out when the issuing cycle was unloaded.
            able = $countones(traversing & ~blocked) >= LOADED_RAYS;
            issued = take || issue_table || issue_return;
            expected = able && (issued || !(LANES == 2 && issued_last && !able_last));
            if (able && !issued && !able_last) begin
                if (issued_last)
                    after_issue++;
                else
                    after_idle++;
            end

            able_last = able;
            issued_last = issued;
            judged = 1'b1;
        end
    end

    final begin
        $display("LOADED lanes %0d cycles %0d loaded %0d", LANES, cycles, loaded_cycles);
        $display("LOADED stepless after an idle unloaded cycle %0d", after_idle);
        $display("LOADED stepless after an unloaded issue %0d", after_issue);
        if (LANES == CLIP_LANES && cycles > 0 && mismatches == 0 && unknown == 0)
            $display("LOADED PASS");
        else
            $display("LOADED FAIL (%0d mismatches, %0d unknown)", mismatches, unknown);
    end

endmodule

bind dpt_scheduler dpt_loaded_cycles #(
    .LANES      (`LOADED_CYCLES_LANES),
    .CLIP_LANES (CLIP_LANES)
) u_loaded_cycles (
    .clk          (clk),
    .rst          (rst),
    .traversing   (traversing),
    .blocked      (blocked),
    .take         (take),
    .issue_table  (issue_table),
    .issue_return (issue_return),
    .loaded       (loaded)
);
