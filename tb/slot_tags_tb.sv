`timescale 1ns/1ps

// Directed cases of the builder's slot tags, run by make slot-tags
module slot_tags_tb;

  parameter int CLIP_LANES = 2;

  // Registers
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] ERROR_ADDR = 12'h00C;
  localparam logic [11:0] SLOT_STATE_ADDR = 12'h010;
  localparam logic [11:0] SLOT_GEN_ADDR = 12'h014;
  localparam logic [11:0] PARAMS_ADDR = 12'h018;

  localparam logic [31:0] BEAT_LEVEL = 32'h0000_0002;
  localparam logic [31:0] RAY_EMPTY = 32'h0000_0100;

  localparam logic [1:0] BUILDING = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] FAILED = 2'd3;

  localparam int BEATS_MAX = 32;
  localparam longint WATCHDOG_CYCLES = 4000;

  // Clock and resets
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  initial begin
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clock period %0.3f ns", period_ns);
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
  logic         leaf_ready = 1'b1;
  logic [63:0]  leaf_data;
  logic         disp_tvalid = 1'b0;
  logic         disp_tready;
  logic [127:0] disp_tdata = '0;
  logic         disp_tlast = 1'b0;
  logic [11:0]  csr_awaddr;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [11:0]  csr_araddr;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready;
  logic         csr_phase;
  logic [15:0]  scan_out;

  dpt #(.CLIP_LANES(CLIP_LANES)) dut (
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

  dpt_csr_master csr (
    .clk(clk),
    .cfg_rst_n(cfg_rst_n),
    .csr_phase(csr_phase),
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
    .csr_rready(csr_rready)
  );

  // Run state
  string test = "";
  int errors = 0;
  longint cycle = 0;

  logic [127:0] beat_data [BEATS_MAX];
  logic         beat_last [BEATS_MAX];
  longint       beat_edge [BEATS_MAX];
  int           beats_taken = 0;

  logic [63:0] records [$];
  longint      record_edges [$];

  function automatic void fail(string text);
    errors++;
    $error("SLOT_TAGS ERROR %s: %s (cycle %0d)", test, text, cycle);
  endfunction

  function automatic string record_text(logic [63:0] record);
    if (record[52])
      return $sformatf("{id %0d slot %0d error cause %0d end %0d}", record[5:0], record[9:6], record[55:53],
                       record[51]);
    if (!record[50])
      return $sformatf("{id %0d slot %0d no leaf end %0d}", record[5:0], record[9:6], record[51]);
    return $sformatf("{id %0d slot %0d leaf %0d entry %0d exit %0d end %0d}", record[5:0], record[9:6],
                     record[17:10], record[33:18], record[49:34], record[51]);
  endfunction

  function automatic logic [1:0] slot_field(logic [31:0] state, int slot);
    return state[2 * slot +: 2];
  endfunction

  // Beats, rays and records
  // The level field holds the subdivision level minus one.
  function automatic logic [127:0] beat(int node, int slot, bit generation, int level, int heights [6]);
    logic [127:0] data;
    data = '0;
    for (int lane = 0; lane < 6; lane++)
      data[16 * lane +: 16] = 16'(heights[lane]);
    data[102:96] = 7'(node);
    data[106:103] = 4'(slot);
    data[107] = generation;
    data[109:108] = 2'(level - 1);
    return data;
  endfunction

  function automatic void add_beat(int index, int node, int slot, bit generation, int level, int heights [6],
                                   bit last);
    beat_data[index] = beat(node, slot, generation, level, heights);
    beat_last[index] = last;
    beat_edge[index] = -1;
  endfunction

  function automatic logic [255:0] ray(int id, int slot, bit generation, int u0, int v0, int h0, int du, int dv,
                                       int dh, int t_min, int t_max);
    logic [255:0] data;
    data = '0;
    data[5:0] = 6'(id);
    data[9:6] = 4'(slot);
    data[10] = generation;
    data[31:16] = 16'(u0);
    data[47:32] = 16'(v0);
    data[63:48] = 16'(h0);
    data[79:64] = 16'(du);
    data[95:80] = 16'(dv);
    data[111:96] = 16'(dh);
    data[127:112] = 16'(t_min);
    data[143:128] = 16'(t_max);
    return data;
  endfunction

  function automatic logic [63:0] leaf_record(int id, int slot, int index, int entry, int exit_t);
    logic [63:0] record;
    record = '0;
    record[5:0] = 6'(id);
    record[9:6] = 4'(slot);
    record[17:10] = 8'(index);
    record[33:18] = 16'(entry);
    record[49:34] = 16'(exit_t);
    record[50] = 1'b1;
    record[51] = 1'b1;
    return record;
  endfunction

  function automatic logic [63:0] error_record(int id, int slot, int cause);
    logic [63:0] record;
    record = '0;
    record[5:0] = 6'(id);
    record[9:6] = 4'(slot);
    record[51] = 1'b1;
    record[52] = 1'b1;
    record[55:53] = 3'(cause);
    return record;
  endfunction

  // Monitors
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      $display("SLOT_TAGS FAIL %s", test);
      $finish;
    end
    if (rst_n === 1'b1 && leaf_valid === 1'b1 && leaf_ready === 1'b1) begin
      if ($isunknown(leaf_data))
        fail("leaf_data is unknown at a handshake");
      records.push_back(leaf_data);
      record_edges.push_back(cycle);
      $display("edge %0d: record %s", cycle, record_text(leaf_data));
    end
  end

  // Drivers
  // Inputs change 0.1 ns after an edge, so that they never race the block's flops.
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_edge(longint edge_number);
    while (cycle < edge_number)
      @(posedge clk);
    #0.1;
  endtask

  task automatic play(int first, int last);
    longint start;
    for (int index = first; index < last; index++) begin
      disp_tvalid = 1'b1;
      disp_tdata = beat_data[index];
      disp_tlast = beat_last[index];
      start = cycle;
      do
        @(posedge clk);
      while (disp_tready !== 1'b1 && cycle - start < 200);
      if (disp_tready !== 1'b1) begin
        fail($sformatf("beat %0d not taken within 200 cycles", index));
        break;
      end
      beat_edge[index] = cycle;
      beats_taken++;
      $display("edge %0d: beat %0d taken (node %0d slot %0d gen %0d level %0d last %0d)", cycle, index,
               beat_data[index][102:96], beat_data[index][106:103], beat_data[index][107],
               beat_data[index][109:108] + 1, beat_last[index]);
      #0.1;
    end
    disp_tvalid = 1'b0;
    disp_tlast = 1'b0;
  endtask

  task automatic send_ray(logic [255:0] data, output longint taken_edge);
    longint start;
    ray_valid = 1'b1;
    ray_data = data;
    start = cycle;
    do
      @(posedge clk);
    while (ray_ready !== 1'b1 && cycle - start < 200);
    taken_edge = ray_ready === 1'b1 ? cycle : -1;
    if (taken_edge < 0)
      fail("ray not taken within 200 cycles");
    else
      $display("edge %0d: ray id %0d slot %0d gen %0d taken", cycle, data[5:0], data[9:6], data[10]);
    #0.1;
    ray_valid = 1'b0;
  endtask

  task automatic retire(int id);
    hit_valid = 1'b1;
    hit_data = {8'h00, 1'b1, 1'b0, 16'h0000, 6'(id)};
    do
      @(posedge clk);
    while (hit_ready !== 1'b1);
    #0.1;
    hit_valid = 1'b0;
  endtask

  // Register checks
  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
    csr.read(addr, value);
    if (csr.lost)
      fail($sformatf("read of 0x%03h lost", addr));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] want, input string name,
                                 input logic [31:0] mask = '1);
    logic [31:0] got;
    read_register(addr, got);
    if (((got ^ want) & mask) != 32'h0)
      fail($sformatf("%s read 0x%08h, expected 0x%08h (mask 0x%08h)", name, got, want, mask));
    else
      $display("edge %0d: %s 0x%08h", cycle, name, got);
  endtask

  task automatic wait_ids_free();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(STATUS_ADDR, status);
      polls++;
    end while (status[6:0] != 7'd0 && polls < 20);
    if (status[6:0] != 7'd0)
      fail($sformatf("STATUS still counts %0d ids in use after the retire", status[6:0]));
  endtask

  // Records of the case so far against the expected ones
  task automatic expect_records(int id, logic [63:0] want [$], int limit);
    longint start;
    start = cycle;
    while (records.size() < want.size() && cycle - start < limit)
      @(posedge clk);
    wait_cycles(40);
    if (records.size() != want.size())
      fail($sformatf("ray id %0d: %0d records, expected %0d", id, records.size(), want.size()));
    foreach (want[index])
      if (index < records.size() && records[index] !== want[index])
        fail($sformatf("ray id %0d record %0d: got %s, expected %s", id, index, record_text(records[index]),
                       record_text(want[index])));
  endtask

  // Failing triangle behind two replaced ones of its slot
  // Slot 1 gets two good level-1 triangles and then a failing one, whose node 62 is no leaf parent of
  // level 1, on three consecutive edges. The first triangle's final write comes out of the pipeline
  // after the third has started, and it must not make the failed slot READY.
  task automatic test_failed_replaced();
    localparam int ID = 4;
    int level_one [6] = '{1000, 1000, 1000, 1000, 1000, 1000};
    int low [6] = '{700, 700, 700, 700, 700, 700};
    logic [63:0] want [$];
    longint taken_edge;

    add_beat(0, 0, 1, 1'b0, 1, level_one, 1'b1);
    add_beat(1, 0, 1, 1'b1, 1, level_one, 1'b1);
    add_beat(2, 62, 1, 1'b0, 1, low, 1'b1);
    play(0, 3);
    if (beats_taken != 3 || beat_edge[1] != beat_edge[0] + 1 || beat_edge[2] != beat_edge[1] + 1)
      fail($sformatf("the three beats were not taken on consecutive edges (edges %0d %0d %0d)", beat_edge[0],
                     beat_edge[1], beat_edge[2]));

    // Registers 60 cycles on
    wait_edge(beat_edge[2] + 60);
    expect_register(ERROR_ADDR, BEAT_LEVEL, "ERROR");
    expect_register(SLOT_STATE_ADDR, 32'(FAILED) << 2, "SLOT_STATE");
    expect_register(SLOT_GEN_ADDR, 32'h0, "SLOT_GEN", 32'h0000_0FFF);

    // Ray of the failed generation
    send_ray(ray(ID, 1, 1'b0, 2000, 2000, 8000, 100, 100, -2000, 0, 16'hFFFF), taken_edge);
    want.push_back(error_record(ID, 1, 2));
    expect_records(ID, want, 200);
    retire(ID);
    wait_ids_free();
    expect_register(ERROR_ADDR, BEAT_LEVEL | RAY_EMPTY, "ERROR after the ray");
    expect_register(SLOT_STATE_ADDR, 32'(FAILED) << 2, "SLOT_STATE after the ray");
  endtask

  // Slot turned READY before its last word
  // Slot 2 gets two level-1 triangles and the first beat of a level-3 one on three consecutive edges,
  // and the level-3 triangle's other beats follow after a gap of 80 cycles. A ray for the level-3
  // triangle waits at the intake until the slot is READY, which must not come before the last beat.
  //
  // The level-3 heights rise by 24 a leaf parent and by 2 a lane, from 200 at node 5 to 570 at node 20.
  // The ray is above every height until t = 2.86 and below them from t = 3.6, and in between it lies
  // in leaf 2 of node 20 (lanes 564, 568 and 566), so the pyramid sends that one leaf. Its entry and
  // exit are those of the reference model.
  task automatic test_ready_early();
    localparam int ID = 7;
    localparam int LEAF_PARENTS = 16;
    int level_one [6] = '{1000, 1000, 1000, 1000, 1000, 1000};
    int level_one_new [6] = '{1200, 1200, 1200, 1200, 1200, 1200};
    int heights [6];
    logic [63:0] want [$];
    logic [31:0] state;
    longint ray_edge;
    longint ready_edge;
    int final_beat;
    int reads;

    add_beat(0, 0, 2, 1'b0, 1, level_one, 1'b1);
    add_beat(1, 0, 2, 1'b1, 1, level_one_new, 1'b1);
    for (int parent = 0; parent < LEAF_PARENTS; parent++) begin
      for (int lane = 0; lane < 6; lane++)
        heights[lane] = 200 + 24 * parent + 2 * lane;
      add_beat(2 + parent, 5 + parent, 2, 1'b0, 3, heights, parent == LEAF_PARENTS - 1);
    end
    final_beat = 2 + LEAF_PARENTS - 1;

    fork
      // stream: three beats, 80 cycles without a beat, then the other fifteen
      begin
        play(0, 3);
        if (beats_taken != 3 || beat_edge[1] != beat_edge[0] + 1 || beat_edge[2] != beat_edge[1] + 1)
          fail($sformatf("the three beats were not taken on consecutive edges (edges %0d %0d %0d)", beat_edge[0],
                         beat_edge[1], beat_edge[2]));
        wait_cycles(80);
        play(3, final_beat + 1);
      end

      // ray offered for edge n + 4
      begin
        while (beats_taken < 1)
          @(posedge clk);
        wait_edge(beat_edge[0] + 3);
        send_ray(ray(ID, 2, 1'b0, 2000, 2000, 8000, 100, 100, -2000, 0, 16'hFFFF), ray_edge);
        if (ray_edge != beat_edge[0] + 4)
          $display("note: ray taken at edge n + %0d", ray_edge - beat_edge[0]);
      end

      // slot state while the level-3 triangle is incomplete
      begin
        while (beats_taken < 3)
          @(posedge clk);
        #0.1;
        reads = 0;
        while (beat_edge[final_beat] < 0) begin
          read_register(SLOT_STATE_ADDR, state);
          if (beat_edge[final_beat] >= 0)
            break;
          reads++;
          if (slot_field(state, 2) != BUILDING) begin
            fail($sformatf("SLOT_STATE read 0x%06h (slot 2 in state %0d, not BUILDING) %0d cycles after %s",
                           state[23:0], slot_field(state, 2), cycle - beat_edge[2],
                           "the level-3 first beat, before its last beat"));
            break;
          end
        end
        $display("edge %0d: %0d reads of SLOT_STATE during the build", cycle, reads);
      end
    join

    // Nothing for the ray before the last beat
    foreach (records[index])
      if (record_edges[index] <= beat_edge[final_beat])
        fail($sformatf("record %s at edge %0d, before the level-3 triangle's last beat at edge %0d",
                       record_text(records[index]), record_edges[index], beat_edge[final_beat]));

    // Slot READY after the last beat
    ready_edge = -1;
    for (int polls = 0; polls < 20 && ready_edge < 0; polls++) begin
      read_register(SLOT_STATE_ADDR, state);
      if (slot_field(state, 2) == READY)
        ready_edge = cycle;
    end
    if (ready_edge < 0)
      fail($sformatf("slot 2 not READY after the last beat, SLOT_STATE 0x%06h", state[23:0]));
    else
      $display("edge %0d: slot 2 READY, %0d cycles after the last beat", ready_edge,
               ready_edge - beat_edge[final_beat]);
    expect_register(SLOT_STATE_ADDR, 32'(READY) << 4, "SLOT_STATE");
    expect_register(SLOT_GEN_ADDR, 32'h0, "SLOT_GEN", 32'h0000_0FFF);

    // The ray's leaf
    want.push_back(leaf_record(ID, 2, 62, 2932, 2942));
    expect_records(ID, want, 400);
    retire(ID);
    wait_ids_free();
    expect_register(ERROR_ADDR, 32'h0, "ERROR");
  endtask

  // Main
  initial begin
    logic [31:0] params;
    void'($value$plusargs("test=%s", test));

    wait_cycles(8);
    @(posedge clk);
    #(period_ns * 0.6);
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    wait_cycles(8);

    read_register(PARAMS_ADDR, params);
    if (params[2:0] != 3'(CLIP_LANES))
      fail($sformatf("PARAMS reads %0d clip lanes, the bench was built for %0d", params[2:0], CLIP_LANES));

    case (test)
      "failed_replaced": test_failed_replaced();
      "ready_early": test_ready_early();
      default: fail($sformatf("unknown test '%s'", test));
    endcase

    wait_cycles(4);
    errors += csr.errors;
    if (errors == 0)
      $display("SLOT_TAGS PASS %s", test);
    else
      $display("SLOT_TAGS FAIL %s (%0d errors)", test, errors);
    $finish;
  end

endmodule
