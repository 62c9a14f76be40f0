`include "trg_config.vh"

module trg_tile #(
    parameter TERMS = `TRG_TERMS
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire [767:0]        smp_data,
    input  wire                smp_valid,
    input  wire [31:0]         cfg_nominal,
    input  wire [3:0]          cfg_gain,
    input  wire [12:0]         cfg_frame_length,
    input  wire [3:0]          cfg_lock_count,
    input  wire [3:0]          cfg_loss_count,
    input  wire [63:0]         cfg_marker,
    input  wire [64*TERMS-1:0] cfg_term_pattern,
    input  wire [64*TERMS-1:0] cfg_term_mask,
    input  wire [12*TERMS-1:0] cfg_term_offset,
    output wire                evt_valid,
    output wire                evt_lock,
    output wire [TERMS-1:0]    evt_hit,
    output wire [7*TERMS-1:0]  evt_index,
    output wire [1:0]          sts_state,
    output wire [63:0]         sts_mean,
    output wire [23:0]         sts_threshold,
    input  wire                scan_en,
    input  wire [7:0]          scan_in,
    output wire [7:0]          scan_out
);

    // T0, west edge
    reg [767:0] sample0;
    reg valid0;

    always @(posedge clk)
        sample0 <= smp_data;

    always @(posedge clk) begin
        if (!rst_n)
            valid0 <= 1'b0;
        else
            valid0 <= smp_valid;
    end

    // slicer and threshold loop
    wire [767:0] sample1;
    wire [191:0] level1;
    wire valid1;

    trg_tile_slicer u_slicer (
        .clk       (clk),
        .rst_n     (rst_n),
        .sample0   (sample0),
        .valid0    (valid0),
        .mean      (sts_mean),
        .nominal   (cfg_nominal),
        .sample1   (sample1),
        .level1    (level1),
        .valid1    (valid1),
        .threshold (sts_threshold)
    );

    wire valid4;

    trg_tile_loop u_loop (
        .clk     (clk),
        .rst_n   (rst_n),
        .sample1 (sample1),
        .level1  (level1),
        .valid4  (valid4),
        .nominal (cfg_nominal),
        .gain    (cfg_gain),
        .mean    (sts_mean)
    );

    // decoder
    wire [191:0] symbol2;
    wire valid2;

    trg_tile_decoder u_decoder (
        .clk     (clk),
        .rst_n   (rst_n),
        .level1  (level1),
        .valid1  (valid1),
        .symbol2 (symbol2),
        .valid2  (valid2)
    );

    // marker compare and frame lock
    wire [95:0] match3;
    wire found3;
    wire [6:0] first3;
    wire valid3;
    wire [253:0] window4;

    trg_tile_marker u_marker (
        .clk     (clk),
        .rst_n   (rst_n),
        .symbol2 (symbol2),
        .valid2  (valid2),
        .marker  (cfg_marker),
        .match3  (match3),
        .found3  (found3),
        .first3  (first3),
        .valid3  (valid3),
        .window4 (window4),
        .valid4  (valid4)
    );

    wire [11:0] distance;
    wire locked;

    trg_tile_lock u_lock (
        .clk          (clk),
        .rst_n        (rst_n),
        .match3       (match3),
        .found3       (found3),
        .first3       (first3),
        .valid3       (valid3),
        .valid4       (valid4),
        .frame_length (cfg_frame_length[11:0]),
        .lock_count   (cfg_lock_count),
        .loss_count   (cfg_loss_count),
        .distance     (distance),
        .locked       (locked),
        .sts_state    (sts_state),
        .evt_valid    (evt_valid),
        .evt_lock     (evt_lock)
    );

    // trigger terms
    genvar term;
    generate
        for (term = 0; term < TERMS; term = term + 1) begin : terms
            trg_tile_term u_term (
                .clk          (clk),
                .rst_n        (rst_n),
                .valid3       (valid3),
                .locked       (locked),
                .distance     (distance),
                .frame_length (cfg_frame_length),
                .offset       (cfg_term_offset[12*term +: 12]),
                .pattern      (cfg_term_pattern[64*term +: 64]),
                .mask         (cfg_term_mask[64*term +: 64]),
                .window4      (window4),
                .evt_hit      (evt_hit[term]),
                .evt_index    (evt_index[7*term +: 7])
            );
        end
    endgenerate

    // chains are stitched in the netlist
    assign scan_out = 8'd0;

endmodule
