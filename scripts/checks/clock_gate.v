// Liberty gives the clock gate as a state table, which yosys does not read.
module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
    input CLK, ENA, SE;
    output GCLK;
    reg open;

    always @(CLK or ENA or SE)
        if (!CLK)
            open <= ENA | SE;

    assign GCLK = CLK & open;
endmodule
