`timescale 1ns/1ps

// A reset port falling a few picoseconds before or after a clock edge, and every flop's value just after it
module reset_race_tb;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] ERROR_ADDR = 12'h00C;
  localparam logic [11:0] COUNTER_CLEAR_ADDR = 12'h040;
  localparam logic [23:0] ID_PREFIX = 24'h445054;
  localparam int BEATS_MAX = 4096;
  localparam int RAYS_MAX = 1024;

  // Clock and resets
  // The resets fall just after time 0, so that the synchronizers' asynchronous clear sees an edge.
  real period_ns = 0.943;
  real lead_ns = 0.003;
  real settle_ns = 0.020;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  initial begin
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  // Ports
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [255:0] ray_data = '0;
  logic         hit_valid = 1'b0;
  logic         hit_ready;
  logic [31:0]  hit_data = '0;
  logic         leaf_valid;
  logic         leaf_ready = 1'b0;
  logic [63:0]  leaf_data;
  logic         disp_tvalid = 1'b0;
  logic         disp_tready;
  logic [127:0] disp_tdata = '0;
  logic         disp_tlast = 1'b0;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready = 1'b0;
  logic [11:0]  csr_araddr = '0;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready = 1'b0;
  logic         csr_phase;
  logic [15:0]  scan_out;

  dpt dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .disp_tvalid(disp_tvalid),
    .disp_tready(disp_tready),
    .disp_tdata(disp_tdata),
    .disp_tlast(disp_tlast),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_bresp(csr_bresp),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_phase(csr_phase)
  );

  // Run settings
  string race = "";
  string race_reset = "cfg";
  string race_case = "error";
  string dump_path = "";
  int flop_dump;
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("RACE ERROR: %s (%0.3f ns)", text, $realtime);
  endfunction

  // Register port
  // Requests change 0.1 ns after a core edge and are judged in the falling half of the cycle, when every
  // output has settled for the coming edge. csr_phase high in that half marks a cfg_clk edge ahead.
  task automatic before_register_edge();
    do
      @(negedge clk);
    while (csr_phase !== 1'b1);
  endtask

  task automatic pass_edge();
    @(posedge clk);
    #0.1;
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
    bit taken;
    logic arready_seen;
    logic rvalid_seen;
    logic [31:0] rdata_seen;
    value = 'x;
    taken = 1'b0;
    csr_araddr = addr;
    csr_arvalid = 1'b1;
    csr_rready = 1'b1;
    repeat (20) begin
      before_register_edge();
      arready_seen = csr_arready;
      rvalid_seen = csr_rvalid;
      rdata_seen = csr_rdata;
      pass_edge();
      if (!taken && arready_seen === 1'b1) begin
        taken = 1'b1;
        csr_arvalid = 1'b0;
      end else if (taken && rvalid_seen === 1'b1) begin
        value = rdata_seen;
        csr_rready = 1'b0;
        return;
      end
    end
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    fail($sformatf("read of 0x%03h not answered in 20 register cycles", addr));
  endtask

  // Core ports
  // The stream plays the case's beats in a loop and the rays follow it by their gates. The hit port is
  // offered an update to id 63 on every cycle and leaf_ready stays high.
  logic [131:0] beats [BEATS_MAX];
  logic [255:0] rays [RAYS_MAX];
  logic [63:0] ray_control [RAYS_MAX];
  logic [31:0] counts [16];
  int beat_total;
  int ray_total;
  int beat_position = 0;
  int beats_taken = 0;
  int rays_taken = 0;
  int leaves_taken = 0;
  bit traffic = 1'b0;

  task automatic load_workload();
    $readmemh("tests/cases/workload/counts.hex", counts);
    beat_total = int'(counts[0]);
    ray_total = int'(counts[1]);
    if (beat_total <= 0 || beat_total > BEATS_MAX || ray_total <= 0 || ray_total > RAYS_MAX)
      $fatal(1, "RACE the workload case has %0d beats and %0d rays", beat_total, ray_total);
    $readmemh("tests/cases/workload/beats.hex", beats, 0, beat_total - 1);
    $readmemh("tests/cases/workload/rays.hex", rays, 0, ray_total - 1);
    $readmemh("tests/cases/workload/control.hex", ray_control, 0, ray_total - 1);
  endtask

  task automatic play_stream();
    bit taken;
    while (traffic) begin
      disp_tvalid = 1'b1;
      disp_tdata = beats[beat_position % beat_total][127:0];
      disp_tlast = beats[beat_position % beat_total][128];
      @(negedge clk);
      taken = disp_tready === 1'b1;
      pass_edge();
      if (taken) begin
        beat_position++;
        beats_taken++;
      end
    end
  endtask

  task automatic send_rays();
    int ray;
    bit taken;
    ray = 0;
    while (traffic && ray < ray_total) begin
      if (beat_position < int'(ray_control[ray][47:32])) begin
        ray_valid = 1'b0;
        pass_edge();
        continue;
      end
      ray_valid = 1'b1;
      ray_data = rays[ray];
      @(negedge clk);
      taken = ray_ready === 1'b1;
      pass_edge();
      if (taken) begin
        ray++;
        rays_taken++;
      end
    end
    ray_valid = 1'b0;
  endtask

  always @(negedge clk)
    if (traffic && leaf_valid === 1'b1 && leaf_ready === 1'b1)
      leaves_taken++;

  // Race
  // The port falls lead_ns before the edge or lead_ns after it, and every flop is written settle_ns after
  // the edge in both runs. Called in the falling half of the cycle before the edge.
  real edge_ns;
  real fall_ns;

  task automatic drop_port();
    if (race_reset == "core")
      rst_n = 1'b0;
    else
      cfg_rst_n = 1'b0;
    fall_ns = $realtime;
  endtask

  task automatic race_edge(string edge_name);
    if (race == "before") begin
      #(period_ns / 2.0 - lead_ns);
      if (clk !== 1'b0)
        fail("the clock rose before the reset port fell");
      drop_port();
      @(posedge clk);
      edge_ns = $realtime;
      #(settle_ns / 2.0);
    end else begin
      @(posedge clk);
      edge_ns = $realtime;
      #(lead_ns);
      drop_port();
      #(settle_ns / 2.0 - lead_ns);
    end

    $display("RACE %s falls at %0.3f ns, %0.0f ps %s the %s at %0.3f ns", race_reset == "core" ? "rst_n" : "cfg_rst_n",
             fall_ns, (fall_ns > edge_ns ? fall_ns - edge_ns : edge_ns - fall_ns) * 1000.0, race, edge_name, edge_ns);
    if (race == "before" ? !(fall_ns < edge_ns && edge_ns - fall_ns < 0.010) : !(fall_ns > edge_ns && fall_ns - edge_ns < 0.010))
      fail("the reset port did not fall within 10 ps on its side of the edge");

    // The synchronizer gates the domain's ready and valid outputs at once
    if (race_reset == "core") begin
      if ({ray_ready, disp_tready, hit_ready, leaf_valid} !== 4'b0000)
        fail($sformatf("core port not gated after rst_n fell: ray_ready %b disp_tready %b hit_ready %b leaf_valid %b",
                       ray_ready, disp_tready, hit_ready, leaf_valid));
    end else begin
      if ({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid} !== 5'b00000)
        fail($sformatf("register port not gated after cfg_rst_n fell: awready %b wready %b arready %b bvalid %b rvalid %b",
                       csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
    end
    #(settle_ns / 2.0);
    write_dump();
  endtask

  task automatic write_dump();
    flop_dump = $fopen(dump_path, "w");
    if (flop_dump == 0)
      $fatal(1, "RACE cannot write %s", dump_path);
    $fdisplay(flop_dump, "# reset %s", race_reset);
    $fdisplay(flop_dump, "# case %s", race_case);
    $fdisplay(flop_dump, "# race %s", race);
    $fdisplay(flop_dump, "# edge_ns %0.3f", edge_ns);
    $fdisplay(flop_dump, "# fall_ns %0.3f", fall_ns);
    $fdisplay(flop_dump, "# dump_ns %0.3f", $realtime);
`include "reset_race_flops.svh"
    $fclose(flop_dump);
    $display("RACE flops written to %s at %0.3f ns", dump_path, $realtime);
  endtask

  // Register reset
  // A write and a read are taken together at one cfg_clk edge. The port falls at the next edge, where the
  // write is applied and the read sampled, or at the taking edge itself in case handshake.
  task automatic register_race();
    logic [11:0] write_addr;
    logic [31:0] write_data;
    logic [11:0] read_addr;
    int edges;
    case (race_case)
      "error": begin
        write_addr = ERROR_ADDR;
        write_data = 32'h0000_07FF;
        read_addr = CONTROL_ADDR;
      end
      "control": begin
        write_addr = CONTROL_ADDR;
        write_data = 32'h0000_0000;
        read_addr = ERROR_ADDR;
      end
      "counters": begin
        write_addr = COUNTER_CLEAR_ADDR;
        write_data = 32'h0000_0001;
        read_addr = STATUS_ADDR;
      end
      "handshake": begin
        write_addr = ERROR_ADDR;
        write_data = 32'h0000_07FF;
        read_addr = CONTROL_ADDR;
      end
      default: $fatal(1, "RACE unknown +race_case=%s for the register reset", race_case);
    endcase

    pass_edge();
    csr_awaddr = write_addr;
    csr_wdata = write_data;
    csr_wstrb = 4'hF;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_bready = 1'b1;
    csr_araddr = read_addr;
    csr_arvalid = 1'b1;
    csr_rready = 1'b1;

    edges = 0;
    before_register_edge();
    while (!(csr_awready === 1'b1 && csr_wready === 1'b1 && csr_arready === 1'b1) && edges < 20) begin
      pass_edge();
      before_register_edge();
      edges++;
    end
    if (edges >= 20) begin
      fail("the write and the read were not taken at one edge");
      return;
    end
    if (race_case == "handshake") begin
      $display("RACE write of 0x%08h to 0x%03h and read of 0x%03h offered with awready, wready and arready high",
               write_data, write_addr, read_addr);
      race_edge("cfg_clk edge that takes the write");
    end else begin
      pass_edge();
      $display("RACE write of 0x%08h to 0x%03h and read of 0x%03h taken at the cfg_clk edge of %0.3f ns", write_data,
               write_addr, read_addr, $realtime - 0.1);
      csr_awvalid = 1'b0;
      csr_wvalid = 1'b0;
      csr_arvalid = 1'b0;
      before_register_edge();
      race_edge("cfg_clk edge that applies the write");
    end
  endtask

  // Core reset
  // The port falls at the first core edge that takes a beat, a hit and either a ray (case intake) or a
  // leaf record (case leaf). Under this traffic no edge was seen to take a ray and a leaf record
  // together, so the two takes race the reset in separate cases.
  function automatic bit core_edge_ready();
    if (!(disp_tvalid === 1'b1 && disp_tready === 1'b1 && hit_valid === 1'b1 && hit_ready === 1'b1 &&
          ray_valid === 1'b1 && leaf_ready === 1'b1))
      return 1'b0;
    if (race_case == "intake")
      return ray_ready === 1'b1;
    return leaf_valid === 1'b1;
  endfunction

  task automatic core_race();
    int cycles;
    if (!(race_case == "intake" || race_case == "leaf"))
      $fatal(1, "RACE unknown +race_case=%s for the core reset", race_case);
    load_workload();
    traffic = 1'b1;
    leaf_ready = 1'b1;
    hit_valid = 1'b1;
    hit_data = {8'h00, 1'b0, 1'b1, 16'h0100, 6'd63};
    fork
      play_stream();
      send_rays();
    join_none

    cycles = 0;
    forever begin
      @(negedge clk);
      if (core_edge_ready())
        break;
      cycles++;
      if (cycles >= 5000) begin
        fail($sformatf("no core edge of case %s in 5000 cycles (%0d beats, %0d rays and %0d leaf records taken)",
                       race_case, beats_taken, rays_taken, leaves_taken));
        return;
      end
    end
    $display("RACE traffic before the edge: %0d beats, %0d rays and %0d leaf records taken", beats_taken, rays_taken,
             leaves_taken);
    race_edge(race_case == "intake" ? "core edge that takes a ray, a beat and a hit" :
              "core edge that takes a leaf record, a beat and a hit");
  endtask

  // Sequence
  initial begin
    logic [31:0] id;
    if (!$value$plusargs("race=%s", race) || !(race == "before" || race == "after"))
      $fatal(1, "RACE +race=before or +race=after is required");
    void'($value$plusargs("race_reset=%s", race_reset));
    if (!(race_reset == "cfg" || race_reset == "core"))
      $fatal(1, "RACE +race_reset must be cfg or core, not %s", race_reset);
    if (race_reset == "core")
      race_case = "leaf";
    void'($value$plusargs("race_case=%s", race_case));
    if (!$value$plusargs("dump=%s", dump_path))
      $fatal(1, "RACE +dump=FILE is required");
    $display("RACE reset %s, case %s, port falls %s the edge", race_reset, race_case, race);

    repeat (16) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    read_register(ID_ADDR, id);
    if (id[31:8] !== ID_PREFIX)
      fail($sformatf("ID read 0x%08h", id));

    if (race_reset == "core")
      core_race();
    else
      register_race();
    traffic = 1'b0;

    if (dump_path != "" && edge_ns > 0.0 && failures == 0)
      $display("RACE PASS: reached the edge and wrote every listed flop");
    else
      $error("RACE FAIL: %0d errors", failures);
    $finish;
  end

endmodule
