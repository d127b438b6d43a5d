// Enable duty and clock edges of the 15 SRAM clock pins, bound into dpt for make macro-duty
module dpt_macro_duty (
    input logic        clk,
    input logic        rst,
    input logic [14:0] enable,
    input logic [14:0] pin_clk
);

    localparam string NAMES [15] = '{
        "bank_0.clk", "bank_1.clk", "bank_2.clk", "bank_3.clk", "ray_state.clk",
        "tmax.wclk", "tmax.rclk", "queue_0.wclk", "queue_0.rclk", "queue_1.wclk", "queue_1.rclk",
        "queue_2.wclk", "queue_2.rclk", "queue_3.wclk", "queue_3.rclk"};

    longint cycles = 0;
    longint enabled [15];
    longint edges [15];

    initial begin
        foreach (enabled[pin]) begin
            enabled[pin] = 0;
            edges[pin] = 0;
        end
    end

    // core cycles out of reset, and those with the macro's enable high at the edge
    always @(posedge clk) begin
        if (rst === 1'b0) begin
            cycles++;
            foreach (enabled[pin])
                if (enable[pin] === 1'b1) enabled[pin]++;
        end
    end

    // rising edges that reach the macro's own clock pin
    for (genvar pin = 0; pin < 15; pin++) begin : g_pin
        always @(posedge pin_clk[pin])
            if (rst === 1'b0) edges[pin]++;
    end

    final begin
        foreach (enabled[pin])
            $display("DUTY %s enabled %0d edges %0d cycles %0d", NAMES[pin], enabled[pin], edges[pin], cycles);
    end

endmodule

bind dpt dpt_macro_duty u_macro_duty (
    .clk     (clk),
    .rst     (rst),
    .enable  ({u_engine.u_queue.u_queue_3.ren, u_engine.u_queue.u_queue_3.wen,
               u_engine.u_queue.u_queue_2.ren, u_engine.u_queue.u_queue_2.wen,
               u_engine.u_queue.u_queue_1.ren, u_engine.u_queue.u_queue_1.wen,
               u_engine.u_queue.u_queue_0.ren, u_engine.u_queue.u_queue_0.wen,
               u_engine.u_tmax.ren, u_engine.u_tmax.wen, u_engine.u_ray_state.ce,
               u_banks.u_bank_3.ce, u_banks.u_bank_2.ce, u_banks.u_bank_1.ce, u_banks.u_bank_0.ce}),
    .pin_clk ({u_engine.u_queue.u_queue_3.u_macro.rclk, u_engine.u_queue.u_queue_3.u_macro.wclk,
               u_engine.u_queue.u_queue_2.u_macro.rclk, u_engine.u_queue.u_queue_2.u_macro.wclk,
               u_engine.u_queue.u_queue_1.u_macro.rclk, u_engine.u_queue.u_queue_1.u_macro.wclk,
               u_engine.u_queue.u_queue_0.u_macro.rclk, u_engine.u_queue.u_queue_0.u_macro.wclk,
               u_engine.u_tmax.u_macro.rclk, u_engine.u_tmax.u_macro.wclk, u_engine.u_ray_state.u_macro.clk,
               u_banks.u_bank_3.u_macro.clk, u_banks.u_bank_2.u_macro.clk, u_banks.u_bank_1.u_macro.clk,
               u_banks.u_bank_0.u_macro.clk})
);
