module trg_tile_mean (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  nominal,
    input  wire [3:0]  gain,
    input  wire [14:0] level_sum,
    input  wire [3:0]  digit_one,
    input  wire [3:0]  digit_two,
    input  wire [3:0]  digit_minus,
    output reg  [15:0] mean
);

    // the update is worked in units of 2^-15 so that the gain shift falls on
    // the mean and the sum ahead of the tree, never on the carry-propagated
    // result. V = 2^15 m + 2^(15-g) (256 S - N m), and V >> 15 is the new mean
    // before the clamp.
    wire [15:0] place = 16'd1 << ~gain;
    wire [30:0] scaled;
    wire [29:0] sum_scaled;

    trg_tile_shifter #(
        .WIDTH (16)
    ) u_scale_mean (
        .value   (mean),
        .place   (place),
        .shifted (scaled)
    );

    trg_tile_shifter #(
        .WIDTH (15)
    ) u_scale_sum (
        .value   (level_sum),
        .place   (place),
        .shifted (sum_scaled)
    );

    wire [39:0] sum_term = {2'd0, sum_scaled, 8'd0};
    wire [39:0] mean_term = {9'd0, mean, 8'd0, digit_minus[3], 1'b0, digit_minus[2], 1'b0, digit_minus[1], 1'b0, digit_minus[0]};

    // booth rows of -N times the scaled mean
    wire [159:0] rows;

    genvar digit;
    generate
        for (digit = 0; digit < 4; digit = digit + 1) begin : booth
            wire [31:0] single = digit_one[digit] ? {1'b0, scaled} : 32'd0;
            wire [31:0] double = digit_two[digit] ? {scaled, 1'b0} : 32'd0;
            wire [31:0] magnitude = single | double;
            wire [39:0] row = {{8{digit_minus[digit]}}, magnitude ^ {32{digit_minus[digit]}}};

            assign rows[40*digit +: 40] = row << (2 * digit);
        end
    endgenerate

    wire [39:0] partial_sum;
    wire [39:0] partial_carry;

    trg_tile_csa #(
        .COUNT (6),
        .WIDTH (40)
    ) u_tree (
        .operand ({sum_term, mean_term, rows}),
        .sum     (partial_sum),
        .carry   (partial_carry)
    );

    // the top nine bits are added for both carries in, so the clamp is
    // decided while the carry into bit 31 is still being formed
    wire [31:0] low;

    trg_tile_adder #(
        .WIDTH (32)
    ) u_adder (
        .a   ({1'b0, partial_sum[30:0]}),
        .b   ({1'b0, partial_carry[30:0]}),
        .sum (low)
    );

    wire [8:0] upper_sum = partial_sum[39:31];
    wire [8:0] upper_carry = partial_carry[39:31];
    wire [8:0] high0 = upper_sum + upper_carry;
    wire [8:0] high1 = upper_sum + upper_carry + 9'd1;

    // a + b + c is zero exactly when every bit of a ^ b equals the carry
    // that the bit below would then pass up (a | b there, or c at bit 0).
    // this avoids waiting for the sum bits before the clamp.
    wire [8:0] differ = upper_sum ^ upper_carry;
    wire [7:0] either = upper_sum[7:0] | upper_carry[7:0];
    wire zero0 = differ == {either, 1'b0};
    wire zero1 = differ == {either, 1'b1};

    // clamp to 0..65535
    wire below0 = high0[8];
    wire below1 = high1[8];
    wire above0 = ~high0[8] & ~zero0;
    wire above1 = ~high1[8] & ~zero1;
    wire below = low[31] ? below1 : below0;
    wire above = low[31] ? above1 : above0;
    wire [15:0] clamped = above ? 16'hffff : low[30:15];

    always @(posedge clk) begin
        if (!rst_n)
            mean <= {nominal, 8'd0};
        else if (below)
            mean <= 16'd0;
        else
            mean <= clamped;
    end

endmodule
