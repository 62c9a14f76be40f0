module trg_status_bridge (
    input  wire         apb_clk,
    input  wire         apb_reset_n,
    input  wire         read_request,
    input  wire [2:0]   read_lane,
    output wire         read_done,
    output wire [89:0]  read_data,

    input  wire         smp_clk,
    input  wire         smp_reset_n,
    input  wire [719:0] lane_status
);

// apb side
reg        request;
reg        owner;
reg  [2:0] lane_select;
wire       acknowledge_seen;

// a request stays up until it is answered, even when its transfer has
// already ended, so that the holding register never changes under a later read
wire raise = read_request & ~request & ~acknowledge_seen;
wire answer = request & acknowledge_seen;

assign read_done = answer & owner & read_request;

always @(posedge apb_clk) begin
    if (!apb_reset_n) begin
        request <= 1'b0;
        owner <= 1'b0;
    end else begin
        if (raise)
            request <= 1'b1;
        else if (answer)
            request <= 1'b0;
        if (raise)
            owner <= 1'b1;
        else if (answer || !read_request)
            owner <= 1'b0;
    end
end

always @(posedge apb_clk) begin
    if (raise)
        lane_select <= read_lane;
end

// sample side
reg         acknowledge;
reg  [89:0] holding;
wire        request_seen;

wire capture = request_seen & ~acknowledge & smp_reset_n;

always @(posedge smp_clk) begin
    if (!smp_reset_n)
        acknowledge <= 1'b0;
    else
        acknowledge <= request_seen;
end

always @(posedge smp_clk) begin
    if (capture)
        holding <= lane_status[90*lane_select +: 90];
end

assign read_data = holding;

// handshake synchronisers
trg_sync u_request_sync (
    .clk (smp_clk),
    .d   (request),
    .q   (request_seen)
);

trg_sync u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
);

endmodule
