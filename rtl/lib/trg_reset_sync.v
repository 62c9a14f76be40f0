module trg_reset_sync (
    input  wire clk,
    input  wire async_reset_n,
    output reg  reset_n
);

reg [1:0] release_stage;
reg       assert_stage;

// the cleared pair catches the input at once, and the plain pair behind it
// makes assertion synchronous as well as release
always @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n)
        release_stage <= 2'b00;
    else
        release_stage <= {release_stage[0], 1'b1};
end

always @(posedge clk) begin
    assert_stage <= release_stage[1];
    reset_n <= assert_stage;
end

endmodule
