module trg_timestamp (
    input  wire        clk,
    input  wire        reset_n,
    output wire [63:0] stamp
);

// the count runs ten cycles behind the cycle counter, so that the word
// reaching T10 in cycle c+10 finds the count of cycle c
localparam [63:0] START = 64'hFFFF_FFFF_FFFF_FFF6;

// four 16-bit parts; each carry is registered one cycle ahead of the wrap
// of the bits below it, so no increment is longer than 16 bits
reg [63:0] count;
reg [3:1]  carry;

always @(posedge clk) begin
    if (!reset_n) begin
        count <= START;
        carry <= 3'b000;
    end else begin
        count[15:0] <= count[15:0] + 16'd1;
        count[31:16] <= count[31:16] + {15'd0, carry[1]};
        count[47:32] <= count[47:32] + {15'd0, carry[2]};
        count[63:48] <= count[63:48] + {15'd0, carry[3]};
        carry[1] <= (count[15:0] == 16'hFFFE);
        carry[2] <= (count[31:0] == 32'hFFFF_FFFE);
        carry[3] <= (count[47:0] == 48'hFFFF_FFFF_FFFE);
    end
end

assign stamp = count;

endmodule
