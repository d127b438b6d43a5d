// Reciprocal unit testbench
//
// Slopes from the model's vector file (+vectors=FILE) come first, then every
// slope from -65536 to 65536, one a cycle, checked against the record
// computed here with integer division. Every result must come back in order
// with its tag, eight cycles after its slope.
`timescale 1ns / 1ps

module reciprocal_tb;

    localparam int LATENCY = 8;
    localparam int MAX_VECTORS = 4096;
    localparam int FIRST_SWEEP = -65536;
    localparam int LAST_SWEEP = 65536;

    logic clk = 1'b0;
    logic rst = 1'b1;

    logic               in_valid;
    logic signed [17:0] in_slope;
    logic [15:0]        in_tag;
    logic               out_valid;
    logic [15:0]        out_tag;
    logic [22:0]        out_record;

    logic [40:0] vectors [MAX_VECTORS];
    int          vector_count;
    int          total;
    logic [22:0] expected [$];
    int          sent_cycle [$];
    int          cycle = 0;
    int          received = 0;
    int          errors = 0;

    dpt_reciprocal #(.TAG_WIDTH(16)) dut (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (in_valid),
        .in_slope   (in_slope),
        .in_tag     (in_tag),
        .out_valid  (out_valid),
        .out_tag    (out_tag),
        .out_record (out_record)
    );

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // record as the specification defines it
    function automatic logic [22:0] reference(input int slope);
        longint magnitude;
        longint normalized;
        longint mantissa;
        int     position;
        if (slope == 0) begin
            return {1'b1, 22'd0};
        end
        magnitude = (slope < 0) ? -longint'(slope) : longint'(slope);
        position = 0;
        for (int bit_index = 0; bit_index < 17; bit_index++) begin
            if (magnitude[bit_index]) begin
                position = bit_index;
            end
        end
        normalized = (position <= 15) ? (magnitude << (15 - position)) : (magnitude >> 1);
        mantissa = ((64'd1 << 30) + normalized - 1) / normalized;
        return {1'b0, slope < 0, 5'(position), 16'(mantissa)};
    endfunction

    function automatic int slope_of(input int number);
        if (number < vector_count) begin
            return int'(signed'(vectors[number][40:23]));
        end
        return FIRST_SWEEP + number - vector_count;
    endfunction

    // stimulus
    initial begin
        string path;
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "tests/cases/front/reciprocal.hex";
        end
        // all ones marks the end, as no record has every bit set
        for (int i = 0; i < MAX_VECTORS; i++) begin
            vectors[i] = '1;
        end
        $readmemh(path, vectors);
        vector_count = 0;
        while (vector_count < MAX_VECTORS && vectors[vector_count] != '1) begin
            vector_count++;
        end
        if (vector_count == 0) begin
            $fatal(1, "no vectors read from %s", path);
        end
        total = vector_count + LAST_SWEEP - FIRST_SWEEP + 1;

        // The model's records must agree with the reference used for the sweep
        for (int i = 0; i < vector_count; i++) begin
            if (reference(slope_of(i)) !== vectors[i][22:0]) begin
                $error("model record %h for slope %0d, reference %h", vectors[i][22:0], slope_of(i), reference(slope_of(i)));
                errors++;
            end
        end

        in_valid = 1'b0;
        in_slope = '0;
        in_tag = '0;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);

        for (int number = 0; number < total; number++) begin
            // a few idle cycles among the vectors
            if (number < vector_count && number % 7 == 3) begin
                in_valid <= 1'b0;
                @(posedge clk);
            end
            in_valid <= 1'b1;
            in_slope <= 18'(slope_of(number));
            in_tag <= 16'(number);
            expected.push_back(number < vector_count ? vectors[number][22:0] : reference(slope_of(number)));
            @(posedge clk);
        end
        in_valid <= 1'b0;
        repeat (LATENCY + 4) @(posedge clk);

        if (received != total) begin
            $error("%0d results for %0d slopes", received, total);
            errors++;
        end
        if (errors == 0) begin
            $display("reciprocal_tb: %0d slopes, %0d from the model", total, vector_count);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Both sides sample on the same edge, so a result valid in the cycle
    // after its slope has a latency of one.
    always @(posedge clk) begin
        if (!rst && in_valid) begin
            sent_cycle.push_back(cycle);
        end
    end

    // results
    always @(posedge clk) begin
        if (!rst && out_valid) begin
            logic [22:0] want;
            int          when;
            if (expected.size() == 0) begin
                $error("result with no slope outstanding");
                errors++;
            end else begin
                want = expected.pop_front();
                when = sent_cycle.pop_front();
                if (out_tag !== 16'(received)) begin
                    $error("tag %0d, expected %0d", out_tag, received);
                    errors++;
                end
                if (out_record !== want) begin
                    if (errors < 20) begin
                        $error("slope %0d: record %h, expected %h", slope_of(received), out_record, want);
                    end
                    errors++;
                end
                if (cycle - when != LATENCY) begin
                    if (errors < 20) begin
                        $error("slope %0d: latency %0d", slope_of(received), cycle - when);
                    end
                    errors++;
                end
            end
            received++;
        end
    end

    initial begin
        #2000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
