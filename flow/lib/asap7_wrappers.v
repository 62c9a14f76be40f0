module trg_clock_buf (
    input  wire clk_in,
    output wire clk_out
);

BUFx4_ASAP7_75t_L u_cell (
    .A (clk_in),
    .Y (clk_out)
);

endmodule

module trg_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
);

endmodule

// The kit has no clock mux. NAND gates let the timer stop the unselected
// clock at the gate whose select input is held low by case analysis.
module trg_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

wire select_n;
wire path0_n;
wire path1_n;

INVx1_ASAP7_75t_L u_select (
    .A (select),
    .Y (select_n)
);

NAND2x1_ASAP7_75t_L u_path0 (
    .A (clk0),
    .B (select_n),
    .Y (path0_n)
);

NAND2x1_ASAP7_75t_L u_path1 (
    .A (clk1),
    .B (select),
    .Y (path1_n)
);

NAND2x2_ASAP7_75t_L u_cell (
    .A (path0_n),
    .B (path1_n),
    .Y (clk_out)
);

endmodule

// both stages hold QN, so the second one returns the true value
module trg_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

wire meta_n;

DFFHQNx1_ASAP7_75t_L u_meta (
    .CLK (clk),
    .D   (d),
    .QN  (meta_n)
);

DFFHQNx1_ASAP7_75t_L u_hold (
    .CLK (clk),
    .D   (meta_n),
    .QN  (q)
);

endmodule

// the cleared pair takes the reset at once, and the plain pair behind it
// makes assertion synchronous as well as release
module trg_reset_sync (
    input  wire clk,
    input  wire async_reset_n,
    output wire reset_n
);

wire high;
wire release0_n;
wire release0;
wire release1_n;
wire assert_stage;
wire assert_stage_n;

TIEHIx1_ASAP7_75t_L u_high (
    .H (high)
);

DFFASRHQNx1_ASAP7_75t_L u_release0 (
    .CLK    (clk),
    .D      (high),
    .RESETN (async_reset_n),
    .SETN   (high),
    .QN     (release0_n)
);

INVx1_ASAP7_75t_L u_release0_inv (
    .A (release0_n),
    .Y (release0)
);

DFFASRHQNx1_ASAP7_75t_L u_release1 (
    .CLK    (clk),
    .D      (release0),
    .RESETN (async_reset_n),
    .SETN   (high),
    .QN     (release1_n)
);

DFFHQNx1_ASAP7_75t_L u_assert (
    .CLK (clk),
    .D   (release1_n),
    .QN  (assert_stage)
);

INVx1_ASAP7_75t_L u_assert_inv (
    .A (assert_stage),
    .Y (assert_stage_n)
);

DFFHQNx1_ASAP7_75t_L u_out (
    .CLK (clk),
    .D   (assert_stage_n),
    .QN  (reset_n)
);

endmodule
