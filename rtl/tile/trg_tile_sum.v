module trg_tile_sum #(
    parameter WIDTH = 8,
    parameter TOTAL = WIDTH + 7
) (
    input  wire              clk,
    input  wire [96*WIDTH-1:0] operand,
    input  wire [95:0]       select,
    output reg  [TOTAL-1:0]  total
);

    function integer bits_for;
        input integer value;
        begin
            bits_for = 0;
            while ((1 << bits_for) <= value)
                bits_for = bits_for + 1;
        end
    endfunction

    localparam LARGEST = (1 << WIDTH) - 1;
    localparam FIRST = bits_for(12 * LARGEST);
    localparam SECOND = bits_for(48 * LARGEST);

    reg [8*FIRST-1:0] partial2;
    reg [2*SECOND-1:0] partial3;

    genvar group;
    genvar item;
    generate
        // T2, eight groups of twelve
        for (group = 0; group < 8; group = group + 1) begin : first
            wire [12*FIRST-1:0] masked;
            wire [FIRST-1:0] sum;
            wire [FIRST-1:0] carry;

            for (item = 0; item < 12; item = item + 1) begin : mask
                localparam INDEX = 12 * group + item;

                assign masked[FIRST*item +: FIRST] = {{(FIRST-WIDTH){1'b0}}, operand[WIDTH*INDEX +: WIDTH] & {WIDTH{select[INDEX]}}};
            end

            trg_tile_csa #(
                .COUNT (12),
                .WIDTH (FIRST)
            ) u_tree (
                .operand (masked),
                .sum     (sum),
                .carry   (carry)
            );

            always @(posedge clk)
                partial2[FIRST*group +: FIRST] <= sum + carry;
        end

        // T3, two groups of four
        for (group = 0; group < 2; group = group + 1) begin : second
            wire [4*SECOND-1:0] widened;
            wire [SECOND-1:0] sum;
            wire [SECOND-1:0] carry;

            for (item = 0; item < 4; item = item + 1) begin : extend
                assign widened[SECOND*item +: SECOND] = {{(SECOND-FIRST){1'b0}}, partial2[FIRST*(4*group+item) +: FIRST]};
            end

            trg_tile_csa #(
                .COUNT (4),
                .WIDTH (SECOND)
            ) u_tree (
                .operand (widened),
                .sum     (sum),
                .carry   (carry)
            );

            always @(posedge clk)
                partial3[SECOND*group +: SECOND] <= sum + carry;
        end
    endgenerate

    // T4
    always @(posedge clk)
        total <= {{(TOTAL-SECOND){1'b0}}, partial3[SECOND-1:0]} + {{(TOTAL-SECOND){1'b0}}, partial3[2*SECOND-1:SECOND]};

endmodule
