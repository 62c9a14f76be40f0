`include "trg_config.vh"

module trg_top (
    input  wire                          smp_clk,
    input  wire                          smp_rst_n,

    input  wire [767:0]                  lane0_data,
    input  wire [767:0]                  lane1_data,
    input  wire [767:0]                  lane2_data,
    input  wire [767:0]                  lane3_data,
    input  wire [767:0]                  lane4_data,
    input  wire [767:0]                  lane5_data,
    input  wire [767:0]                  lane6_data,
    input  wire [767:0]                  lane7_data,
    input  wire                          lane0_valid,
    input  wire                          lane1_valid,
    input  wire                          lane2_valid,
    input  wire                          lane3_valid,
    input  wire                          lane4_valid,
    input  wire                          lane5_valid,
    input  wire                          lane6_valid,
    input  wire                          lane7_valid,

    output wire [127:0]                  evt_data,
    output wire                          evt_valid,

    input  wire                          apb_pclk,
    input  wire                          apb_presetn,
    input  wire                          apb_psel,
    input  wire                          apb_penable,
    input  wire                          apb_pwrite,
    input  wire [11:0]                   apb_paddr,
    input  wire [31:0]                   apb_pwdata,
    input  wire [3:0]                    apb_pstrb,
    input  wire [2:0]                    apb_pprot,
    output wire [31:0]                   apb_prdata,
    output wire                          apb_pready,
    output wire                          apb_pslverr,

    input  wire                          test_clk,
    input  wire                          test_mode,
    input  wire                          scan_en,
    input  wire [64+`TRG_TOP_CHAINS-1:0] scan_in,
    output wire [64+`TRG_TOP_CHAINS-1:0] scan_out,
    output wire                          shift_clk0_out
);

localparam TERMS = `TRG_TERMS;

// shift phases and clock roots
wire [3:0] shift_clk;
wire       smp_root_clk;
wire       apb_root_clk;

trg_shift_clocks u_shift_clocks (
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .shift_clk (shift_clk)
);

assign shift_clk0_out = shift_clk[0];

trg_clock_mux u_smp_root (
    .clk0    (smp_clk),
    .clk1    (shift_clk[0]),
    .select  (test_mode),
    .clk_out (smp_root_clk)
);

trg_clock_mux u_apb_root (
    .clk0    (apb_pclk),
    .clk1    (shift_clk[0]),
    .select  (test_mode),
    .clk_out (apb_root_clk)
);

// reset synchronisers
wire smp_reset_n;
wire apb_reset_n;
wire apb_smp_reset_n;

trg_reset_sync u_smp_reset_sync (
    .clk           (smp_root_clk),
    .async_reset_n (smp_rst_n),
    .reset_n       (smp_reset_n)
);

trg_reset_sync u_apb_reset_sync (
    .clk           (apb_root_clk),
    .async_reset_n (apb_presetn),
    .reset_n       (apb_reset_n)
);

trg_reset_sync u_apb_smp_reset_sync (
    .clk           (apb_root_clk),
    .async_reset_n (smp_rst_n),
    .reset_n       (apb_smp_reset_n)
);

// register file
wire [7:0]            arm;
wire                  merge_enable;
wire [39:0]           a_mask;
wire [39:0]           b_mask;
wire                  config_reset;
wire [7:0]            lane_write;
wire [5:0]            access_word;
wire [2:0]            access_lane;
wire [31:0]           write_data;
wire [3:0]            write_strobe;
wire [255:0]          lane_read_data;
wire                  status_request;
wire                  status_done;
wire [89:0]           status_data;

wire [8*32-1:0]       cfg_nominal;
wire [8*4-1:0]        cfg_gain;
wire [8*13-1:0]       cfg_frame_length;
wire [8*4-1:0]        cfg_lock_count;
wire [8*4-1:0]        cfg_loss_count;
wire [8*64-1:0]       cfg_marker;
wire [8*64*TERMS-1:0] cfg_term_pattern;
wire [8*64*TERMS-1:0] cfg_term_mask;
wire [8*12*TERMS-1:0] cfg_term_offset;

trg_apb_slave u_apb (
    .clk               (apb_root_clk),
    .reset_n           (apb_reset_n),
    .sample_reset_n    (apb_smp_reset_n),
    .psel              (apb_psel),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr[11:2]),
    .pwdata            (apb_pwdata),
    .pstrb             (apb_pstrb),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .arm               (arm),
    .merge_enable      (merge_enable),
    .a_mask            (a_mask),
    .b_mask            (b_mask),
    .config_reset      (config_reset),
    .lane_write        (lane_write),
    .access_word       (access_word),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .lane_read_data    (lane_read_data),
    .lane_frame_length (cfg_frame_length),
    .status_request    (status_request),
    .access_lane       (access_lane),
    .status_done       (status_done),
    .status_data       (status_data)
);

