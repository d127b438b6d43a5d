// Hit port: t-max updates and retires
//
// The port is ready whenever the core's run gate is open, so a message is
// registered as it arrives and acted on in the next cycle against the ray's
// state. An update
// to a ray in use writes the t-max register file and sets hit-seen. A
// retire frees an ended ray and returns its slot's resident count. Anything
// else is dropped with a sticky error event.
module dpt_hit_return (
    input  logic        clk,
    input  logic        rst,
    input  logic        core_run,

    input  logic        hit_valid,
    output logic        hit_ready,
    input  logic [31:0] hit_data,

    // ray table
    output logic [5:0]  lookup_id,
    input  logic [1:0]  lookup_state,
    input  logic        lookup_resident,
    input  logic [3:0]  lookup_slot,

    output logic        update_valid,
    output logic [5:0]  update_id,
    output logic [15:0] update_tmax,
    output logic        retire_valid,
    output logic [5:0]  retire_id,

    output logic        release_valid,
    output logic [3:0]  release_slot,
    output logic        err_hit_idle,
    output logic        err_retire_early
);

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] TRAVERSING = 2'd1;
    localparam logic [1:0] ENDED = 2'd2;

    logic        message_valid;
    logic [23:0] message;
    logic        in_use;
    logic        update;
    logic        retire;

    // port register
    assign hit_ready = core_run;

    always_ff @(posedge clk) begin
        if (rst) begin
            message_valid <= 1'b0;
        end else begin
            message_valid <= hit_valid && hit_ready;
        end
    end

    // The message register loads every cycle, which keeps the late hit_valid
    // off its enables.
    always_ff @(posedge clk) begin
        message <= hit_data[23:0];
    end

    // decode against the ray state
    assign lookup_id = message[5:0];
    assign update = message_valid && message[22];
    assign retire = message_valid && message[23];
    assign in_use = lookup_state != FREE;

    assign update_valid = update && in_use;
    assign update_id = message[5:0];
    assign update_tmax = message[21:6];
    assign retire_valid = retire && lookup_state == ENDED;
    assign retire_id = message[5:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            release_valid <= 1'b0;
            err_hit_idle <= 1'b0;
            err_retire_early <= 1'b0;
        end else begin
            release_valid <= retire_valid && lookup_resident;
            err_hit_idle <= (update || retire) && !in_use;
            err_retire_early <= retire && lookup_state == TRAVERSING;
        end
    end

    always_ff @(posedge clk) begin
        release_slot <= lookup_slot;
    end

endmodule
