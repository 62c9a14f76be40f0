`include "trg_config.vh"

module trg_apb_slave (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         sample_reset_n,

    input  wire         psel,
    input  wire         pwrite,
    input  wire [11:2]  paddr,
    input  wire [31:0]  pwdata,
    input  wire [3:0]   pstrb,
    output reg  [31:0]  prdata,
    output reg          pready,
    output reg          pslverr,

    output reg  [7:0]   arm,
    output reg          merge_enable,
    output reg  [39:0]  a_mask,
    output reg  [39:0]  b_mask,

    output wire         config_reset,
    output wire [7:0]   lane_write,
    output reg  [5:0]   access_word,
    output reg  [31:0]  write_data,
    output reg  [3:0]   write_strobe,
    input  wire [255:0] lane_read_data,
    input  wire [103:0] lane_frame_length,

    output wire         status_request,
    output reg  [2:0]   access_lane,
    input  wire         status_done,
    input  wire [89:0]  status_data
);

localparam TERMS = `TRG_TERMS;

localparam [1:0] IDLE = 2'd0;
localparam [1:0] READ = 2'd1;
localparam [1:0] STATUS = 2'd2;
localparam [1:0] DONE = 2'd3;

// global words, at 0x800 plus four times the index
localparam [2:0] GLOBAL_ARM = 3'd0;
localparam [2:0] GLOBAL_MERGE = 3'd1;
localparam [2:0] GLOBAL_AMASK0 = 3'd2;
localparam [2:0] GLOBAL_AMASK1 = 3'd3;
localparam [2:0] GLOBAL_BMASK0 = 3'd4;
localparam [2:0] GLOBAL_BMASK1 = 3'd5;
localparam [2:0] GLOBAL_INFO = 3'd6;
localparam [2:0] GLOBAL_STATUS = 3'd7;

localparam [31:0] INFO_VALUE = {24'd0, 4'd8, TERMS[3:0]};

// the wait count is 1 in the first access cycle, so a status read that gets
// no answer ends 32 cycles after its setup phase
localparam [4:0] STATUS_TIMEOUT = 5'd31;

// mask bit 5l + t exists only for t below TERMS
function [39:0] used_mask_bits;
    input integer terms;
    integer i;
    begin
        for (i = 0; i < 40; i = i + 1)
            used_mask_bits[i] = (i % 5) < terms;
    end
endfunction

localparam [39:0] MASK_USED = used_mask_bits(TERMS);

function [31:0] merge_bytes;
    input [31:0] old_word;
    input [31:0] new_word;
    input [3:0]  strobe;
    integer b;
    begin
        for (b = 0; b < 4; b = b + 1)
            merge_bytes[8*b +: 8] = strobe[b] ? new_word[8*b +: 8] : old_word[8*b +: 8];
    end
endfunction

reg  [1:0]  state;
reg         access_global;
reg         write_go;
reg  [4:0]  wait_count;
reg  [31:0] read_value;
reg  [31:0] status_word;

