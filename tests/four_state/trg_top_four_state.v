`timescale 1ns/1ps

module trg_top_four_state;

reg          smp_clk = 1'b0;
reg          smp_rst_n = 1'b0;
reg          apb_pclk = 1'b0;
reg          apb_presetn = 1'b0;
reg          test_clk = 1'b0;
reg          test_mode = 1'b0;
reg          scan_en = 1'b0;
reg  [79:0]  scan_in = 80'd0;
reg  [767:0] lane_data [0:7];
reg  [7:0]   lane_valid = 8'd0;
reg          psel = 1'b0;
reg          penable = 1'b0;
reg          pwrite = 1'b0;
reg  [11:0]  paddr = 12'd0;
reg  [31:0]  pwdata = 32'd0;

wire [127:0] evt_data;
wire         evt_valid;
wire [31:0]  prdata;
wire         pready;
wire         pslverr;
wire [79:0]  scan_out;
wire         shift_clk0_out;

integer errors = 0;
integer cycle = 0;
integer lane;
integer byte_index;
reg     checking = 1'b0;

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
    .apb_psel       (psel),
    .apb_penable    (penable),
    .apb_pwrite     (pwrite),
    .apb_paddr      (paddr),
    .apb_pwdata     (pwdata),
    .apb_pstrb      (4'hF),
    .apb_pprot      (3'd0),
    .apb_prdata     (prdata),
    .apb_pready     (pready),
    .apb_pslverr    (pslverr),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .shift_clk0_out (shift_clk0_out)
);

// clocks
always #0.4515 smp_clk = ~smp_clk;
always #5 apb_pclk = ~apb_pclk;

// random lane words every cycle
always @(negedge smp_clk) begin
    for (lane = 0; lane < 8; lane = lane + 1)
        for (byte_index = 0; byte_index < 24; byte_index = byte_index + 1)
            lane_data[lane][32*byte_index +: 32] = $random;
end

// every output must be known once both resets have acted
always @(posedge smp_clk) begin
    cycle = cycle + 1;
    if (checking && (^{evt_data, evt_valid, prdata, pready, pslverr, shift_clk0_out} === 1'bx)) begin
        errors = errors + 1;
        if (errors <= 5)
            $display("unknown output at sample cycle %0d: evt_valid %b pready %b pslverr %b shift_clk0_out %b evt_data %h prdata %h",
                     cycle, evt_valid, pready, pslverr, shift_clk0_out, evt_data, prdata);
    end
end

task apb_write;
    input [11:0] address;
    input [31:0] data;
    begin
        @(posedge apb_pclk);
        psel <= 1'b1;
        pwrite <= 1'b1;
        paddr <= address;
        pwdata <= data;
        @(posedge apb_pclk);
        penable <= 1'b1;
        @(posedge apb_pclk);
        while (!pready)
            @(posedge apb_pclk);
        psel <= 1'b0;
        penable <= 1'b0;
        pwrite <= 1'b0;
    end
endtask

initial begin
    // power-up: both resets low with the clocks running
    repeat (40) @(posedge smp_clk);
    #2.3 smp_rst_n = 1'b1;
    repeat (3) @(posedge apb_pclk);
    #3.1 apb_presetn = 1'b1;
    repeat (4) @(posedge apb_pclk);
    checking = 1'b1;

    // arm lane 0 straight from power-up, with every lane's words valid
    lane_valid = 8'hFF;
    apb_write(12'h804, 32'd1);
    apb_write(12'h800, 32'h01);
    repeat (400) @(posedge smp_clk);

    if (errors == 0)
        $display("FOUR-STATE PASS: no unknown output in %0d sample cycles after reset", cycle);
    else
        $display("FOUR-STATE FAIL: %0d cycles with an unknown output", errors);
    $finish;
end

endmodule
