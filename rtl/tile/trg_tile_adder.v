module trg_tile_adder #(
    parameter WIDTH = 40
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum
);

    function integer levels;
        input integer width;
        begin
            levels = 0;
            while ((1 << levels) < width)
                levels = levels + 1;
        end
    endfunction

    localparam LEVELS = levels(WIDTH);

    // kogge-stone prefix tree, one row of WIDTH bits per level
    wire [(LEVELS+1)*WIDTH-1:0] generated;
    wire [(LEVELS+1)*WIDTH-1:0] propagated;

    assign generated[WIDTH-1:0] = a & b;
    assign propagated[WIDTH-1:0] = a ^ b;

    genvar level;
    genvar position;
    generate
        for (level = 1; level <= LEVELS; level = level + 1) begin : prefix
            localparam SPAN = 1 << (level - 1);

            for (position = 0; position < WIDTH; position = position + 1) begin : node
                localparam HERE = level * WIDTH + position;
                localparam BELOW = (level - 1) * WIDTH + position;

                if (position < SPAN) begin : pass
                    assign generated[HERE] = generated[BELOW];
                    assign propagated[HERE] = propagated[BELOW];
                end else begin : merge
                    assign generated[HERE] = generated[BELOW] | (propagated[BELOW] & generated[BELOW-SPAN]);
                    assign propagated[HERE] = propagated[BELOW] & propagated[BELOW-SPAN];
                end
            end
        end
    endgenerate

    wire [WIDTH-1:0] carry = {generated[LEVELS*WIDTH +: WIDTH-1], 1'b0};

    assign sum = propagated[WIDTH-1:0] ^ carry;

endmodule