// status reads
wire [719:0] lane_status;

trg_status_bridge u_status (
    .apb_clk      (apb_root_clk),
    .apb_reset_n  (apb_reset_n),
    .read_request (status_request),
    .read_lane    (access_lane),
    .read_done    (status_done),
    .read_data    (status_data),
    .smp_clk      (smp_root_clk),
    .smp_reset_n  (smp_reset_n),
    .lane_status  (lane_status)
);

// lane control and T7
wire [7:0]            tile_clk;
wire [7:0]            tile_rst_n;
wire [7:0]            tile_valid;
wire [7:0]            tile_lock;
wire [8*TERMS-1:0]    tile_hit;
wire [8*7*TERMS-1:0]  tile_index;

wire [7:0]            lane_valid;
wire [7:0]            lane_lock;
wire [39:0]           lane_hit;
wire [7:0]            lane_a_any;
wire [7:0]            lane_b_any;
wire [55:0]           lane_a_first;
wire [55:0]           lane_a_last;
wire [55:0]           lane_b_last;

genvar l;
generate
    for (l = 0; l < 8; l = l + 1) begin : lane
        wire arm_synced;
        wire restart_next;
        wire run;

        trg_lane_registers u_registers (
            .clk              (apb_root_clk),
            .scan_en          (scan_en),
            .config_reset     (config_reset),
            .write_enable     (lane_write[l]),
            .write_word       (access_word),
            .write_data       (write_data),
            .write_strobe     (write_strobe),
            .read_word        (access_word),
            .read_data        (lane_read_data[32*l +: 32]),
            .cfg_nominal      (cfg_nominal[32*l +: 32]),
            .cfg_gain         (cfg_gain[4*l +: 4]),
            .cfg_frame_length (cfg_frame_length[13*l +: 13]),
            .cfg_lock_count   (cfg_lock_count[4*l +: 4]),
            .cfg_loss_count   (cfg_loss_count[4*l +: 4]),
            .cfg_marker       (cfg_marker[64*l +: 64]),
            .cfg_term_pattern (cfg_term_pattern[64*TERMS*l +: 64*TERMS]),
            .cfg_term_mask    (cfg_term_mask[64*TERMS*l +: 64*TERMS]),
            .cfg_term_offset  (cfg_term_offset[12*TERMS*l +: 12*TERMS])
        );

        // on the ungated trunk, and tile l shifts on phase l/2
        trg_lane_clock u_clock (
            .smp_clk      (smp_clk),
            .shift_clk    (shift_clk[l/2]),
            .test_mode    (test_mode),
            .arm          (arm[l]),
            .restart_next (restart_next),
            .arm_synced   (arm_synced),
            .tile_clk     (tile_clk[l])
        );

        trg_lane_restart u_restart (
            .clk          (smp_root_clk),
            .reset_n      (smp_reset_n),
            .arm_synced   (arm_synced),
            .restart_next (restart_next),
            .tile_rst_n   (tile_rst_n[l]),
            .run          (run)
        );

        trg_lane_capture u_capture (
            .clk        (smp_root_clk),
            .reset_n    (smp_reset_n),
            .run        (run),
            .a_mask     (a_mask[5*l +: TERMS]),
            .b_mask     (b_mask[5*l +: TERMS]),
            .tile_valid (tile_valid[l]),
            .tile_lock  (tile_lock[l]),
            .tile_hit   (tile_hit[TERMS*l +: TERMS]),
            .tile_index (tile_index[7*TERMS*l +: 7*TERMS]),
            .valid      (lane_valid[l]),
            .lock       (lane_lock[l]),
            .hit        (lane_hit[5*l +: 5]),
            .a_any      (lane_a_any[l]),
            .b_any      (lane_b_any[l]),
            .a_first    (lane_a_first[7*l +: 7]),
            .a_last     (lane_a_last[7*l +: 7]),
            .b_last     (lane_b_last[7*l +: 7])
        );
    end
endgenerate

