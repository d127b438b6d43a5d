// Leaf record FIFO and leaf port
//
// A step sends up to four records in one cycle, so the FIFO is split into
// four interleaved columns and record j of a push goes to column
// (write pointer + j) mod 4. Each column then takes at most one record a
// cycle, and each entry has its own clock gate. Space is never checked here:
// the scheduler reserves it when a step is issued. The port side is a
// registered output stage loaded from the FIFO head.
module dpt_leaf_fifo #(
    parameter int DEPTH = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             core_run,

    // push: record j is source push_order[j], the last one may end the ray
    input  logic [2:0]       push_count,
    input  logic [3:0][1:0]  push_order,
    input  logic             push_end,
    input  logic [3:0][55:0] push_source,

    output logic             leaf_valid,
    input  logic             leaf_ready,
    output logic [63:0]      leaf_data,

    output logic             pop,
    output logic             sent_leaf
);

    localparam int ROWS = DEPTH / 4;
    localparam int POINTER_WIDTH = $clog2(DEPTH);
    localparam int END_BIT = 51;
    localparam int PRESENT_BIT = 50;

    localparam int ROW_WIDTH = POINTER_WIDTH - 2;

    logic [55:0]              column [4][ROWS];
    logic [3:0][55:0]         column_value;
    logic [3:0]               column_write;
    logic [ROW_WIDTH-1:0]     column_row [4];
    logic [POINTER_WIDTH:0]   write_pointer;
    logic [POINTER_WIDTH:0]   read_pointer;
    logic [POINTER_WIDTH:0]   occupancy;
    logic                     empty;
    logic                     out_valid;
    logic [55:0]              out_data;
    logic                     taken;
    logic                     free;
    logic                     load;
    logic [55:0]              head;

    // push
    always_comb begin
        for (int index = 0; index < 4; index++) begin
            logic [1:0]               record;
            logic [POINTER_WIDTH-1:0] slot;
            record = 2'(index) - write_pointer[1:0];
            slot = write_pointer[POINTER_WIDTH-1:0] + POINTER_WIDTH'(record);
            column_value[index] = push_source[push_order[record]];
            column_value[index][END_BIT] = push_end && {1'b0, record} == push_count - 3'd1;
            column_write[index] = {1'b0, record} < push_count;
            column_row[index] = slot[POINTER_WIDTH-1:2];
        end
    end

    for (genvar index = 0; index < 4; index++) begin : columns
        for (genvar row = 0; row < ROWS; row++) begin : entries
            logic entry_clk;

            dpt_clock_gate u_gate (
                .clk         (clk),
                .enable      (column_write[index] && column_row[index] == ROW_WIDTH'(row)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            logic [55:0] entry;

            always_ff @(posedge entry_clk) begin
                entry <= column_value[index];
            end

            assign column[index][row] = entry;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
        end else begin
            write_pointer <= write_pointer + (POINTER_WIDTH + 1)'(push_count);
        end
    end

    // head to the output register
    assign occupancy = write_pointer - read_pointer;
    assign empty = occupancy == '0;
    assign head = column[read_pointer[1:0]][read_pointer[POINTER_WIDTH-1:2]];
    assign taken = out_valid && core_run && leaf_ready;
    assign free = !out_valid || taken;
    assign load = !empty && free;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pointer <= '0;
            out_valid <= 1'b0;
            pop <= 1'b0;
            sent_leaf <= 1'b0;
        end else begin
            if (load) begin
                read_pointer <= read_pointer + 1'b1;
            end
            out_valid <= load || (out_valid && !taken);
            pop <= load;
            sent_leaf <= taken && out_data[PRESENT_BIT];
        end
    end

    // The data register follows the head whenever it is free, empty or not,
    // which keeps the FIFO state off the late leaf_ready path.
    always_ff @(posedge clk) begin
        if (free) begin
            out_data <= head;
        end
    end

    assign leaf_valid = out_valid && core_run;
    assign leaf_data = {8'd0, out_data};

    // overrun check
    // rst can start low at power-up, so the check waits until it has been
    // high once and has cleared both pointers.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_seen && !rst) begin
            assert (occupancy + (POINTER_WIDTH + 1)'(push_count) <= (POINTER_WIDTH + 1)'(DEPTH))
            else $error("leaf FIFO overrun");
        end
    end

endmodule
