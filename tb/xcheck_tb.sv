`timescale 1ns/1ps

// Unknown values on the control outputs after reset, with every port idle
module xcheck_tb #(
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

  // Control outputs, by name
  localparam int CONTROL_COUNT = 11;
  localparam string CONTROL_NAMES [CONTROL_COUNT] = '{
    "ray_ready", "hit_ready", "leaf_valid", "disp_tready", "csr_awready", "csr_wready",
    "csr_bvalid", "csr_arready", "csr_rvalid", "csr_phase", "scan_out"
  };

  function automatic logic [15:0] control_value(int index);
    case (index)
      0: return {15'd0, ray_ready};
      1: return {15'd0, hit_ready};
      2: return {15'd0, leaf_valid};
      3: return {15'd0, disp_tready};
      4: return {15'd0, csr_awready};
      5: return {15'd0, csr_wready};
      6: return {15'd0, csr_bvalid};
      7: return {15'd0, csr_arready};
      8: return {15'd0, csr_rvalid};
      9: return {15'd0, csr_phase};
      default: return scan_out;
    endcase
  endfunction

  // Sequence
  int cycle = 0;
  int failures = 0;
  bit checking = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Outputs are sampled at the falling edge, half a cycle after the registers that drive them.
  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < CONTROL_COUNT; index++) begin
        logic [15:0] value;
        value = control_value(index);
        if ($isunknown(value)) begin
          failures++;
          if (failures <= 20)
            $error("XCHECK cycle %0d: %s is %b", cycle, CONTROL_NAMES[index], value);
        end
      end
    end
  end

  initial begin
    repeat (reset_cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    repeat (run_cycles) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    if (failures == 0) begin
      $display("XCHECK PASS: %0d cycles after reset with no unknown control output", run_cycles);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
