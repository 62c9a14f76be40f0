module trg_tile_lock (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [95:0] match3,
    input  wire        found3,
    input  wire [6:0]  first3,
    input  wire        valid3,
    input  wire        valid4,
    input  wire [11:0] frame_length,
    input  wire [3:0]  lock_count,
    input  wire [3:0]  loss_count,
    output reg  [11:0] distance,
    output wire        locked,
    output wire [1:0]  sts_state,
    output reg         evt_valid,
    output reg         evt_lock
);

    localparam HUNT = 2'd0;
    localparam CONFIRM = 2'd1;
    localparam LOCKED = 2'd2;

    reg [1:0] state;
    reg [3:0] count;

    // distance is the index of frame position 31 counted from symbol 0 of
    // the word at T3, taken modulo the frame length
    wire present = distance < 12'd96;
    wire [127:0] padded = {32'd0, match3};
    wire seen = padded[distance[6:0]];
    wire [4:0] count_next = {1'b0, count} + 5'd1;

    // a length of 4,096 arrives as 0 and still gives 4,000
    wire [11:0] span = frame_length - 12'd96;
    wire [11:0] wrapped = distance + span;
    wire [11:0] advanced = distance - 12'd96;
    wire [11:0] start = {5'd0, first3} + span;

    always @(posedge clk) begin
        if (valid3) begin
            if (state == HUNT)
                distance <= start;
            else if (present)
                distance <= wrapped;
            else
                distance <= advanced;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= HUNT;
            count <= 4'd0;
        end else if (valid3) begin
            case (state)
                CONFIRM: begin
                    if (present) begin
                        if (!seen) begin
                            state <= HUNT;
                        end else if (count_next >= {1'b0, lock_count}) begin
                            state <= LOCKED;
                            count <= 4'd0;
                        end else begin
                            count <= count_next[3:0];
                        end
                    end
                end
                LOCKED: begin
                    if (present) begin
                        if (seen) begin
                            count <= 4'd0;
                        end else if (count_next >= {1'b0, loss_count}) begin
                            state <= HUNT;
                        end else begin
                            count <= count_next[3:0];
                        end
                    end
                end
                default: begin
                    if (found3) begin
                        state <= CONFIRM;
                        count <= 4'd0;
                    end
                end
            endcase
        end
    end

    assign locked = state == LOCKED;
    assign sts_state = state;

    // T4 to T6
    reg locked4;
    reg locked5;
    reg valid5;

    always @(posedge clk) begin
        if (!rst_n) begin
            locked4 <= 1'b0;
            locked5 <= 1'b0;
            valid5 <= 1'b0;
            evt_lock <= 1'b0;
            evt_valid <= 1'b0;
        end else begin
            locked4 <= locked;
            locked5 <= locked4;
            valid5 <= valid4;
            evt_lock <= locked5;
            evt_valid <= valid5;
        end
    end

endmodule
