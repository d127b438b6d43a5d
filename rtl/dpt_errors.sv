// Sticky error bits and the counter clear pulse, in the core domain
//
// The register block writes its clear requests on cfg_clk, so each request
// is high for two core cycles. Only the second of them, the one with
// cfg_phase high, acts, which makes every clear exactly one core cycle long.
// An error event in that cycle keeps its bit set.
module dpt_errors (
    input  logic        clk,
    input  logic        rst,
    input  logic        cfg_phase,
    input  logic        err_beat_slot,
    input  logic        err_beat_level,
    input  logic        err_beat_order,
    input  logic        err_beat_short,
    input  logic        err_beat_long,
    input  logic        err_hit_idle,
    input  logic        err_retire_early,
    input  logic        err_ray_slot,
    input  logic        err_ray_empty,
    input  logic        err_ray_stale,
    input  logic        err_ray_range,
    input  logic [10:0] error_clear_request,
    input  logic        counters_clear_request,
    output logic [10:0] error_bits,
    output logic        counters_clear
);

    logic [10:0] events;
    logic [10:0] clear_now;

    assign events = {
        err_ray_range,
        err_ray_stale,
        err_ray_empty,
        err_ray_slot,
        err_retire_early,
        err_hit_idle,
        err_beat_long,
        err_beat_short,
        err_beat_order,
        err_beat_level,
        err_beat_slot
    };

    assign clear_now = cfg_phase ? error_clear_request : 11'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            error_bits <= 11'd0;
            counters_clear <= 1'b0;
        end else begin
            error_bits <= (error_bits & ~clear_now) | events;
            counters_clear <= counters_clear_request && cfg_phase;
        end
    end

endmodule
