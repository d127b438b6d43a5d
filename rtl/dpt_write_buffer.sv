// Write buffer of one pyramid bank, taking up to two words a cycle
module dpt_write_buffer #(
    parameter int DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        push_first,
    input  logic [7:0]  first_row,
    input  logic [87:0] first_data,
    input  logic [3:0]  first_slot,
    input  logic        push_second,
    input  logic [7:0]  second_row,
    input  logic [87:0] second_data,
    input  logic [3:0]  second_slot,
    input  logic        pop,
    output logic        head_valid,
    output logic [7:0]  head_row,
    output logic [87:0] head_data,
    output logic [11:0] slot_pending
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    // The pointers wrap by their width
    if ((DEPTH & (DEPTH - 1)) != 0) begin : depth_check
        $error("DEPTH must be a power of two");
    end

    logic                     entry_valid [DEPTH];
    logic [7:0]               entry_row   [DEPTH];
    logic [87:0]              entry_data  [DEPTH];
    logic [3:0]               entry_slot  [DEPTH];
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] second_pointer;

    // The builder reserves room before it sends a word, so a push never
    // finds the buffer full.
    assign second_pointer = write_pointer + POINTER_WIDTH'(1);

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pointer <= '0;
            write_pointer <= '0;
            for (int entry = 0; entry < DEPTH; entry++) begin
                entry_valid[entry] <= 1'b0;
            end
        end else begin
            if (pop) begin
                entry_valid[read_pointer] <= 1'b0;
                read_pointer <= read_pointer + POINTER_WIDTH'(1);
            end
            if (push_first) begin
                entry_valid[write_pointer] <= 1'b1;
            end
            if (push_first && push_second) begin
                entry_valid[second_pointer] <= 1'b1;
                write_pointer <= write_pointer + POINTER_WIDTH'(2);
            end else if (push_first) begin
                write_pointer <= write_pointer + POINTER_WIDTH'(1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push_first) begin
            entry_row[write_pointer] <= first_row;
            entry_data[write_pointer] <= first_data;
            entry_slot[write_pointer] <= first_slot;
        end
        if (push_first && push_second) begin
            entry_row[second_pointer] <= second_row;
            entry_data[second_pointer] <= second_data;
            entry_slot[second_pointer] <= second_slot;
        end
    end

    assign head_valid = entry_valid[read_pointer];
    assign head_row = entry_row[read_pointer];
    assign head_data = entry_data[read_pointer];

    always_comb begin
        slot_pending = 12'd0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            for (int slot = 0; slot < 12; slot++) begin
                if (entry_valid[entry] && entry_slot[entry] == 4'(slot)) begin
                    slot_pending[slot] = 1'b1;
                end
            end
        end
    end

endmodule
