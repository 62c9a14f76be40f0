module trg_event_merge (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         merge_on,
    input  wire [63:0]  stamp,
    input  wire [7:0]   lane_valid,
    input  wire [7:0]   lane_lock,
    input  wire [39:0]  lane_hit,
    input  wire [7:0]   lane_a_any,
    input  wire [7:0]   lane_b_any,
    input  wire [55:0]  lane_a_first,
    input  wire [55:0]  lane_a_last,
    input  wire [55:0]  lane_b_last,
    output reg  [127:0] evt_data,
    output reg          evt_valid
);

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

// index trees over each half of the lanes, north (0 to 3) and south (4 to 7)
wire [27:0] a_first_pairs;
wire [27:0] a_last_pairs;
wire [27:0] b_last_pairs;

genvar i;
generate
    for (i = 0; i < 4; i = i + 1) begin : pair
        assign a_first_pairs[7*i +: 7] = lower(lane_a_first[14*i +: 7], lane_a_first[14*i + 7 +: 7]);
        assign a_last_pairs[7*i +: 7] = higher(lane_a_last[14*i +: 7], lane_a_last[14*i + 7 +: 7]);
        assign b_last_pairs[7*i +: 7] = higher(lane_b_last[14*i +: 7], lane_b_last[14*i + 7 +: 7]);
    end
endgenerate

// T8
reg         t8_valid;
reg         t8_merge_on;
reg  [39:0] t8_hit;
reg  [7:0]  t8_lock;
reg  [1:0]  t8_a_any;
reg  [1:0]  t8_b_any;
reg  [13:0] t8_a_first;
reg  [13:0] t8_a_last;
reg  [13:0] t8_b_last;

always @(posedge clk) begin
    if (!reset_n) begin
        t8_valid <= 1'b0;
        t8_merge_on <= 1'b0;
    end else begin
        t8_valid <= merge_on & (|lane_valid);
        t8_merge_on <= merge_on;
    end
    t8_hit <= lane_hit;
    t8_lock <= lane_lock;
    t8_a_any <= {|lane_a_any[7:4], |lane_a_any[3:0]};
    t8_b_any <= {|lane_b_any[7:4], |lane_b_any[3:0]};
    t8_a_first <= {lower(a_first_pairs[20:14], a_first_pairs[27:21]), lower(a_first_pairs[6:0], a_first_pairs[13:7])};
    t8_a_last <= {higher(a_last_pairs[20:14], a_last_pairs[27:21]), higher(a_last_pairs[6:0], a_last_pairs[13:7])};
    t8_b_last <= {higher(b_last_pairs[20:14], b_last_pairs[27:21]), higher(b_last_pairs[6:0], b_last_pairs[13:7])};
end

// T9, the A-then-B sequencer; at one index a B is taken before an A
reg         t9_valid;
reg  [39:0] t9_hit;
reg  [7:0]  t9_lock;
reg         t9_a_match;
reg         t9_b_match;
reg         t9_trigger;
reg         t9_pending;
reg  [6:0]  t9_b_index;

wire       a_match = |t8_a_any;
wire       b_match = |t8_b_any;
wire [6:0] a_first_north = t8_a_first[6:0];
wire [6:0] a_first_south = t8_a_first[13:7];
wire [6:0] a_last_north = t8_a_last[6:0];
wire [6:0] a_last_south = t8_a_last[13:7];
wire [6:0] b_last_north = t8_b_last[6:0];
wire [6:0] b_last_south = t8_b_last[13:7];

// a_first < b_last and a_last >= b_last, compared half against half so
// that no compare waits for the last minimum or maximum
wire a_before_b = (a_first_north < b_last_north) | (a_first_north < b_last_south) | (a_first_south < b_last_north) | (a_first_south < b_last_south);
wire a_after_north = (a_last_north >= b_last_north) | (a_last_south >= b_last_north);
wire a_after_south = (a_last_north >= b_last_south) | (a_last_south >= b_last_south);
wire a_after_b = a_after_north & a_after_south;

wire trigger = b_match & (t9_pending | (a_match & a_before_b));
wire pending_next = (a_match & (~b_match | a_after_b)) | (t9_pending & ~b_match);

always @(posedge clk) begin
    if (!reset_n) begin
        t9_valid <= 1'b0;
        t9_pending <= 1'b0;
    end else begin
        t9_valid <= t8_valid;
        t9_pending <= pending_next & t8_merge_on;
    end
    t9_hit <= t8_hit;
    t9_lock <= t8_lock;
    t9_a_match <= a_match;
    t9_b_match <= b_match;
    t9_trigger <= trigger;
    t9_b_index <= higher(b_last_north, b_last_south);
end

// T10, the event word at the east edge
wire [127:0] word = {5'd0, t9_b_index, t9_pending, t9_trigger, t9_b_match, t9_a_match, t9_lock, t9_hit, stamp};

always @(posedge clk) begin
    if (!reset_n) begin
        evt_valid <= 1'b0;
        evt_data <= 128'd0;
    end else begin
        evt_valid <= t9_valid;
        evt_data <= t9_valid ? word : 128'd0;
    end
end

endmodule
