// Ray intake: port register, id, slot and range checks, reciprocals, hand-off
//
// A ray waits in the port register until its id is free, both in the engine
// and in the intake's own buffers, and its slot is not being built for its
// generation. It is then taken, good or with an error cause, into one of four
// ray buffers, and its four slopes follow each other through the shared
// reciprocal unit. The buffer is handed to the engine, oldest first, once the
// last record has arrived. A new ray is taken at most every four cycles.
module dpt_intake (
    input  logic         clk,
    input  logic         rst,
    input  logic         core_run,
    input  logic         ray_enable,

    input  logic         ray_valid,
    output logic         ray_ready,
    input  logic [255:0] ray_data,

    input  logic [63:0]  id_busy,

    output logic         slot_check_valid,
    output logic [3:0]   slot_check_slot,
    output logic         slot_check_gen,
    input  logic [1:0]   slot_check_result,
    input  logic         slot_check_stale,
    input  logic [1:0]   slot_check_level,
    output logic         ray_held,

    output logic         ray_new_valid,
    input  logic         ray_new_ready,
    output logic [5:0]   ray_new_id,
    output logic [3:0]   ray_new_slot,
    output logic [1:0]   ray_new_level,
    output logic [15:0]  ray_new_tmin,
    output logic [2:0]   ray_new_error,
    output logic [255:0] ray_new_state,

    input  logic         counters_clear,
    output logic [31:0]  cnt_rays,
    output logic         err_ray_slot,
    output logic         err_ray_empty,
    output logic         err_ray_stale,
    output logic         err_ray_range,
    output logic [6:0]   ids_in_use
);

    localparam logic [1:0] RESULT_WAIT  = 2'd1;
    localparam logic [1:0] RESULT_ERROR = 2'd2;

    localparam logic [2:0] CAUSE_NONE  = 3'd0;
    localparam logic [2:0] CAUSE_SLOT  = 3'd1;
    localparam logic [2:0] CAUSE_EMPTY = 3'd2;
    localparam logic [2:0] CAUSE_STALE = 3'd3;
    localparam logic [2:0] CAUSE_RANGE = 3'd4;

    localparam int BUFFERS = 4;

    typedef struct packed {
        logic [5:0]         id;
        logic [3:0]         slot;
        logic               gen;
        logic signed [15:0] u0;
        logic signed [15:0] v0;
        logic signed [15:0] h0;
        logic signed [15:0] du;
        logic signed [15:0] dv;
        logic signed [15:0] dh;
        logic [15:0]        tmin;
        logic [15:0]        tmax;
    } ray_t;

    // port register
    ray_t port_ray;
    logic port_valid;
    logic port_ready_q;
    logic port_load;
    logic port_valid_next;
    logic take;

    assign ray_ready = port_ready_q && core_run;
    assign port_load = ray_valid && ray_ready;
    assign port_valid_next = port_load || (port_valid && !take);

    always_ff @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
            port_ready_q <= 1'b0;
        end else begin
            port_valid <= port_valid_next;
            port_ready_q <= !port_valid_next && ray_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (port_load) begin
            port_ray.id <= ray_data[5:0];
            port_ray.slot <= ray_data[9:6];
            port_ray.gen <= ray_data[10];
            port_ray.u0 <= ray_data[31:16];
            port_ray.v0 <= ray_data[47:32];
            port_ray.h0 <= ray_data[63:48];
            port_ray.du <= ray_data[79:64];
            port_ray.dv <= ray_data[95:80];
            port_ray.dh <= ray_data[111:96];
            port_ray.tmin <= ray_data[127:112];
            port_ray.tmax <= ray_data[143:128];
        end
    end

    assign ray_held = port_valid;

    // ray buffers
    logic        buffer_valid    [BUFFERS];
    logic        buffer_complete [BUFFERS];
    logic [5:0]  buffer_id       [BUFFERS];
    logic [3:0]  buffer_slot     [BUFFERS];
    logic [1:0]  buffer_level    [BUFFERS];
    logic [2:0]  buffer_error    [BUFFERS];
    logic [15:0] buffer_tmin     [BUFFERS];
    logic [15:0] buffer_tmax     [BUFFERS];
    logic [63:0] buffer_origin   [BUFFERS];
    logic [3:0][22:0] buffer_record [BUFFERS];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;

    // id, slot and range checks
    logic              id_in_use;
    logic              feed_free;
    logic              feed_active;
    logic [1:0]        feed_index;
    logic              can_take;
    logic signed [17:0] w0_wide;
    logic              in_range;
    logic              invalid_slot;
    logic [2:0]        cause;
    logic              must_wait;

    always_comb begin
        id_in_use = id_busy[port_ray.id];
        for (int buffer = 0; buffer < BUFFERS; buffer++) begin
            if (buffer_valid[buffer] && buffer_id[buffer] == port_ray.id) begin
                id_in_use = 1'b1;
            end
        end
    end

    assign feed_free = !feed_active || feed_index == 2'd3;
    assign can_take = port_valid && !id_in_use && feed_free && !buffer_valid[write_pointer];

    assign w0_wide = 18'sd8192 - 18'(port_ray.u0) - 18'(port_ray.v0);
    assign in_range = port_ray.u0[15] == port_ray.u0[14]
                      && port_ray.v0[15] == port_ray.v0[14]
                      && port_ray.h0[15] == port_ray.h0[14]
                      && (w0_wide[17:14] == 4'b0000 || w0_wide[17:14] == 4'b1111);

    // A ray out of range gets an error end-of-ray and is not resident
    assign slot_check_valid = can_take && in_range;
    assign slot_check_slot = port_ray.slot;
    assign slot_check_gen = port_ray.gen;

    assign invalid_slot = port_ray.slot >= 4'd12;

    // slot, range, empty, stale, then wait
    always_comb begin
        must_wait = 1'b0;
        if (invalid_slot) begin
            cause = CAUSE_SLOT;
        end else if (!in_range) begin
            cause = CAUSE_RANGE;
        end else if (slot_check_result == RESULT_ERROR) begin
            cause = slot_check_stale ? CAUSE_STALE : CAUSE_EMPTY;
        end else if (slot_check_result == RESULT_WAIT) begin
            cause = CAUSE_NONE;
            must_wait = 1'b1;
        end else begin
            cause = CAUSE_NONE;
        end
    end

    assign take = can_take && !must_wait;

    // buffer allocation and records
    logic                     record_valid;
    logic [3:0]               record_tag;
    logic [22:0]              record;
    logic                     hand_off;
    logic [15:0]              tmax_clamped;

    assign tmax_clamped = (port_ray.tmax == 16'hFFFF) ? 16'hFFFE : port_ray.tmax;
    assign hand_off = ray_new_valid && ray_new_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            for (int buffer = 0; buffer < BUFFERS; buffer++) begin
                buffer_valid[buffer] <= 1'b0;
                buffer_complete[buffer] <= 1'b0;
            end
        end else begin
            if (hand_off) begin
                buffer_valid[read_pointer] <= 1'b0;
                buffer_complete[read_pointer] <= 1'b0;
                read_pointer <= read_pointer + 2'd1;
            end
            if (take) begin
                buffer_valid[write_pointer] <= 1'b1;
                write_pointer <= write_pointer + 2'd1;
            end
            if (record_valid && record_tag[1:0] == 2'd3) begin
                buffer_complete[record_tag[3:2]] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            buffer_id[write_pointer] <= port_ray.id;
            buffer_slot[write_pointer] <= port_ray.slot;
            buffer_level[write_pointer] <= slot_check_level;
            buffer_error[write_pointer] <= cause;
            buffer_tmin[write_pointer] <= port_ray.tmin;
            buffer_tmax[write_pointer] <= tmax_clamped;
            buffer_origin[write_pointer] <= {port_ray.h0, w0_wide[15:0], port_ray.v0, port_ray.u0};
        end
        if (record_valid) begin
            buffer_record[record_tag[3:2]][record_tag[1:0]] <= record;
        end
    end

    // slope feed, u, v, w and h on four cycles
    logic signed [15:0] feed_du;
    logic signed [15:0] feed_dv;
    logic signed [15:0] feed_dh;
    logic [1:0]         feed_buffer;
    logic signed [17:0] feed_slope;

    always_ff @(posedge clk) begin
        if (rst) begin
            feed_active <= 1'b0;
            feed_index <= 2'd0;
        end else if (take) begin
            feed_active <= 1'b1;
            feed_index <= 2'd0;
        end else if (feed_active) begin
            feed_active <= feed_index != 2'd3;
            feed_index <= feed_index + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            feed_du <= port_ray.du;
            feed_dv <= port_ray.dv;
            feed_dh <= port_ray.dh;
            feed_buffer <= write_pointer;
        end
    end

    always_comb begin
        case (feed_index)
            2'd0: feed_slope = 18'(feed_du);
            2'd1: feed_slope = 18'(feed_dv);
            2'd2: feed_slope = -(18'(feed_du) + 18'(feed_dv));
            default: feed_slope = 18'(feed_dh);
        endcase
    end

    dpt_reciprocal #(.TAG_WIDTH(4)) u_reciprocal (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (feed_active),
        .in_slope   (feed_slope),
        .in_tag     ({feed_buffer, feed_index}),
        .out_valid  (record_valid),
        .out_tag    (record_tag),
        .out_record (record)
    );

    // hand-off to the engine
    assign ray_new_valid = buffer_valid[read_pointer] && buffer_complete[read_pointer];
    assign ray_new_id = buffer_id[read_pointer];
    assign ray_new_slot = buffer_slot[read_pointer];
    assign ray_new_level = buffer_level[read_pointer];
    assign ray_new_tmin = buffer_tmin[read_pointer];
    assign ray_new_error = buffer_error[read_pointer];
    assign ray_new_state = {84'd0, buffer_tmax[read_pointer], buffer_record[read_pointer], buffer_origin[read_pointer]};

    // events and counter
    logic take_1;

    always_ff @(posedge clk) begin
        if (rst) begin
            take_1 <= 1'b0;
            err_ray_slot <= 1'b0;
            err_ray_empty <= 1'b0;
            err_ray_stale <= 1'b0;
            err_ray_range <= 1'b0;
        end else begin
            take_1 <= take;
            err_ray_slot <= take && cause == CAUSE_SLOT;
            err_ray_empty <= take && cause == CAUSE_EMPTY;
            err_ray_stale <= take && cause == CAUSE_STALE;
            err_ray_range <= take && cause == CAUSE_RANGE;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || counters_clear) begin
            cnt_rays <= 32'd0;
        end else begin
            cnt_rays <= cnt_rays + {31'd0, take_1};
        end
    end

    // ids in use, counted over two cycles
    // An id counts from the port handshake, so rays that the intake still
    // holds are added to the engine's busy ids.
    logic [63:0]     held_ids;
    logic [3:0][4:0] group_count;
    logic [3:0][4:0] group_sum;

    always_comb begin
        held_ids = id_busy;
        if (port_valid) begin
            held_ids[port_ray.id] = 1'b1;
        end
        for (int buffer = 0; buffer < BUFFERS; buffer++) begin
            if (buffer_valid[buffer]) begin
                held_ids[buffer_id[buffer]] = 1'b1;
            end
        end
    end

    always_comb begin
        for (int group = 0; group < 4; group++) begin
            group_sum[group] = 5'd0;
            for (int bit_index = 0; bit_index < 16; bit_index++) begin
                group_sum[group] = group_sum[group] + {4'd0, held_ids[16 * group + bit_index]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            group_count <= '0;
            ids_in_use <= 7'd0;
        end else begin
            group_count <= group_sum;
            ids_in_use <= {2'd0, group_count[0]} + {2'd0, group_count[1]} + {2'd0, group_count[2]} + {2'd0, group_count[3]};
        end
    end

endmodule
