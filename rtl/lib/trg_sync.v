module trg_sync (
    input  wire clk,
    input  wire d,
    output reg  q
);

reg meta;

always @(posedge clk) begin
    meta <= d;
    q <= meta;
end

endmodule