// tiles, 0 northmost
trg_tile u_tile0 (
    .clk              (tile_clk[0]),
    .rst_n            (tile_rst_n[0]),
    .smp_data         (lane0_data),
    .smp_valid        (lane0_valid),
    .cfg_nominal      (cfg_nominal[32*0 +: 32]),
    .cfg_gain         (cfg_gain[4*0 +: 4]),
    .cfg_frame_length (cfg_frame_length[13*0 +: 13]),
    .cfg_lock_count   (cfg_lock_count[4*0 +: 4]),
    .cfg_loss_count   (cfg_loss_count[4*0 +: 4]),
    .cfg_marker       (cfg_marker[64*0 +: 64]),
    .cfg_term_pattern (cfg_term_pattern[64*TERMS*0 +: 64*TERMS]),
    .cfg_term_mask    (cfg_term_mask[64*TERMS*0 +: 64*TERMS]),
    .cfg_term_offset  (cfg_term_offset[12*TERMS*0 +: 12*TERMS]),
    .evt_valid        (tile_valid[0]),
    .evt_lock         (tile_lock[0]),
    .evt_hit          (tile_hit[TERMS*0 +: TERMS]),
    .evt_index        (tile_index[7*TERMS*0 +: 7*TERMS]),
    .sts_state        (lane_status[90*0 +: 2]),
    .sts_mean         (lane_status[90*0 + 2 +: 64]),
    .sts_threshold    (lane_status[90*0 + 66 +: 24]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8*0 +: 8]),
    .scan_out         (scan_out[8*0 +: 8])
);

trg_tile u_tile1 (
    .clk              (tile_clk[1]),
    .rst_n            (tile_rst_n[1]),
    .smp_data         (lane1_data),
    .smp_valid        (lane1_valid),
    .cfg_nominal      (cfg_nominal[32*1 +: 32]),
    .cfg_gain         (cfg_gain[4*1 +: 4]),
    .cfg_frame_length (cfg_frame_length[13*1 +: 13]),
    .cfg_lock_count   (cfg_lock_count[4*1 +: 4]),
    .cfg_loss_count   (cfg_loss_count[4*1 +: 4]),
    .cfg_marker       (cfg_marker[64*1 +: 64]),
    .cfg_term_pattern (cfg_term_pattern[64*TERMS*1 +: 64*TERMS]),
    .cfg_term_mask    (cfg_term_mask[64*TERMS*1 +: 64*TERMS]),
    .cfg_term_offset  (cfg_term_offset[12*TERMS*1 +: 12*TERMS]),
    .evt_valid        (tile_valid[1]),
    .evt_lock         (tile_lock[1]),
    .evt_hit          (tile_hit[TERMS*1 +: TERMS]),
    .evt_index        (tile_index[7*TERMS*1 +: 7*TERMS]),
    .sts_state        (lane_status[90*1 +: 2]),
    .sts_mean         (lane_status[90*1 + 2 +: 64]),
    .sts_threshold    (lane_status[90*1 + 66 +: 24]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8*1 +: 8]),
    .scan_out         (scan_out[8*1 +: 8])
);

trg_tile u_tile2 (
    .clk              (tile_clk[2]),
    .rst_n            (tile_rst_n[2]),
    .smp_data         (lane2_data),
    .smp_valid        (lane2_valid),
    .cfg_nominal      (cfg_nominal[32*2 +: 32]),
    .cfg_gain         (cfg_gain[4*2 +: 4]),
    .cfg_frame_length (cfg_frame_length[13*2 +: 13]),
    .cfg_lock_count   (cfg_lock_count[4*2 +: 4]),
    .cfg_loss_count   (cfg_loss_count[4*2 +: 4]),
    .cfg_marker       (cfg_marker[64*2 +: 64]),
    .cfg_term_pattern (cfg_term_pattern[64*TERMS*2 +: 64*TERMS]),
    .cfg_term_mask    (cfg_term_mask[64*TERMS*2 +: 64*TERMS]),
    .cfg_term_offset  (cfg_term_offset[12*TERMS*2 +: 12*TERMS]),
    .evt_valid        (tile_valid[2]),
    .evt_lock         (tile_lock[2]),
    .evt_hit          (tile_hit[TERMS*2 +: TERMS]),
    .evt_index        (tile_index[7*TERMS*2 +: 7*TERMS]),
    .sts_state        (lane_status[90*2 +: 2]),
    .sts_mean         (lane_status[90*2 + 2 +: 64]),
    .sts_threshold    (lane_status[90*2 + 66 +: 24]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8*2 +: 8]),
    .scan_out         (scan_out[8*2 +: 8])
);

