// Four-entry response FIFO whose head is the bank's response register.
module rde_response_fifo (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,
    input  wire         push,
    input  wire [2:0]   push_port,
    input  wire [2:0]   push_tag,
    input  wire [255:0] push_data,
    input  wire         pop,
    output reg          head_valid,
    output reg  [2:0]   head_port,
    output reg  [2:0]   head_tag,
    output reg  [255:0] head_data,
    output wire [2:0]   count
);

reg  [1:0]   buffer_count;
reg  [1:0]   buffer_read;
reg  [1:0]   buffer_write;
wire [261:0] buffer_entry [0:2];
wire         head_free;
wire         buffer_pop;
wire         buffer_push;
wire         head_load;
wire [261:0] head_next;

assign head_free = !head_valid || pop;
assign buffer_pop = head_free && (buffer_count != 2'd0);
assign buffer_push = push && !(head_free && (buffer_count == 2'd0));
assign head_load = head_free && ((buffer_count != 2'd0) || push);
assign head_next = (buffer_count == 2'd0) ? {push_port, push_tag, push_data} :
                   (buffer_read == 2'd0) ? buffer_entry[0] :
                   (buffer_read == 2'd1) ? buffer_entry[1] : buffer_entry[2];
assign count = {2'd0, head_valid} + {1'b0, buffer_count};

// BUFFER ENTRIES
genvar e;
generate
for (e = 0; e < 3; e = e + 1) begin : g_entry
    wire      entry_clk;
    reg [261:0] data;

    rde_clock_gate u_gate (
        .clk        (clk),
        .enable     (buffer_push && (buffer_write == e)),
        .test_enable(scan_enable),
        .gated_clk  (entry_clk)
    );

    always @(posedge entry_clk) begin
        data <= {push_port, push_tag, push_data};
    end

    assign buffer_entry[e] = data;
end
endgenerate

// HEAD REGISTER
wire head_clk;

rde_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_enable),
    .gated_clk  (head_clk)
);

always @(posedge head_clk) begin
    head_port <= head_next[261:259];
    head_tag <= head_next[258:256];
    head_data <= head_next[255:0];
end

// POINTERS
always @(posedge clk) begin
    if (reset) begin
        head_valid <= 1'b0;
        buffer_count <= 2'd0;
        buffer_read <= 2'd0;
        buffer_write <= 2'd0;
    end else begin
        if (head_free) begin
            head_valid <= head_load;
        end
        if (buffer_pop) begin
            buffer_read <= (buffer_read == 2'd2) ? 2'd0 : buffer_read + 2'd1;
        end
        if (buffer_push) begin
            buffer_write <= (buffer_write == 2'd2) ? 2'd0 : buffer_write + 2'd1;
        end
        buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
    end
end

// CHECKS
always @(posedge clk) begin
    if (!reset) begin
        assert (!(buffer_push && !buffer_pop && buffer_count == 2'd3));
    end
end

endmodule
