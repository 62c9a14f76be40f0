module trg_clock_buf (
    input  wire clk_in,
    output wire clk_out
);

assign clk_out = clk_in;

endmodule
