module trg_lane_clock (
    input  wire smp_clk,
    input  wire shift_clk,
    input  wire test_mode,
    input  wire arm,
    input  wire restart_next,
    output wire arm_synced,
    output wire tile_clk
);

reg  gate_enable;
wire gated_clk;

trg_sync u_arm_sync (
    .clk (smp_clk),
    .d   (arm),
    .q   (arm_synced)
);

// registered beside the gate so the enable has a whole cycle to reach it.
// the restart's next state already includes the sample reset, and using it
// keeps the clock from running one cycle past the end of a restart
always @(posedge smp_clk) begin
    gate_enable <= arm_synced | restart_next;
end

trg_clock_gate u_gate (
    .clk         (smp_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
);

trg_clock_mux u_mux (
    .clk0    (gated_clk),
    .clk1    (shift_clk),
    .select  (test_mode),
    .clk_out (tile_clk)
);

endmodule
