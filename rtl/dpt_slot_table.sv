// Slot table: state, generation, level and resident-ray count of the twelve slots
//
// The intake's slot check is a lookup on the current flops, decided in the
// cycle it is asked, and an accepted ray counts as resident from that cycle.
// A start of a new triangle in the same cycle only takes effect at the edge,
// so a ray checked in that cycle still counts and the build waits for it.
module dpt_slot_table (
    input  logic        clk,
    input  logic        rst,

    input  logic        check_valid,
    input  logic [3:0]  check_slot,
    input  logic        check_gen,
    output logic [1:0]  check_result,
    output logic        check_stale,
    output logic [1:0]  check_level,

    input  logic        release_valid,
    input  logic [3:0]  release_slot,

    input  logic        start_valid,
    input  logic [3:0]  start_slot,
    input  logic        start_gen,
    input  logic [1:0]  start_level,
    input  logic        fail_valid,
    input  logic [3:0]  fail_slot,
    input  logic        ready_valid,
    input  logic [3:0]  ready_slot,

    output logic [11:0] count_zero,
    output logic [23:0] slot_state,
    output logic [11:0] slot_gen
);

    localparam logic [1:0] EMPTY    = 2'd0;
    localparam logic [1:0] BUILDING = 2'd1;
    localparam logic [1:0] READY    = 2'd2;
    localparam logic [1:0] FAILED   = 2'd3;

    localparam logic [1:0] ACCEPT = 2'd0;
    localparam logic [1:0] WAIT   = 2'd1;
    localparam logic [1:0] ERROR  = 2'd2;

    logic [1:0] state [12];
    logic       generation [12];
    logic [1:0] level [12];
    logic [6:0] count [12];

    logic [1:0] lookup_state;
    logic       lookup_gen;
    logic       accept;

    // lookup
    always_comb begin
        lookup_state = EMPTY;
        lookup_gen = 1'b0;
        check_level = 2'd0;
        if (check_slot < 4'd12) begin
            lookup_state = state[check_slot];
            lookup_gen = generation[check_slot];
            check_level = level[check_slot];
        end
    end

    always_comb begin
        check_result = ERROR;
        check_stale = 1'b0;
        if (lookup_state == EMPTY || lookup_state == FAILED) begin
            check_result = ERROR;
        end else if (check_gen != lookup_gen) begin
            check_result = ERROR;
            check_stale = 1'b1;
        end else if (lookup_state == BUILDING) begin
            check_result = WAIT;
        end else begin
            check_result = ACCEPT;
        end
    end

    assign accept = check_valid && check_result == ACCEPT;

    // states and generations
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int slot = 0; slot < 12; slot++) begin
                state[slot] <= EMPTY;
                generation[slot] <= 1'b0;
                level[slot] <= 2'd0;
            end
        end else begin
            for (int slot = 0; slot < 12; slot++) begin
                if (fail_valid && fail_slot == 4'(slot)) begin
                    state[slot] <= FAILED;
                end else if (start_valid && start_slot == 4'(slot)) begin
                    state[slot] <= BUILDING;
                end else if (ready_valid && ready_slot == 4'(slot)) begin
                    state[slot] <= READY;
                end
                if (start_valid && start_slot == 4'(slot)) begin
                    generation[slot] <= start_gen;
                    level[slot] <= start_level;
                end
            end
        end
    end

    // resident counts
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int slot = 0; slot < 12; slot++) begin
                count[slot] <= 7'd0;
            end
        end else begin
            for (int slot = 0; slot < 12; slot++) begin
                if (accept && check_slot == 4'(slot) && !(release_valid && release_slot == 4'(slot))) begin
                    count[slot] <= count[slot] + 7'd1;
                end else if (release_valid && release_slot == 4'(slot) && !(accept && check_slot == 4'(slot))) begin
                    count[slot] <= count[slot] - 7'd1;
                end
            end
        end
    end

    // status
    always_comb begin
        for (int slot = 0; slot < 12; slot++) begin
            count_zero[slot] = count[slot] == 7'd0;
            slot_state[2 * slot +: 2] = state[slot];
            slot_gen[slot] = generation[slot];
        end
    end

endmodule
