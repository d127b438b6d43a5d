`timescale 1ns/1ps

// AXI4-Lite master for the register port, stepping on cfg_clk edges
module dpt_csr_master (
  input  logic        clk,
  input  logic        cfg_rst_n,
  input  logic        csr_phase,
  output logic [11:0] csr_awaddr,
  output logic        csr_awvalid,
  input  logic        csr_awready,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  output logic        csr_wvalid,
  input  logic        csr_wready,
  input  logic [1:0]  csr_bresp,
  input  logic        csr_bvalid,
  output logic        csr_bready,
  output logic [11:0] csr_araddr,
  output logic        csr_arvalid,
  input  logic        csr_arready,
  input  logic [31:0] csr_rdata,
  input  logic [1:0]  csr_rresp,
  input  logic        csr_rvalid,
  output logic        csr_rready
);

  int errors = 0;
  longint cfg_edges = 0;
  longint write_edge;
  longint read_edge;
  bit lost;

  initial begin
    csr_awaddr = '0;
    csr_awvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_araddr = '0;
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
  end

  // csr_phase high in the cycle before an edge marks a cfg_clk rising edge
  always @(posedge clk) begin
    if (csr_phase === 1'b1)
      cfg_edges <= cfg_edges + 1;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR csr: %s (register cycle %0d)", text, cfg_edges);
  endfunction

  // Slave outputs as sampled at the last cfg_clk edge
  logic awready_seen;
  logic wready_seen;
  logic bvalid_seen;
  logic [1:0] bresp_seen;
  logic arready_seen;
  logic rvalid_seen;
  logic [31:0] rdata_seen;
  logic [1:0] rresp_seen;

  // Samples the slave at the next cfg_clk edge, then moves off the edge so
  // that new requests never race the slave's flops. Returns 0 instead when
  // the register reset has been low for six core edges, so that the reset
  // gating is seen with the request still valid.
  task automatic next_edge(output bit alive);
    int low_edges;
    low_edges = 0;
    alive = 1'b1;
    forever begin
      @(posedge clk);
      if (cfg_rst_n !== 1'b1) begin
        low_edges++;
        if (low_edges >= 6) begin
          alive = 1'b0;
          #0.1;
          return;
        end
      end
      else if (csr_phase === 1'b1) begin
        awready_seen = csr_awready;
        wready_seen = csr_wready;
        bvalid_seen = csr_bvalid;
        bresp_seen = csr_bresp;
        arready_seen = csr_arready;
        rvalid_seen = csr_rvalid;
        rdata_seen = csr_rdata;
        rresp_seen = csr_rresp;
        #0.1;
        return;
      end
    end
  endtask

  task automatic drop_all();
    csr_awvalid <= 1'b0;
    csr_wvalid <= 1'b0;
    csr_bready <= 1'b0;
    csr_arvalid <= 1'b0;
    csr_rready <= 1'b0;
  endtask

  // Waits for the next cfg_clk edge
  task automatic align();
    bit alive;
    next_edge(alive);
    while (!alive) begin
      while (cfg_rst_n !== 1'b1)
        @(posedge clk);
      next_edge(alive);
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                       input bit aligned = 1'b0);
    bit alive;
    bit address_done;
    bit data_done;
    lost = 1'b0;
    if (!aligned)
      align();
    csr_awaddr <= addr;
    csr_awvalid <= 1'b1;
    csr_wdata <= data;
    csr_wstrb <= strb;
    csr_wvalid <= 1'b1;
    csr_bready <= 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      next_edge(alive);
      if (!alive) begin
        drop_all();
        lost = 1'b1;
        return;
      end
      if (csr_awvalid && awready_seen === 1'b1) begin
        address_done = 1'b1;
        write_edge = cfg_edges;
        csr_awvalid <= 1'b0;
      end
      if (csr_wvalid && wready_seen === 1'b1) begin
        data_done = 1'b1;
        csr_wvalid <= 1'b0;
      end
      if (bvalid_seen === 1'b1)
        fail($sformatf("bvalid before the write to 0x%03h was taken", addr));
    end
    forever begin
      next_edge(alive);
      if (!alive) begin
        drop_all();
        lost = 1'b1;
        return;
      end
      if (bvalid_seen === 1'b1) begin
        if (bresp_seen !== 2'b00)
          fail($sformatf("write to 0x%03h answered with bresp %b", addr, bresp_seen));
        csr_bready <= 1'b0;
        return;
      end
    end
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, input bit aligned = 1'b0);
    bit alive;
    lost = 1'b0;
    data = 'x;
    if (!aligned)
      align();
    csr_araddr <= addr;
    csr_arvalid <= 1'b1;
    csr_rready <= 1'b1;
    forever begin
      next_edge(alive);
      if (!alive) begin
        drop_all();
        lost = 1'b1;
        return;
      end
      if (rvalid_seen === 1'b1 && !csr_arvalid) begin
        if (rresp_seen !== 2'b00)
          fail($sformatf("read of 0x%03h answered with rresp %b", addr, rresp_seen));
        data = rdata_seen;
        csr_rready <= 1'b0;
        return;
      end
      if (rvalid_seen === 1'b1)
        fail($sformatf("rvalid before the read of 0x%03h was taken", addr));
      if (csr_arvalid && arready_seen === 1'b1) begin
        read_edge = cfg_edges;
        csr_arvalid <= 1'b0;
      end
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask = '1,
                             input string name = "");
    logic [31:0] got;
    read(addr, got);
    if (lost)
      fail($sformatf("read of %s (0x%03h) lost", name, addr));
    else if (((got ^ want) & mask) !== 32'h0)
      fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h under mask 0x%08h", name, addr, got, want, mask));
  endtask

  // Protocol of the slave's outputs at cfg_clk edges
  logic last_bvalid;
  logic last_rvalid;
  logic [1:0] last_bresp;
  logic [31:0] last_rdata;
  logic last_bready;
  logic last_rready;
  always @(posedge clk) begin
    if (csr_phase === 1'b1 && cfg_rst_n === 1'b1) begin
      if (last_bvalid === 1'b1 && !last_bready && (csr_bvalid !== 1'b1 || csr_bresp !== last_bresp))
        fail("bvalid or bresp changed before bready");
      if (last_rvalid === 1'b1 && !last_rready && (csr_rvalid !== 1'b1 || csr_rdata !== last_rdata))
        fail("rvalid or rdata changed before rready");
      last_bvalid <= csr_bvalid;
      last_rvalid <= csr_rvalid;
      last_bresp <= csr_bresp;
      last_rdata <= csr_rdata;
      last_bready <= csr_bready;
      last_rready <= csr_rready;
    end
    else if (cfg_rst_n !== 1'b1) begin
      last_bvalid <= 1'b0;
      last_rvalid <= 1'b0;
    end
  end

endmodule
