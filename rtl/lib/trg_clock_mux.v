module trg_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

assign clk_out = select ? clk1 : clk0;

endmodule
