module trg_config_byte #(
    parameter       WIDTH = 8,
    parameter [7:0] RESET = 8'd0
) (
    input  wire             clk,
    input  wire             scan_en,
    input  wire             config_reset,
    input  wire             write,
    input  wire [WIDTH-1:0] data,
    output reg  [WIDTH-1:0] q
);

wire byte_clk;

// one gate a byte replaces an enable mux on every bit; the reset opens it too
trg_clock_gate u_gate (
    .clk         (clk),
    .enable      (write | config_reset),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
);

always @(posedge byte_clk) begin
    if (config_reset)
        q <= RESET[WIDTH-1:0];
    else
        q <= data;
end

endmodule
