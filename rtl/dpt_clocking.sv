// Register clock, reset synchronizers and run gates
//
// cfg_clk is the core clock gated on every other cycle by a toggle flop, and
// scan_en opens the gate on every cycle for shift. Each reset port clears its
// synchronizer at once, and two more flops give the domain's synchronous
// reset. A domain's run gate is low from the moment its port asserts until
// that internal reset has released, and it gates the domain's ready and
// valid outputs.
module dpt_clocking (
    input  logic clk,
    input  logic rst_n,
    input  logic cfg_rst_n,
    input  logic test_mode,
    input  logic scan_en,
    output logic cfg_clk,
    output logic cfg_phase,
    output logic csr_phase,
    output logic rst,
    output logic cfg_rst,
    output logic core_run,
    output logic cfg_run,
    output logic cfg_started
);

    logic core_sync_run;
    logic core_reset_1;
    logic both_reset_n;
    logic divider_run;
    logic cfg_enable;
    logic cfg_enable_next;
    logic phase_q;
    logic cfg_sync_run;
    logic cfg_reset_1;

    // core reset
    dpt_reset_sync u_core_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .run       (core_sync_run)
    );

    always_ff @(posedge clk) begin
        core_reset_1 <= !core_sync_run;
        rst <= core_reset_1;
    end

    assign core_run = core_sync_run && !rst;

    // register clock enable and phase
    // The divider stops only while both reset ports are low, so a reset of
    // one domain alone leaves cfg_clk as it is, and power-up starts it from
    // a known phase.
    assign both_reset_n = rst_n || cfg_rst_n;

    dpt_reset_sync u_divider_sync (
        .clk       (clk),
        .rst_n     (both_reset_n),
        .test_mode (test_mode),
        .run       (divider_run)
    );

    assign cfg_enable_next = divider_run && !cfg_enable;

    always_ff @(posedge clk) begin
        cfg_enable <= cfg_enable_next;
        phase_q <= cfg_enable_next;
    end

    assign cfg_phase = cfg_enable;
    assign csr_phase = phase_q;

    dpt_clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (cfg_enable),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    // register reset
    dpt_reset_sync u_cfg_sync (
        .clk       (cfg_clk),
        .rst_n     (cfg_rst_n),
        .test_mode (test_mode),
        .run       (cfg_sync_run)
    );

    always_ff @(posedge cfg_clk) begin
        cfg_reset_1 <= !cfg_sync_run;
        cfg_rst <= cfg_reset_1;
    end

    assign cfg_run = cfg_sync_run && !cfg_rst;

    // register domain started
    // At power-up the register reset acts only once cfg_clk runs, a few cycles
    // after the core leaves reset, so CONTROL is unknown until then. The
    // enables that it drives are held off until the register domain has run
    // once; a later register reset alone leaves this flag set.
    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_started <= 1'b0;
        end else if (cfg_run) begin
            cfg_started <= 1'b1;
        end
    end

endmodule
