// Loaded cycles without a step, made directly at the step scheduler's ports
`timescale 1ns / 1ps

module loaded_cycles_tb;

    parameter int CLIP_LANES = 2;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic [63:0] traversing = '0;
    logic        new_valid = 1'b0;
    logic [5:0]  new_id = '0;
    logic        return_valid = 1'b0;
    logic        new_ready;
    logic        take;
    logic        issue_table;
    logic        issue_return;
    logic [5:0]  table_id;
    logic [2:0]  table_reserve;
    logic        loaded;
    logic        stepped;

    int checks = 0;
    int errors = 0;

    always #5 clk = !clk;

    // Every step reserves nothing, so no ray ever waits for credit.
    dpt_scheduler #(
        .CLIP_LANES (CLIP_LANES)
    ) u_scheduler (
        .clk             (clk),
        .rst             (rst),
        .traversing      (traversing),
        .new_valid       (new_valid),
        .new_id          (new_id),
        .new_reserve     (3'd0),
        .new_ready       (new_ready),
        .return_valid    (return_valid),
        .return_id       (6'd0),
        .return_continue (1'b1),
        .return_reserve  (3'd0),
        .return_release  (3'd0),
        .leaf_pop        (1'b0),
        .take            (take),
        .issue_table     (issue_table),
        .issue_return    (issue_return),
        .table_id        (table_id),
        .table_reserve   (table_reserve),
        .loaded          (loaded),
        .stepped         (stepped)
    );

    function automatic logic issued();
        return take || issue_table || issue_return;
    endfunction

    task automatic check(input logic condition, input string message);
        checks++;
        if (condition !== 1'b1) begin
            errors++;
            $error("CASES %s", message);
        end
    endtask

    // Inputs change just after the clock edge and are judged at the falling edge.
    task automatic next_cycle();
        @(posedge clk);
        #1;
    endtask

    // The scheduler asserts that four lanes issue whenever nine rays are able,
    // which only the clip array's fixed depth guarantees on the chip. Here the
    // steps stay in the loop for as long as a case needs, so at four lanes
    // ray 0 comes back and issues again in each such cycle that takes no ray.
    task automatic feed();
        return_valid = CLIP_LANES == 4 && $countones(traversing) >= 9 && !(new_valid && new_ready);
    endtask

    task automatic idle(input int count);
        repeat (count) begin
            next_cycle();
            feed();
        end
    endtask

    // Hands a ray over at the intake, which takes it and issues its first
    // step in this cycle. The ray table marks it traversing from the next.
    task automatic hand_over(input int ray, input logic shown);
        new_valid = 1'b1;
        new_id = 6'(ray);
        feed();
        @(negedge clk);
        check(take, $sformatf("ray %0d not taken", ray));
        next_cycle();
        new_valid = 1'b0;
        traversing[ray] = shown;
        feed();
    endtask

    task automatic expect_cycle(input string name, input int able, input logic step);
        @(negedge clk);
        check(u_scheduler.able_count == 7'(able),
              $sformatf("%s: %0d rays able, %0d intended", name, u_scheduler.able_count, able));
        check(issued() == step, $sformatf("%s: step %b, %b intended", name, issued(), step));
    endtask

    task automatic expect_loaded(input string name, input logic value);
        @(negedge clk);
        check(loaded == value, $sformatf("%s: loaded %b, %b expected", name, loaded, value));
        $display("CASES %s: loaded %b", name, loaded);
    endtask

    initial begin
        repeat (3) @(posedge clk);
        #1;
        rst = 1'b0;
        feed();

        // rays 0 to 7 in the loop, ray 8 too but not yet traversing
        for (int ray = 0; ray < 9; ray++) begin
            hand_over(ray, ray < 8);
            idle(1);
        end
        idle(3);

        // A ninth ray becomes able after a cycle without a step, and no step
        // issues, because every ray is in the loop. The cycle is loaded. Ray 8
        // was handed over with the others and is marked traversing only now,
        // which the ray table never does, because no other input adds an able
        // ray without a step in this cycle or the one before.
        expect_cycle("idle, cycle before", 8, 1'b0);
        next_cycle();
        traversing[8] = 1'b1;
        feed();
        expect_cycle("idle, ninth ray able", 9, CLIP_LANES == 4);
        next_cycle();
        traversing[8] = 1'b0;
        feed();
        expect_loaded("ninth ray able after an idle unloaded cycle", 1'b1);
        idle(3);

        // The ninth ray comes from the intake, so the cycle before issues
        // while unloaded. At two lanes the ninth ray's cycle cannot issue and
        // is left out.
        new_valid = 1'b1;
        new_id = 6'd9;
        feed();
        expect_cycle("unloaded issue, cycle before", 8, 1'b1);
        next_cycle();
        new_valid = 1'b0;
        traversing[9] = 1'b1;
        feed();
        expect_cycle("unloaded issue, ninth ray able", 9, CLIP_LANES == 4);
        next_cycle();
        feed();
        expect_loaded("ninth ray able after an unloaded issue", CLIP_LANES == 4);
        idle(3);

        // The same with nine rays able already, so the issuing cycle is
        // loaded and the stepless cycle after it counts.
        new_valid = 1'b1;
        new_id = 6'd10;
        feed();
        expect_cycle("loaded issue, cycle before", 9, 1'b1);
        next_cycle();
        new_valid = 1'b0;
        traversing[10] = 1'b1;
        feed();
        expect_cycle("loaded issue, tenth ray able", 10, CLIP_LANES == 4);
        next_cycle();
        feed();
        expect_loaded("tenth ray able after a loaded issue", 1'b1);

        next_cycle();
        traversing = '0;
        feed();
        idle(3);

        $display("CASES lanes %0d checks %0d errors %0d", CLIP_LANES, checks, errors);
        if (errors == 0 && checks > 0)
            $display("CASES PASS");
        else
            $display("CASES FAIL");
        $finish;
    end

endmodule
