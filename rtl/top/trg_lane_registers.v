`include "trg_config.vh"

module trg_lane_registers (
    input  wire                     clk,
    input  wire                     scan_en,
    input  wire                     config_reset,
    input  wire                     write_enable,
    input  wire [5:0]               write_word,
    input  wire [31:0]              write_data,
    input  wire [3:0]               write_strobe,
    input  wire [5:0]               read_word,
    output reg  [31:0]              read_data,
    output wire [31:0]              cfg_nominal,
    output wire [3:0]               cfg_gain,
    output wire [12:0]              cfg_frame_length,
    output wire [3:0]               cfg_lock_count,
    output wire [3:0]               cfg_loss_count,
    output wire [63:0]              cfg_marker,
    output wire [64*`TRG_TERMS-1:0] cfg_term_pattern,
    output wire [64*`TRG_TERMS-1:0] cfg_term_mask,
    output wire [12*`TRG_TERMS-1:0] cfg_term_offset
);

localparam TERMS = `TRG_TERMS;

// word addresses, byte offset over four
localparam [5:0] WORD_LEVEL = 6'd0;
localparam [5:0] WORD_LOOP = 6'd1;
localparam [5:0] WORD_FRAME = 6'd2;
localparam [5:0] WORD_MARKER0 = 6'd4;
localparam [5:0] WORD_MARKER1 = 6'd5;
localparam [5:0] WORD_TERM = 6'd8;
localparam [5:0] TERM_STEP = 6'd8;

localparam [31:0] LEVEL_RESET = 32'hE0A06020;

wire [31:0] loop_word = {28'd0, cfg_gain};
wire [31:0] frame_word = {4'd0, cfg_loss_count, 4'd0, cfg_lock_count, 3'd0, cfg_frame_length};

// byte write enables of each word
wire [3:0] level_write = {4{write_enable && write_word == WORD_LEVEL}} & write_strobe;
wire       loop_write = write_enable & (write_word == WORD_LOOP) & write_strobe[0];
wire [3:0] frame_write = {4{write_enable && write_word == WORD_FRAME}} & write_strobe;
wire [3:0] marker0_write = {4{write_enable && write_word == WORD_MARKER0}} & write_strobe;
wire [3:0] marker1_write = {4{write_enable && write_word == WORD_MARKER1}} & write_strobe;

// lane words
genvar b;
generate
    for (b = 0; b < 4; b = b + 1) begin : level
        trg_config_byte #(.WIDTH(8), .RESET(LEVEL_RESET[8*b +: 8])) u_byte (
            .clk          (clk),
            .scan_en      (scan_en),
            .config_reset (config_reset),
            .write        (level_write[b]),
            .data         (write_data[8*b +: 8]),
            .q            (cfg_nominal[8*b +: 8])
        );
    end
    for (b = 0; b < 4; b = b + 1) begin : marker
        trg_config_byte u_low (
            .clk          (clk),
            .scan_en      (scan_en),
            .config_reset (config_reset),
            .write        (marker0_write[b]),
            .data         (write_data[8*b +: 8]),
            .q            (cfg_marker[8*b +: 8])
        );
        trg_config_byte u_high (
            .clk          (clk),
            .scan_en      (scan_en),
            .config_reset (config_reset),
            .write        (marker1_write[b]),
            .data         (write_data[8*b +: 8]),
            .q            (cfg_marker[32 + 8*b +: 8])
        );
    end
endgenerate

trg_config_byte #(.WIDTH(4), .RESET(8'd8)) u_gain (
    .clk          (clk),
    .scan_en      (scan_en),
    .config_reset (config_reset),
    .write        (loop_write),
    .data         (write_data[3:0]),
    .q            (cfg_gain)
);

trg_config_byte #(.WIDTH(8), .RESET(8'h00)) u_length_low (
    .clk          (clk),
    .scan_en      (scan_en),
    .config_reset (config_reset),
    .write        (frame_write[0]),
    .data         (write_data[7:0]),
    .q            (cfg_frame_length[7:0])
);

trg_config_byte #(.WIDTH(5), .RESET(8'h10)) u_length_high (
    .clk          (clk),
    .scan_en      (scan_en),
    .config_reset (config_reset),
    .write        (frame_write[1]),
    .data         (write_data[12:8]),
    .q            (cfg_frame_length[12:8])
);

trg_config_byte #(.WIDTH(4), .RESET(8'd3)) u_lock_count (
    .clk          (clk),
    .scan_en      (scan_en),
    .config_reset (config_reset),
    .write        (frame_write[2]),
    .data         (write_data[19:16]),
    .q            (cfg_lock_count)
);

trg_config_byte #(.WIDTH(4), .RESET(8'd3)) u_loss_count (
    .clk          (clk),
    .scan_en      (scan_en),
    .config_reset (config_reset),
    .write        (frame_write[3]),
    .data         (write_data[27:24]),
    .q            (cfg_loss_count)
);

// term words
wire [32*TERMS-1:0] term_read;

genvar t;
generate
    for (t = 0; t < TERMS; t = t + 1) begin : term
        localparam [5:0] BASE = WORD_TERM + TERM_STEP * t;
        localparam [2:0] GROUP = BASE[5:3];

        wire [3:0] pattern0_write = {4{write_enable && write_word == BASE}} & write_strobe;
        wire [3:0] pattern1_write = {4{write_enable && write_word == BASE + 6'd1}} & write_strobe;
        wire [3:0] mask0_write = {4{write_enable && write_word == BASE + 6'd2}} & write_strobe;
        wire [3:0] mask1_write = {4{write_enable && write_word == BASE + 6'd3}} & write_strobe;
        wire [1:0] offset_write = {2{write_enable && write_word == BASE + 6'd4}} & write_strobe[1:0];

        wire [63:0] pattern;
        wire [63:0] mask;
        wire [11:0] offset;
        reg  [31:0] read_field;

        for (b = 0; b < 4; b = b + 1) begin : word_byte
            trg_config_byte u_pattern_low (
                .clk          (clk),
                .scan_en      (scan_en),
                .config_reset (config_reset),
                .write        (pattern0_write[b]),
                .data         (write_data[8*b +: 8]),
                .q            (pattern[8*b +: 8])
            );
            trg_config_byte u_pattern_high (
                .clk          (clk),
                .scan_en      (scan_en),
                .config_reset (config_reset),
                .write        (pattern1_write[b]),
                .data         (write_data[8*b +: 8]),
                .q            (pattern[32 + 8*b +: 8])
            );
            trg_config_byte u_mask_low (
                .clk          (clk),
                .scan_en      (scan_en),
                .config_reset (config_reset),
                .write        (mask0_write[b]),
                .data         (write_data[8*b +: 8]),
                .q            (mask[8*b +: 8])
            );
            trg_config_byte u_mask_high (
                .clk          (clk),
                .scan_en      (scan_en),
                .config_reset (config_reset),
                .write        (mask1_write[b]),
                .data         (write_data[8*b +: 8]),
                .q            (mask[32 + 8*b +: 8])
            );
        end

        trg_config_byte u_offset_low (
            .clk          (clk),
            .scan_en      (scan_en),
            .config_reset (config_reset),
            .write        (offset_write[0]),
            .data         (write_data[7:0]),
            .q            (offset[7:0])
        );

        trg_config_byte #(.WIDTH(4)) u_offset_high (
            .clk          (clk),
            .scan_en      (scan_en),
            .config_reset (config_reset),
            .write        (offset_write[1]),
            .data         (write_data[11:8]),
            .q            (offset[11:8])
        );

        always @(*) begin
            case (read_word[2:0])
                3'd0: read_field = pattern[31:0];
                3'd1: read_field = pattern[63:32];
                3'd2: read_field = mask[31:0];
                3'd3: read_field = mask[63:32];
                3'd4: read_field = {20'd0, offset};
                default: read_field = 32'd0;
            endcase
        end

        assign term_read[32*t +: 32] = (read_word[5:3] == GROUP) ? read_field : 32'd0;
        assign cfg_term_pattern[64*t +: 64] = pattern;
        assign cfg_term_mask[64*t +: 64] = mask;
        assign cfg_term_offset[12*t +: 12] = offset;
    end
endgenerate

// read back
integer k;

always @(*) begin
    case (read_word)
        WORD_LEVEL: read_data = cfg_nominal;
        WORD_LOOP: read_data = loop_word;
        WORD_FRAME: read_data = frame_word;
        WORD_MARKER0: read_data = cfg_marker[31:0];
        WORD_MARKER1: read_data = cfg_marker[63:32];
        default: read_data = 32'd0;
    endcase
    for (k = 0; k < TERMS; k = k + 1)
        read_data = read_data | term_read[32*k +: 32];
end

endmodule
