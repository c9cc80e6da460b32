// Bank SRAMs with their address and data muxes and the read return pipeline.
module rde_bank_datapath #(
    parameter DEPTH = 6
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   scan_enable,
    input  wire                   read_valid,
    input  wire [1:0]             read_group,
    input  wire [1:0]             read_kind,
    input  wire [4:0]             read_slot,
    input  wire [4:0]             read_word,
    input  wire [2:0]             read_port,
    input  wire [2:0]             read_tag,
    input  wire                   write_valid,
    input  wire [1:0]             write_group,
    input  wire [1:0]             write_kind,
    input  wire [4:0]             write_slot,
    input  wire [4:0]             write_word,
    input  wire [6*DEPTH-1:0]     write_select,      // one-hot queue entry
    input  wire [6*DEPTH*256-1:0] write_entries,
    output wire                   response_valid,
    output wire [2:0]             response_port,
    output wire [2:0]             response_tag,
    output wire [255:0]           response_data,
    output wire                   incoming_valid,    // the response of the next cycle
    output wire [2:0]             incoming_port,
    output wire [1:0]             reads_in_flight
);

// SRAM ADDRESSES
function [7:0] sample_address;
    input [3:0] slot_pair;
    input [4:0] word;
    begin
        sample_address = {slot_pair, 4'd0} - {4'd0, slot_pair} + {3'd0, word};
    end
endfunction

function [6:0] side_index;
    input [1:0] kind;
    input [4:0] slot;
    input [2:0] word;
    begin
        if (kind == 2'd0) begin
            side_index = {slot, word[1:0] + 2'd1};
        end else begin
            side_index = {4'b1111, word[2:0]};
        end
    end
endfunction

wire [7:0] read_sample_address;
wire [7:0] write_sample_address;
wire [6:0] read_side_index;
wire [6:0] write_side_index;
assign read_sample_address = sample_address(read_slot[4:1], read_word);
assign write_sample_address = sample_address(write_slot[4:1], write_word);
assign read_side_index = side_index(read_kind, read_slot, read_word[2:0]);
assign write_side_index = side_index(write_kind, write_slot, write_word[2:0]);

// WRITE DATA MUX
reg [255:0] write_data;
integer i;
always @* begin
    write_data = 256'd0;
    for (i = 0; i < 6 * DEPTH; i = i + 1) begin
        write_data = write_data | (write_entries[i*256 +: 256] & {256{write_select[i]}});
    end
end

// SAMPLE PAIRS
wire [255:0] pair_read_data [0:1];
wire [1:0]   pair_select;
wire         read_sram;
assign read_sram = read_valid && (read_kind != 2'd2);

genvar g;
generate
for (g = 0; g < 2; g = g + 1) begin : g_pair
    wire       read_here;
    wire       write_here;
    wire       select;
    wire [7:0] address;

    assign read_here = read_sram && (read_group == g);
    assign write_here = write_valid && (write_group == g);
    assign select = read_here || write_here;
    assign pair_select[g] = select;
    assign address = write_here ? write_sample_address : read_sample_address;

    rde_sram_256x128 u_low (
        .clk       (clk),
        .select    (select),
        .write     (write_here),
        .address   (address),
        .write_data(write_data[127:0]),
        .read_data (pair_read_data[g][127:0])
    );

    rde_sram_256x128 u_high (
        .clk       (clk),
        .select    (select),
        .write     (write_here),
        .address   (address),
        .write_data(write_data[255:128]),
        .read_data (pair_read_data[g][255:128])
    );
end
endgenerate

// SIDE PAIR
// A side or context word takes two beats on this pair, the upper half one cycle after the grant.
reg         beat_valid;
reg         beat_write;
reg [6:0]   beat_index;
reg [127:0] beat_data;
wire        side_read;
wire        side_write;
wire        side_select;
wire        side_write_enable;
wire [7:0]  side_address;
wire [127:0] side_write_data;
wire [127:0] side_read_data;

assign side_read = read_sram && (read_group == 2'd2);
assign side_write = write_valid && (write_group == 2'd2);
assign side_select = beat_valid || side_read || side_write;
assign side_write_enable = beat_valid ? beat_write : side_write;
assign side_address = beat_valid ? {beat_index, 1'b1} : {(side_write ? write_side_index : read_side_index), 1'b0};
assign side_write_data = beat_valid ? beat_data : write_data[127:0];

rde_sram_256x64 u_side_low (
    .clk       (clk),
    .select    (side_select),
    .write     (side_write_enable),
    .address   (side_address),
    .write_data(side_write_data[63:0]),
    .read_data (side_read_data[63:0])
);

rde_sram_256x64 u_side_high (
    .clk       (clk),
    .select    (side_select),
    .write     (side_write_enable),
    .address   (side_address),
    .write_data(side_write_data[127:64]),
    .read_data (side_read_data[127:64])
);

always @(posedge clk) begin
    if (reset) begin
        beat_valid <= 1'b0;
    end else begin
        beat_valid <= !beat_valid && (side_read || side_write);
    end
end

always @(posedge clk) begin
    if (!beat_valid) begin
        beat_write <= side_write;
        beat_index <= side_write ? write_side_index : read_side_index;
    end
end

wire beat_data_clk;

rde_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (side_write && !beat_valid),
    .test_enable(scan_enable),
    .gated_clk  (beat_data_clk)
);

always @(posedge beat_data_clk) begin
    beat_data <= write_data[255:128];
end

// READ PIPELINE
reg         select_valid;
reg [1:0]   select_group;
reg [2:0]   select_port;
reg [2:0]   select_tag;
reg         data_valid;
reg [1:0]   data_group;
reg [2:0]   data_port;
reg [2:0]   data_tag;
reg [255:0] read_register;

always @(posedge clk) begin
    if (reset) begin
        select_valid <= 1'b0;
        data_valid <= 1'b0;
    end else begin
        select_valid <= read_valid;
        data_valid <= select_valid;
    end
end

always @(posedge clk) begin
    select_group <= read_group;
    select_port <= read_port;
    select_tag <= read_tag;
    data_group <= select_group;
    data_port <= select_port;
    data_tag <= select_tag;
end

wire read_register_clk;

rde_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (select_valid),
    .test_enable(scan_enable),
    .gated_clk  (read_register_clk)
);

always @(posedge read_register_clk) begin
    case (select_group)
        2'd0:    read_register <= pair_read_data[0];
        2'd1:    read_register <= pair_read_data[1];
        default: read_register <= {128'd0, side_read_data};
    endcase
end

// The second side beat goes straight to the response, beside the first one.
assign response_valid = data_valid;
assign response_port = data_port;
assign response_tag = data_tag;
assign response_data = (data_group == 2'd2) ? {side_read_data, read_register[127:0]} : read_register;
assign incoming_valid = select_valid;
assign incoming_port = select_port;
assign reads_in_flight = {1'b0, select_valid} + {1'b0, data_valid};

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

// The grant registers drive the SRAM pins, so every grant must select its
// SRAM in the cycle after the grant.
always @(posedge clk) begin
    if (reset_seen && !reset) begin
        assert (!(read_sram && !(read_group == 2'd2 ? side_select : pair_select[read_group[0]])));
        assert (!(write_valid && !(write_group == 2'd2 ? side_select : pair_select[write_group[0]])));
        assert ({1'b0, beat_valid} + {1'b0, side_read} + {1'b0, side_write} <= 2'd1);
        assert (!(read_valid && write_valid && read_group == write_group));
        assert (!(write_valid && (write_select & (write_select - 1'b1)) != 0));
    end
end
`endif

endmodule
