// Per-ray state of the traversal engine
//
// Every ray id owns a row of flops behind its own clock gate. The hand-off
// writes the fields that stay fixed for the ray's life, the write-back stage
// stores the ray's position after a step that did not issue again at once,
// and the hit port sets hit-seen and frees the id on retire. The one read
// port serves the issue stage and forwards a write-back to the same id in
// the same cycle.
module dpt_ray_table #(
    parameter int POSITION_WIDTH = 61
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      scan_en,

    // hand-off
    input  logic                      new_valid,
    input  logic [5:0]                new_id,
    input  logic [3:0]                new_slot,
    input  logic [1:0]                new_level,
    input  logic                      new_resident,

    // end of traversal
    input  logic                      end_valid,
    input  logic [5:0]                end_id,

    // write-back
    input  logic                      write_valid,
    input  logic [5:0]                write_id,
    input  logic [POSITION_WIDTH-1:0] write_position,

    // hit port
    input  logic                      seen_valid,
    input  logic [5:0]                seen_id,
    input  logic                      retire_valid,
    input  logic [5:0]                retire_id,
    input  logic [5:0]                hit_read_id,
    output logic [1:0]                hit_read_state,
    output logic                      hit_read_resident,
    output logic [3:0]                hit_read_slot,

    // issue read
    input  logic [5:0]                read_id,
    output logic [POSITION_WIDTH-1:0] read_position,
    output logic [3:0]                read_slot,
    output logic [1:0]                read_level,

    // t-max source of the step in cycle 0
    input  logic [5:0]                seen_read_id,
    output logic                      seen_read,

    output logic [63:0]               traversing,
    output logic [63:0]               busy
);

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] TRAVERSING = 2'd1;
    localparam logic [1:0] ENDED = 2'd2;

    logic [1:0]                state [64];
    logic [63:0]               hit_seen;
    logic [63:0]               resident;
    logic [3:0]                slot [64];
    logic [1:0]                level [64];
    logic [POSITION_WIDTH-1:0] position [64];

    // ray state
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int ray = 0; ray < 64; ray++) begin
                state[ray] <= FREE;
            end
        end else begin
            for (int ray = 0; ray < 64; ray++) begin
                if (new_valid && new_id == 6'(ray)) begin
                    state[ray] <= TRAVERSING;
                end else if (end_valid && end_id == 6'(ray)) begin
                    state[ray] <= ENDED;
                end else if (retire_valid && retire_id == 6'(ray)) begin
                    state[ray] <= FREE;
                end
            end
        end
    end

    // hit-seen
    always_ff @(posedge clk) begin
        if (rst) begin
            hit_seen <= '0;
        end else begin
            for (int ray = 0; ray < 64; ray++) begin
                if (new_valid && new_id == 6'(ray)) begin
                    hit_seen[ray] <= 1'b0;
                end else if (seen_valid && seen_id == 6'(ray)) begin
                    hit_seen[ray] <= 1'b1;
                end
            end
        end
    end

    // The row's clock runs for a hand-off or a write-back. A hand-off also
    // loads the position, which is harmless: a new ray's position is only
    // read after its first write-back.
    for (genvar ray = 0; ray < 64; ray++) begin : row
        logic hand_off;
        logic row_clk;

        assign hand_off = new_valid && new_id == 6'(ray);

        dpt_clock_gate u_gate (
            .clk         (clk),
            .enable      (hand_off || (write_valid && write_id == 6'(ray))),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        logic [POSITION_WIDTH-1:0] row_position;
        logic [3:0]                row_slot;
        logic [1:0]                row_level;
        logic                      row_resident;

        always_ff @(posedge row_clk) begin
            row_position <= write_position;
            if (hand_off) begin
                row_slot <= new_slot;
                row_level <= new_level;
                row_resident <= new_resident;
            end
        end

        assign position[ray] = row_position;
        assign slot[ray] = row_slot;
        assign level[ray] = row_level;
        assign resident[ray] = row_resident;
    end

    // reads
    assign read_position = (write_valid && write_id == read_id) ? write_position : position[read_id];
    assign read_slot = slot[read_id];
    assign read_level = level[read_id];
    assign seen_read = hit_seen[seen_read_id];
    assign hit_read_state = state[hit_read_id];
    assign hit_read_resident = resident[hit_read_id];
    assign hit_read_slot = slot[hit_read_id];

    always_comb begin
        for (int ray = 0; ray < 64; ray++) begin
            traversing[ray] = state[ray] == TRAVERSING;
            busy[ray] = state[ray] != FREE;
        end
    end

    // The intake must never hand over an id that is still in use. rst can
    // start low at power-up, so the check waits until it has been high once
    // and every id is free.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_seen && !rst && new_valid) begin
            assert (state[new_id] == FREE)
            else $error("hand-off of busy ray id %0d", new_id);
        end
    end

endmodule
