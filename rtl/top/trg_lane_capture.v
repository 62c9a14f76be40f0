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

// earliest A, latest A and latest B over this lane's terms
// Every pair of terms is compared at once and the winner selected one-hot, so
// the reduction is one comparator deep whatever TERMS is. A chain of pairwise
// minima took two comparators in series and missed T7 by 150 ps at SS.
// A term without a hit holds 127 for the minimum and 0 for the maxima, which
// leaves an empty lane at 127 and 0. Of equal values the lowest term wins.
wire [7*TERMS-1:0] a_first_leaf;
wire [7*TERMS-1:0] a_last_leaf;
wire [7*TERMS-1:0] b_last_leaf;
wire [TERMS-1:0]   a_first_win;
wire [TERMS-1:0]   a_last_win;
wire [TERMS-1:0]   b_last_win;

genvar j;
generate
    for (i = 0; i < TERMS; i = i + 1) begin : leaf
        assign a_first_leaf[7*i +: 7] = a_hit[i] ? tile_index[7*i +: 7] : 7'd127;
        assign a_last_leaf[7*i +: 7] = a_hit[i] ? tile_index[7*i +: 7] : 7'd0;
        assign b_last_leaf[7*i +: 7] = b_hit[i] ? tile_index[7*i +: 7] : 7'd0;
    end
    for (i = 0; i < TERMS; i = i + 1) begin : win
        wire [TERMS-1:0] a_first_beats;
        wire [TERMS-1:0] a_last_beats;
        wire [TERMS-1:0] b_last_beats;
        for (j = 0; j < TERMS; j = j + 1) begin : rival
            if (j < i) begin : lower_term
                assign a_first_beats[j] = a_first_leaf[7*i +: 7] < a_first_leaf[7*j +: 7];
                assign a_last_beats[j] = a_last_leaf[7*i +: 7] > a_last_leaf[7*j +: 7];
                assign b_last_beats[j] = b_last_leaf[7*i +: 7] > b_last_leaf[7*j +: 7];
            end else if (j > i) begin : higher_term
                assign a_first_beats[j] = a_first_leaf[7*i +: 7] <= a_first_leaf[7*j +: 7];
                assign a_last_beats[j] = a_last_leaf[7*i +: 7] >= a_last_leaf[7*j +: 7];
                assign b_last_beats[j] = b_last_leaf[7*i +: 7] >= b_last_leaf[7*j +: 7];
            end else begin : self
                assign a_first_beats[j] = 1'b1;
                assign a_last_beats[j] = 1'b1;
                assign b_last_beats[j] = 1'b1;
            end
        end
        assign a_first_win[i] = &a_first_beats;
        assign a_last_win[i] = &a_last_beats;
        assign b_last_win[i] = &b_last_beats;
    end
endgenerate

reg [6:0] a_first_next;
reg [6:0] a_last_next;
reg [6:0] b_last_next;
integer term;

always @(*) begin
    a_first_next = 7'd0;
    a_last_next = 7'd0;
    b_last_next = 7'd0;
    for (term = 0; term < TERMS; term = term + 1) begin
        a_first_next = a_first_next | (a_first_leaf[7*term +: 7] & {7{a_first_win[term]}});
        a_last_next = a_last_next | (a_last_leaf[7*term +: 7] & {7{a_last_win[term]}});
        b_last_next = b_last_next | (b_last_leaf[7*term +: 7] & {7{b_last_win[term]}});
    end
end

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
