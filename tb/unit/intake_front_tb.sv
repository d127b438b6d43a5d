// Intake unit testbench with the slot table, checked against vectors from the reference model
//
// The slot table is set up from the vector folder, with slot 5 building until
// a ray has waited for it for a while. A small engine stand-in takes rays at
// random, keeps their ids busy for a random time and returns the resident
// count of good rays. Every hand-off is compared with the model's outcome,
// and for good rays with its ray-state word, in the order the rays were sent.
`timescale 1ns / 1ps

module intake_front_tb;

    localparam int MAX_RAYS = 1024;
    localparam logic [1:0] EMPTY = 2'd0;
    localparam logic [1:0] READY = 2'd2;
    localparam logic [1:0] FAILED = 2'd3;

    logic clk = 1'b0;
    logic rst = 1'b1;

    logic         ray_valid;
    logic         ray_ready;
    logic [255:0] ray_data;
    logic [63:0]  id_busy;
    logic         slot_check_valid;
    logic [3:0]   slot_check_slot;
    logic         slot_check_gen;
    logic [1:0]   slot_check_result;
    logic         slot_check_stale;
    logic [1:0]   slot_check_level;
    logic         ray_held;
    logic         ray_new_valid;
    logic         ray_new_ready;
    logic [5:0]   ray_new_id;
    logic [3:0]   ray_new_slot;
    logic [1:0]   ray_new_level;
    logic [15:0]  ray_new_tmin;
    logic [2:0]   ray_new_error;
    logic [255:0] ray_new_state;
    logic [31:0]  cnt_rays;
    logic         err_ray_slot;
    logic         err_ray_empty;
    logic         err_ray_stale;
    logic         err_ray_range;
    logic [6:0]   ids_in_use;

    logic         start_valid;
    logic [3:0]   start_slot;
    logic         start_gen;
    logic [1:0]   start_level;
    logic         fail_valid;
    logic [3:0]   fail_slot;
    logic         ready_valid;
    logic [3:0]   ready_slot;
    logic         release_valid;
    logic [3:0]   release_slot;
    logic [11:0]  count_zero;
    logic [23:0]  slot_state;
    logic [11:0]  slot_gen;

    logic [327:0] rays [MAX_RAYS];
    logic [11:0]  slots [12];
    int           ray_count;
    int           sent = 0;
    int           handed = 0;
    int           errors = 0;
    int           cycle = 0;
    int           cause_seen [5];
    int           cause_expected [5];
    int           last_take = -100;
    int           held_for_slot_5 = 0;
    bit           slot_5_ready = 1'b0;
    bit           sending = 1'b0;

    dpt_intake dut (
        .clk               (clk),
        .rst               (rst),
        .core_run          (1'b1),
        .ray_enable        (1'b1),
        .ray_valid         (ray_valid),
        .ray_ready         (ray_ready),
        .ray_data          (ray_data),
        .id_busy           (id_busy),
        .slot_check_valid  (slot_check_valid),
        .slot_check_slot   (slot_check_slot),
        .slot_check_gen    (slot_check_gen),
        .slot_check_result (slot_check_result),
        .slot_check_stale  (slot_check_stale),
        .slot_check_level  (slot_check_level),
        .ray_held          (ray_held),
        .ray_new_valid     (ray_new_valid),
        .ray_new_ready     (ray_new_ready),
        .ray_new_id        (ray_new_id),
        .ray_new_slot      (ray_new_slot),
        .ray_new_level     (ray_new_level),
        .ray_new_tmin      (ray_new_tmin),
        .ray_new_error     (ray_new_error),
        .ray_new_state     (ray_new_state),
        .counters_clear    (1'b0),
        .cnt_rays          (cnt_rays),
        .err_ray_slot      (err_ray_slot),
        .err_ray_empty     (err_ray_empty),
        .err_ray_stale     (err_ray_stale),
        .err_ray_range     (err_ray_range),
        .ids_in_use        (ids_in_use)
    );

    dpt_slot_table table_0 (
        .clk           (clk),
        .rst           (rst),
        .check_valid   (slot_check_valid),
        .check_slot    (slot_check_slot),
        .check_gen     (slot_check_gen),
        .check_result  (slot_check_result),
        .check_stale   (slot_check_stale),
        .check_level   (slot_check_level),
        .release_valid (release_valid),
        .release_slot  (release_slot),
        .start_valid   (start_valid),
        .start_slot    (start_slot),
        .start_gen     (start_gen),
        .start_level   (start_level),
        .fail_valid    (fail_valid),
        .fail_slot     (fail_slot),
        .ready_valid   (ready_valid),
        .ready_slot    (ready_slot),
        .count_zero    (count_zero),
        .slot_state    (slot_state),
        .slot_gen      (slot_gen)
    );

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // engine stand-in: ids stay busy for a random time after the hand-off
    int          busy_until [64];
    logic [3:0]  busy_slot [64];
    logic        busy_resident [64];
    logic [63:0] retire_now;
    int          retire_id;

    always_comb begin
        retire_now = 64'd0;
        for (int id = 0; id < 64; id++) begin
            retire_now[id] = id_busy[id] && busy_until[id] <= cycle;
        end
        retire_id = -1;
        for (int id = 63; id >= 0; id--) begin
            if (retire_now[id]) begin
                retire_id = id;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            id_busy <= 64'd0;
            ray_new_ready <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            ray_new_ready <= ($urandom_range(99) < 70);
            release_valid <= 1'b0;
            if (retire_id >= 0) begin
                id_busy[retire_id] <= 1'b0;
                release_valid <= busy_resident[retire_id];
                release_slot <= busy_slot[retire_id];
            end
            if (ray_new_valid && ray_new_ready) begin
                if (id_busy[ray_new_id]) begin
                    $error("id %0d handed over while busy", ray_new_id);
                    errors++;
                end
                id_busy[ray_new_id] <= 1'b1;
                busy_until[ray_new_id] <= cycle + 1 + $urandom_range(60);
                busy_slot[ray_new_id] <= ray_new_slot;
                busy_resident[ray_new_id] <= ray_new_error == 3'd0;
            end
        end
    end

    // hand-offs against the model
    always @(posedge clk) begin
        if (!rst && ray_new_valid && ray_new_ready) begin
            logic [327:0] want;
            logic [2:0]   cause;
            want = rays[handed];
            cause = want[322:320];
            if (ray_new_id !== want[5:0] || ray_new_slot !== want[9:6] || ray_new_error !== cause) begin
                $error("ray %0d: id %0d slot %0d cause %0d, expected %0d, %0d and %0d", handed, ray_new_id,
                       ray_new_slot, ray_new_error, want[5:0], want[9:6], cause);
                errors++;
            end else if (cause == 3'd0) begin
                if (ray_new_state !== {84'd0, want[315:144]} || ray_new_tmin !== want[127:112]
                    || ray_new_level !== want[325:324]) begin
                    $error("ray %0d: state %h tmin %h level %0d, expected %h, %h and %0d", handed,
                           ray_new_state[171:0], ray_new_tmin, ray_new_level, want[315:144], want[127:112],
                           want[325:324]);
                    errors++;
                end
            end
            cause_expected[cause]++;
            handed++;
        end
    end

    // events, spacing and the slot being built
    always @(posedge clk) begin
        if (!rst) begin
            if (err_ray_slot) cause_seen[1]++;
            if (err_ray_empty) cause_seen[2]++;
            if (err_ray_stale) cause_seen[3]++;
            if (err_ray_range) cause_seen[4]++;
            if (dut.take) begin
                if (cycle - last_take < 4) begin
                    $error("rays taken %0d cycles apart", cycle - last_take);
                    errors++;
                end
                last_take <= cycle;
            end
            if (ray_held && slot_check_slot == 4'd5 && !slot_5_ready) begin
                held_for_slot_5 <= held_for_slot_5 + 1;
            end
        end
    end

    // ray source
    always @(posedge clk) begin
        if (rst || !sending) begin
            ray_valid <= 1'b0;
        end else begin
            if (ray_valid && ray_ready) begin
                sent <= sent + 1;
            end
            if ((ray_valid && ray_ready) || !ray_valid) begin
                if (sent + (ray_valid && ray_ready ? 1 : 0) < ray_count && $urandom_range(99) < 80) begin
                    ray_valid <= 1'b1;
                    ray_data <= {112'(cycle), rays[sent + (ray_valid && ray_ready ? 1 : 0)][143:0]};
                end else begin
                    ray_valid <= 1'b0;
                end
            end
        end
    end

    task automatic pulse_start(input int slot, input logic gen, input logic [1:0] level);
        start_valid <= 1'b1;
        start_slot <= 4'(slot);
        start_gen <= gen;
        start_level <= level;
        @(posedge clk);
        start_valid <= 1'b0;
    endtask

    initial begin
        string folder;
        int    stall;

        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "tests/cases/front";
        end
        for (int i = 0; i < MAX_RAYS; i++) begin
            rays[i] = '1;
        end
        $readmemh({folder, "/intake_rays.hex"}, rays);
        $readmemh({folder, "/intake_slots.hex"}, slots);
        ray_count = 0;
        while (ray_count < MAX_RAYS && rays[ray_count] != '1) begin
            ray_count++;
        end
        for (int i = 0; i < 5; i++) begin
            cause_seen[i] = 0;
            cause_expected[i] = 0;
        end

        start_valid = 1'b0;
        fail_valid = 1'b0;
        ready_valid = 1'b0;
        start_slot = 4'd0;
        start_gen = 1'b0;
        start_level = 2'd0;
        fail_slot = 4'd0;
        ready_slot = 4'd0;
        release_slot = 4'd0;
        ray_data = '0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);

        // slot table as the vectors give it
        for (int slot = 0; slot < 12; slot++) begin
            if (slots[slot][11:8] != 4'(EMPTY)) begin
                pulse_start(slot, slots[slot][4], slots[slot][1:0]);
            end
            if (slots[slot][11:8] == 4'(READY)) begin
                ready_valid <= 1'b1;
                ready_slot <= 4'(slot);
                @(posedge clk);
                ready_valid <= 1'b0;
            end else if (slots[slot][11:8] == 4'(FAILED)) begin
                fail_valid <= 1'b1;
                fail_slot <= 4'(slot);
                @(posedge clk);
                fail_valid <= 1'b0;
            end
        end
        @(posedge clk);
        sending = 1'b1;

        // slot 5 turns ready once a ray has waited on it for 50 cycles
        stall = 0;
        while (handed < ray_count && stall < 5000) begin
            @(posedge clk);
            stall++;
            if (!slot_5_ready && held_for_slot_5 >= 50) begin
                ready_valid <= 1'b1;
                ready_slot <= 4'd5;
                slot_5_ready = 1'b1;
                @(posedge clk);
                ready_valid <= 1'b0;
            end
            if (dut.take) begin
                stall = 0;
            end
        end
        while (id_busy != 64'd0) begin
            @(posedge clk);
        end
        repeat (4) @(posedge clk);

        if (handed != ray_count) begin
            $error("%0d rays handed over of %0d", handed, ray_count);
            errors++;
        end
        if (!slot_5_ready) begin
            $error("no ray waited for the slot being built");
            errors++;
        end
        if (cnt_rays != 32'(ray_count)) begin
            $error("ray counter %0d, expected %0d", cnt_rays, ray_count);
            errors++;
        end
        for (int cause = 1; cause < 5; cause++) begin
            if (cause_seen[cause] != cause_expected[cause]) begin
                $error("%0d events of cause %0d, expected %0d", cause_seen[cause], cause, cause_expected[cause]);
                errors++;
            end
        end
        if (count_zero != 12'hFFF || ids_in_use != 7'd0) begin
            $error("resident counts left %b, ids in use %0d", ~count_zero, ids_in_use);
            errors++;
        end

        $display("intake_front_tb: %0d rays, causes %0d %0d %0d %0d %0d", ray_count, cause_expected[0],
                 cause_expected[1], cause_expected[2], cause_expected[3], cause_expected[4]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #500000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
