module trg_tile_shifter #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0]    value,
    input  wire [15:0]         place,
    output wire [WIDTH+14:0]   shifted
);

    // left shift by the set bit of place, as one and-or level per output
    genvar position;
    genvar amount;
    generate
        for (position = 0; position < WIDTH + 15; position = position + 1) begin : bits
            wire [15:0] term;

            for (amount = 0; amount < 16; amount = amount + 1) begin : source
                if (position - amount >= 0 && position - amount < WIDTH) begin : used
                    assign term[amount] = place[amount] & value[position-amount];
                end else begin : empty
                    assign term[amount] = 1'b0;
                end
            end

            assign shifted[position] = |term;
        end
    endgenerate

endmodule
