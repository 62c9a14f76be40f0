`include "trg_config.vh"

module trg_lane_capture (
    input  wire                    clk,
    input  wire                    reset_n,
    input  wire                    run,
    input  wire [`TRG_TERMS-1:0]   a_mask,
    input  wire [`TRG_TERMS-1:0]   b_mask,
    input  wire                    tile_valid,
    input  wire                    tile_lock,
    input  wire [`TRG_TERMS-1:0]   tile_hit,
    input  wire [7*`TRG_TERMS-1:0] tile_index,
    output reg                     valid,
    output reg                     lock,
    output reg  [4:0]              hit,
    output reg                     a_any,
    output reg                     b_any,
    output reg  [6:0]              a_first,
    output reg  [6:0]              a_last,
    output reg  [6:0]              b_last
);

localparam TERMS = `TRG_TERMS;

wire [TERMS-1:0] live_hit = tile_hit & {TERMS{run}};
wire [TERMS-1:0] a_hit = live_hit & a_mask;
wire [TERMS-1:0] b_hit = live_hit & b_mask;

// the event word keeps five hit bits a lane whatever TERMS is
wire [4:0] hit_next;

genvar i;
generate
    for (i = 0; i < 5; i = i + 1) begin : pad
        if (i < TERMS) begin : used
            assign hit_next[i] = live_hit[i];
        end else begin : spare
            assign hit_next[i] = 1'b0;
        end
    end
endgenerate

// earliest A, latest A and latest B over this lane's terms, as trees of
// eight leaves; leaves without a hit hold 127 for the minimum and 0 for the maxima
function [6:0] lower;
    input [6:0] x;
    input [6:0] y;
    begin
        lower = (x < y) ? x : y;
    end
endfunction

function [6:0] higher;
    input [6:0] x;
    input [6:0] y;
    begin
        higher = (x > y) ? x : y;
    end
endfunction

wire [55:0] a_first_leaf;
wire [55:0] a_last_leaf;
wire [55:0] b_last_leaf;
wire [27:0] a_first_pair;
wire [27:0] a_last_pair;
wire [27:0] b_last_pair;
wire [13:0] a_first_quad;
wire [13:0] a_last_quad;
wire [13:0] b_last_quad;

generate
    for (i = 0; i < 8; i = i + 1) begin : leaf
        if (i < TERMS) begin : used
            assign a_first_leaf[7*i +: 7] = a_hit[i] ? tile_index[7*i +: 7] : 7'd127;
            assign a_last_leaf[7*i +: 7] = a_hit[i] ? tile_index[7*i +: 7] : 7'd0;
            assign b_last_leaf[7*i +: 7] = b_hit[i] ? tile_index[7*i +: 7] : 7'd0;
        end else begin : spare
            assign a_first_leaf[7*i +: 7] = 7'd127;
            assign a_last_leaf[7*i +: 7] = 7'd0;
            assign b_last_leaf[7*i +: 7] = 7'd0;
        end
    end
    for (i = 0; i < 4; i = i + 1) begin : pair
        assign a_first_pair[7*i +: 7] = lower(a_first_leaf[14*i +: 7], a_first_leaf[14*i + 7 +: 7]);
        assign a_last_pair[7*i +: 7] = higher(a_last_leaf[14*i +: 7], a_last_leaf[14*i + 7 +: 7]);
        assign b_last_pair[7*i +: 7] = higher(b_last_leaf[14*i +: 7], b_last_leaf[14*i + 7 +: 7]);
    end
    for (i = 0; i < 2; i = i + 1) begin : quad
        assign a_first_quad[7*i +: 7] = lower(a_first_pair[14*i +: 7], a_first_pair[14*i + 7 +: 7]);
        assign a_last_quad[7*i +: 7] = higher(a_last_pair[14*i +: 7], a_last_pair[14*i + 7 +: 7]);
        assign b_last_quad[7*i +: 7] = higher(b_last_pair[14*i +: 7], b_last_pair[14*i + 7 +: 7]);
    end
endgenerate

wire [6:0] a_first_next = lower(a_first_quad[6:0], a_first_quad[13:7]);
wire [6:0] a_last_next = higher(a_last_quad[6:0], a_last_quad[13:7]);
wire [6:0] b_last_next = higher(b_last_quad[6:0], b_last_quad[13:7]);

// T7
always @(posedge clk) begin
    if (!reset_n)
        valid <= 1'b0;
    else
        valid <= tile_valid & run;
    lock <= tile_lock & run;
    hit <= hit_next;
    a_any <= |a_hit;
    b_any <= |b_hit;
    a_first <= a_first_next;
    a_last <= a_last_next;
    b_last <= b_last_next;
end

endmodule
