`timescale 1ns/1ps

// Micro-triangle tester stand-in: leaf_ready pattern and hit return
module dpt_tester (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        csr_phase,
  output logic        leaf_ready,
  output logic        hit_valid,
  input  logic        hit_ready,
  output logic [31:0] hit_data
);

  typedef struct {
    logic [31:0] data;
    longint      not_before;
    bit          held;
    int          phase;
  } hit_entry_t;

  hit_entry_t queue[$];
  longint cycle = 0;
  int ready_percent = 100;
  bit stall = 1'b0;
  int reset_edges = 0;
  int current = -1;
  bit holding = 1'b0;
  int releases = 0;

  initial begin
    leaf_ready = 1'b0;
    hit_valid = 1'b0;
    hit_data = '0;
  end

  // A held word waits while holding is set, except for as many as releases
  // allows. A phase of 0 or 1 sends the word only in a core cycle in which
  // csr_phase has that value.
  function automatic void send(input logic [31:0] data, input int delay = 0, input bit held = 1'b0,
                               input int phase = -1);
    hit_entry_t entry;
    entry.data = data;
    entry.not_before = cycle + longint'(delay);
    entry.held = held;
    entry.phase = phase;
    queue.push_back(entry);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !hit_valid;
  endfunction

  // csr_phase as sampled here is the value of the cycle now ending, and it
  // alternates, so the next cycle has the other value.
  function automatic int pick();
    for (int i = 0; i < queue.size(); i++) begin
      if ((queue[i].held && holding && releases == 0) || queue[i].not_before > cycle)
        continue;
      if (queue[i].phase >= 0 && queue[i].phase == int'(csr_phase))
        continue;
      // keep the words of one ray in order
      for (int j = 0; j < i; j++)
        if (queue[j].data[5:0] == queue[i].data[5:0])
          return -1;
      return i;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Outputs are kept for six edges after the reset falls, to show that the
    // reset gates hit_ready, then every queued word is forgotten, as the
    // neighbours are reset with the core.
    if (rst_n !== 1'b1) begin
      reset_edges = reset_edges + 1;
      if (reset_edges >= 6) begin
        queue.delete();
        current = -1;
        hit_valid <= 1'b0;
      end
    end
    else begin
      reset_edges = 0;
      if (hit_valid && hit_ready === 1'b1) begin
        queue.delete(current);
        current = -1;
      end
      if (current < 0) begin
        current = pick();
        if (current >= 0) begin
          if (queue[current].held && holding)
            releases = releases - 1;
          hit_valid <= 1'b1;
          hit_data <= queue[current].data;
        end
        else begin
          hit_valid <= 1'b0;
        end
      end
    end

    if (stall)
      leaf_ready <= 1'b0;
    else if (ready_percent >= 100)
      leaf_ready <= 1'b1;
    else
      leaf_ready <= ($urandom_range(99) < ready_percent);
  end

endmodule
