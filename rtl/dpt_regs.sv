// AXI4-Lite register slave on cfg_clk
//
// A write takes address and data together, applies them on the next edge
// and then raises bvalid. A read takes the address, samples the register on
// the next edge and then raises rvalid, so a read and a write of one register
// taken on the same edge return the old value. Counters, sticky errors and
// slot states are core-domain flops that are only read here, and the clear
// requests leave as one-cycle cfg_clk strobes for the core domain to pick up.
module dpt_regs #(
    parameter int CLIP_LANES = 4
) (
    input  logic          cfg_clk,
    input  logic          cfg_rst,
    input  logic          cfg_run,

    input  logic [11:0]   csr_awaddr,
    input  logic          csr_awvalid,
    output logic          csr_awready,
    input  logic [31:0]   csr_wdata,
    input  logic [3:0]    csr_wstrb,
    input  logic          csr_wvalid,
    output logic          csr_wready,
    output logic [1:0]    csr_bresp,
    output logic          csr_bvalid,
    input  logic          csr_bready,
    input  logic [11:0]   csr_araddr,
    input  logic          csr_arvalid,
    output logic          csr_arready,
    output logic [31:0]   csr_rdata,
    output logic [1:0]    csr_rresp,
    output logic          csr_rvalid,
    input  logic          csr_rready,

    input  logic [6:0]    ids_in_use,
    input  logic          builder_busy,
    input  logic          ray_held,
    input  logic [10:0]   error_bits,
    input  logic [23:0]   slot_state,
    input  logic [11:0]   slot_gen,
    input  logic [31:0]   cnt_loaded_cycles,
    input  logic [31:0]   cnt_loaded_steps,
    input  logic [31:0]   cnt_build_cycles,
    input  logic [31:0]   cnt_build_triangles,
    input  logic [31:0]   cnt_steps,
    input  logic [31:0]   cnt_leaves,
    input  logic [31:0]   cnt_rays,
    input  logic [31:0]   cnt_restarts,

    output logic          ray_enable,
    output logic          disp_enable,
    output logic [10:0]   error_clear_request,
    output logic          counters_clear_request
);

    localparam logic [31:0] BLOCK_ID = 32'h4450_5401;
    localparam logic [3:0]  LOOP_CYCLES = (CLIP_LANES == 4) ? 4'd8 : 4'd9;

    // word addresses
    localparam logic [9:0] ADDR_ID              = 10'h000;
    localparam logic [9:0] ADDR_CONTROL         = 10'h001;
    localparam logic [9:0] ADDR_STATUS          = 10'h002;
    localparam logic [9:0] ADDR_ERROR           = 10'h003;
    localparam logic [9:0] ADDR_SLOT_STATE      = 10'h004;
    localparam logic [9:0] ADDR_SLOT_GEN        = 10'h005;
    localparam logic [9:0] ADDR_PARAMS          = 10'h006;
    localparam logic [9:0] ADDR_LOADED_CYCLES   = 10'h008;
    localparam logic [9:0] ADDR_LOADED_STEPS    = 10'h009;
    localparam logic [9:0] ADDR_BUILD_CYCLES    = 10'h00A;
    localparam logic [9:0] ADDR_BUILD_TRIANGLES = 10'h00B;
    localparam logic [9:0] ADDR_STEPS           = 10'h00C;
    localparam logic [9:0] ADDR_LEAVES          = 10'h00D;
    localparam logic [9:0] ADDR_RAYS            = 10'h00E;
    localparam logic [9:0] ADDR_RESTARTS        = 10'h00F;
    localparam logic [9:0] ADDR_COUNTER_CLEAR   = 10'h010;

    logic        write_ready_q;
    logic        write_take;
    logic        write_pending_q;
    logic        write_apply;
    logic [9:0]  write_addr_q;
    logic [10:0] write_data_q;
    logic [1:0]  write_strb_q;
    logic        bvalid_q;

    logic        read_ready_q;
    logic        read_take;
    logic        read_pending_q;
    logic [9:0]  read_addr_q;
    logic [31:0] read_value;
    logic [31:0] rdata_q;
    logic        rvalid_q;

    // Handshakes use the gated ready and valid, so no transfer completes
    // while the register reset port is low.
    assign csr_awready = write_ready_q && cfg_run;
    assign csr_wready = write_ready_q && cfg_run;
    assign csr_bvalid = bvalid_q && cfg_run;
    assign csr_bresp = 2'b00;
    assign csr_arready = read_ready_q && cfg_run;
    assign csr_rvalid = rvalid_q && cfg_run;
    assign csr_rresp = 2'b00;
    assign csr_rdata = rdata_q;

    // write channel
    assign write_take = csr_awready && csr_awvalid && csr_wvalid;
    assign write_apply = write_pending_q && cfg_run;

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            write_ready_q <= 1'b0;
            write_pending_q <= 1'b0;
            bvalid_q <= 1'b0;
        end else begin
            write_ready_q <= !write_ready_q && !write_pending_q && !bvalid_q && csr_awvalid && csr_wvalid;
            write_pending_q <= write_take;
            if (write_apply) begin
                bvalid_q <= 1'b1;
            end else if (csr_bvalid && csr_bready) begin
                bvalid_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (write_take) begin
            write_addr_q <= csr_awaddr[11:2];
            write_data_q <= csr_wdata[10:0];
            write_strb_q <= csr_wstrb[1:0];
        end
    end

    // writable registers and clear strobes
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            ray_enable <= 1'b1;
            disp_enable <= 1'b1;
            error_clear_request <= 11'd0;
            counters_clear_request <= 1'b0;
        end else begin
            error_clear_request <= 11'd0;
            counters_clear_request <= 1'b0;
            if (write_apply && write_addr_q == ADDR_CONTROL && write_strb_q[0]) begin
                ray_enable <= write_data_q[0];
                disp_enable <= write_data_q[1];
            end
            if (write_apply && write_addr_q == ADDR_ERROR) begin
                error_clear_request[7:0] <= write_strb_q[0] ? write_data_q[7:0] : 8'd0;
                error_clear_request[10:8] <= write_strb_q[1] ? write_data_q[10:8] : 3'd0;
            end
            if (write_apply && write_addr_q == ADDR_COUNTER_CLEAR) begin
                counters_clear_request <= write_strb_q[0] && write_data_q[0];
            end
        end
    end

    // read channel
    assign read_take = csr_arready && csr_arvalid;

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            read_ready_q <= 1'b0;
            read_pending_q <= 1'b0;
            rvalid_q <= 1'b0;
        end else begin
            read_ready_q <= !read_ready_q && !read_pending_q && !rvalid_q && csr_arvalid;
            read_pending_q <= read_take;
            if (read_pending_q && cfg_run) begin
                rvalid_q <= 1'b1;
            end else if (csr_rvalid && csr_rready) begin
                rvalid_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (read_take) begin
            read_addr_q <= csr_araddr[11:2];
        end
    end

    // read mux
    always_comb begin
        case (read_addr_q)
            ADDR_ID:              read_value = BLOCK_ID;
            ADDR_CONTROL:         read_value = {30'd0, disp_enable, ray_enable};
            ADDR_STATUS:          read_value = {22'd0, ray_held, builder_busy, 1'b0, ids_in_use};
            ADDR_ERROR:           read_value = {21'd0, error_bits};
            ADDR_SLOT_STATE:      read_value = {8'd0, slot_state};
            ADDR_SLOT_GEN:        read_value = {20'd0, slot_gen};
            ADDR_PARAMS:          read_value = {4'd0, 4'd12, 8'd64, 4'd0, LOOP_CYCLES, 5'd0, 3'(CLIP_LANES)};
            ADDR_LOADED_CYCLES:   read_value = cnt_loaded_cycles;
            ADDR_LOADED_STEPS:    read_value = cnt_loaded_steps;
            ADDR_BUILD_CYCLES:    read_value = cnt_build_cycles;
            ADDR_BUILD_TRIANGLES: read_value = cnt_build_triangles;
            ADDR_STEPS:           read_value = cnt_steps;
            ADDR_LEAVES:          read_value = cnt_leaves;
            ADDR_RAYS:            read_value = cnt_rays;
            ADDR_RESTARTS:        read_value = cnt_restarts;
            default:              read_value = 32'd0;
        endcase
    end

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            rdata_q <= 32'd0;
        end else if (read_pending_q) begin
            rdata_q <= read_value;
        end
    end

endmodule
