// Pyramid banks with their write buffers and the node-word register
//
// The engine's read address register drives the chosen bank in loop cycle 0,
// and the word is muxed and registered at the end of cycle 1. A bank that is
// not read in a cycle writes the oldest word of its buffer instead. The
// builder sends up to four words a cycle, at most two of them to one bank.
module dpt_banks (
    input  logic             clk,
    input  logic             rst,

    input  logic             bank_rd_valid,
    input  logic [1:0]       bank_rd_bank,
    input  logic [7:0]       bank_rd_row,
    output logic [127:0]     bank_rd_word,

    input  logic [3:0]       write_valid,
    input  logic [3:0][1:0]  write_bank,
    input  logic [3:0][7:0]  write_row,
    input  logic [3:0][87:0] write_data,
    input  logic [3:0]       write_slot,
    output logic [3:0]       write_done,
    output logic [11:0]      slot_pending
);

    localparam int BUFFER_DEPTH = 4;

    // 22-bit child bounds {max, min} widened into the 32-bit word fields
    function automatic logic [127:0] node_word(input logic [87:0] bounds);
        logic [127:0] word;
        word = '0;
        for (int child = 0; child < 4; child++) begin
            word[32 * child +: 11] = bounds[22 * child +: 11];
            word[32 * child + 16 +: 11] = bounds[22 * child + 11 +: 11];
        end
        return word;
    endfunction

    // two requests to each bank's buffer
    logic [3:0]       push_first;
    logic [3:0]       push_second;
    logic [3:0][1:0]  first_index;
    logic [3:0][1:0]  second_index;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            push_first[bank] = 1'b0;
            push_second[bank] = 1'b0;
            first_index[bank] = 2'd0;
            second_index[bank] = 2'd0;
            for (int request = 3; request >= 0; request--) begin
                if (write_valid[request] && write_bank[request] == 2'(bank)) begin
                    push_second[bank] = push_first[bank];
                    second_index[bank] = first_index[bank];
                    push_first[bank] = 1'b1;
                    first_index[bank] = 2'(request);
                end
            end
        end
    end

    // buffers
    logic [3:0]        head_valid;
    logic [3:0][7:0]   head_row;
    logic [3:0][87:0]  head_data;
    logic [3:0][11:0]  buffer_pending;
    logic [3:0]        read_select;
    logic [3:0]        pop;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            read_select[bank] = bank_rd_valid && bank_rd_bank == 2'(bank);
            pop[bank] = head_valid[bank] && !read_select[bank];
        end
    end

    assign write_done = pop;
    assign slot_pending = buffer_pending[0] | buffer_pending[1] | buffer_pending[2] | buffer_pending[3];

    dpt_write_buffer #(.DEPTH(BUFFER_DEPTH)) u_buffer_0 (
        .clk          (clk),
        .rst          (rst),
        .push_first   (push_first[0]),
        .first_row    (write_row[first_index[0]]),
        .first_data   (write_data[first_index[0]]),
        .first_slot   (write_slot),
        .push_second  (push_second[0]),
        .second_row   (write_row[second_index[0]]),
        .second_data  (write_data[second_index[0]]),
        .second_slot  (write_slot),
        .pop          (pop[0]),
        .head_valid   (head_valid[0]),
        .head_row     (head_row[0]),
        .head_data    (head_data[0]),
        .slot_pending (buffer_pending[0])
    );

    dpt_write_buffer #(.DEPTH(BUFFER_DEPTH)) u_buffer_1 (
        .clk          (clk),
        .rst          (rst),
        .push_first   (push_first[1]),
        .first_row    (write_row[first_index[1]]),
        .first_data   (write_data[first_index[1]]),
        .first_slot   (write_slot),
        .push_second  (push_second[1]),
        .second_row   (write_row[second_index[1]]),
        .second_data  (write_data[second_index[1]]),
        .second_slot  (write_slot),
        .pop          (pop[1]),
        .head_valid   (head_valid[1]),
        .head_row     (head_row[1]),
        .head_data    (head_data[1]),
        .slot_pending (buffer_pending[1])
    );

    dpt_write_buffer #(.DEPTH(BUFFER_DEPTH)) u_buffer_2 (
        .clk          (clk),
        .rst          (rst),
        .push_first   (push_first[2]),
        .first_row    (write_row[first_index[2]]),
        .first_data   (write_data[first_index[2]]),
        .first_slot   (write_slot),
        .push_second  (push_second[2]),
        .second_row   (write_row[second_index[2]]),
        .second_data  (write_data[second_index[2]]),
        .second_slot  (write_slot),
        .pop          (pop[2]),
        .head_valid   (head_valid[2]),
        .head_row     (head_row[2]),
        .head_data    (head_data[2]),
        .slot_pending (buffer_pending[2])
    );

    dpt_write_buffer #(.DEPTH(BUFFER_DEPTH)) u_buffer_3 (
        .clk          (clk),
        .rst          (rst),
        .push_first   (push_first[3]),
        .first_row    (write_row[first_index[3]]),
        .first_data   (write_data[first_index[3]]),
        .first_slot   (write_slot),
        .push_second  (push_second[3]),
        .second_row   (write_row[second_index[3]]),
        .second_data  (write_data[second_index[3]]),
        .second_slot  (write_slot),
        .pop          (pop[3]),
        .head_valid   (head_valid[3]),
        .head_row     (head_row[3]),
        .head_data    (head_data[3]),
        .slot_pending (buffer_pending[3])
    );

    // bank ports: the engine's read first, else the buffer's oldest word
    logic [3:0]        bank_ce;
    logic [3:0]        bank_we;
    logic [3:0][7:0]   bank_addr;
    logic [3:0][127:0] bank_wdata;
    logic [3:0][127:0] bank_rdata;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_ce[bank] = read_select[bank] || head_valid[bank];
            bank_we[bank] = !read_select[bank];
            bank_addr[bank] = read_select[bank] ? bank_rd_row : head_row[bank];
            bank_wdata[bank] = node_word(head_data[bank]);
        end
    end

    dpt_sram_bank u_bank_0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata (bank_wdata[0]),
        .rdata (bank_rdata[0])
    );

    dpt_sram_bank u_bank_1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata (bank_wdata[1]),
        .rdata (bank_rdata[1])
    );

    dpt_sram_bank u_bank_2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[2]),
        .wdata (bank_wdata[2]),
        .rdata (bank_rdata[2])
    );

    dpt_sram_bank u_bank_3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[3]),
        .wdata (bank_wdata[3]),
        .rdata (bank_rdata[3])
    );

    // node-word register, valid in loop cycle 2
    logic       read_valid_1;
    logic [1:0] read_bank_1;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid_1 <= 1'b0;
        end else begin
            read_valid_1 <= bank_rd_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_bank_1 <= bank_rd_bank;
        if (read_valid_1) begin
            bank_rd_word <= bank_rdata[read_bank_1];
        end
    end

endmodule
