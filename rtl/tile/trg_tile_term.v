module trg_tile_term (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         valid3,
    input  wire         locked,
    input  wire [11:0]  distance,
    input  wire [12:0]  frame_length,
    input  wire [11:0]  offset,
    input  wire [63:0]  pattern,
    input  wire [63:0]  mask,
    input  wire [253:0] window4,
    output reg          evt_hit,
    output reg  [6:0]   evt_index
);

    // index of frame position offset + 31 in the word at T3
    wire [12:0] ahead = {1'b0, distance} + {1'b0, offset};
    wire [13:0] beyond = {2'b0, distance} + {2'b0, offset} - {1'b0, frame_length};
    wire [6:0] position = beyond[13] ? ahead[6:0] : beyond[6:0];
    wire in_frame = {1'b0, offset} < frame_length;
    wire early = ahead < 13'd96;
    wire late = ~beyond[13] && (beyond[12:0] < 13'd96);
    wire present = in_frame && (early || late);

    // T4, the index as one-hot selects of a radix-4 shifter
    reg armed4;
    reg [2:0] coarse4;
    reg [3:0] middle4;
    reg [3:0] fine4;
    reg last4;

    always @(posedge clk) begin
        if (!rst_n)
            armed4 <= 1'b0;
        else
            armed4 <= valid3 & locked & present;
    end

    always @(posedge clk) begin
        coarse4 <= {position[6], ~position[6] & position[5], ~position[6] & ~position[5]};
        middle4 <= 4'd1 << position[4:3];
        fine4 <= 4'd1 << position[2:1];
        last4 <= position[0];
    end

    // window ending at the index, widest shift first
    wire [125:0] by32;
    wire [77:0] by8;
    wire [65:0] by2;
    wire [63:0] selected;

    genvar symbol;
    generate
        for (symbol = 0; symbol < 63; symbol = symbol + 1) begin : coarse
            assign by32[2*symbol +: 2] = ({2{coarse4[0]}} & window4[2*symbol +: 2]) | ({2{coarse4[1]}} & window4[2*(symbol+32) +: 2]) | ({2{coarse4[2]}} & window4[2*(symbol+64) +: 2]);
        end

        for (symbol = 0; symbol < 39; symbol = symbol + 1) begin : middle
            assign by8[2*symbol +: 2] = ({2{middle4[0]}} & by32[2*symbol +: 2]) | ({2{middle4[1]}} & by32[2*(symbol+8) +: 2]) | ({2{middle4[2]}} & by32[2*(symbol+16) +: 2]) | ({2{middle4[3]}} & by32[2*(symbol+24) +: 2]);
        end

        for (symbol = 0; symbol < 33; symbol = symbol + 1) begin : fine
            assign by2[2*symbol +: 2] = ({2{fine4[0]}} & by8[2*symbol +: 2]) | ({2{fine4[1]}} & by8[2*(symbol+2) +: 2]) | ({2{fine4[2]}} & by8[2*(symbol+4) +: 2]) | ({2{fine4[3]}} & by8[2*(symbol+6) +: 2]);
        end

        for (symbol = 0; symbol < 32; symbol = symbol + 1) begin : last
            assign selected[2*symbol +: 2] = last4 ? by2[2*(symbol+1) +: 2] : by2[2*symbol +: 2];
        end
    endgenerate

    wire same = ((selected ^ pattern) & mask) == 64'd0;
    wire [6:0] index4 = {coarse4[2], coarse4[1], middle4[3] | middle4[2], middle4[3] | middle4[1], fine4[3] | fine4[2], fine4[3] | fine4[1], last4};

    // T5
    reg hit5;
    reg [6:0] index5;

    always @(posedge clk) begin
        if (!rst_n)
            hit5 <= 1'b0;
        else
            hit5 <= armed4 & same;
    end

    always @(posedge clk)
        index5 <= index4;

    // T6
    always @(posedge clk) begin
        if (!rst_n) begin
            evt_hit <= 1'b0;
            evt_index <= 7'd0;
        end else begin
            evt_hit <= hit5;
            evt_index <= hit5 ? index5 : 7'd0;
        end
    end

endmodule
