module trg_tile_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [191:0] level1,
    input  wire         valid1,
    output reg  [191:0] symbol2,
    output reg          valid2
);

    // level of sample 95 of the last valid word
    reg [1:0] previous;

    wire [191:0] earlier = {level1[189:0], previous};
    wire [191:0] symbol;

    genvar index;
    generate
        for (index = 0; index < 96; index = index + 1) begin : decode
            wire [1:0] gray = level1[2*index +: 2] + earlier[2*index +: 2];

            assign symbol[2*index +: 2] = {gray[1], gray[1] ^ gray[0]};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            previous <= 2'd0;
        else if (valid1)
            previous <= level1[191:190];
    end

    // T2
    always @(posedge clk)
        symbol2 <= symbol;

    always @(posedge clk) begin
        if (!rst_n)
            valid2 <= 1'b0;
        else
            valid2 <= valid1;
    end

endmodule
