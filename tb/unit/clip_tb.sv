// Clip array unit testbench on vectors from the reference model
`timescale 1ns / 1ps

module clip_tb #(
    parameter int CLIP_LANES = 4
);

    localparam int FIELDS = 28;
    localparam int MAX_STEPS = 16384;
    localparam int LATENCY = (CLIP_LANES == 4) ? 5 : 6;
    localparam int SPACING = 4 / CLIP_LANES;

    // field positions in a vector line
    localparam int NODE = 0;
    localparam int WORD = 1;
    localparam int ORIGIN = 2;
    localparam int RECIPROCAL = 6;
    localparam int TLO = 10;
    localparam int TMAX = 11;
    localparam int MASK = 12;
    localparam int DEFINED = 13;
    localparam int SURVIVE = 14;
    localparam int COUNT = 15;
    localparam int ENTRY = 16;
    localparam int EXIT = 20;
    localparam int ORDER = 24;

    logic clk = 1'b0;
    logic rst = 1'b1;

    logic               in_valid;
    logic [6:0]         in_node;
    logic [127:0]       in_word;
    logic signed [15:0] in_origin [4];
    logic [22:0]        in_rec [4];
    logic [15:0]        in_tlo;
    logic [15:0]        in_tmax;
    logic [3:0]         in_child_mask;
    logic [15:0]        in_tag;
    logic               out_valid;
    logic [15:0]        out_tag;
    logic [3:0]         out_survive;
    logic [3:0][15:0]   out_entry;
    logic [3:0][15:0]   out_exit;
    logic [2:0]         out_count;
    logic [3:0][1:0]    out_order;
    logic [1:0]         out_first;

    logic [127:0] vectors [1 + FIELDS * MAX_STEPS];
    int           issue_cycle [MAX_STEPS];
    int           steps = 0;
    int           issued = 0;
    int           wait_cycles = 0;
    int           cycle = 0;
    int           received = 0;
    int           failed = 0;
    int           passed = 0;
    int           idle_percent = 0;
    string        path;

    always #0.4715 clk = !clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == 4) begin
            rst <= 1'b0;
        end
        if (in_valid) begin
            issue_cycle[int'(in_tag)] <= cycle;
        end
    end

    dpt_clip #(
        .CLIP_LANES (CLIP_LANES),
        .TAG_WIDTH  (16)
    ) u_dut (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (in_valid),
        .in_node       (in_node),
        .in_word       (in_word),
        .in_origin_u   (in_origin[0]),
        .in_origin_v   (in_origin[1]),
        .in_origin_w   (in_origin[2]),
        .in_origin_h   (in_origin[3]),
        .in_rec_u      (in_rec[0]),
        .in_rec_v      (in_rec[1]),
        .in_rec_w      (in_rec[2]),
        .in_rec_h      (in_rec[3]),
        .in_tlo        (in_tlo),
        .in_tmax       (in_tmax),
        .in_child_mask (in_child_mask),
        .in_tag        (in_tag),
        .out_valid     (out_valid),
        .out_tag       (out_tag),
        .out_survive   (out_survive),
        .out_entry     (out_entry),
        .out_exit      (out_exit),
        .out_count     (out_count),
        .out_order     (out_order),
        .out_first     (out_first)
    );

    function automatic logic [127:0] field(int step, int index);
        return vectors[1 + FIELDS * step + index];
    endfunction

    task automatic mismatch(int step, string what, logic [15:0] got, logic [15:0] want);
        failed++;
        if (failed <= 20) begin
            $display("step %0d (line %0d): %s is %h, model %h", step, step + 3, what, got, want);
        end
    endtask

    // results
    // Entry and exit are compared for survivors and for children without a
    // constraint that holds nowhere. The model leaves such a constraint out
    // of the exit, the RTL does not, and the engine reads neither.
    always @(posedge clk) begin
        if (out_valid) begin
            int step;
            int errors_before;
            logic [3:0] defined;
            logic [3:0] survive;
            int count;
            step = int'(out_tag);
            errors_before = failed;
            defined = field(step, DEFINED)[3:0];
            survive = field(step, SURVIVE)[3:0];
            count = int'(field(step, COUNT));
            if (step != received) begin
                mismatch(step, "tag", out_tag, 16'(received));
            end else if (cycle - issue_cycle[step] != LATENCY) begin
                mismatch(step, "latency", 16'(cycle - issue_cycle[step]), 16'(LATENCY));
            end
            if (out_survive != survive) begin
                mismatch(step, "survive", {12'd0, out_survive}, {12'd0, survive});
            end
            if (int'(out_count) != count) begin
                mismatch(step, "count", {13'd0, out_count}, 16'(count));
            end
            for (int child = 0; child < 4; child++) begin
                if (defined[child] || survive[child]) begin
                    if (out_entry[child] != field(step, ENTRY + child)[15:0]) begin
                        mismatch(step, $sformatf("entry %0d", child), out_entry[child], field(step, ENTRY + child)[15:0]);
                    end
                    if (out_exit[child] != field(step, EXIT + child)[15:0]) begin
                        mismatch(step, $sformatf("exit %0d", child), out_exit[child], field(step, EXIT + child)[15:0]);
                    end
                end
            end
            for (int position = 0; position < count; position++) begin
                if (out_order[position] != field(step, ORDER + position)[1:0]) begin
                    mismatch(step, $sformatf("order %0d", position), {14'd0, out_order[position]}, field(step, ORDER + position)[15:0]);
                end
            end
            if (count > 0 && out_first != field(step, ORDER)[1:0]) begin
                mismatch(step, "first", {14'd0, out_first}, field(step, ORDER)[15:0]);
            end
            if (failed == errors_before) begin
                passed++;
            end
            received <= received + 1;
        end
    end

    // stimulus, at most one step every 4 / CLIP_LANES cycles
    always @(posedge clk) begin
        if (rst || issued == steps) begin
            in_valid <= 1'b0;
        end else if (wait_cycles > 0) begin
            in_valid <= 1'b0;
            wait_cycles <= wait_cycles - 1;
        end else begin
            int idle;
            idle = 0;
            while (idle < 8 && $urandom_range(99) < idle_percent) begin
                idle++;
            end
            in_valid <= 1'b1;
            in_node <= field(issued, NODE)[6:0];
            in_word <= field(issued, WORD);
            for (int axis = 0; axis < 4; axis++) begin
                in_origin[axis] <= field(issued, ORIGIN + axis)[15:0];
                in_rec[axis] <= field(issued, RECIPROCAL + axis)[22:0];
            end
            in_tlo <= field(issued, TLO)[15:0];
            in_tmax <= field(issued, TMAX)[15:0];
            in_child_mask <= field(issued, MASK)[3:0];
            in_tag <= 16'(issued);
            issued <= issued + 1;
            wait_cycles <= SPACING - 1 + idle;
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors=FILE");
        end
        void'($value$plusargs("idle=%d", idle_percent));
        $readmemh(path, vectors);
        steps = int'(vectors[0]);
        if (steps == 0 || steps > MAX_STEPS) begin
            $fatal(1, "%s holds %0d steps", path, steps);
        end

        wait (issued == steps);
        repeat (LATENCY + 4) @(posedge clk);

        if (received != steps) begin
            $display("%0d results for %0d steps", received, steps);
            failed++;
        end
        $display("%0d steps from %s at %0d lanes", steps, path, CLIP_LANES);
        $display("clip: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "clip array mismatches");
        end
        $finish;
    end

endmodule
