module trg_tile_marker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [191:0] symbol2,
    input  wire         valid2,
    input  wire [63:0]  marker,
    output reg  [95:0]  match3,
    output reg          found3,
    output reg  [6:0]   first3,
    output reg          valid3,
    output reg  [253:0] window4,
    output reg          valid4
);

    // symbols 65 to 95 of the last valid word
    reg [61:0] history;

    always @(posedge clk) begin
        if (!rst_n)
            history <= 62'd0;
        else if (valid2)
            history <= symbol2[191:130];
    end

    wire [253:0] window = {symbol2, history};
    wire [95:0] match;

    genvar index;
    generate
        for (index = 0; index < 96; index = index + 1) begin : compare
            assign match[index] = window[2*index +: 64] == marker;
        end
    endgenerate

    wire found;
    wire [6:0] first;

    trg_tile_first u_first (
        .flag  (match),
        .found (found),
        .index (first)
    );

    // T3
    reg [253:0] window3;

    always @(posedge clk) begin
        match3 <= match;
        found3 <= found;
        first3 <= first;
        window3 <= window;
    end

    // T4
    always @(posedge clk)
        window4 <= window3;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid3 <= 1'b0;
            valid4 <= 1'b0;
        end else begin
            valid3 <= valid2;
            valid4 <= valid3;
        end
    end

endmodule
