module trg_lane_restart (
    input  wire clk,
    input  wire reset_n,
    input  wire arm_synced,
    output wire restart_next,
    output wire tile_rst_n,
    output wire run
);

reg       arm_seen;
reg       restart;
reg [3:0] count;

wire arm_rise = arm_synced & ~arm_seen;

assign restart_next = !reset_n || arm_rise || (restart && count != 4'd0);

// no reset, so that an arm held through a sample reset gives one restart
always @(posedge clk) begin
    arm_seen <= arm_synced;
end

always @(posedge clk) begin
    restart <= restart_next;
    if (!reset_n || arm_rise)
        count <= 4'd15;
    else if (restart)
        count <= count - 4'd1;
end

assign tile_rst_n = ~restart;
assign run = arm_synced & arm_seen & ~restart;

endmodule
