// Five-entry response FIFO whose head is the bank's return output register.
module rde_response_fifo (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,
    input  wire         push,
    input  wire [2:0]   push_port,
    input  wire [2:0]   push_tag,
    input  wire [255:0] push_data,
    input  wire         incoming_valid,     // the response that pushes at the next edge
    input  wire [2:0]   incoming_port,
    input  wire         grant,              // late, from the top's registered return grant
    output reg          head_valid,
    output reg  [2:0]   head_port,
    output reg  [2:0]   head_tag,
    output reg  [255:0] head_data,
    output reg          next_valid,         // the item that the head loads when it next loads
    output reg  [2:0]   next_port,
    output wire [2:0]   count
);

reg          head_full;          // copy of head_valid for the load enable, off the output flop
reg  [2:0]   buffer_count;
reg  [1:0]   buffer_read;
reg  [1:0]   buffer_write;
wire [261:0] buffer_entry [0:3];
wire         head_free;
wire         buffer_pop;
wire         buffer_push;
wire         head_load;
wire [261:0] head_next;

assign head_free = !head_full || grant;
assign buffer_pop = head_free && (buffer_count != 3'd0);
assign buffer_push = push && !(head_free && (buffer_count == 3'd0));
assign head_load = head_free && ((buffer_count != 3'd0) || push);
assign head_next = (buffer_count == 3'd0) ? {push_port, push_tag, push_data} : buffer_entry[buffer_read];
assign count = {2'd0, head_full} + buffer_count;

// BUFFER ENTRIES
// Every push writes the entry at the write pointer, which moves only if the
// entry is kept, so the entry gates never wait for the grant. That entry is
// always free, because the bank grants a read only while the FIFO, head
// included, has room for every read in flight.
genvar e;
generate
for (e = 0; e < 4; e = e + 1) begin : g_entry
    wire      entry_clk;
    reg [261:0] data;

    rde_clock_gate u_gate (
        .clk        (clk),
        .enable     (push && (buffer_write == e)),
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
// The head holds with an enable mux, not a clock gate, because the grant
// arrives too late for a gate's enable.
always @(posedge clk) begin
    if (head_load) begin
        head_port <= head_next[261:259];
        head_tag <= head_next[258:256];
        head_data <= head_next[255:0];
    end
end

// POINTERS
wire [2:0] buffer_count_next;
wire [1:0] buffer_read_next;
assign buffer_count_next = buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
assign buffer_read_next = buffer_read + {1'b0, buffer_pop};

always @(posedge clk) begin
    if (reset) begin
        head_valid <= 1'b0;
        head_full <= 1'b0;
        buffer_count <= 3'd0;
        buffer_read <= 2'd0;
        buffer_write <= 2'd0;
    end else begin
        if (head_free) begin
            head_valid <= head_load;
            head_full <= head_load;
        end
        if (buffer_push) begin
            buffer_write <= buffer_write + 2'd1;
        end
        buffer_read <= buffer_read_next;
        buffer_count <= buffer_count_next;
    end
end

// ANNOUNCEMENT
// The next item is the oldest waiting entry, else the response in the read
// register, which pushes at the next edge. Both outcomes of the late grant
// are prepared, and the grant only picks one of them.
wire [1:0] held_read;
wire [1:0] free_read;
wire       held_waiting;
wire       free_waiting;
wire [2:0] held_port;
wire [2:0] free_port;

assign held_read = buffer_read;
assign free_read = buffer_read + {1'b0, buffer_count != 3'd0};
assign held_waiting = (buffer_count != 3'd0) || push;
assign free_waiting = (buffer_count > 3'd1) || ((buffer_count != 3'd0) && push);
assign held_port = (push && buffer_write == held_read) ? push_port : buffer_entry[held_read][261:259];
assign free_port = (push && buffer_write == free_read) ? push_port : buffer_entry[free_read][261:259];

always @(posedge clk) begin
    if (reset) begin
        next_valid <= 1'b0;
    end else if (head_free) begin
        next_valid <= free_waiting || incoming_valid;
    end else begin
        next_valid <= held_waiting || incoming_valid;
    end
end

always @(posedge clk) begin
    if (head_free) begin
        next_port <= free_waiting ? free_port : incoming_port;
    end else begin
        next_port <= held_waiting ? held_port : incoming_port;
    end
end

// CHECKS
`ifndef SYNTHESIS
// Checks wait until reset has acted, because the state is unknown before.
// reset comes through unreset registers in the top and the tile, so from an
// unknown start it can read high for up to four cycles and then low again
// before the real reset. Reset counts as seen once it has been high for
// eight cycles in a row, the shortest core reset that the interface allows.
reg       reset_seen;
reg [3:0] reset_cycles;

initial begin
    reset_seen = 1'b0;
    reset_cycles = 4'd0;
end

always @(posedge clk) begin
    if (!reset) begin
        reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
        reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset && reset_cycles >= 4'd7) begin
        reset_seen <= 1'b1;
    end
end

always @(posedge clk) begin
    if (reset_seen && !reset) begin
        assert (!(buffer_push && !buffer_pop && buffer_count == 3'd4));
        assert (!(push && buffer_count == 3'd4));
        assert (!(grant && !head_valid));
        assert (!(buffer_count != 3'd0 && !head_valid));
        assert (head_full == head_valid);
        assert (!(!$past(reset) && next_valid != ($past(buffer_count_next) != 3'd0 || $past(incoming_valid))));
        assert (!(head_load && !(next_valid && head_next[261:259] == next_port)));
        assert (!(!$past(reset) && $past(head_valid && !grant) &&
                  ({head_valid, head_port, head_tag, head_data} != $past({head_valid, head_port, head_tag, head_data}))));
    end
end
`endif

endmodule
