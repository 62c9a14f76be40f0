module trg_shift_clocks (
    input  wire       test_clk,
    input  wire       test_mode,
    output wire [3:0] shift_clk
);

reg  [1:0] johnson;
wire       phase2 = ~johnson[0];
wire       phase3 = ~johnson[1];

// cleared while test_mode is low, so that the phases start in order
always @(posedge test_clk or negedge test_mode) begin
    if (!test_mode)
        johnson <= 2'b00;
    else
        johnson <= {johnson[0], ~johnson[1]};
end

trg_clock_buf u_phase0 (
    .clk_in  (johnson[0]),
    .clk_out (shift_clk[0])
);

trg_clock_buf u_phase1 (
    .clk_in  (johnson[1]),
    .clk_out (shift_clk[1])
);

trg_clock_buf u_phase2 (
    .clk_in  (phase2),
    .clk_out (shift_clk[2])
);

trg_clock_buf u_phase3 (
    .clk_in  (phase3),
    .clk_out (shift_clk[3])
);

endmodule