trg_tile u_tile3 (
    .clk              (tile_clk[3]),
    .rst_n            (tile_rst_n[3]),
    .smp_data         (lane3_data),
    .smp_valid        (lane3_valid),
    .cfg_nominal      (cfg_nominal[32*3 +: 32]),
    .cfg_gain         (cfg_gain[4*3 +: 4]),
    .cfg_frame_length (cfg_frame_length[13*3 +: 13]),
    .cfg_lock_count   (cfg_lock_count[4*3 +: 4]),
    .cfg_loss_count   (cfg_loss_count[4*3 +: 4]),
    .cfg_marker       (cfg_marker[64*3 +: 64]),
    .cfg_term_pattern (cfg_term_pattern[64*TERMS*3 +: 64*TERMS]),
    .cfg_term_mask    (cfg_term_mask[64*TERMS*3 +: 64*TERMS]),
    .cfg_term_offset  (cfg_term_offset[12*TERMS*3 +: 12*TERMS]),
    .evt_valid        (tile_valid[3]),
    .evt_lock         (tile_lock[3]),
    .evt_hit          (tile_hit[TERMS*3 +: TERMS]),
    .evt_index        (tile_index[7*TERMS*3 +: 7*TERMS]),
    .sts_state        (lane_status[90*3 +: 2]),
    .sts_mean         (lane_status[90*3 + 2 +: 64]),
    .sts_threshold    (lane_status[90*3 + 66 +: 24]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8*3 +: 8]),
    .scan_out         (scan_out[8*3 +: 8])
);

trg_tile u_tile4 (
    .clk              (tile_clk[4]),
    .rst_n            (tile_rst_n[4]),
    .smp_data         (lane4_data),
    .smp_valid        (lane4_valid),
    .cfg_nominal      (cfg_nominal[32*4 +: 32]),
    .cfg_gain         (cfg_gain[4*4 +: 4]),
    .cfg_frame_length (cfg_frame_length[13*4 +: 13]),
    .cfg_lock_count   (cfg_lock_count[4*4 +: 4]),
    .cfg_loss_count   (cfg_loss_count[4*4 +: 4]),
    .cfg_marker       (cfg_marker[64*4 +: 64]),
    .cfg_term_pattern (cfg_term_pattern[64*TERMS*4 +: 64*TERMS]),
    .cfg_term_mask    (cfg_term_mask[64*TERMS*4 +: 64*TERMS]),
    .cfg_term_offset  (cfg_term_offset[12*TERMS*4 +: 12*TERMS]),
    .evt_valid        (tile_valid[4]),
    .evt_lock         (tile_lock[4]),
    .evt_hit          (tile_hit[TERMS*4 +: TERMS]),
    .evt_index        (tile_index[7*TERMS*4 +: 7*TERMS]),
    .sts_state        (lane_status[90*4 +: 2]),
    .sts_mean         (lane_status[90*4 + 2 +: 64]),
    .sts_threshold    (lane_status[90*4 + 66 +: 24]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8*4 +: 8]),
    .scan_out         (scan_out[8*4 +: 8])
);

trg_tile u_tile5 (
    .clk              (tile_clk[5]),
    .rst_n            (tile_rst_n[5]),
    .smp_data         (lane5_data),
    .smp_valid        (lane5_valid),
    .cfg_nominal      (cfg_nominal[32*5 +: 32]),
    .cfg_gain         (cfg_gain[4*5 +: 4]),
    .cfg_frame_length (cfg_frame_length[13*5 +: 13]),
    .cfg_lock_count   (cfg_lock_count[4*5 +: 4]),
    .cfg_loss_count   (cfg_loss_count[4*5 +: 4]),
    .cfg_marker       (cfg_marker[64*5 +: 64]),
    .cfg_term_pattern (cfg_term_pattern[64*TERMS*5 +: 64*TERMS]),
    .cfg_term_mask    (cfg_term_mask[64*TERMS*5 +: 64*TERMS]),
    .cfg_term_offset  (cfg_term_offset[12*TERMS*5 +: 12*TERMS]),
    .evt_valid        (tile_valid[5]),
    .evt_lock         (tile_lock[5]),
    .evt_hit          (tile_hit[TERMS*5 +: TERMS]),
    .evt_index        (tile_index[7*TERMS*5 +: 7*TERMS]),
    .sts_state        (lane_status[90*5 +: 2]),
    .sts_mean         (lane_status[90*5 + 2 +: 64]),
    .sts_threshold    (lane_status[90*5 + 66 +: 24]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8*5 +: 8]),
    .scan_out         (scan_out[8*5 +: 8])
);

