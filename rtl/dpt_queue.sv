// Per-ray node queue in four two-port register files
//
// Row r of every macro belongs to ray r. Stack position p (0 to 7) is half
// p % 2 of macro p / 2, and a ray's stack is a ring: its bottom sits at the
// ray's base position, so dropping the bottom entry on overflow only moves
// the base. A push writes up to three consecutive positions in one cycle
// through the bit masks, and a read fetches the whole row and returns the
// entries at the two positions asked for, one cycle later.
module dpt_queue (
    input  logic            clk,

    // read in cycle 0, entries in cycle 1
    input  logic            read_valid,
    input  logic [5:0]      read_id,
    input  logic [2:0]      read_top,
    input  logic [2:0]      read_bottom,
    output logic [24:0]     top_entry,
    output logic [24:0]     bottom_entry,

    // push of write_count entries from write_position on, first pushed first
    input  logic            write_valid,
    input  logic [5:0]      write_id,
    input  logic [2:0]      write_position,
    input  logic [1:0]      write_count,
    input  logic [2:0][24:0] write_entry
);

    logic [7:0]        enable;
    logic [7:0][24:0]  data;
    logic [3:0]        macro_write;
    logic [3:0][63:0]  macro_data;
    logic [3:0][63:0]  macro_mask;
    logic [3:0][63:0]  macro_read;
    logic [7:0][24:0]  row;
    logic [2:0]        top_position;
    logic [2:0]        bottom_position;

    // positions written by the push
    always_comb begin
        for (int position = 0; position < 8; position++) begin
            logic [2:0] offset;
            offset = 3'(position) - write_position;
            enable[position] = write_valid && offset < {1'b0, write_count};
            data[position] = write_entry[offset[1:0] == 2'd3 ? 2'd0 : offset[1:0]];
        end
        for (int macro = 0; macro < 4; macro++) begin
            macro_write[macro] = enable[2 * macro] || enable[2 * macro + 1];
            macro_data[macro] = {7'd0, data[2 * macro + 1], 7'd0, data[2 * macro]};
            macro_mask[macro] = {{32{enable[2 * macro + 1]}}, {32{enable[2 * macro]}}};
        end
    end

    dpt_regfile u_queue_0 (
        .clk   (clk),
        .wen   (macro_write[0]),
        .waddr (write_id),
        .wdata (macro_data[0]),
        .wmask (macro_mask[0]),
        .ren   (read_valid),
        .raddr (read_id),
        .rdata (macro_read[0])
    );

    dpt_regfile u_queue_1 (
        .clk   (clk),
        .wen   (macro_write[1]),
        .waddr (write_id),
        .wdata (macro_data[1]),
        .wmask (macro_mask[1]),
        .ren   (read_valid),
        .raddr (read_id),
        .rdata (macro_read[1])
    );

    dpt_regfile u_queue_2 (
        .clk   (clk),
        .wen   (macro_write[2]),
        .waddr (write_id),
        .wdata (macro_data[2]),
        .wmask (macro_mask[2]),
        .ren   (read_valid),
        .raddr (read_id),
        .rdata (macro_read[2])
    );

    dpt_regfile u_queue_3 (
        .clk   (clk),
        .wen   (macro_write[3]),
        .waddr (write_id),
        .wdata (macro_data[3]),
        .wmask (macro_mask[3]),
        .ren   (read_valid),
        .raddr (read_id),
        .rdata (macro_read[3])
    );

    // entries of the row read
    always_ff @(posedge clk) begin
        if (read_valid) begin
            top_position <= read_top;
            bottom_position <= read_bottom;
        end
    end

    always_comb begin
        for (int position = 0; position < 8; position++) begin
            row[position] = macro_read[position / 2][32 * (position % 2) +: 25];
        end
    end

    assign top_entry = row[top_position];
    assign bottom_entry = row[bottom_position];

    // A ray reads its row only after its own push, so the masked write and
    // the read never meet on one row in one cycle.
    always_ff @(posedge clk) begin
        if (write_valid && read_valid) begin
            assert (write_id != read_id)
            else $error("queue row %0d read and written in one cycle", read_id);
        end
    end

endmodule
