module trg_tile_slicer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [767:0] sample0,
    input  wire         valid0,
    input  wire [63:0]  mean,
    input  wire [31:0]  nominal,
    output reg  [767:0] sample1,
    output reg  [191:0] level1,
    output reg          valid1,
    output wire [23:0]  threshold
);

    // midpoints of adjacent means
    wire [16:0] middle0 = {1'b0, mean[15:0]} + {1'b0, mean[31:16]};
    wire [16:0] middle1 = {1'b0, mean[31:16]} + {1'b0, mean[47:32]};
    wire [16:0] middle2 = {1'b0, mean[47:32]} + {1'b0, mean[63:48]};
    wire [23:0] threshold_next = {middle2[16:9], middle1[16:9], middle0[16:9]};

    // midpoints of the nominal levels
    wire [8:0] start0 = {1'b0, nominal[7:0]} + {1'b0, nominal[15:8]};
    wire [8:0] start1 = {1'b0, nominal[15:8]} + {1'b0, nominal[23:16]};
    wire [8:0] start2 = {1'b0, nominal[23:16]} + {1'b0, nominal[31:24]};
    wire [23:0] threshold_start = {start2[8:1], start1[8:1], start0[8:1]};

    wire [191:0] level;

    genvar quarter;
    genvar item;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : part
            // T7, one threshold copy per quarter
            // keep goes on the process, since yosys merges equal flip-flops
            // even when their register is marked
            reg [23:0] copy;

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n)
                    copy <= threshold_start;
                else
                    copy <= threshold_next;
            end

            if (quarter == 0) begin : status
                assign threshold = copy;
            end

            for (item = 0; item < 24; item = item + 1) begin : slice
                localparam INDEX = 24 * quarter + item;

                wire [7:0] sample = sample0[8*INDEX +: 8];
                wire above0 = sample >= copy[7:0];
                wire above1 = sample >= copy[15:8];
                wire above2 = sample >= copy[23:16];

                assign level[2*INDEX +: 2] = {1'b0, above0} + {1'b0, above1} + {1'b0, above2};
            end
        end
    endgenerate

    // T1
    always @(posedge clk) begin
        sample1 <= sample0;
        level1 <= level;
    end

    always @(posedge clk) begin
        if (!rst_n)
            valid1 <= 1'b0;
        else
            valid1 <= valid0;
    end

endmodule