trg_tile u_tile6 (
    .clk              (tile_clk[6]),
    .rst_n            (tile_rst_n[6]),
    .smp_data         (lane6_data),
    .smp_valid        (lane6_valid),
    .cfg_nominal      (cfg_nominal[32*6 +: 32]),
    .cfg_gain         (cfg_gain[4*6 +: 4]),
    .cfg_frame_length (cfg_frame_length[13*6 +: 13]),
    .cfg_lock_count   (cfg_lock_count[4*6 +: 4]),
    .cfg_loss_count   (cfg_loss_count[4*6 +: 4]),
    .cfg_marker       (cfg_marker[64*6 +: 64]),
    .cfg_term_pattern (cfg_term_pattern[64*TERMS*6 +: 64*TERMS]),
    .cfg_term_mask    (cfg_term_mask[64*TERMS*6 +: 64*TERMS]),
    .cfg_term_offset  (cfg_term_offset[12*TERMS*6 +: 12*TERMS]),
    .evt_valid        (tile_valid[6]),
    .evt_lock         (tile_lock[6]),
    .evt_hit          (tile_hit[TERMS*6 +: TERMS]),
    .evt_index        (tile_index[7*TERMS*6 +: 7*TERMS]),
    .sts_state        (lane_status[90*6 +: 2]),
    .sts_mean         (lane_status[90*6 + 2 +: 64]),
    .sts_threshold    (lane_status[90*6 + 66 +: 24]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8*6 +: 8]),
    .scan_out         (scan_out[8*6 +: 8])
);

trg_tile u_tile7 (
    .clk              (tile_clk[7]),
    .rst_n            (tile_rst_n[7]),
    .smp_data         (lane7_data),
    .smp_valid        (lane7_valid),
    .cfg_nominal      (cfg_nominal[32*7 +: 32]),
    .cfg_gain         (cfg_gain[4*7 +: 4]),
    .cfg_frame_length (cfg_frame_length[13*7 +: 13]),
    .cfg_lock_count   (cfg_lock_count[4*7 +: 4]),
    .cfg_loss_count   (cfg_loss_count[4*7 +: 4]),
    .cfg_marker       (cfg_marker[64*7 +: 64]),
    .cfg_term_pattern (cfg_term_pattern[64*TERMS*7 +: 64*TERMS]),
    .cfg_term_mask    (cfg_term_mask[64*TERMS*7 +: 64*TERMS]),
    .cfg_term_offset  (cfg_term_offset[12*TERMS*7 +: 12*TERMS]),
    .evt_valid        (tile_valid[7]),
    .evt_lock         (tile_lock[7]),
    .evt_hit          (tile_hit[TERMS*7 +: TERMS]),
    .evt_index        (tile_index[7*TERMS*7 +: 7*TERMS]),
    .sts_state        (lane_status[90*7 +: 2]),
    .sts_mean         (lane_status[90*7 + 2 +: 64]),
    .sts_threshold    (lane_status[90*7 + 66 +: 24]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8*7 +: 8]),
    .scan_out         (scan_out[8*7 +: 8])
);

// event merge, T8 to T10
wire        merge_on;
wire [63:0] stamp;

trg_sync u_merge_sync (
    .clk (smp_root_clk),
    .d   (merge_enable),
    .q   (merge_on)
);

trg_timestamp u_timestamp (
    .clk     (smp_root_clk),
    .reset_n (smp_reset_n),
    .stamp   (stamp)
);

trg_event_merge u_merge (
    .clk          (smp_root_clk),
    .reset_n      (smp_reset_n),
    .merge_on     (merge_on),
    .stamp        (stamp),
    .lane_valid   (lane_valid),
    .lane_lock    (lane_lock),
    .lane_hit     (lane_hit),
    .lane_a_any   (lane_a_any),
    .lane_b_any   (lane_b_any),
    .lane_a_first (lane_a_first),
    .lane_a_last  (lane_a_last),
    .lane_b_last  (lane_b_last),
    .evt_data     (evt_data),
    .evt_valid    (evt_valid)
);

// the top's own chains are stitched after synthesis
assign scan_out[64 +: `TRG_TOP_CHAINS] = {`TRG_TOP_CHAINS{1'b0}};

// ignored inputs, and the mask bits of terms that TERMS leaves out
wire unused_bits = &{1'b0, apb_penable, apb_pprot, apb_paddr[1:0], scan_in[64 +: `TRG_TOP_CHAINS], a_mask, b_mask};

endmodule
