`timescale 1ns/1ps

// Displacement stream source, playing beats from a case file
module dpt_stream_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic         disp_tvalid,
  input  logic         disp_tready,
  output logic [127:0] disp_tdata,
  output logic         disp_tlast
);

  localparam int BEATS_MAX = 4096;

  logic [131:0] beats [BEATS_MAX];
  int position = 0;
  bit busy = 1'b0;
  int gap_percent = 0;

  initial begin
    disp_tvalid = 1'b0;
    disp_tdata = '0;
    disp_tlast = 1'b0;
  end

  task automatic load(input string path, input int count);
    $readmemh(path, beats, 0, count - 1);
  endtask

  // Plays beats first to last - 1 and stops early when the core reset has
  // been low for six edges, dropping the beat in flight. The beat stays
  // offered that long to show that the reset gates disp_tready. Inputs change
  // 0.1 ns after the edge so that they never race the block's flops.
  task automatic play(input int first, input int last);
    int low_edges;
    bit taken;
    busy = 1'b1;
    position = first;
    low_edges = 0;
    while (position < last && low_edges < 6) begin
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        disp_tvalid = 1'b0;
        @(posedge clk);
        if (rst_n !== 1'b1)
          low_edges++;
        #0.1;
        continue;
      end
      disp_tvalid = 1'b1;
      disp_tdata = beats[position][127:0];
      disp_tlast = beats[position][128];
      do begin
        @(posedge clk);
        taken = disp_tready === 1'b1;
        if (rst_n !== 1'b1)
          low_edges++;
      end while (!taken && low_edges < 6);
      #0.1;
      if (taken)
        position++;
    end
    disp_tvalid = 1'b0;
    disp_tlast = 1'b0;
    busy = 1'b0;
  endtask

endmodule
