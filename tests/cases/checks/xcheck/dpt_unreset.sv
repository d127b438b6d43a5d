// Stand-in for dpt with csr_bvalid from a flop that no reset reaches, for the unknown-value check's own test
module dpt #(
    parameter int CLIP_LANES = 4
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

    logic ready;
    logic phase;
    logic response;

    always_ff @(posedge clk) response <= response && !csr_bready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            phase <= 1'b0;
        end else begin
            ready <= 1'b1;
            phase <= !phase;
        end
    end

    assign scan_out = 16'd0;
    assign ray_ready = ready;
    assign hit_ready = ready;
    assign disp_tready = ready;
    assign leaf_valid = 1'b0;
    assign leaf_data = 64'd0;
    assign csr_awready = ready;
    assign csr_wready = ready;
    assign csr_bresp = 2'd0;
    assign csr_bvalid = response;
    assign csr_arready = ready;
    assign csr_rdata = 32'd0;
    assign csr_rresp = 2'd0;
    assign csr_rvalid = 1'b0;
    assign csr_phase = phase;

endmodule
