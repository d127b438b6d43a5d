`timescale 1ns/1ps

// Unknown values on the control outputs after reset, with every port idle
module xcheck_final_tb #(
    parameter int CLIP_LANES = 4
);

  // Clock and resets
  real period_ns = 0.943;
  int reset_cycles = 16;
  int run_cycles = 400;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  // Outputs
  logic         ray_ready;
  logic         hit_ready;
  logic         leaf_valid;
  logic [63:0]  leaf_data;
  logic         disp_tready;
  logic         csr_awready;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_phase;
  logic [15:0]  scan_out;

  // A netlist has no parameters
`ifdef NETLIST
  dpt dut (
`else
  dpt #(.CLIP_LANES(CLIP_LANES)) dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .ray_valid(1'b0),
    .ray_ready(ray_ready),
    .ray_data(256'd0),
    .hit_valid(1'b0),
    .hit_ready(hit_ready),
    .hit_data(32'd0),
    .leaf_valid(leaf_valid),
    .leaf_ready(1'b0),
    .leaf_data(leaf_data),
    .disp_tvalid(1'b0),
    .disp_tready(disp_tready),
    .disp_tdata(128'd0),
    .disp_tlast(1'b0),
    .csr_awaddr(12'd0),
    .csr_awvalid(1'b0),
    .csr_awready(csr_awready),
    .csr_wdata(32'd0),
    .csr_wstrb(4'd0),
    .csr_wvalid(1'b0),
    .csr_wready(csr_wready),
    .csr_bresp(csr_bresp),
    .csr_bvalid(csr_bvalid),
    .csr_bready(1'b0),
    .csr_araddr(12'd0),
    .csr_arvalid(1'b0),
    .csr_arready(csr_arready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_rvalid(csr_rvalid),
    .csr_rready(1'b0),
    .csr_phase(csr_phase)
  );

  // Outputs by name
  // The judged outputs are those of the interface's table of resets at the ports. scan_out is a test
  // output on scan_clk: in a routed netlist each bit comes from the last flop of a chain, a data register
  // with no reset, so it is sampled and counted but never judged. The scan shift run covers the chains.
  localparam int OUTPUT_COUNT = 11;
  localparam int JUDGED_COUNT = 10;
  localparam string OUTPUT_NAMES [OUTPUT_COUNT] = '{
    "ray_ready", "hit_ready", "disp_tready", "leaf_valid", "csr_awready", "csr_wready",
    "csr_arready", "csr_bvalid", "csr_rvalid", "csr_phase", "scan_out"
  };

  function automatic logic [15:0] output_value(int index);
    case (index)
      0: return {15'd0, ray_ready};
      1: return {15'd0, hit_ready};
      2: return {15'd0, disp_tready};
      3: return {15'd0, leaf_valid};
      4: return {15'd0, csr_awready};
      5: return {15'd0, csr_wready};
      6: return {15'd0, csr_arready};
      7: return {15'd0, csr_bvalid};
      8: return {15'd0, csr_rvalid};
      9: return {15'd0, csr_phase};
      default: return scan_out;
    endcase
  endfunction

  function automatic string output_text(int index, logic [15:0] value);
    return index < JUDGED_COUNT ? $sformatf("%b", value[0]) : $sformatf("%b", value);
  endfunction

  // Unknown samples
  // Every unknown sample goes to the list file, one line each. Samples during the reset hold are listed
  // and counted but not judged: the ports are low from time zero, so the synchronizers see no falling
  // edge and clear only at an edge of their own clock.
  string unknown_file = "xcheck_unknowns.tsv";
  int unknown_list;
  int hold_unknowns [OUTPUT_COUNT];
  int run_unknowns [OUTPUT_COUNT];
  int first_unknown [OUTPUT_COUNT];
  int last_unknown [OUTPUT_COUNT];
  int run_samples = 0;
  int failures = 0;

  initial begin
    void'($value$plusargs("unknowns=%s", unknown_file));
    unknown_list = $fopen(unknown_file, "w");
    if (unknown_list == 0)
      $fatal(1, "XCHECK cannot write %s", unknown_file);
    $fdisplay(unknown_list, "phase\tcycle\ttime_ns\tport\tvalue\tjudged");
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
      last_unknown[index] = -1;
    end
  end

  // Sequence
  int cycle = 0;
  int release_cycle = -1;
  bit holding = 1'b1;
  bit checking = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Outputs are sampled at the falling edge, half a cycle after the registers that drive them.
  always @(negedge clk) begin
    if (holding || checking) begin
      for (int index = 0; index < OUTPUT_COUNT; index++) begin
        logic [15:0] value;
        bit judged;
        value = output_value(index);
        judged = checking && index < JUDGED_COUNT;
        if (checking && index == 0)
          run_samples++;
        if ($isunknown(value)) begin
          $fdisplay(unknown_list, "%s\t%0d\t%0.3f\t%s\t%s\t%s", checking ? "run" : "hold", cycle, $realtime,
                    OUTPUT_NAMES[index], output_text(index, value), judged ? "yes" : "no");
          if (!checking) begin
            hold_unknowns[index]++;
          end else begin
            run_unknowns[index]++;
            if (first_unknown[index] < 0)
              first_unknown[index] = cycle;
            last_unknown[index] = cycle;
          end
          if (judged) begin
            failures++;
            $error("XCHECK cycle %0d (%0.3f ns): %s is %s", cycle, $realtime, OUTPUT_NAMES[index],
                   output_text(index, value));
          end
        end
      end
    end
  end

  // Judging starts as both reset ports rise. The interface holds every judged ready and valid output low
  // from the fall of its reset port until the domain's internal reset releases, no earlier than the
  // fourth rising edge of the domain's clock after the rise, so that window is judged with the rest.
  initial begin
    repeat (reset_cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_cycle = cycle;
    holding = 1'b0;
    checking = 1'b1;
    repeat (run_cycles) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    $fclose(unknown_list);

    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      $display("XCHECK %s: %s, %0d of %0d samples unknown after reset%s, %0d during the hold", OUTPUT_NAMES[index],
               index < JUDGED_COUNT ? "judged" : "not judged", run_unknowns[index], run_samples,
               run_unknowns[index] > 0 ? $sformatf(" (cycles %0d to %0d)", first_unknown[index],
               last_unknown[index]) : "", hold_unknowns[index]);
    end
    $display("XCHECK reset ports rise in cycle %0d, unknown samples listed in %s", release_cycle, unknown_file);

    if (run_samples < run_cycles) begin
      $display("XCHECK FAIL: %0d samples after reset, %0d expected", run_samples, run_cycles);
      $error("XCHECK too few samples");
    end else if (failures == 0) begin
      $display("XCHECK PASS: %0d cycles after reset with no unknown control output, %0d outputs judged",
               run_cycles, JUDGED_COUNT);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples of %0d judged outputs in %0d cycles after reset", failures,
               JUDGED_COUNT, run_cycles);
    end
    $finish;
  end

endmodule
