module trg_tile_csa #(
    parameter COUNT = 3,
    parameter WIDTH = 8
) (
    input  wire [COUNT*WIDTH-1:0] operand,
    output wire [WIDTH-1:0]       sum,
    output wire [WIDTH-1:0]       carry
);

    function integer layers;
        input integer count;
        integer left;
        integer step;
        begin
            left = count;
            layers = 0;
            for (step = 0; step < 32; step = step + 1) begin
                if (left > 2) begin
                    left = 2 * (left / 3) + left % 3;
                    layers = layers + 1;
                end
            end
        end
    endfunction

    function integer remaining;
        input integer count;
        input integer layer;
        integer step;
        begin
            remaining = count;
            for (step = 0; step < layer; step = step + 1) begin
                if (remaining > 2)
                    remaining = 2 * (remaining / 3) + remaining % 3;
            end
        end
    endfunction

    // first operand of a layer in node
    function integer base;
        input integer count;
        input integer layer;
        integer left;
        integer step;
        begin
            left = count;
            base = 0;
            for (step = 0; step < layer; step = step + 1) begin
                base = base + left;
                if (left > 2)
                    left = 2 * (left / 3) + left % 3;
            end
        end
    endfunction

    localparam LAYERS = layers(COUNT);
    localparam LAST = base(COUNT, LAYERS);
    localparam FINAL = remaining(COUNT, LAYERS);

    wire [(LAST+FINAL)*WIDTH-1:0] node;

    assign node[COUNT*WIDTH-1:0] = operand;

    genvar layer;
    genvar group;
    generate
        for (layer = 0; layer < LAYERS; layer = layer + 1) begin : reduce
            localparam INPUTS = remaining(COUNT, layer);
            localparam FROM = base(COUNT, layer);
            localparam TO = base(COUNT, layer + 1);
            localparam GROUPS = INPUTS / 3;
            localparam SPARE = INPUTS % 3;

            for (group = 0; group < GROUPS; group = group + 1) begin : compress
                wire [WIDTH-1:0] a = node[(FROM+3*group)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = node[(FROM+3*group+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = node[(FROM+3*group+2)*WIDTH +: WIDTH];
                wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

                assign node[(TO+2*group)*WIDTH +: WIDTH] = a ^ b ^ c;
                assign node[(TO+2*group+1)*WIDTH +: WIDTH] = {majority, 1'b0};
            end

            if (SPARE != 0) begin : pass
                assign node[(TO+2*GROUPS)*WIDTH +: SPARE*WIDTH] = node[(FROM+3*GROUPS)*WIDTH +: SPARE*WIDTH];
            end
        end

        if (FINAL == 1) begin : single
            assign sum = node[LAST*WIDTH +: WIDTH];
            assign carry = {WIDTH{1'b0}};
        end else begin : pair
            assign sum = node[LAST*WIDTH +: WIDTH];
            assign carry = node[(LAST+1)*WIDTH +: WIDTH];
        end
    endgenerate

endmodule
