`timescale 1ns/1ps

// Top-level testbench of the pyramid traverser
module dpt_tb;

  // Registers
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] ERROR_ADDR = 12'h00C;
  localparam logic [11:0] SLOT_STATE_ADDR = 12'h010;
  localparam logic [11:0] SLOT_GEN_ADDR = 12'h014;
  localparam logic [11:0] PARAMS_ADDR = 12'h018;
  localparam logic [11:0] LOADED_CYCLES_ADDR = 12'h020;
  localparam logic [11:0] LOADED_STEPS_ADDR = 12'h024;
  localparam logic [11:0] BUILD_CYCLES_ADDR = 12'h028;
  localparam logic [11:0] BUILD_TRIANGLES_ADDR = 12'h02C;
  localparam logic [11:0] STEPS_ADDR = 12'h030;
  localparam logic [11:0] LEAVES_ADDR = 12'h034;
  localparam logic [11:0] RAYS_ADDR = 12'h038;
  localparam logic [11:0] RESTARTS_ADDR = 12'h03C;
  localparam logic [11:0] COUNTER_CLEAR_ADDR = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4450_5401;
  localparam logic [31:0] CONTROL_DEFAULT = 32'h0000_0003;

  // ERROR bits
  localparam int BEAT_SLOT = 0;
  localparam int BEAT_LEVEL = 1;
  localparam int BEAT_ORDER = 2;
  localparam int BEAT_SHORT = 3;
  localparam int BEAT_LONG = 4;
  localparam int HIT_IDLE = 5;
  localparam int RETIRE_EARLY = 6;
  localparam int RAY_SLOT = 7;
  localparam int RAY_EMPTY = 8;
  localparam int RAY_STALE = 9;
  localparam int RAY_RANGE = 10;
  localparam logic [31:0] ERROR_ALL = 32'h0000_07FF;

  localparam int RAYS_MAX = 1024;
  localparam int RECORDS_MAX = 8192;
  localparam int COUNTS_MAX = 256;
  localparam int PHASE_WORDS = 9;
  localparam int ERRORS_MAX = 40;

  // Clock and resets
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // The resets fall just after time 0, so that the synchronizers' asynchronous clear sees an edge
  // also when the registers start from random contents.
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
  logic         hit_valid;
  logic         hit_ready;
  logic [31:0]  hit_data;
  logic         leaf_valid;
  logic         leaf_ready;
  logic [63:0]  leaf_data;
  logic         disp_tvalid;
  logic         disp_tready;
  logic [127:0] disp_tdata;
  logic         disp_tlast;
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

  dpt_stream_source stream (
    .clk(clk),
    .rst_n(rst_n),
    .disp_tvalid(disp_tvalid),
    .disp_tready(disp_tready),
    .disp_tdata(disp_tdata),
    .disp_tlast(disp_tlast)
  );

  dpt_tester tester (
    .clk(clk),
    .rst_n(rst_n),
    .csr_phase(csr_phase),
    .leaf_ready(leaf_ready),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data)
  );

  // Case data
  string test = "workload";
  string case_dir;
  logic [255:0] rays [RAYS_MAX];
  logic [63:0]  control [RAYS_MAX];
  logic [31:0]  steps [RAYS_MAX];
  logic [63:0]  expected [RECORDS_MAX];
  logic [31:0]  counts [COUNTS_MAX];
  int ray_first_record [RAYS_MAX];
  int ray_last_record [RAYS_MAX];
  int beat_total;
  int ray_total;
  int record_total;
  int phase_total;

  // Run state
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;
  int retire_delay_max = 12;
  int update_percent = 0;
  bit trace = 1'b0;
  bit stalling = 1'b0;

  // Scoreboard, indexed by ray id. A ray taken while its id is still held
  // waits in the intake, and its records start after the holder's retire.
  int owner [64];
  int waiting [64][$];
  int next_record [64];
  bit ended [64];
  bit broken [64];
  int ordinal [64];
  bit hit_applied [64];
  logic [15:0] lowered [64];

  // Per ray
  longint accept_cycle [RAYS_MAX];
  longint end_cycle [RAYS_MAX];
  int rays_accepted = 0;
  int rays_retired = 0;
  int records_seen = 0;
  int early_retires = 0;
  int skipped = 0;
  bit triangle_open = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s: %s (cycle %0d)", test, text, cycle);
    if (errors >= ERRORS_MAX) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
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

  // Case loading
  function automatic int phase_word(int phase, int index);
    return int'(counts[4 + PHASE_WORDS * phase + index]);
  endfunction

  function automatic int beat_begin(int phase);
    return phase == 0 ? 0 : phase_word(phase - 1, 0);
  endfunction

  function automatic int beat_end(int phase);
    return phase_word(phase, 0);
  endfunction

  function automatic int ray_begin(int phase);
    return phase == 0 ? 0 : phase_word(phase - 1, 1);
  endfunction

  function automatic int ray_end(int phase);
    return phase_word(phase, 1);
  endfunction

  function automatic int sum_phases(int first, int last, int index);
    int total;
    total = 0;
    for (int phase = first; phase <= last; phase++)
      total += phase_word(phase, index);
    return total;
  endfunction

  task automatic load_case();
    int ray;
    case_dir = {"tests/cases/", test};
    $readmemh({case_dir, "/counts.hex"}, counts);
    beat_total = int'(counts[0]);
    ray_total = int'(counts[1]);
    record_total = int'(counts[2]);
    phase_total = int'(counts[3]);
    if (beat_total > 0)
      stream.load({case_dir, "/beats.hex"}, beat_total);
    if (ray_total > 0) begin
      $readmemh({case_dir, "/rays.hex"}, rays, 0, ray_total - 1);
      $readmemh({case_dir, "/control.hex"}, control, 0, ray_total - 1);
      $readmemh({case_dir, "/steps.hex"}, steps, 0, ray_total - 1);
      $readmemh({case_dir, "/expect.hex"}, expected, 0, record_total - 1);
    end

    // Each ray's records end with the end-of-ray flag
    ray = 0;
    for (int index = 0; index < record_total; index++) begin
      if (ray >= ray_total) begin
        fail("expect.hex has more rays than rays.hex");
        break;
      end
      if (index == 0 || expected[index - 1][51])
        ray_first_record[ray] = index;
      if (expected[index][5:0] != rays[ray][5:0])
        fail($sformatf("expect.hex record %0d does not belong to ray %0d", index, ray));
      if (expected[index][51]) begin
        ray_last_record[ray] = index;
        ray++;
      end
    end
    if (ray != ray_total)
      fail($sformatf("expect.hex covers %0d rays, rays.hex has %0d", ray, ray_total));
    $display("case %s: %0d beats, %0d rays, %0d records, %0d phases", test, beat_total, ray_total, record_total,
             phase_total);
  endtask

  // Resets
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Reset ports move away from the clock edges, as they are asynchronous
  task automatic drop_core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic raise_core_reset();
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic drop_register_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    cfg_rst_n = 1'b0;
  endtask

  task automatic raise_register_reset();
    @(posedge clk);
    #(period_ns * 0.6);
    cfg_rst_n = 1'b1;
  endtask

  task automatic flush_rays();
    for (int id = 0; id < 64; id++) begin
      owner[id] = -1;
      waiting[id].delete();
    end
    rays_accepted = 0;
    rays_retired = 0;
  endtask

  function automatic void start_ray(int id, int ray);
    owner[id] = ray;
    next_record[id] = ray_first_record[ray];
    ended[id] = 1'b0;
    broken[id] = 1'b0;
    ordinal[id] = 0;
    hit_applied[id] = 1'b0;
  endfunction

  // Ray source. Inputs change 0.1 ns after the edge so that they never race
  // the block's flops.
  task automatic send_rays(int first, int last);
    int low_edges;
    int gate_edges;
    int id;
    int gate;
    bit taken;
    low_edges = 0;
    for (int ray = first; ray < last; ray++) begin
      gate = int'(control[ray][47:32]);
      gate_edges = 0;
      while (stream.position < gate && gate_edges < 20000) begin
        ray_valid = 1'b0;
        @(posedge clk);
        gate_edges++;
        #0.1;
      end
      if (stream.position < gate) begin
        fail($sformatf("the stream stopped at beat %0d, ray %0d waits for beat %0d", stream.position, ray, gate));
        break;
      end
      ray_valid = 1'b1;
      ray_data = rays[ray];
      do begin
        @(posedge clk);
        taken = ray_ready === 1'b1;
        if (rst_n !== 1'b1)
          low_edges++;
      end while (!taken && low_edges < 6);
      if (!taken) begin
        #0.1;
        break;
      end

      id = int'(rays[ray][5:0]);
      if (owner[id] >= 0)
        waiting[id].push_back(ray);
      else
        start_ray(id, ray);
      accept_cycle[ray] = cycle;
      rays_accepted++;
      if (trace)
        $display("%0d: ray %0d taken on id %0d", cycle, ray, id);
      #0.1;
      ray_valid = 1'b0;
    end
    ray_valid = 1'b0;
  endtask

  // Record checks
  function automatic bit same_but_exit(logic [63:0] got, logic [63:0] want, logic [15:0] limit);
    logic [63:0] mask;
    logic [15:0] want_exit;
    logic [15:0] clipped;
    mask = ~(64'hFFFF << 34) & ~(64'h1 << 51);
    want_exit = want[49:34];
    clipped = want_exit < limit ? want_exit : limit;
    if (((got ^ want) & mask) != 64'h0)
      return 1'b0;
    return got[49:34] == want_exit || got[49:34] == clipped;
  endfunction

  // After a lowered t_max has been taken, the records must be an in-order
  // subsequence of the model's records without hits, with exits clipped to
  // the new t_max and the end flag free to move, and no record whose entry
  // lies within the new t_max may be missing.
  function automatic void check_after_hit(int id, logic [63:0] record);
    int ray;
    int index;
    logic [15:0] limit;
    ray = owner[id];
    limit = lowered[id];
    index = next_record[id];
    while (index <= ray_last_record[ray] && !same_but_exit(record, expected[index], limit)) begin
      if (expected[index][50] && expected[index][33:18] <= limit) begin
        fail($sformatf("ray %0d lost %s after its t_max fell to %0d, got %s", ray, record_text(expected[index]),
                       limit, record_text(record)));
        broken[id] = 1'b1;
        return;
      end
      index++;
      skipped++;
    end
    if (index > ray_last_record[ray]) begin
      if (record[50] || !record[51]) begin
        fail($sformatf("ray %0d sent %s, which is not in the model's sequence", ray, record_text(record)));
        broken[id] = 1'b1;
      end
      next_record[id] = index;
      return;
    end
    next_record[id] = index + 1;
    if (record[51]) begin
      for (int rest = index + 1; rest <= ray_last_record[ray]; rest++) begin
        if (expected[rest][50] && expected[rest][33:18] <= limit) begin
          fail($sformatf("ray %0d ended without %s, within its t_max of %0d", ray, record_text(expected[rest]),
                         limit));
          broken[id] = 1'b1;
          return;
        end
      end
    end
  endfunction

  function automatic void take_record(logic [63:0] record);
    int id;
    int ray;
    logic [31:0] word;
    id = int'(record[5:0]);
    ray = owner[id];
    records_seen++;
    if (trace)
      $display("%0d: record %s for ray %0d", cycle, record_text(record), ray);
    if (record[63:56] != 8'h00)
      fail($sformatf("record %s has nonzero bits 63:56", record_text(record)));
    if (!record[50] && record[49:10] != 40'h0)
      fail($sformatf("record without a leaf has nonzero bits 49:10: %016h", record));
    if (ray < 0) begin
      fail($sformatf("record %s for id %0d, which holds no ray", record_text(record), id));
      return;
    end
    if (ended[id]) begin
      fail($sformatf("ray %0d sent %s after its end of ray", ray, record_text(record)));
      return;
    end

    if (!broken[id]) begin
      if (hit_applied[id]) begin
        check_after_hit(id, record);
      end
      else if (next_record[id] > ray_last_record[ray]) begin
        fail($sformatf("ray %0d sent an extra record %s", ray, record_text(record)));
        broken[id] = 1'b1;
      end
      else if (record !== expected[next_record[id]]) begin
        fail($sformatf("ray %0d (id %0d) record %0d: got %s, expected %s", ray, id,
                       next_record[id] - ray_first_record[ray], record_text(record),
                       record_text(expected[next_record[id]])));
        broken[id] = 1'b1;
      end
      else begin
        next_record[id]++;
      end
    end

    // Hits during traversal
    if (ordinal[id] == int'(control[ray][23:16])) begin
      if (control[ray][24])
        tester.send({8'h00, 1'b0, 1'b1, control[ray][15:0], id[5:0]});
      if (control[ray][25]) begin
        tester.send({8'h00, 1'b1, 1'b0, 16'h0000, id[5:0]});
        early_retires++;
      end
    end
    ordinal[id]++;

    if (record[51]) begin
      ended[id] = 1'b1;
      end_cycle[ray] = cycle;
      if (!broken[id] && !hit_applied[id] && next_record[id] != ray_last_record[ray] + 1)
        fail($sformatf("ray %0d ended after %0d of its %0d records", ray, next_record[id] - ray_first_record[ray],
                       ray_last_record[ray] - ray_first_record[ray] + 1));
      word = {8'h00, 1'b1, 1'b0, 16'h0000, id[5:0]};
      if (update_percent > 0 && $urandom_range(99) < update_percent)
        word[22:6] = {1'b1, 16'($urandom_range(16'hFFFE))};
      tester.send(word, $urandom_range(retire_delay_max), control[ray][26]);
    end
  endfunction

  function automatic void take_hit(logic [31:0] word);
    int id;
    int ray;
    id = int'(word[5:0]);
    ray = owner[id];
    if (trace)
      $display("%0d: hit on id %0d, t_max %0d update %0d retire %0d", cycle, id, word[21:6], word[22], word[23]);
    if (ray < 0)
      return;
    if (word[22] && !ended[id]) begin
      hit_applied[id] = 1'b1;
      lowered[id] = word[21:6];
    end
    if (word[23] && ended[id]) begin
      owner[id] = -1;
      rays_retired++;
      if (waiting[id].size() > 0)
        start_ray(id, waiting[id].pop_front());
    end
  endfunction

  function automatic void check_generation(int ray, logic [3:0] slot, logic generation);
    if (rays[ray][9:6] == slot && rays[ray][10] == generation)
      fail($sformatf("generation %0d of slot %0d starts again while ray %0d of its earlier use is unchecked",
                     generation, slot, ray));
  endfunction

  // Handshake monitors and protocol checks
  logic last_rst_n = 1'b0;
  logic last_leaf_valid = 1'b0;
  logic last_leaf_ready = 1'b0;
  logic [63:0] last_leaf_data;
  bit hit_ready_seen = 1'b0;
  longint ray_cycles [$];
  logic [3:0] offered_in_reset = 4'b0000;
  logic last_csr_phase;
  int both_low_edges = 0;
  int restart_edges = 0;
  bit divider_stopped = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    // Ready and valid outputs are gated from the moment a reset port falls
    if (cycle > 2 && rst_n !== 1'b1) begin
      offered_in_reset <= offered_in_reset | {ray_valid === 1'b1, hit_valid === 1'b1, leaf_ready === 1'b1,
                                              disp_tvalid === 1'b1};
      if (ray_ready !== 1'b0 || hit_ready !== 1'b0 || leaf_valid !== 1'b0 || disp_tready !== 1'b0)
        fail($sformatf("core port not gated while rst_n is low: ray_ready %b hit_ready %b leaf_valid %b%s%b",
                       ray_ready, hit_ready, leaf_valid, " disp_tready ", disp_tready));
    end
    if (cycle > 2 && cfg_rst_n !== 1'b1) begin
      if ({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid} !== 5'b00000)
        fail($sformatf("register port not gated while cfg_rst_n is low: awready %b wready %b arready %b%s%b%s%b",
                       csr_awready, csr_wready, csr_arready, " bvalid ", csr_bvalid, " rvalid ", csr_rvalid));
    end

    // csr_phase alternates while either reset port is high. Once both are
    // low it is low from the second edge on, and after they rise it starts
    // again within six edges.
    if (cycle > 3) begin
      if (rst_n !== 1'b1 && cfg_rst_n !== 1'b1) begin
        both_low_edges++;
        divider_stopped = 1'b1;
        if (both_low_edges >= 2 && csr_phase !== 1'b0)
          fail($sformatf("csr_phase is %b %0d edges after both resets fell", csr_phase, both_low_edges));
      end
      else begin
        both_low_edges = 0;
        if (!divider_stopped) begin
          if (csr_phase === last_csr_phase)
            fail($sformatf("csr_phase stayed %b for two cycles", csr_phase));
        end
        else if (csr_phase === 1'b1) begin
          divider_stopped = 1'b0;
          restart_edges = 0;
        end
        else if (++restart_edges > 6) begin
          fail("csr_phase did not start again after the resets rose");
          divider_stopped = 1'b0;
        end
      end
    end
    last_csr_phase = csr_phase;

    // Known control outputs
    if (cycle > 2) begin
      if ($isunknown({ray_ready, hit_ready, leaf_valid, disp_tready, csr_phase}))
        fail($sformatf("unknown output: ray_ready %b hit_ready %b leaf_valid %b disp_tready %b csr_phase %b",
                       ray_ready, hit_ready, leaf_valid, disp_tready, csr_phase));
      if ($isunknown({csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid}))
        fail($sformatf("unknown output: csr_awready %b csr_wready %b csr_bvalid %b csr_arready %b csr_rvalid %b",
                       csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid));
      if (leaf_valid === 1'b1 && $isunknown(leaf_data))
        fail("leaf_data is unknown while leaf_valid is high");
    end

    // leaf_valid and leaf_data hold until taken
    if (rst_n === 1'b1 && last_rst_n === 1'b1 && last_leaf_valid === 1'b1 && last_leaf_ready !== 1'b1) begin
      if (leaf_valid !== 1'b1)
        fail("leaf_valid fell before leaf_ready");
      else if (leaf_data !== last_leaf_data)
        fail($sformatf("leaf_data changed from %s to %s while leaf_ready was low", record_text(last_leaf_data),
                       record_text(leaf_data)));
    end
    last_rst_n <= rst_n;
    last_leaf_valid <= leaf_valid;
    last_leaf_ready <= leaf_ready;
    last_leaf_data <= leaf_data;

    // hit_ready stays high once the core is out of reset
    if (rst_n !== 1'b1)
      hit_ready_seen <= 1'b0;
    else if (hit_ready === 1'b1)
      hit_ready_seen <= 1'b1;
    else if (hit_ready_seen)
      fail("hit_ready fell while the core is out of reset");

    // One ray every four cycles at the intake, and one more may wait in front
    if (rst_n === 1'b1 && ray_valid === 1'b1 && ray_ready === 1'b1) begin
      ray_cycles.push_back(cycle);
      while (ray_cycles[0] <= cycle - 32)
        void'(ray_cycles.pop_front());
      if (ray_cycles.size() > 9)
        fail($sformatf("%0d rays taken within 32 cycles", ray_cycles.size()));
    end

    // Records and hits
    if (rst_n === 1'b1 && leaf_valid === 1'b1 && leaf_ready === 1'b1)
      take_record(leaf_data);
    if (rst_n === 1'b1 && hit_valid === 1'b1 && hit_ready === 1'b1)
      take_hit(hit_data);

    // A slot's generation value may be reused only when no ray sent with its
    // earlier use still awaits the slot check. A ray counts as checked once
    // its first record has come back.
    if (rst_n !== 1'b1) begin
      triangle_open = 1'b0;
    end
    else if (disp_tvalid === 1'b1 && disp_tready === 1'b1) begin
      if (!triangle_open) begin
        for (int id = 0; id < 64; id++) begin
          if (owner[id] >= 0 && ordinal[id] == 0)
            check_generation(owner[id], disp_tdata[106:103], disp_tdata[107]);
          for (int i = 0; i < waiting[id].size(); i++)
            check_generation(waiting[id][i], disp_tdata[106:103], disp_tdata[107]);
        end
      end
      triangle_open = !disp_tlast;
    end
  end

  // Register helpers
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
  endtask

  task automatic clear_errors(input logic [31:0] want);
    wait_cycles(16);
    expect_register(ERROR_ADDR, want, "ERROR");
    csr.write(ERROR_ADDR, ERROR_ALL);
    expect_register(ERROR_ADDR, 32'h0, "ERROR after clearing");
  endtask

  task automatic expect_counters(int steps_total, int leaves_total, int rays_total, int restarts_total);
    expect_register(STEPS_ADDR, steps_total, "STEPS");
    expect_register(LEAVES_ADDR, leaves_total, "LEAVES");
    expect_register(RAYS_ADDR, rays_total, "RAYS");
    expect_register(RESTARTS_ADDR, restarts_total, "RESTARTS");
  endtask

  // Slot states settle a few cycles after the last beat, so they are polled
  task automatic expect_slots(logic [31:0] state, logic [31:0] generation);
    logic [31:0] got;
    int polls;
    polls = 0;
    do begin
      read_register(SLOT_STATE_ADDR, got);
      polls++;
    end while (got[23:0] != state[23:0] && polls < 40);
    if (got[23:0] != state[23:0])
      fail($sformatf("SLOT_STATE read 0x%06h, expected 0x%06h", got[23:0], state[23:0]));
    expect_register(SLOT_GEN_ADDR, generation, "SLOT_GEN", 32'h0000_0FFF);
  endtask

  task automatic wait_quiet(int limit = 20000);
    longint start;
    start = cycle;
    while (stream.busy || rays_retired != rays_accepted || !tester.idle()) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("traffic did not finish: %0d of %0d rays retired, stream %s", rays_retired, rays_accepted,
                       stream.busy ? "busy" : "idle"));
        for (int id = 0; id < 64; id++)
          if (owner[id] >= 0)
            $display("  id %0d: ray %0d, %0d records, ended %0d", id, owner[id], ordinal[id], ended[id]);
        return;
      end
    end
  endtask

  task automatic start_stream(int first, int last);
    if (last > first)
      fork
        stream.play(first, last);
      join_none
    #0;
  endtask

  // One phase of a case: its beats and rays together, then the registers
  task automatic run_phase(int phase, logic [31:0] extra_errors = 0);
    start_stream(beat_begin(phase), beat_end(phase));
    send_rays(ray_begin(phase), ray_end(phase));
    wait_quiet();
    check_phase(phase, extra_errors);
  endtask

  task automatic check_phase(int phase, logic [31:0] extra_errors = 0);
    wait_cycles(16);
    expect_slots(phase_word(phase, 6), phase_word(phase, 7));
    clear_errors(phase_word(phase, 5) | extra_errors);
    expect_register(STATUS_ADDR, 32'h0, "STATUS after the phase", 32'h0000_037F);
  endtask

  function automatic void check_all_ended(int first, int last);
    for (int ray = first; ray < last; ray++)
      if (end_cycle[ray] < accept_cycle[ray] || accept_cycle[ray] < 0)
        fail($sformatf("ray %0d never ended", ray));
  endfunction

  // Workload: streaming and traversal together, counters at the end
  task automatic test_workload();
    logic [31:0] params;
    logic [31:0] loaded_cycles;
    logic [31:0] loaded_steps;
    logic [31:0] build_cycles;
    logic [31:0] build_triangles;
    tester.ready_percent = 90;
    update_percent = 30;
    retire_delay_max = 16;
    for (int phase = 0; phase < phase_total; phase++)
      run_phase(phase);
    check_all_ended(0, ray_total);

    read_register(PARAMS_ADDR, params);
    read_register(LOADED_CYCLES_ADDR, loaded_cycles);
    read_register(LOADED_STEPS_ADDR, loaded_steps);
    read_register(BUILD_CYCLES_ADDR, build_cycles);
    read_register(BUILD_TRIANGLES_ADDR, build_triangles);
    expect_counters(sum_phases(0, phase_total - 1, 2), sum_phases(0, phase_total - 1, 3), ray_total,
                    sum_phases(0, phase_total - 1, 4));
    if (build_triangles != sum_phases(0, phase_total - 1, 8))
      fail($sformatf("BUILD_TRIANGLES read %0d, expected %0d", build_triangles, sum_phases(0, phase_total - 1, 8)));
    if (loaded_steps > loaded_cycles)
      fail($sformatf("LOADED_STEPS %0d exceeds LOADED_CYCLES %0d", loaded_steps, loaded_cycles));
    $display("FIGURE loaded_cycles %0d", loaded_cycles);
    $display("FIGURE loaded_steps %0d", loaded_steps);
    $display("FIGURE clip_lanes %0d", params[2:0]);
    $display("FIGURE build_cycles %0d", build_cycles);
    $display("FIGURE build_triangles %0d", build_triangles);
  endtask

  // Step latency from two lone rays of different step counts
  task automatic test_latency();
    longint time_first;
    longint time_second;
    int steps_first;
    int steps_second;
    real latency;
    run_phase(0);
    run_phase(1);
    run_phase(2);
    time_first = end_cycle[ray_begin(1)] - accept_cycle[ray_begin(1)];
    time_second = end_cycle[ray_begin(2)] - accept_cycle[ray_begin(2)];
    steps_first = int'(steps[ray_begin(1)]);
    steps_second = int'(steps[ray_begin(2)]);
    latency = real'(time_second - time_first) / real'(steps_second - steps_first);
    $display("ray of %0d steps took %0d cycles, ray of %0d steps took %0d cycles", steps_first, time_first,
             steps_second, time_second);
    $display("FIGURE step_latency %0.2f", latency);
    if (latency > 9.0)
      fail($sformatf("step latency %0.2f cycles is above 9", latency));
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    logic [31:0] across;
    bit read_done;
    int rays_before;
    int ready_edges;
    logic [11:0] counters [4] = '{LOADED_CYCLES_ADDR, LOADED_STEPS_ADDR, BUILD_CYCLES_ADDR, BUILD_TRIANGLES_ADDR};
    run_phase(0);

    // Traffic: rays with hits in flight and a slow stream
    stream.gap_percent = 70;
    retire_delay_max = 40;
    start_stream(beat_begin(1), beat_end(1));
    fork
      send_rays(ray_begin(1), ray_end(1));
    join_none
    while (rays_accepted < 12)
      @(posedge clk);
    if (!stream.busy)
      fail("the stream finished before the reset, so no triangle is in progress");
    rays_before = rays_accepted - rays_retired;
    if (rays_before == 0)
      fail("no ray in flight at the reset");

    // Beats, rays and hits are offered when rst_n falls, and a register read
    // is going, which must still complete
    stream.gap_percent = 0;
    repeat (16)
      tester.send({8'h00, 1'b0, 1'b1, 16'h0100, 6'd63});
    read_done = 1'b0;
    fork
      begin
        csr.read(ID_ADDR, across);
        read_done = 1'b1;
      end
    join_none
    while (csr_arvalid !== 1'b1)
      @(posedge clk);
    offered_in_reset = 4'b0000;
    drop_core_reset();
    $display("core reset with %0d rays in flight, stream at beat %0d", rays_before, stream.position);
    wait_cycles(12);
    if (offered_in_reset != 4'b1111)
      fail($sformatf("not every port was offered a transfer during the reset (ray, hit, leaf, stream: %b)",
                     offered_in_reset));
    if (!read_done || csr.lost || across !== ID_VALUE)
      fail($sformatf("read of ID across the core reset gave 0x%08h (done %0d)", across, read_done));
    while (!read_done)
      @(posedge clk);
    flush_rays();
    expect_register(STEPS_ADDR, 32'h0, "STEPS during the core reset");
    raise_core_reset();

    // From the first cycle after the release, a ray for a slot that the
    // reset emptied. The stream source was reset, so the slot stays empty.
    send_rays(ray_begin(2), ray_end(2));
    wait_quiet();
    check_phase(2);
    foreach (counters[i])
      expect_register(counters[i], 32'h0, $sformatf("register 0x%03h after the core reset", counters[i]));
    expect_counters(phase_word(2, 2), 0, 1, 0);

    // CONTROL keeps its value through a core reset
    csr.write(CONTROL_ADDR, 32'h1);
    drop_core_reset();
    wait_cycles(20);
    expect_register(CONTROL_ADDR, 32'h1, "CONTROL during the core reset");
    raise_core_reset();
    start_stream(beat_begin(3), beat_end(3));
    ready_edges = 0;
    repeat (64) begin
      @(posedge clk);
      if (disp_tready === 1'b1)
        ready_edges++;
    end
    if (ready_edges != 0)
      fail("disp_tready rose although DISP_EN was kept at 0 through the core reset");
    expect_register(CONTROL_ADDR, 32'h1, "CONTROL after the core reset");
    expect_register(RAYS_ADDR, 32'h0, "RAYS after the second core reset");
    csr.write(CONTROL_ADDR, CONTROL_DEFAULT);
    wait_quiet();
    check_phase(3);

    // Rebuilt slots, and rays on the ids that were in flight with hits
    run_phase(4);
    check_all_ended(ray_begin(4), ray_end(4));
    expect_counters(sum_phases(3, 4, 2), sum_phases(3, 4, 3), ray_end(4) - ray_begin(3), sum_phases(3, 4, 4));
    expect_register(BUILD_TRIANGLES_ADDR, sum_phases(3, 4, 8), "BUILD_TRIANGLES");
  endtask

  // Register reset alone in mid-traffic
  task automatic test_reset_cfg();
    logic [31:0] value;
    int handshakes;
    run_phase(0);

    stream.gap_percent = 50;
    start_stream(beat_begin(1), beat_end(1));
    fork
      send_rays(ray_begin(1), ray_end(1));
    join_none
    while (rays_accepted < 8)
      @(posedge clk);
    csr.write(CONTROL_ADDR, 32'h1);
    wait_cycles(20);
    if (!stream.busy)
      fail("the stream finished before the register reset");

    // A sticky bit set before the register reset must survive it
    tester.send({8'h00, 1'b0, 1'b1, 16'h0100, 6'd63});

    // A write is in progress when cfg_rst_n falls, and is lost
    fork
      csr.write(CONTROL_ADDR, 32'h0);
    join_none
    while (csr_awvalid !== 1'b1)
      @(posedge clk);
    drop_register_reset();
    handshakes = 0;
    repeat (40) begin
      @(posedge clk);
      if ((ray_valid && ray_ready) || (leaf_valid && leaf_ready) || (hit_valid && hit_ready))
        handshakes++;
    end
    if (handshakes == 0)
      fail("no ray, leaf or hit traffic while cfg_rst_n was low");
    raise_register_reset();

    // An access in the first register cycle after the release
    read_register(CONTROL_ADDR, value);
    if (value !== CONTROL_DEFAULT)
      fail($sformatf("CONTROL read 0x%08h after the register reset, expected its default", value));

    wait_quiet();
    check_phase(1, 32'h1 << HIT_IDLE);
    stream.gap_percent = 0;
    run_phase(2);
    check_all_ended(0, ray_end(2));
    expect_counters(sum_phases(0, 2, 2), sum_phases(0, 2, 3), ray_end(2), sum_phases(0, 2, 4));
    expect_register(BUILD_TRIANGLES_ADDR, sum_phases(0, 2, 8), "BUILD_TRIANGLES");

    // Both resets together, falling once in each phase of the register
    // clock. The csr_phase monitor checks that the divider stops and starts.
    csr.write(CONTROL_ADDR, 32'h1);
    for (int phase = 0; phase < 2; phase++) begin
      do
        @(posedge clk);
      while (csr_phase !== 1'(phase ^ 1));
      #(period_ns * 0.3);
      if (csr_phase !== 1'(phase))
        fail("csr_phase did not alternate before both resets fell");
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      wait_cycles(12);
      flush_rays();
      raise_register_reset();
      raise_core_reset();
      wait_cycles(8);
    end
    expect_register(CONTROL_ADDR, CONTROL_DEFAULT, "CONTROL after both resets");
    expect_slots(32'h0, 32'h0);
    expect_counters(0, 0, 0, 0);
    run_phase(3);
    check_all_ended(ray_begin(3), ray_end(3));
    expect_counters(phase_word(3, 2), phase_word(3, 3), ray_end(3) - ray_begin(3), phase_word(3, 4));
  endtask

  // Stack overflow and restart
  task automatic test_overflow();
    for (int phase = 0; phase < phase_total; phase++)
      run_phase(phase);
    check_all_ended(0, ray_total);
    expect_counters(sum_phases(0, phase_total - 1, 2), sum_phases(0, phase_total - 1, 3), ray_total,
                    sum_phases(0, phase_total - 1, 4));
  endtask

  // Phases streamed back to back while their rays run. A ray for a slot
  // that its phase builds must be back before the next phase, which uses
  // the slot's generation values again.
  task automatic run_bursts(int first, int last);
    logic [15:0] built;
    longint start;
    for (int phase = first; phase < last; phase++) begin
      built = '0;
      for (int beat = beat_begin(phase); beat < beat_end(phase); beat++)
        built[stream.beats[beat][106:103]] = 1'b1;
      start_stream(beat_begin(phase), beat_end(phase));
      send_rays(ray_begin(phase), ray_end(phase));
      start = cycle;
      for (int ray = ray_begin(phase); ray < ray_end(phase); ray++) begin
        if (!built[rays[ray][9:6]])
          continue;
        while ((accept_cycle[ray] < 0 || end_cycle[ray] < accept_cycle[ray]) && cycle - start < 4000)
          @(posedge clk);
      end
      if (cycle - start >= 4000) begin
        fail($sformatf("rays of burst phase %0d did not end", phase));
        break;
      end
      while (stream.busy)
        @(posedge clk);
    end
    wait_quiet();
    check_phase(last - 1);
  endtask

  // Rebuild of a slot with rays of both generations in flight
  task automatic test_rebuild();
    logic [31:0] value;
    int polls;
    int slot;
    int resident;
    int position;
    int retired;
    run_phase(0);

    // Rays of the first generation, held resident by withheld retires
    tester.holding = 1'b1;
    send_rays(ray_begin(1), ray_end(1));
    resident = ray_end(1) - ray_begin(1);
    polls = 0;
    do begin
      read_register(STATUS_ADDR, value);
      polls++;
    end while ((int'(value[6:0]) != resident || value[9]) && polls < 40);
    if (int'(value[6:0]) != resident)
      fail($sformatf("STATUS shows %0d ids in use, expected %0d", value[6:0], resident));

    // New generation: the slot turns BUILDING and the beat is held
    slot = int'(stream.beats[beat_begin(2)][106:103]);
    start_stream(beat_begin(2), beat_end(2));
    polls = 0;
    do begin
      read_register(SLOT_STATE_ADDR, value);
      polls++;
    end while (value[2 * slot +: 2] != 2'd1 && polls < 40);
    if (value[2 * slot +: 2] != 2'd1)
      fail($sformatf("slot %0d is in state %0d after the first beat of its rebuild", slot, value[2 * slot +: 2]));
    expect_register(STATUS_ADDR, 32'h100, "STATUS while the build waits", 32'h100);

    // Old generation now stale, new generation waits at the intake
    send_rays(ray_begin(2), ray_end(2));
    fork
      send_rays(ray_begin(3), ray_end(3));
    join_none
    wait_cycles(60);
    expect_register(STATUS_ADDR, 32'h300, "STATUS with a ray waiting for its slot", 32'h300);
    if (stream.position >= beat_end(2))
      fail("the rebuild finished while rays of the old generation were resident");
    read_register(SLOT_STATE_ADDR, value);
    if (value[2 * slot +: 2] != 2'd1)
      fail($sformatf("slot %0d left BUILDING while rays of the old generation were resident", slot));

    // All but three of the old rays retire, and the build still waits
    position = stream.position;
    retired = rays_retired;
    tester.releases = resident - 3;
    polls = 0;
    while (rays_retired < retired + resident - 3 && polls < 2000) begin
      @(posedge clk);
      polls++;
    end
    if (rays_retired != retired + resident - 3)
      fail($sformatf("%0d of %0d released retires arrived", rays_retired - retired, resident - 3));
    wait_cycles(60);
    read_register(SLOT_STATE_ADDR, value);
    if (value[2 * slot +: 2] != 2'd1 || stream.position != position)
      fail($sformatf("slot %0d went on building with three old rays resident (state %0d, %0d more beats)", slot,
                     value[2 * slot +: 2], stream.position - position));

    tester.holding = 1'b0;
    tester.releases = 0;
    wait_quiet();
    check_phase(3, phase_word(2, 5) | phase_word(1, 5));

    // The first generation value is used again, then every slot is built,
    // used and rebuilt, and the roots of bank 3 are rebuilt in bursts
    for (int phase = 4; phase < 8; phase++)
      run_phase(phase);
    run_bursts(8, phase_total);
    check_all_ended(0, ray_total);
    expect_counters(sum_phases(0, phase_total - 1, 2), sum_phases(0, phase_total - 1, 3), ray_total,
                    sum_phases(0, phase_total - 1, 4));
  endtask

  // Long leaf_ready stalls
  task automatic test_stall();
    logic [31:0] value;
    int seen;
    run_phase(0);

    // Rays sent into one long stall. The intake may stop taking rays once
    // the leaf FIFO is full, and one ray may wait in it without its id in use.
    tester.stall = 1'b1;
    seen = records_seen;
    fork
      send_rays(ray_begin(1), ray_end(1));
    join_none
    wait_cycles(500);
    read_register(STATUS_ADDR, value);
    if (!(int'(value[6:0]) == rays_accepted - rays_retired ||
          (value[9] && int'(value[6:0]) == rays_accepted - rays_retired - 1)))
      fail($sformatf("STATUS shows %0d ids in use during the stall, %0d rays were taken", value[6:0],
                     rays_accepted - rays_retired));
    if (records_seen != seen)
      fail("records were taken during the stall");
    $display("%0d rays taken during the stall", rays_accepted);
    tester.stall = 1'b0;
    while (rays_accepted < ray_end(1) - ray_begin(1))
      @(posedge clk);
    wait_quiet();
    check_phase(1);

    // Stalls of a few hundred cycles with short openings
    stalling = 1'b1;
    fork
      while (stalling) begin
        tester.stall = 1'b1;
        wait_cycles(150 + $urandom_range(150));
        tester.stall = 1'b0;
        wait_cycles(4 + $urandom_range(36));
      end
    join_none
    run_phase(2);
    stalling = 1'b0;
    tester.stall = 1'b0;
    check_all_ended(0, ray_total);
    read_register(LEAVES_ADDR, value);
    if (value != sum_phases(0, 2, 3))
      fail($sformatf("LEAVES read %0d, expected %0d", value, sum_phases(0, 2, 3)));
  endtask

  // Hits: id reuse, hits during traversal, idle and early retires
  task automatic test_hits();
    logic [31:0] value;
    run_phase(0);
    run_phase(1);
    run_phase(2);

    $display("%0d records left out after hits", skipped);
    if (skipped == 0)
      fail("no hit removed a record");

    // A hit and a retire for an idle id
    tester.send({8'h00, 1'b0, 1'b1, 16'h0100, 6'd63});
    wait_quiet();
    clear_errors(32'h1 << HIT_IDLE);
    tester.send({8'h00, 1'b1, 1'b0, 16'h0000, 6'd62});
    wait_quiet();
    clear_errors(32'h1 << HIT_IDLE);

    // A retire before the end of ray
    early_retires = 0;
    run_phase(3, 32'h1 << RETIRE_EARLY);
    if (early_retires == 0)
      fail("no early retire was sent");
    check_all_ended(0, ray_total);
    read_register(RAYS_ADDR, value);
    if (value != ray_total)
      fail($sformatf("RAYS read %0d, expected %0d", value, ray_total));
  endtask

  // Stream and ray errors
  task automatic test_errors();
    for (int phase = 0; phase < phase_total - 1; phase++)
      run_phase(phase);

    // An error ray keeps its id until its retire, which is held back a while
    tester.holding = 1'b1;
    fork
      begin
        wait_cycles(300);
        tester.holding = 1'b0;
      end
    join_none
    run_phase(phase_total - 1);
    check_all_ended(0, ray_total);
    expect_counters(sum_phases(0, phase_total - 1, 2), sum_phases(0, phase_total - 1, 3), ray_total,
                    sum_phases(0, phase_total - 1, 4));
    expect_register(BUILD_TRIANGLES_ADDR, sum_phases(0, phase_total - 1, 8), "BUILD_TRIANGLES");

    // One-cycle error events in each core cycle of a register cycle
    for (int phase = 0; phase < 2; phase++) begin
      tester.send({8'h00, 1'b0, 1'b1, 16'h0040, 6'd61}, 0, 1'b0, phase);
      wait_quiet();
      clear_errors(32'h1 << HIT_IDLE);
    end
  endtask

  // Subdivision levels and special rays
  task automatic test_levels();
    for (int phase = 0; phase < phase_total; phase++)
      run_phase(phase);
    check_all_ended(0, ray_total);
    expect_counters(sum_phases(0, phase_total - 1, 2), sum_phases(0, phase_total - 1, 3), ray_total,
                    sum_phases(0, phase_total - 1, 4));
  endtask

  // Register file
  task automatic test_csr();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [11:0] unmapped [6] = '{12'h01C, 12'h044, 12'h048, 12'h100, 12'h804, 12'hFFC};
    int ready_edges;

    // Values after reset
    expect_register(ID_ADDR, ID_VALUE, "ID");
    read_register(PARAMS_ADDR, value);
    if (!(value[2:0] == 3'd4 && value[11:8] == 4'd8) && !(value[2:0] == 3'd2 && value[11:8] == 4'd9))
      fail($sformatf("PARAMS 0x%08h: clip lanes %0d with loop cycles %0d", value, value[2:0], value[11:8]));
    if (value[23:16] != 8'd64 || value[27:24] != 4'd12 || value[31:28] != 4'd0 || value[15:12] != 4'd0 ||
        value[7:3] != 5'd0)
      fail($sformatf("PARAMS 0x%08h: expected 64 ray ids and 12 slots", value));
    expect_register(CONTROL_ADDR, CONTROL_DEFAULT, "CONTROL");
    expect_register(STATUS_ADDR, 32'h0, "STATUS");
    expect_register(ERROR_ADDR, 32'h0, "ERROR");
    expect_slots(32'h0, 32'h0);

    // Read-only registers ignore writes
    csr.write(ID_ADDR, 32'h0);
    expect_register(ID_ADDR, ID_VALUE, "ID after a write");
    csr.write(PARAMS_ADDR, 32'h0);
    read_register(PARAMS_ADDR, old_value);
    if (old_value !== value)
      fail("PARAMS changed after a write");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      csr.write(unmapped[i], 32'h0);
      expect_register(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
    end
    expect_register(CONTROL_ADDR, CONTROL_DEFAULT, "CONTROL after writes to unmapped addresses");

    // Byte strobes
    csr.write(CONTROL_ADDR, 32'h0, 4'b1110);
    expect_register(CONTROL_ADDR, CONTROL_DEFAULT, "CONTROL after a write without byte 0");
    csr.write(CONTROL_ADDR, 32'hFFFF_FFFC, 4'b0001);
    expect_register(CONTROL_ADDR, 32'h0, "CONTROL after a write of byte 0");
    csr.write(CONTROL_ADDR, 32'hFFFF_FFFF);
    expect_register(CONTROL_ADDR, CONTROL_DEFAULT, "CONTROL after writing ones");

    // DISP_EN off holds the stream
    csr.write(CONTROL_ADDR, 32'h1);
    start_stream(beat_begin(0), beat_end(0));
    ready_edges = 0;
    repeat (120) begin
      @(posedge clk);
      if (disp_tready === 1'b1)
        ready_edges++;
    end
    if (ready_edges != 0 || stream.position != beat_begin(0))
      fail("disp_tready rose with DISP_EN at 0");
    csr.write(CONTROL_ADDR, CONTROL_DEFAULT);
    wait_quiet();
    check_phase(0);

    // RAY_EN off holds the rays
    csr.write(CONTROL_ADDR, 32'h2);
    fork
      send_rays(ray_begin(1), ray_end(1));
    join_none
    ready_edges = 0;
    repeat (120) begin
      @(posedge clk);
      if (ray_ready === 1'b1)
        ready_edges++;
    end
    if (ready_edges != 0 || rays_accepted != 0)
      fail("ray_ready rose with RAY_EN at 0");
    csr.write(CONTROL_ADDR, CONTROL_DEFAULT);
    wait_quiet();
    check_phase(1);
    expect_counters(phase_word(1, 2), phase_word(1, 3), ray_end(1), phase_word(1, 4));

    // A read and a write of one register in the same register cycle
    csr.align();
    fork
      csr.write(CONTROL_ADDR, 32'h1, 4'hF, 1'b1);
      csr.read(CONTROL_ADDR, value, 1'b1);
    join
    if (csr.read_edge != csr.write_edge)
      $display("note: read taken in register cycle %0d, write in %0d", csr.read_edge, csr.write_edge);
    if (csr.read_edge <= csr.write_edge && value !== CONTROL_DEFAULT)
      fail($sformatf("CONTROL read with its write gave 0x%08h, expected the old value", value));
    if (csr.read_edge > csr.write_edge && value !== 32'h1)
      fail($sformatf("CONTROL read after its write gave 0x%08h", value));
    expect_register(CONTROL_ADDR, 32'h1, "CONTROL after the write");
    csr.write(CONTROL_ADDR, CONTROL_DEFAULT);

    // ERROR in both bytes, cleared byte by byte and in the same cycle as a read
    send_rays(ray_begin(2), ray_end(2));
    wait_quiet();
    tester.send({8'h00, 1'b0, 1'b1, 16'h0100, 6'd63});
    wait_quiet();
    wait_cycles(16);
    expect_register(ERROR_ADDR, phase_word(2, 5) | (32'h1 << HIT_IDLE), "ERROR with two bytes set");
    csr.write(ERROR_ADDR, 32'hFFFF_FFFF, 4'b0010);
    expect_register(ERROR_ADDR, (phase_word(2, 5) & 32'hFF) | (32'h1 << HIT_IDLE), "ERROR after clearing byte 1");
    csr.align();
    fork
      csr.write(ERROR_ADDR, 32'hFFFF_FFFF, 4'hF, 1'b1);
      csr.read(ERROR_ADDR, value, 1'b1);
    join
    if (csr.read_edge <= csr.write_edge && value[HIT_IDLE] !== 1'b1)
      fail($sformatf("ERROR read with its clearing gave 0x%08h, expected the old value", value));
    expect_register(ERROR_ADDR, 32'h0, "ERROR after clearing");

    // Counter clear
    read_register(RAYS_ADDR, value);
    if (value == 0)
      fail("RAYS is 0 before COUNTER_CLEAR");
    csr.write(COUNTER_CLEAR_ADDR, 32'h0);
    expect_register(RAYS_ADDR, value, "RAYS after writing 0 to COUNTER_CLEAR");
    csr.write(COUNTER_CLEAR_ADDR, 32'h1);
    expect_counters(0, 0, 0, 0);
    expect_register(LOADED_CYCLES_ADDR, 32'h0, "LOADED_CYCLES after COUNTER_CLEAR");
    expect_register(LOADED_STEPS_ADDR, 32'h0, "LOADED_STEPS after COUNTER_CLEAR");
    expect_register(BUILD_CYCLES_ADDR, 32'h0, "BUILD_CYCLES after COUNTER_CLEAR");
    expect_register(BUILD_TRIANGLES_ADDR, 32'h0, "BUILD_TRIANGLES after COUNTER_CLEAR");
    expect_register(SLOT_STATE_ADDR, phase_word(2, 6), "SLOT_STATE after COUNTER_CLEAR");
  endtask

  // Main
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    for (int id = 0; id < 64; id++)
      owner[id] = -1;
    for (int ray = 0; ray < RAYS_MAX; ray++) begin
      accept_cycle[ray] = -1;
      end_cycle[ray] = -1;
    end
    load_case();

    // Both resets from 0.1 ns, released apart from the clock edges
    wait_cycles(8);
    raise_register_reset();
    raise_core_reset();
    wait_cycles(8);

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "overflow": test_overflow();
      "rebuild": test_rebuild();
      "stall": test_stall();
      "hits": test_hits();
      "errors": test_errors();
      "levels": test_levels();
      "csr": test_csr();
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_cycles(4);
    errors += csr.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("%0d rays, %0d records checked", rays_accepted, records_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
