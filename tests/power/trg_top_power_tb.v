`timescale 1ns/1ps

// Random PAM4 on every lane with every term armed, then every lane disarmed
// with the inputs still toggling. The activity of each window goes to one
// VCD, and the window times are printed for the power script.
module trg_top_power_tb;

localparam LANES = 8;
localparam SAMPLES = 96;
localparam TERMS = 3;
localparam FRAME = 960;
localparam SMP_HALF = 0.4515;
localparam APB_HALF = 5.0;

reg smp_clk = 1'b0;
reg apb_pclk = 1'b0;
reg smp_rst_n = 1'b0;
reg apb_presetn = 1'b0;
reg [767:0] lane_data [0:LANES-1];
reg [LANES-1:0] lane_valid = 0;
reg apb_psel = 1'b0;
reg apb_penable = 1'b0;
reg apb_pwrite = 1'b0;
reg [11:0] apb_paddr = 0;
reg [31:0] apb_pwdata = 0;
wire [127:0] evt_data;
wire evt_valid;
wire [31:0] apb_prdata;
wire apb_pready;
wire apb_pslverr;
wire [79:0] scan_out;
wire shift_clk0_out;

trg_top dut (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .lane0_data     (lane_data[0]),
    .lane1_data     (lane_data[1]),
    .lane2_data     (lane_data[2]),
    .lane3_data     (lane_data[3]),
    .lane4_data     (lane_data[4]),
    .lane5_data     (lane_data[5]),
    .lane6_data     (lane_data[6]),
    .lane7_data     (lane_data[7]),
    .lane0_valid    (lane_valid[0]),
    .lane1_valid    (lane_valid[1]),
    .lane2_valid    (lane_valid[2]),
    .lane3_valid    (lane_valid[3]),
    .lane4_valid    (lane_valid[4]),
    .lane5_valid    (lane_valid[5]),
    .lane6_valid    (lane_valid[6]),
    .lane7_valid    (lane_valid[7]),
    .evt_data       (evt_data),
    .evt_valid      (evt_valid),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (4'hF),
    .apb_pprot      (3'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (80'd0),
    .scan_out       (scan_out),
    .shift_clk0_out (shift_clk0_out)
);

always #SMP_HALF smp_clk = ~smp_clk;
always #APB_HALF apb_pclk = ~apb_pclk;

// link side: Gray coding, precoding and a marker at the start of every frame
reg [63:0] marker [0:LANES-1];
integer position [0:LANES-1];
integer previous_level [0:LANES-1];
reg toggle = 1'b0;
integer seed = 1;

function integer gray_level(input [1:0] bits);
    case (bits)
        2'b00: gray_level = 0;
        2'b01: gray_level = 1;
        2'b11: gray_level = 2;
        default: gray_level = 3;
    endcase
endfunction

task next_word(input integer lane);
    integer i;
    integer level;
    integer value;
    reg [1:0] symbol;
    begin
        for (i = 0; i < SAMPLES; i = i + 1) begin
            if (position[lane] < 32)
                symbol = marker[lane][2*position[lane] +: 2];
            else
                symbol = $random(seed);
            level = (gray_level(symbol) - previous_level[lane] + 4) % 4;
            previous_level[lane] = level;
            value = 32 + 64 * level + ($random(seed) % 12);
            lane_data[lane][8*i +: 8] = value;
            position[lane] = (position[lane] + 1) % FRAME;
        end
    end
endtask

always @(negedge smp_clk)
    if (toggle) begin : words
        integer lane;
        for (lane = 0; lane < LANES; lane = lane + 1)
            next_word(lane);
        lane_valid <= {LANES{1'b1}};
    end

// APB
task apb_write(input [11:0] address, input [31:0] data);
    begin
        @(negedge apb_pclk);
        apb_psel = 1'b1;
        apb_pwrite = 1'b1;
        apb_paddr = address;
        apb_pwdata = data;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        @(posedge apb_pclk);
        while (!apb_pready)
            @(posedge apb_pclk);
        if (apb_pslverr) begin
            $display("POWER FAIL write of %h to %h refused", data, address);
            $finish;
        end
        @(negedge apb_pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    end
endtask

task wait_cycles(input integer count);
    repeat (count) @(posedge smp_clk);
endtask

integer window = 200;
integer lane;
integer term;
integer base;
real start;

initial begin
    if ($value$plusargs("window=%d", window))
        $display("POWER cycles in each window %0d", window);
    for (lane = 0; lane < LANES; lane = lane + 1) begin
        lane_data[lane] = 0;
        position[lane] = 0;
        previous_level[lane] = 0;
        marker[lane] = {$random(seed), $random(seed)};
    end

    // power-up
    repeat (4) @(posedge apb_pclk);
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (8) @(posedge apb_pclk);

    // frames of ten words, every term compared on all 32 symbols
    for (lane = 0; lane < LANES; lane = lane + 1) begin
        base = lane * 'h100;
        apb_write(base + 'h08, {8'h03, 8'h01, 3'd0, 13'd960});
        apb_write(base + 'h10, marker[lane][31:0]);
        apb_write(base + 'h14, marker[lane][63:32]);
        for (term = 0; term < TERMS; term = term + 1) begin
            apb_write(base + 'h20 + 'h20 * term, $random(seed));
            apb_write(base + 'h24 + 'h20 * term, $random(seed));
            apb_write(base + 'h28 + 'h20 * term, 32'hFFFF_FFFF);
            apb_write(base + 'h2C + 'h20 * term, 32'hFFFF_FFFF);
            apb_write(base + 'h30 + 'h20 * term, 100 + 250 * term);
        end
    end
    apb_write('h808, 32'hFFFF_FFFF);
    apb_write('h80C, 32'h0000_00FF);
    apb_write('h810, 32'hFFFF_FFFF);
    apb_write('h814, 32'h0000_00FF);
    apb_write('h804, 32'd1);

    // armed
    toggle = 1'b1;
    wait_cycles(20);
    apb_write('h800, 32'hFF);
    wait_cycles(120);
    if (evt_data[111:104] !== 8'hFF)
        $display("POWER note lanes locked %b before the armed window", evt_data[111:104]);
    @(posedge smp_clk);
    start = $realtime;
    $dumpfile("activity.vcd");
    // The timer takes activity by cell pin, so the dump reaches into every
    // cell. One call only, because a scope that a second call opens again
    // reads as a new one.
    $dumpvars(0, dut);
    wait_cycles(window);
    $display("POWER window armed %0.3f %0.3f", start, $realtime);
    $dumpoff;

    // disarmed, inputs still toggling
    if ($test$plusargs("fault"))
        $display("POWER note fault, the lanes stay armed");
    else
        apb_write('h800, 32'h00);
    wait_cycles(60);
    @(posedge smp_clk);
    start = $realtime;
    $dumpon;
    wait_cycles(window);
    $display("POWER window idle %0.3f %0.3f", start, $realtime);
    $dumpoff;
    $display("POWER done");
    $finish;
end

endmodule