// setup phase decode
wire        start = psel & (state == IDLE);
wire [2:0]  address_lane = paddr[10:8];
wire [5:0]  address_word = paddr[7:2];
wire        address_global = paddr[11];
wire        address_status = ~address_global & (address_word[5:2] == 4'hE);
wire        address_globals = address_global & (paddr[10:5] == 6'd0);
wire        address_mask = address_globals & (address_word[2:0] >= GLOBAL_AMASK0) & (address_word[2:0] <= GLOBAL_BMASK1);

wire [12:0] length_now = lane_frame_length[13*address_lane +: 13];
wire [12:0] length_next = {pstrb[1] ? pwdata[12:8] : length_now[12:8], pstrb[0] ? pwdata[7:0] : length_now[7:0]};
wire        length_bad = (length_next < 13'd128) | (length_next > 13'd4096);
wire        frame_refused = (address_word == 6'd2) & length_bad;

wire        lane_refused = arm[address_lane] | frame_refused;
wire        global_refused = address_mask & merge_enable;
wire        refused = address_global ? global_refused : lane_refused;

always @(posedge clk) begin
    if (start) begin
        access_global <= address_global;
        access_lane <= address_lane;
        access_word <= address_word;
        write_data <= pwdata;
        write_strobe <= pstrb;
    end
end

// transfer sequence
always @(posedge clk) begin
    if (!reset_n) begin
        state <= IDLE;
        pready <= 1'b0;
        pslverr <= 1'b0;
        prdata <= 32'd0;
        write_go <= 1'b0;
        wait_count <= 5'd0;
    end else begin
        case (state)
            IDLE: begin
                if (psel && pwrite) begin
                    state <= DONE;
                    pready <= 1'b1;
                    pslverr <= refused;
                    write_go <= ~refused;
                end else if (psel && address_status && !sample_reset_n) begin
                    state <= DONE;
                    pready <= 1'b1;
                    pslverr <= 1'b1;
                end else if (psel && address_status) begin
                    state <= STATUS;
                    wait_count <= 5'd1;
                end else if (psel) begin
                    state <= READ;
                end
            end
            READ: begin
                state <= DONE;
                pready <= 1'b1;
                prdata <= read_value;
            end
            STATUS: begin
                if (!sample_reset_n || (!status_done && wait_count == STATUS_TIMEOUT)) begin
                    state <= DONE;
                    pready <= 1'b1;
                    pslverr <= 1'b1;
                end else if (status_done) begin
                    state <= DONE;
                    pready <= 1'b1;
                    prdata <= status_word;
                end else begin
                    wait_count <= wait_count + 5'd1;
                end
            end
            default: begin
                state <= IDLE;
                pready <= 1'b0;
                pslverr <= 1'b0;
                prdata <= 32'd0;
                write_go <= 1'b0;
            end
        endcase
    end
end

assign status_request = (state == STATUS);

// writes land at the end of the access phase
wire access_globals = access_global & (access_lane == 3'd0) & (access_word[5:3] == 3'd0);
wire global_write = write_go & access_globals;

genvar l;
generate
    for (l = 0; l < 8; l = l + 1) begin : lane
        assign lane_write[l] = write_go & ~access_global & (access_lane == l);
    end
endgenerate

// configuration keeps its value unless both domains are in reset
assign config_reset = ~reset_n & ~sample_reset_n;

always @(posedge clk) begin
    if (!reset_n) begin
        arm <= 8'd0;
        merge_enable <= 1'b0;
    end else if (global_write && write_strobe[0]) begin
        if (access_word[2:0] == GLOBAL_ARM)
            arm <= write_data[7:0];
        if (access_word[2:0] == GLOBAL_MERGE)
            merge_enable <= write_data[0];
    end
end

wire [31:0] a_mask_low = merge_bytes(a_mask[31:0], write_data, write_strobe);
wire [31:0] b_mask_low = merge_bytes(b_mask[31:0], write_data, write_strobe);

always @(posedge clk) begin
    if (config_reset) begin
        a_mask <= 40'd0;
        b_mask <= 40'd0;
    end else if (global_write) begin
        case (access_word[2:0])
            GLOBAL_AMASK0: a_mask[31:0] <= a_mask_low & MASK_USED[31:0];
            GLOBAL_AMASK1: begin
                if (write_strobe[0])
                    a_mask[39:32] <= write_data[7:0] & MASK_USED[39:32];
            end
            GLOBAL_BMASK0: b_mask[31:0] <= b_mask_low & MASK_USED[31:0];
            GLOBAL_BMASK1: begin
                if (write_strobe[0])
                    b_mask[39:32] <= write_data[7:0] & MASK_USED[39:32];
            end
            default: ;
        endcase
    end
end

// read data
always @(*) begin
    if (access_globals) begin
        case (access_word[2:0])
            GLOBAL_ARM: read_value = {24'd0, arm};
            GLOBAL_MERGE: read_value = {31'd0, merge_enable};
            GLOBAL_AMASK0: read_value = a_mask[31:0];
            GLOBAL_AMASK1: read_value = {24'd0, a_mask[39:32]};
            GLOBAL_BMASK0: read_value = b_mask[31:0];
            GLOBAL_BMASK1: read_value = {24'd0, b_mask[39:32]};
            GLOBAL_INFO: read_value = INFO_VALUE;
            GLOBAL_STATUS: read_value = {31'd0, ~sample_reset_n};
        endcase
    end else if (access_global) begin
        read_value = 32'd0;
    end else begin
        read_value = lane_read_data[32*access_lane +: 32];
    end
end

always @(*) begin
    case (access_word[1:0])
        2'd0: status_word = {30'd0, status_data[1:0]};
        2'd1: status_word = status_data[33:2];
        2'd2: status_word = status_data[65:34];
        default: status_word = {8'd0, status_data[89:66]};
    endcase
end

endmodule
