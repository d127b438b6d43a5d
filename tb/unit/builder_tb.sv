// Builder and bank unit testbench, checked against vectors from the reference model
//
// Phase A streams twelve level-4 triangles back to back and measures the
// build cycles per triangle. Phase B rebuilds slot 0 while a ray checked in
// the start cycle is resident, slot 3 with a failing triangle that a second
// one replaces while both wait for a ray, and slot 1 twice in a row. Phase C mixes
// failing and good streams with gaps in the stream and bank reads that
// fill the write buffers.
// At the end the slot states, generations, error events and every word of
// the ready slots are compared with the model. Every bank write is also
// checked to land in a slot that is not ready.
`timescale 1ns / 1ps

module builder_tb;

    localparam int MAX_BEATS = 4096;
    localparam int MAX_WORDS = 1024;
    localparam logic [1:0] READY = 2'd2;
    localparam logic [1:0] BUILDING = 2'd1;

    logic clk = 1'b0;
    logic rst = 1'b1;

    logic              disp_tvalid;
    logic              disp_tready;
    logic [127:0]      disp_tdata;
    logic              disp_tlast;
    logic              slot_check_valid;
    logic [3:0]        slot_check_slot;
    logic              slot_check_gen;
    logic [1:0]        slot_check_result;
    logic              slot_check_stale;
    logic [1:0]        slot_check_level;
    logic              ray_held;
    logic              resident_release_valid;
    logic [3:0]        resident_release_slot;
    logic [3:0]        write_valid;
    logic [3:0][1:0]   write_bank;
    logic [3:0][7:0]   write_row;
    logic [3:0][87:0]  write_data;
    logic [3:0]        write_slot;
    logic [3:0]        write_done;
    logic [11:0]       slot_pending;
    logic [23:0]       slot_state;
    logic [11:0]       slot_gen;
    logic              builder_busy;
    logic [31:0]       cnt_build_cycles;
    logic [31:0]       cnt_build_triangles;
    logic              err_beat_slot;
    logic              err_beat_level;
    logic              err_beat_order;
    logic              err_beat_short;
    logic              err_beat_long;
    logic              bank_rd_valid;
    logic [1:0]        bank_rd_bank;
    logic [7:0]        bank_rd_row;
    logic [127:0]      bank_rd_word;

    logic [131:0] beats [MAX_BEATS];
    logic [139:0] words [MAX_WORDS];
    logic [31:0]  summary [9];
    int           errors = 0;
    int           cycle = 0;
    logic [4:0]   errors_seen = 5'd0;
    bit           random_reads = 1'b0;
    bit           checking = 1'b0;
    bit           watch_slot_3 = 1'b0;
    int           gap_percent = 0;

    dpt_builder dut (
        .clk                    (clk),
        .rst                    (rst),
        .core_run               (1'b1),
        .disp_enable            (1'b1),
        .disp_tvalid            (disp_tvalid),
        .disp_tready            (disp_tready),
        .disp_tdata             (disp_tdata),
        .disp_tlast             (disp_tlast),
        .slot_check_valid       (slot_check_valid),
        .slot_check_slot        (slot_check_slot),
        .slot_check_gen         (slot_check_gen),
        .slot_check_result      (slot_check_result),
        .slot_check_stale       (slot_check_stale),
        .slot_check_level       (slot_check_level),
        .ray_held               (ray_held),
        .resident_release_valid (resident_release_valid),
        .resident_release_slot  (resident_release_slot),
        .write_valid            (write_valid),
        .write_bank             (write_bank),
        .write_row              (write_row),
        .write_data             (write_data),
        .write_slot             (write_slot),
        .write_done             (write_done),
        .slot_pending           (slot_pending),
        .slot_state             (slot_state),
        .slot_gen               (slot_gen),
        .builder_busy           (builder_busy),
        .counters_clear         (1'b0),
        .cnt_build_cycles       (cnt_build_cycles),
        .cnt_build_triangles    (cnt_build_triangles),
        .err_beat_slot          (err_beat_slot),
        .err_beat_level         (err_beat_level),
        .err_beat_order         (err_beat_order),
        .err_beat_short         (err_beat_short),
        .err_beat_long          (err_beat_long)
    );

    dpt_banks banks (
        .clk           (clk),
        .rst           (rst),
        .bank_rd_valid (bank_rd_valid),
        .bank_rd_bank  (bank_rd_bank),
        .bank_rd_row   (bank_rd_row),
        .bank_rd_word  (bank_rd_word),
        .write_valid   (write_valid),
        .write_bank    (write_bank),
        .write_row     (write_row),
        .write_data    (write_data),
        .write_slot    (write_slot),
        .write_done    (write_done),
        .slot_pending  (slot_pending)
    );

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        errors_seen <= errors_seen | {err_beat_long, err_beat_short, err_beat_order, err_beat_level, err_beat_slot};
    end

    // slot of a bank row, as the bank mapping places it
    function automatic int slot_of(input int bank, input int row);
        if (row >= 252) begin
            return 4 * (row - 252) + bank;
        end
        return row / 21;
    endfunction

    // A ray for slot 0 is checked in the cycle after the first beat of
    // phase B is accepted, which is the slot's start cycle.
    bit         start_check_armed = 1'b0;
    bit         start_check_now = 1'b0;
    bit         start_check_done = 1'b0;
    logic [1:0] start_check_result;

    always @(posedge clk) begin
        if (start_check_now) begin
            start_check_result <= slot_check_result;
            start_check_done <= 1'b1;
            start_check_now <= 1'b0;
            slot_check_valid <= 1'b0;
        end else if (start_check_armed && disp_tvalid && disp_tready) begin
            start_check_armed <= 1'b0;
            start_check_now <= 1'b1;
            slot_check_valid <= 1'b1;
            slot_check_slot <= 4'd0;
            slot_check_gen <= 1'b0;
        end
    end

    // A failure of a triangle that a newer one has replaced leaves the slot
    always @(posedge clk) begin
        if (watch_slot_3 && slot_state[7:6] == 2'd3) begin
            $error("slot 3 failed although its failing triangle was replaced");
            errors++;
        end
    end

    // no word of a ready slot is overwritten
    always @(posedge clk) begin
        if (!rst) begin
            for (int bank = 0; bank < 4; bank++) begin
                if (banks.bank_ce[bank] && banks.bank_we[bank]) begin
                    int slot;
                    slot = slot_of(bank, int'(banks.bank_addr[bank]));
                    if (slot > 11 || slot_state[2 * slot +: 2] == READY) begin
                        $error("bank %0d row %0d written while slot %0d is ready", bank, banks.bank_addr[bank], slot);
                        errors++;
                    end
                end
            end
        end
    end

    // Random reads take the bank from the buffers. Every other window of 64
    // cycles reads one bank on every cycle, which fills its write buffer.
    always @(posedge clk) begin
        if (random_reads) begin
            if (cycle % 128 < 64) begin
                bank_rd_valid <= 1'b1;
                bank_rd_bank <= 2'((cycle / 128) % 4);
            end else begin
                bank_rd_valid <= ($urandom_range(99) < 60);
                bank_rd_bank <= 2'($urandom_range(3));
            end
            bank_rd_row <= 8'($urandom_range(255));
        end
    end

    // A read sampled at one edge has its word in the register two edges later
    int read_index;
    int compared = 0;
    logic [1:0] read_pending = 2'b00;
    int         pending_index [2];

    always @(posedge clk) begin
        if (read_pending[1] && !random_reads) begin
            if (bank_rd_word !== words[pending_index[1]][127:0]) begin
                if (errors < 20) begin
                    $error("bank %0d row %0d holds %h, expected %h", words[pending_index[1]][137:136],
                           words[pending_index[1]][135:128], bank_rd_word, words[pending_index[1]][127:0]);
                end
                errors++;
            end
            compared <= compared + 1;
        end
        read_pending <= {read_pending[0], bank_rd_valid && !random_reads && !rst && checking};
        pending_index[1] <= pending_index[0];
        pending_index[0] <= read_index;
    end

    task automatic play(input int first, input int last);
        for (int number = first; number < last; number++) begin
            while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
                disp_tvalid <= 1'b0;
                @(posedge clk);
            end
            disp_tvalid <= 1'b1;
            disp_tdata <= beats[number][127:0];
            disp_tlast <= beats[number][128];
            do begin
                @(posedge clk);
            end while (!disp_tready);
        end
        disp_tvalid <= 1'b0;
        disp_tlast <= 1'b0;
    endtask

    task automatic wait_idle();
        int quiet;
        quiet = 0;
        while (quiet < 8) begin
            @(posedge clk);
            quiet = builder_busy ? 0 : quiet + 1;
        end
    endtask

    task automatic check_slot(input int slot, input logic [1:0] state, input logic gen, input string what);
        if (slot_state[2 * slot +: 2] !== state || slot_gen[slot] !== gen) begin
            $error("%s: slot %0d in state %0d generation %0d, expected %0d and %0d", what, slot,
                   slot_state[2 * slot +: 2], slot_gen[slot], state, gen);
            errors++;
        end
    endtask

    // slot check as the intake makes it, one cycle
    task automatic slot_check(input int slot, input logic gen, input logic count, output logic [1:0] result,
                              output logic stale);
        slot_check_valid <= count;
        slot_check_slot <= 4'(slot);
        slot_check_gen <= gen;
        @(negedge clk);
        result = slot_check_result;
        stale = slot_check_stale;
        @(posedge clk);
        slot_check_valid <= 1'b0;
    endtask

    task automatic release_ray(input int slot);
        resident_release_valid <= 1'b1;
        resident_release_slot <= 4'(slot);
        @(posedge clk);
        resident_release_valid <= 1'b0;
    endtask

    initial begin
        string folder;
        int    beat_count;
        int    word_count;
        int    start_cycle;
        int    stall_cycles;
        logic [1:0] result;
        logic       stale;
        real        per_triangle;

        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "tests/cases/front";
        end
        $readmemh({folder, "/builder_beats.hex"}, beats);
        $readmemh({folder, "/builder_words.hex"}, words);
        $readmemh({folder, "/builder_summary.hex"}, summary);
        beat_count = int'(summary[2]);
        word_count = int'(summary[3]);

        disp_tvalid = 1'b0;
        disp_tdata = '0;
        disp_tlast = 1'b0;
        slot_check_valid = 1'b0;
        slot_check_slot = 4'd0;
        slot_check_gen = 1'b0;
        ray_held = 1'b0;
        resident_release_valid = 1'b0;
        resident_release_slot = 4'd0;
        bank_rd_valid = 1'b0;
        bank_rd_bank = 2'd0;
        bank_rd_row = 8'd0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        // A: throughput
        start_cycle = cycle;
        play(0, int'(summary[0]));
        wait_idle();
        per_triangle = real'(cnt_build_cycles) / real'(cnt_build_triangles);
        $display("FIGURE build_cycles %0d", cnt_build_cycles);
        $display("FIGURE build_triangles %0d", cnt_build_triangles);
        $display("phase A: %0d cycles in all, %0.2f build cycles per triangle", cycle - start_cycle, per_triangle);
        if (cnt_build_triangles != 12 || per_triangle > 65.0) begin
            $error("phase A built %0d triangles at %0.2f cycles each", cnt_build_triangles, per_triangle);
            errors++;
        end
        for (int slot = 0; slot < 12; slot++) begin
            check_slot(slot, READY, 1'b0, "phase A");
        end

        // B: a ray checked in the start cycle of slot 0 wins and holds the
        // rebuild. Slot 3 has a resident ray, and its failing rebuild is
        // replaced by a second one while it waits.
        slot_check(3, 1'b0, 1'b1, result, stale);
        ray_held <= 1'b1;
        slot_check_slot <= 4'd0;
        watch_slot_3 = 1'b1;
        start_check_armed = 1'b1;
        fork
            play(int'(summary[0]), int'(summary[1]));
            begin
                wait (start_check_done);
                if (start_check_result !== 2'd0) begin
                    $error("ray in the start cycle of slot 0 gets %0d, not accepted", start_check_result);
                    errors++;
                end
                ray_held <= 1'b0;
                repeat (40) @(posedge clk);
                check_slot(0, BUILDING, 1'b1, "rebuild held");
                stall_cycles = 0;
                repeat (20) begin
                    @(posedge clk);
                    stall_cycles += int'(!disp_tready);
                end
                if (stall_cycles != 20) begin
                    $error("stream taken while slot 0 waits for its ray");
                    errors++;
                end
                slot_check(0, 1'b1, 1'b1, result, stale);
                if (result !== 2'd1) begin
                    $error("ray for the generation being built gets %0d, not wait", result);
                    errors++;
                end
                slot_check(0, 1'b0, 1'b1, result, stale);
                if (result !== 2'd2 || !stale) begin
                    $error("ray for the old generation gets %0d stale %0b", result, stale);
                    errors++;
                end
                release_ray(0);
                repeat (30) @(posedge clk);
                check_slot(3, BUILDING, 1'b0, "second rebuild of slot 3 started");
                release_ray(3);
            end
        join
        wait_idle();
        watch_slot_3 = 1'b0;
        check_slot(0, READY, 1'b1, "phase B");
        check_slot(1, READY, 1'b0, "phase B");
        check_slot(3, READY, 1'b0, "phase B");

        // C: failing streams, gaps and reads
        random_reads = 1'b1;
        gap_percent = 20;
        play(int'(summary[1]), beat_count);
        random_reads = 1'b0;
        @(posedge clk);
        bank_rd_valid <= 1'b0;
        wait_idle();

        if (slot_state !== summary[4][23:0] || slot_gen !== summary[5][11:0]) begin
            $error("slot states %h generations %h, expected %h and %h", slot_state, slot_gen, summary[4][23:0],
                   summary[5][11:0]);
            errors++;
        end
        if (errors_seen !== summary[6][4:0]) begin
            $error("beat errors %b, expected %b", errors_seen, summary[6][4:0]);
            errors++;
        end
        if (cnt_build_triangles !== summary[7]) begin
            $error("%0d triangles built, expected %0d", cnt_build_triangles, summary[7]);
            errors++;
        end

        // every word of the ready slots
        checking = 1'b1;
        for (int number = 0; number < word_count; number++) begin
            bank_rd_valid <= 1'b1;
            bank_rd_bank <= words[number][137:136];
            bank_rd_row <= words[number][135:128];
            read_index <= number;
            @(posedge clk);
        end
        bank_rd_valid <= 1'b0;
        repeat (4) @(posedge clk);
        if (compared != word_count) begin
            $error("%0d words compared, expected %0d", compared, word_count);
            errors++;
        end

        $display("builder_tb: %0d beats, %0d words compared", beat_count, word_count);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
