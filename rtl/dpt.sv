// LAUDATION-DPT displacement min-max pyramid traverser
module dpt #(
    parameter int CLIP_LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    input  logic         ray_valid,
    output logic         ray_ready,
    input  logic [255:0] ray_data,

    input  logic         hit_valid,
    output logic         hit_ready,
    input  logic [31:0]  hit_data,

    output logic         leaf_valid,
    input  logic         leaf_ready,
    output logic [63:0]  leaf_data,

    input  logic         disp_tvalid,
    output logic         disp_tready,
    input  logic [127:0] disp_tdata,
    input  logic         disp_tlast,

    input  logic [11:0]  csr_awaddr,
    input  logic         csr_awvalid,
    output logic         csr_awready,
    input  logic [31:0]  csr_wdata,
    input  logic [3:0]   csr_wstrb,
    input  logic         csr_wvalid,
    output logic         csr_wready,
    output logic [1:0]   csr_bresp,
    output logic         csr_bvalid,
    input  logic         csr_bready,
    input  logic [11:0]  csr_araddr,
    input  logic         csr_arvalid,
    output logic         csr_arready,
    output logic [31:0]  csr_rdata,
    output logic [1:0]   csr_rresp,
    output logic         csr_rvalid,
    input  logic         csr_rready,

    output logic         csr_phase
);

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // clocks and resets
    logic cfg_clk;
    logic cfg_phase;
    logic rst;
    logic cfg_rst;
    logic core_run;
    logic cfg_run;
    logic cfg_started;

    dpt_clocking u_clocking (
        .clk       (clk),
        .rst_n     (rst_n),
        .cfg_rst_n (cfg_rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .cfg_clk   (cfg_clk),
        .cfg_phase (cfg_phase),
        .csr_phase (csr_phase),
        .rst       (rst),
        .cfg_rst   (cfg_rst),
        .core_run  (core_run),
        .cfg_run   (cfg_run),
        .cfg_started (cfg_started)
    );

    // internal nets
    logic         ray_enable;
    logic         disp_enable;
    logic         ray_enable_core;
    logic         disp_enable_core;
    logic [10:0]  error_bits;
    logic [10:0]  error_clear_request;
    logic         counters_clear_request;
    logic         counters_clear;

    logic         slot_check_valid;
    logic [3:0]   slot_check_slot;
    logic         slot_check_gen;
    logic [1:0]   slot_check_result;
    logic         slot_check_stale;
    logic [1:0]   slot_check_level;
    logic         ray_held;
    logic [6:0]   ids_in_use;
    logic [63:0]  id_busy;

    logic         ray_new_valid;
    logic         ray_new_ready;
    logic [5:0]   ray_new_id;
    logic [3:0]   ray_new_slot;
    logic [1:0]   ray_new_level;
    logic [15:0]  ray_new_tmin;
    logic [2:0]   ray_new_error;
    logic [255:0] ray_new_state;

    logic         resident_release_valid;
    logic [3:0]   resident_release_slot;

    logic [3:0]       write_valid;
    logic [3:0][1:0]  write_bank;
    logic [3:0][7:0]  write_row;
    logic [3:0][87:0] write_data;
    logic [3:0]       write_slot;
    logic [3:0]       write_done;
    logic [11:0]      slot_pending;

    logic         bank_rd_valid;
    logic [1:0]   bank_rd_bank;
    logic [7:0]   bank_rd_row;
    logic [127:0] bank_rd_word;

    logic [23:0]  slot_state;
    logic [11:0]  slot_gen;
    logic         builder_busy;

    logic [31:0]  cnt_steps;
    logic [31:0]  cnt_loaded_cycles;
    logic [31:0]  cnt_loaded_steps;
    logic [31:0]  cnt_leaves;
    logic [31:0]  cnt_restarts;
    logic [31:0]  cnt_build_cycles;
    logic [31:0]  cnt_build_triangles;
    logic [31:0]  cnt_rays;

    logic         err_beat_slot;
    logic         err_beat_level;
    logic         err_beat_order;
    logic         err_beat_short;
    logic         err_beat_long;
    logic         err_hit_idle;
    logic         err_retire_early;
    logic         err_ray_slot;
    logic         err_ray_empty;
    logic         err_ray_stale;
    logic         err_ray_range;

    // registers
    dpt_regs #(.CLIP_LANES(CLIP_LANES)) u_regs (
        .cfg_clk                (cfg_clk),
        .cfg_rst                (cfg_rst),
        .cfg_run                (cfg_run),
        .csr_awaddr             (csr_awaddr),
        .csr_awvalid            (csr_awvalid),
        .csr_awready            (csr_awready),
        .csr_wdata              (csr_wdata),
        .csr_wstrb              (csr_wstrb),
        .csr_wvalid             (csr_wvalid),
        .csr_wready             (csr_wready),
        .csr_bresp              (csr_bresp),
        .csr_bvalid             (csr_bvalid),
        .csr_bready             (csr_bready),
        .csr_araddr             (csr_araddr),
        .csr_arvalid            (csr_arvalid),
        .csr_arready            (csr_arready),
        .csr_rdata              (csr_rdata),
        .csr_rresp              (csr_rresp),
        .csr_rvalid             (csr_rvalid),
        .csr_rready             (csr_rready),
        .ids_in_use             (ids_in_use),
        .builder_busy           (builder_busy),
        .ray_held               (ray_held),
        .error_bits             (error_bits),
        .slot_state             (slot_state),
        .slot_gen               (slot_gen),
        .cnt_loaded_cycles      (cnt_loaded_cycles),
        .cnt_loaded_steps       (cnt_loaded_steps),
        .cnt_build_cycles       (cnt_build_cycles),
        .cnt_build_triangles    (cnt_build_triangles),
        .cnt_steps              (cnt_steps),
        .cnt_leaves             (cnt_leaves),
        .cnt_rays               (cnt_rays),
        .cnt_restarts           (cnt_restarts),
        .ray_enable             (ray_enable),
        .disp_enable            (disp_enable),
        .error_clear_request    (error_clear_request),
        .counters_clear_request (counters_clear_request)
    );

    dpt_errors u_errors (
        .clk                    (clk),
        .rst                    (rst),
        .cfg_phase              (cfg_phase),
        .err_beat_slot          (err_beat_slot),
        .err_beat_level         (err_beat_level),
        .err_beat_order         (err_beat_order),
        .err_beat_short         (err_beat_short),
        .err_beat_long          (err_beat_long),
        .err_hit_idle           (err_hit_idle),
        .err_retire_early       (err_retire_early),
        .err_ray_slot           (err_ray_slot),
        .err_ray_empty          (err_ray_empty),
        .err_ray_stale          (err_ray_stale),
        .err_ray_range          (err_ray_range),
        .error_clear_request    (error_clear_request),
        .counters_clear_request (counters_clear_request),
        .error_bits             (error_bits),
        .counters_clear         (counters_clear)
    );

    assign ray_enable_core = ray_enable && cfg_started;
    assign disp_enable_core = disp_enable && cfg_started;

    // ray intake
    dpt_intake u_intake (
        .clk               (clk),
        .rst               (rst),
        .core_run          (core_run),
        .ray_enable        (ray_enable_core),
        .ray_valid         (ray_valid),
        .ray_ready         (ray_ready),
        .ray_data          (ray_data),
        .id_busy           (id_busy),
        .slot_check_valid  (slot_check_valid),
        .slot_check_slot   (slot_check_slot),
        .slot_check_gen    (slot_check_gen),
        .slot_check_result (slot_check_result),
        .slot_check_stale  (slot_check_stale),
        .slot_check_level  (slot_check_level),
        .ray_held          (ray_held),
        .ray_new_valid     (ray_new_valid),
        .ray_new_ready     (ray_new_ready),
        .ray_new_id        (ray_new_id),
        .ray_new_slot      (ray_new_slot),
        .ray_new_level     (ray_new_level),
        .ray_new_tmin      (ray_new_tmin),
        .ray_new_error     (ray_new_error),
        .ray_new_state     (ray_new_state),
        .counters_clear    (counters_clear),
        .cnt_rays          (cnt_rays),
        .err_ray_slot      (err_ray_slot),
        .err_ray_empty     (err_ray_empty),
        .err_ray_stale     (err_ray_stale),
        .err_ray_range     (err_ray_range),
        .ids_in_use        (ids_in_use)
    );

    // pyramid builder and banks
    dpt_builder u_builder (
        .clk                    (clk),
        .rst                    (rst),
        .core_run               (core_run),
        .disp_enable            (disp_enable_core),
        .disp_tvalid            (disp_tvalid),
        .disp_tready            (disp_tready),
        .disp_tdata             (disp_tdata),
        .disp_tlast             (disp_tlast),
        .slot_check_valid       (slot_check_valid),
        .slot_check_slot        (slot_check_slot),
        .slot_check_gen         (slot_check_gen),
        .slot_check_result      (slot_check_result),
        .slot_check_stale       (slot_check_stale),
        .slot_check_level       (slot_check_level),
        .ray_held               (ray_held),
        .resident_release_valid (resident_release_valid),
        .resident_release_slot  (resident_release_slot),
        .write_valid            (write_valid),
        .write_bank             (write_bank),
        .write_row              (write_row),
        .write_data             (write_data),
        .write_slot             (write_slot),
        .write_done             (write_done),
        .slot_pending           (slot_pending),
        .slot_state             (slot_state),
        .slot_gen               (slot_gen),
        .builder_busy           (builder_busy),
        .counters_clear         (counters_clear),
        .cnt_build_cycles       (cnt_build_cycles),
        .cnt_build_triangles    (cnt_build_triangles),
        .err_beat_slot          (err_beat_slot),
        .err_beat_level         (err_beat_level),
        .err_beat_order         (err_beat_order),
        .err_beat_short         (err_beat_short),
        .err_beat_long          (err_beat_long)
    );

    dpt_banks u_banks (
        .clk           (clk),
        .rst           (rst),
        .bank_rd_valid (bank_rd_valid),
        .bank_rd_bank  (bank_rd_bank),
        .bank_rd_row   (bank_rd_row),
        .bank_rd_word  (bank_rd_word),
        .write_valid   (write_valid),
        .write_bank    (write_bank),
        .write_row     (write_row),
        .write_data    (write_data),
        .write_slot    (write_slot),
        .write_done    (write_done),
        .slot_pending  (slot_pending)
    );

    // traversal engine
    dpt_engine #(.CLIP_LANES(CLIP_LANES)) u_engine (
        .clk                    (clk),
        .rst                    (rst),
        .core_run               (core_run),
        .scan_en                (scan_en),
        .hit_valid              (hit_valid),
        .hit_ready              (hit_ready),
        .hit_data               (hit_data),
        .leaf_valid             (leaf_valid),
        .leaf_ready             (leaf_ready),
        .leaf_data              (leaf_data),
        .bank_rd_valid          (bank_rd_valid),
        .bank_rd_bank           (bank_rd_bank),
        .bank_rd_row            (bank_rd_row),
        .bank_rd_word           (bank_rd_word),
        .ray_new_valid          (ray_new_valid),
        .ray_new_ready          (ray_new_ready),
        .ray_new_id             (ray_new_id),
        .ray_new_slot           (ray_new_slot),
        .ray_new_level          (ray_new_level),
        .ray_new_tmin           (ray_new_tmin),
        .ray_new_error          (ray_new_error),
        .ray_new_state          (ray_new_state),
        .id_busy                (id_busy),
        .resident_release_valid (resident_release_valid),
        .resident_release_slot  (resident_release_slot),
        .counters_clear         (counters_clear),
        .cnt_steps              (cnt_steps),
        .cnt_loaded_cycles      (cnt_loaded_cycles),
        .cnt_loaded_steps       (cnt_loaded_steps),
        .cnt_leaves             (cnt_leaves),
        .cnt_restarts           (cnt_restarts),
        .err_hit_idle           (err_hit_idle),
        .err_retire_early       (err_retire_early)
    );

endmodule
