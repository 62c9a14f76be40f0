module trg_tile_loop (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [767:0] sample1,
    input  wire [191:0] level1,
    input  wire         valid4,
    input  wire [31:0]  nominal,
    input  wire [3:0]   gain,
    output wire [63:0]  mean
);

    // samples at or above each level
    wire [95:0] above1;
    wire [95:0] above2;
    wire [95:0] above3;

    genvar index;
    generate
        for (index = 0; index < 96; index = index + 1) begin : split
            assign above1[index] = level1[2*index+1] | level1[2*index];
            assign above2[index] = level1[2*index+1];
            assign above3[index] = level1[2*index+1] & level1[2*index];
        end
    endgenerate

    // cumulative sums and counts, T2 to T4
    wire [14:0] total0;
    wire [14:0] total1;
    wire [14:0] total2;
    wire [14:0] total3;
    wire [6:0] count1;
    wire [6:0] count2;
    wire [6:0] count3;

    trg_tile_sum #(.WIDTH(8)) u_total0 (.clk(clk), .operand(sample1), .select({96{1'b1}}), .total(total0));
    trg_tile_sum #(.WIDTH(8)) u_total1 (.clk(clk), .operand(sample1), .select(above1), .total(total1));
    trg_tile_sum #(.WIDTH(8)) u_total2 (.clk(clk), .operand(sample1), .select(above2), .total(total2));
    trg_tile_sum #(.WIDTH(8)) u_total3 (.clk(clk), .operand(sample1), .select(above3), .total(total3));
    trg_tile_sum #(.WIDTH(1), .TOTAL(7)) u_count1 (.clk(clk), .operand(above1), .select({96{1'b1}}), .total(count1));
    trg_tile_sum #(.WIDTH(1), .TOTAL(7)) u_count2 (.clk(clk), .operand(above2), .select({96{1'b1}}), .total(count2));
    trg_tile_sum #(.WIDTH(1), .TOTAL(7)) u_count3 (.clk(clk), .operand(above3), .select({96{1'b1}}), .total(count3));

    // per-level sums and counts
    wire [59:0] level_sum;
    wire [27:0] level_count;

    assign level_sum[14:0] = total0 - total1;
    assign level_sum[29:15] = total1 - total2;
    assign level_sum[44:30] = total2 - total3;
    assign level_sum[59:45] = total3;
    assign level_count[6:0] = 7'd96 - count1;
    assign level_count[13:7] = count1 - count2;
    assign level_count[20:14] = count2 - count3;
    assign level_count[27:21] = count3;

    // T5, sums and radix-4 digits of the counts, zero on an empty word
    reg [59:0] level_sum5;
    reg [15:0] digit_one5;
    reg [15:0] digit_two5;
    reg [15:0] digit_minus5;

    wire [15:0] digit_one;
    wire [15:0] digit_two;
    wire [15:0] digit_minus;

    genvar level;
    genvar digit;
    generate
        for (level = 0; level < 4; level = level + 1) begin : recode
            wire [8:0] bits = {1'b0, level_count[7*level +: 7], 1'b0};

            for (digit = 0; digit < 4; digit = digit + 1) begin : booth
                wire high = bits[2*digit+2];
                wire middle = bits[2*digit+1];
                wire low = bits[2*digit];

                assign digit_one[4*level+digit] = middle ^ low;
                assign digit_two[4*level+digit] = (high & ~middle & ~low) | (~high & middle & low);
                assign digit_minus[4*level+digit] = ~high & (middle | low);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || !valid4) begin
            level_sum5 <= 60'd0;
            digit_one5 <= 16'd0;
            digit_two5 <= 16'd0;
            digit_minus5 <= 16'd0;
        end else begin
            level_sum5 <= level_sum;
            digit_one5 <= digit_one;
            digit_two5 <= digit_two;
            digit_minus5 <= digit_minus;
        end
    end

    // T6, running means
    generate
        for (level = 0; level < 4; level = level + 1) begin : update
            trg_tile_mean u_mean (
                .clk         (clk),
                .rst_n       (rst_n),
                .nominal     (nominal[8*level +: 8]),
                .gain        (gain),
                .level_sum   (level_sum5[15*level +: 15]),
                .digit_one   (digit_one5[4*level +: 4]),
                .digit_two   (digit_two5[4*level +: 4]),
                .digit_minus (digit_minus5[4*level +: 4]),
                .mean        (mean[16*level +: 16])
            );
        end
    endgenerate

endmodule
