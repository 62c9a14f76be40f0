module trg_tile_first (
    input  wire [95:0] flag,
    output wire        found,
    output wire [6:0]  index
);

    // binary tree over 128 leaves, the lower half winning at every node
    wire [254:0] any;
    wire [7*255-1:0] position;

    assign any[127:0] = {32'd0, flag};
    assign position[7*128-1:0] = {7*128{1'b0}};

    genvar level;
    genvar node;
    generate
        for (level = 1; level < 8; level = level + 1) begin : tree
            for (node = 0; node < (128 >> level); node = node + 1) begin : merge
                localparam LOW = 256 - (256 >> (level - 1)) + 2 * node;
                localparam HIGH = LOW + 1;
                localparam HERE = 256 - (256 >> level) + node;

                assign any[HERE] = any[LOW] | any[HIGH];
                assign position[7*HERE +: 7] = any[LOW] ? position[7*LOW +: 7] : (position[7*HIGH +: 7] | (7'd1 << (level - 1)));
            end
        end
    endgenerate

    assign found = any[254];
    assign index = position[7*254 +: 7];

endmodule
