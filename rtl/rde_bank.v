// Bank: per-port request queues, scoreboard, grant, SRAMs and response FIFO.
module rde_bank #(
    parameter OUTSTANDING = 6
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,
    input  wire         bwr_valid,
    input  wire [2:0]   bwr_port,
    input  wire [26:0]  bwr_req,
    input  wire [255:0] bwr_data,
    input  wire [5:0]   brd_valid,      // one per source port
    input  wire [161:0] brd_req,
    output wire         bret_valid,
    output wire         bret_next_valid,
    output wire [2:0]   bret_next_port,
    input  wire         bret_grant,
    output wire [2:0]   bret_port,
    output wire [2:0]   bret_tag,
    output wire [255:0] bret_data,
    output reg  [5:0]   back,
    input  wire         flush,
    input  wire [11:0]  flush_row,
    output wire         busy
);

localparam DEPTH = OUTSTANDING;

// Queue entries hold the request with its SRAM group and a flag that it
// continues the previous request of the queue (same kind, slot and row).
// [1:0] kind, [13:2] row, [18:14] slot, [23:19] word, [26:24] tag,
// [28:27] group, [29] chain

function [1:0] group_of;
    input [1:0] kind;
    input       slot_odd;
    input [4:0] word;
    begin
        if (kind == 2'd0 && word < 5'd15) begin
            group_of = {1'b0, slot_odd};
        end else begin
            group_of = 2'd2;
        end
    end
endfunction

function [5:0] slot_id;
    input [1:0] kind;
    input [4:0] slot;
    begin
        if (kind == 2'd0) begin
            slot_id = {1'b0, slot};
        end else begin
            slot_id = 6'b100000;
        end
    end
endfunction

// Group and slot of a queue entry, all that the grant looks at.
function [7:0] key_of;
    input [1:0] group;
    input [1:0] kind;
    input [4:0] slot;
    begin
        key_of = {group, slot_id(kind, slot)};
    end
endfunction

function follows;
    input [18:0] request;
    input [18:0] previous;
    begin
        follows = (request == previous);
    end
endfunction

function [29:0] one_hot_slot;
    input [4:0] slot;
    integer s;
    begin
        for (s = 0; s < 30; s = s + 1) begin
            one_hot_slot[s] = (slot == s[4:0]);
        end
    end
endfunction

// INPUT REGISTERS
// Each source port has its own read input register.
reg [5:0]   read_in_valid;
reg [161:0] read_in_req;
reg         write_in_valid;
reg [2:0]   write_in_port;
reg [26:0]  write_in_req;
reg [255:0] write_in_data;

always @(posedge clk) begin
    if (reset) begin
        read_in_valid <= 6'd0;
        write_in_valid <= 1'b0;
    end else begin
        read_in_valid <= brd_valid;
        write_in_valid <= bwr_valid;
    end
end

always @(posedge clk) begin
    read_in_req <= brd_req;
    write_in_port <= bwr_port;
    write_in_req <= bwr_req;
end

// The write data lands every cycle. The link drives zeros when it carries no
// write, and the data is read only in the cycle after bwr_valid. A clock gate
// here would take its enable straight from the port, and the gate, clocked
// ahead of the registers, left that enable short of setup after the clock tree.
always @(posedge clk) begin
    write_in_data <= bwr_data;
end

// SCOREBOARD
wire [359:0] border_row;
wire [149:0] border_count;
wire [29:0]  border_complete;
wire         context_valid;
wire [11:0]  context_row;
wire [3:0]   context_count;
wire         context_complete;
wire         context_consumed;
wire [359:0] stored_row;
wire [29:0]  stored_complete;
wire [29:0]  pending_select;
wire [11:0]  pending_border_row;
wire         pending_complete;
wire [29:0]  update_slot;
wire         update_set;
wire [11:0]  update_row;
wire [4:0]   update_after_count;
wire         update_consume;

rde_scoreboard u_scoreboard (
    .clk              (clk),
    .reset            (reset),
    .flush            (flush),
    .flush_row        (flush_row),
    .write_slot       (update_slot),
    .write_set        (update_set),
    .write_row        (update_row),
    .write_after_count(update_after_count),
    .read_consume     (update_consume),
    .border_row       (border_row),
    .border_count     (border_count),
    .border_complete  (border_complete),
    .context_valid    (context_valid),
    .context_row      (context_row),
    .context_count    (context_count),
    .context_complete (context_complete),
    .context_consumed (context_consumed),
    .stored_row       (stored_row),
    .stored_complete  (stored_complete),
    .pending_select   (pending_select),
    .pending_border_row(pending_border_row),
    .pending_complete (pending_complete)
);

// WRITE INPUT LOOKUP
wire       write_in_eligible;
wire [4:0] write_in_after;

rde_slot_lookup u_write_in_lookup (
    .kind            (write_in_req[1:0]),
    .row             (write_in_req[13:2]),
    .slot            (write_in_req[18:14]),
    .border_row      (border_row),
    .border_count    (border_count),
    .border_complete (border_complete),
    .context_valid   (context_valid),
    .context_row     (context_row),
    .context_count   (context_count),
    .context_complete(context_complete),
    .context_consumed(context_consumed),
    .read_eligible   (),
    .write_eligible  (write_in_eligible),
    .after_count     (write_in_after)
);

// GRANT REGISTERS
reg               read_granted;
reg [2:0]         read_granted_port;
reg [1:0]         read_granted_group;
reg [1:0]         read_granted_kind;
reg [4:0]         read_granted_slot;
reg [4:0]         read_granted_word;
reg [2:0]         read_granted_tag;
reg               read_granted_consume;
reg [5:0]         read_granted_slot_id;
reg               write_granted;
reg [2:0]         write_granted_port;
reg [1:0]         write_granted_group;
reg [1:0]         write_granted_kind;
reg [4:0]         write_granted_slot;
reg [4:0]         write_granted_word;
reg [5:0]         write_granted_slot_id;
reg [6*DEPTH-1:0] write_granted_select;

wire side_busy;
wire read_room;
wire [2:0] fifo_count;
wire [1:0] reads_in_flight;

// The side pair is still busy with the second beat of the last grant.
assign side_busy = (read_granted && read_granted_group == 2'd2) || (write_granted && write_granted_group == 2'd2);

// A read is granted only if the FIFO can take every read in flight. The
// FIFO holds five, so a head that is taken every cycle and three reads in
// the pipeline still leave room for a grant, and reads stream one a cycle.
assign read_room = ({1'b0, fifo_count} + {3'd0, read_granted} + {2'd0, reads_in_flight}) <= 4'd4;

// PORT QUEUES
wire [5:0]         read_request;
wire [5:0]         read_input_slot;
wire [11:0]        read_group;
wire [5:0]         write_request;
wire [11:0]        write_group;
wire [5:0]         read_grant;
wire [5:0]         write_grant;
wire [5:0]         read_grant_without;
wire [5:0]         read_grant_with;
wire [6*30-1:0]    read_candidate;
wire [5:0]         read_candidate_consume;
wire [6*30-1:0]    write_candidate;
wire [6*5-1:0]     write_candidate_after;
wire [6*DEPTH-1:0] write_head_select;
wire [6*DEPTH*256-1:0] write_entries;
wire [5:0]         queue_busy;
wire [11:0]        read_in_group;
wire [5:0]         read_in_eligible;
wire               read_input_won;

genvar p;
generate
for (p = 0; p < 6; p = p + 1) begin : g_port
    // READ QUEUE
    wire             read_push;
    wire [29:0]      read_push_data;
    wire [3:0]       read_count;
    wire [29:0]      read_head;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0]      read_next;       // chain flag, group, kind and slot only
    /* verilator lint_on UNUSEDSIGNAL */
    wire [18:0]      read_last;
    wire             read_in_here;
    wire [26:0]      read_in_here_req;
    wire [1:0]       read_in_here_group;
    wire             read_in_chain;

    assign read_in_here = read_in_valid[p];
    assign read_in_here_req = read_in_req[p*27 +: 27];
    assign read_in_here_group = group_of(read_in_here_req[1:0], read_in_here_req[14], read_in_here_req[23:19]);
    assign read_in_group[p*2 +: 2] = read_in_here_group;
    assign read_in_chain = follows(read_in_here_req[18:0], read_last);
    assign read_push = read_in_here;
    assign read_push_data = {read_in_chain, read_in_here_group, read_in_here_req};

    // INPUT LOOKUP
    // A read that finds its queue empty is granted from its input register,
    // so its lookup shares the grant cycle. The six lookups run side by side.
    rde_read_match u_read_in_match (
        .kind            (read_in_here_req[1:0]),
        .row             (read_in_here_req[13:2]),
        .slot            (read_in_here_req[18:14]),
        .stored_row      (stored_row),
        .stored_complete (stored_complete),
        .pending_select  (pending_select),
        .pending_row     (pending_border_row),
        .pending_complete(pending_complete),
        .context_valid   (context_valid),
        .context_row     (context_row),
        .context_complete(context_complete),
        .context_consumed(context_consumed),
        .eligible        (read_in_eligible[p])
    );

    rde_bank_queue #(.DEPTH(DEPTH), .WIDTH(30)) u_read_queue (
        .clk        (clk),
        .reset      (reset),
        .scan_enable(scan_enable),
        .push       (read_push),
        .push_data  (read_push_data),
        .pop        (read_grant[p]),
        .count      (read_count),
        .head_select(),
        .tail_select(),
        .head_data  (read_head),
        .next_data  (read_next),
        .last_data  (read_last)
    );

    wire read_head_eligible;

    rde_slot_lookup u_read_lookup (
        .kind            (read_head[1:0]),
        .row             (read_head[13:2]),
        .slot            (read_head[18:14]),
        .border_row      (border_row),
        .border_count    (border_count),
        .border_complete (border_complete),
        .context_valid   (context_valid),
        .context_row     (context_row),
        .context_count   (context_count),
        .context_complete(context_complete),
        .context_consumed(context_consumed),
        .read_eligible   (read_head_eligible),
        .write_eligible  (),
        .after_count     ()
    );

    // READ CANDIDATE
    // A queued head competes with the eligibility registered a cycle ago. A
    // request that finds its queue empty competes from the input register,
    // and its late lookup only selects between two finished arbitrations.
    // The head's group and slot are kept in a register beside the queue, so
    // the grant does not wait for the head mux.
    reg         read_eligible;
    reg  [7:0]  read_head_key;
    wire        read_queued;
    wire        read_mask;
    wire [29:0] read_choice;
    wire [1:0]  read_choice_group;
    wire        read_choice_free;

    assign read_queued = (read_count != 4'd0);
    assign read_mask = (write_granted && write_granted_slot_id == read_head_key[5:0]) ||
                       (read_granted && read_granted_consume && read_granted_slot_id == read_head_key[5:0] && read_granted_port != p);
    assign read_choice = read_queued ? read_head : read_push_data;
    assign read_choice_group = read_queued ? read_head_key[7:6] : read_in_here_group;
    assign read_choice_free = read_room && !(read_choice_group == 2'd2 && side_busy);
    assign read_request[p] = read_queued && read_eligible && !read_mask && read_choice_free;
    assign read_input_slot[p] = !read_queued && read_in_here && read_choice_free;
    assign read_group[p*2 +: 2] = read_choice_group;
    assign read_candidate[p*30 +: 30] = read_choice;
    assign read_candidate_consume[p] = (read_choice[1:0] == 2'd2) || (read_choice[1:0] == 2'd1 && read_choice[23:19] == 5'd7);

    // READ LOOKAHEAD
    // The head of the next cycle is looked up now. After a pop, a head that
    // continues the granted request inherits its eligibility without a lookup.
    wire read_successor;
    wire read_successor_chain;
    wire read_keeps_state;
    wire read_eligible_next;

    assign read_successor = (read_count >= 4'd2) || (read_count == 4'd1 && read_in_here);
    assign read_successor_chain = (read_count >= 4'd2) ? read_next[29] : read_in_chain;
    assign read_keeps_state = (read_choice[1:0] == 2'd0) || (read_choice[1:0] == 2'd1 && read_choice[23:19] != 5'd7);
    assign read_eligible_next = read_grant[p] ? (read_successor && read_successor_chain && read_keeps_state) :
                                read_queued ? read_head_eligible : (read_in_here && read_in_eligible[p]);

    always @(posedge clk) begin
        if (reset) begin
            read_eligible <= 1'b0;
        end else begin
            read_eligible <= read_eligible_next;
        end
    end

    always @(posedge clk) begin
        if (read_grant[p] && read_count >= 4'd2) begin
            read_head_key <= key_of(read_next[28:27], read_next[1:0], read_next[18:14]);
        end else if (read_grant[p] || !read_queued) begin
            read_head_key <= key_of(read_push_data[28:27], read_push_data[1:0], read_push_data[18:14]);
        end
    end

    // WRITE QUEUE
    // Writes always pass through their queue, so the write grant never waits
    // for a lookup in its own cycle.
    wire             write_push;
    wire [29:0]      write_push_data;
    wire [3:0]       write_count;
    wire [DEPTH-1:0] write_tail_select;
    wire [29:0]      write_head;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0]      write_next;      // word and tag unused
    /* verilator lint_on UNUSEDSIGNAL */
    wire [18:0]      write_last;
    wire             write_in_here;
    wire             write_in_chain;

    assign write_in_here = write_in_valid && (write_in_port == p);
    assign write_in_chain = follows(write_in_req[18:0], write_last);
    assign write_push = write_in_here;
    assign write_push_data = {write_in_chain, group_of(write_in_req[1:0], write_in_req[14], write_in_req[23:19]), write_in_req};

    rde_bank_queue #(.DEPTH(DEPTH), .WIDTH(30)) u_write_queue (
        .clk        (clk),
        .reset      (reset),
        .scan_enable(scan_enable),
        .push       (write_push),
        .push_data  (write_push_data),
        .pop        (write_grant[p]),
        .count      (write_count),
        .head_select(write_head_select[p*DEPTH +: DEPTH]),
        .tail_select(write_tail_select),
        .head_data  (write_head),
        .next_data  (write_next),
        .last_data  (write_last)
    );

    rde_write_store #(.DEPTH(DEPTH)) u_write_store (
        .clk        (clk),
        .scan_enable(scan_enable),
        .push       (write_push),
        .tail_select(write_tail_select),
        .push_data  (write_in_data),
        .entries    (write_entries[p*DEPTH*256 +: DEPTH*256])
    );

    // The group, kind, row and slot of the head are kept in a register beside
    // the queue, so the lookup and the grant do not wait for the head mux.
    reg  [20:0] write_head_fields;
    wire        write_head_eligible;
    wire [4:0]  write_head_after;

    rde_slot_lookup u_write_lookup (
        .kind            (write_head_fields[1:0]),
        .row             (write_head_fields[13:2]),
        .slot            (write_head_fields[18:14]),
        .border_row      (border_row),
        .border_count    (border_count),
        .border_complete (border_complete),
        .context_valid   (context_valid),
        .context_row     (context_row),
        .context_count   (context_count),
        .context_complete(context_complete),
        .context_consumed(context_consumed),
        .read_eligible   (),
        .write_eligible  (write_head_eligible),
        .after_count     (write_head_after)
    );

    // WRITE CANDIDATE
    reg         write_eligible;
    reg  [4:0]  write_after;
    wire [5:0]  write_head_slot_id;
    wire        write_queued;
    wire        write_mask;

    assign write_queued = (write_count != 4'd0);
    assign write_head_slot_id = slot_id(write_head_fields[1:0], write_head_fields[18:14]);
    assign write_mask = (write_granted && write_granted_slot_id == write_head_slot_id && write_granted_port != p) ||
                        (read_granted && read_granted_consume && read_granted_slot_id == write_head_slot_id);
    assign write_request[p] = write_queued && write_eligible && !write_mask && !(write_head_fields[20:19] == 2'd2 && side_busy);
    assign write_group[p*2 +: 2] = write_head_fields[20:19];
    assign write_candidate[p*30 +: 30] = write_head;
    assign write_candidate_after[p*5 +: 5] = write_after;

    // WRITE LOOKAHEAD
    wire       write_successor;
    wire       write_successor_chain;
    wire       write_room_left;
    wire       write_eligible_next;
    wire [4:0] write_after_next;

    assign write_successor = (write_count >= 4'd2) || (write_count == 4'd1 && write_in_here);
    assign write_successor_chain = (write_count >= 4'd2) ? write_next[29] : write_in_chain;
    assign write_room_left = (write_head_fields[1:0] == 2'd0) ? (write_after < 5'd19) : (write_after < 5'd8);
    assign write_eligible_next = write_grant[p] ? (write_successor && write_successor_chain && write_room_left) :
                                 write_queued ? write_head_eligible : (write_in_here && write_in_eligible);
    assign write_after_next = write_grant[p] ? write_after + 5'd1 :
                              write_queued ? write_head_after : write_in_after;

    always @(posedge clk) begin
        if (reset) begin
            write_eligible <= 1'b0;
        end else begin
            write_eligible <= write_eligible_next;
        end
    end

    always @(posedge clk) begin
        write_after <= write_after_next;
    end

    always @(posedge clk) begin
        if (write_grant[p] && write_count >= 4'd2) begin
            write_head_fields <= {write_next[28:27], write_next[18:0]};
        end else if (write_grant[p] || !write_queued) begin
            write_head_fields <= {write_push_data[28:27], write_push_data[18:0]};
        end
    end

    assign queue_busy[p] = read_queued || write_queued;
end
endgenerate

// GRANT
rde_bank_grant u_grant (
    .clk                (clk),
    .reset              (reset),
    .read_request       (read_request),
    .read_input         (read_input_slot),
    .read_input_group   (read_in_group),
    .read_input_eligible(read_in_eligible),
    .read_group         (read_group),
    .write_request      (write_request),
    .write_group        (write_group),
    .read_grant_without (read_grant_without),
    .read_grant_with    (read_grant_with),
    .read_grant         (read_grant),
    .read_input_won     (read_input_won),
    .write_grant        (write_grant)
);

// WINNERS
// Both read outcomes are muxed out in full, and the input lookups pick one
// at the end. The write winner does not depend on it.
reg [29:0]        read_winner_without;
reg [29:0]        read_winner_with;
reg [2:0]         read_port_without;
reg [2:0]         read_port_with;
reg [29:0]        write_winner_mux;
reg [2:0]         write_port_mux;
reg [6*DEPTH-1:0] write_select_mux;
reg [29:0]        slot_select;
reg [4:0]         after_count;
integer w;
always @* begin
    read_winner_without = 30'd0;
    read_winner_with = 30'd0;
    read_port_without = 3'd0;
    read_port_with = 3'd0;
    write_winner_mux = 30'd0;
    write_port_mux = 3'd0;
    write_select_mux = {6*DEPTH{1'b0}};
    slot_select = 30'd0;
    after_count = 5'd0;
    for (w = 0; w < 6; w = w + 1) begin
        read_winner_without = read_winner_without | (read_candidate[w*30 +: 30] & {30{read_grant_without[w]}});
        read_winner_with = read_winner_with | (read_candidate[w*30 +: 30] & {30{read_grant_with[w]}});
        read_port_without = read_port_without | (w[2:0] & {3{read_grant_without[w]}});
        read_port_with = read_port_with | (w[2:0] & {3{read_grant_with[w]}});
        write_winner_mux = write_winner_mux | (write_candidate[w*30 +: 30] & {30{write_grant[w]}});
        write_port_mux = write_port_mux | (w[2:0] & {3{write_grant[w]}});
        write_select_mux[w*DEPTH +: DEPTH] = write_head_select[w*DEPTH +: DEPTH] & {DEPTH{write_grant[w]}};
        slot_select = slot_select | (one_hot_slot(write_candidate[w*30+14 +: 5]) & {30{write_grant[w] && write_candidate[w*30 +: 2] == 2'd0}});
        after_count = after_count | (write_candidate_after[w*5 +: 5] & {5{write_grant[w]}});
    end
end

/* verilator lint_off UNUSEDSIGNAL */
wire [29:0]        read_winner;     // row and chain flag unused
wire [29:0]        write_winner;    // tag and chain flag unused
/* verilator lint_on UNUSEDSIGNAL */
wire [2:0]         read_winner_port;
wire [2:0]         write_winner_port;
wire [6*DEPTH-1:0] write_winner_select;
wire               read_winner_consume;
wire               write_granted_next;

assign read_winner = read_input_won ? read_winner_with : read_winner_without;
assign read_winner_port = read_input_won ? read_port_with : read_port_without;
assign write_winner = write_winner_mux;
assign write_winner_port = write_port_mux;
assign write_winner_select = write_select_mux;
assign write_granted_next = (write_grant != 6'd0);
assign read_winner_consume = read_input_won ? ((read_grant_with & read_candidate_consume) != 6'd0) :
                                                ((read_grant_without & read_candidate_consume) != 6'd0);

// SCOREBOARD UPDATE
assign update_slot = slot_select;
assign update_set = write_granted_next && (write_winner[1:0] == 2'd1);
assign update_after_count = after_count;
assign update_row = write_winner[13:2];
assign update_consume = read_winner_consume;

always @(posedge clk) begin
    if (reset) begin
        read_granted <= 1'b0;
        write_granted <= 1'b0;
        back <= 6'd0;
    end else begin
        read_granted <= (read_grant != 6'd0);
        write_granted <= write_granted_next;
        back <= write_grant;
    end
end

always @(posedge clk) begin
    read_granted_port <= read_winner_port;
    read_granted_group <= read_winner[28:27];
    read_granted_kind <= read_winner[1:0];
    read_granted_slot <= read_winner[18:14];
    read_granted_word <= read_winner[23:19];
    read_granted_tag <= read_winner[26:24];
    read_granted_consume <= read_winner_consume;
    read_granted_slot_id <= slot_id(read_winner[1:0], read_winner[18:14]);
    write_granted_port <= write_winner_port;
    write_granted_group <= write_winner[28:27];
    write_granted_kind <= write_winner[1:0];
    write_granted_slot <= write_winner[18:14];
    write_granted_word <= write_winner[23:19];
    write_granted_slot_id <= slot_id(write_winner[1:0], write_winner[18:14]);
    write_granted_select <= write_winner_select;
end

// DATAPATH
wire         response_valid;
wire [2:0]   response_port;
wire [2:0]   response_tag;
wire [255:0] response_data;
wire         incoming_valid;
wire [2:0]   incoming_port;

rde_bank_datapath #(.DEPTH(DEPTH)) u_datapath (
    .clk            (clk),
    .reset          (reset),
    .scan_enable    (scan_enable),
    .read_valid     (read_granted),
    .read_group     (read_granted_group),
    .read_kind      (read_granted_kind),
    .read_slot      (read_granted_slot),
    .read_word      (read_granted_word),
    .read_port      (read_granted_port),
    .read_tag       (read_granted_tag),
    .write_valid    (write_granted),
    .write_group    (write_granted_group),
    .write_kind     (write_granted_kind),
    .write_slot     (write_granted_slot),
    .write_word     (write_granted_word),
    .write_select   (write_granted_select),
    .write_entries  (write_entries),
    .response_valid (response_valid),
    .response_port  (response_port),
    .response_tag   (response_tag),
    .response_data  (response_data),
    .incoming_valid (incoming_valid),
    .incoming_port  (incoming_port),
    .reads_in_flight(reads_in_flight)
);

// RESPONSE FIFO
// The head is the return output register. The top's return arbiters predict
// it from the head, the announced next item and their own grants.
rde_response_fifo u_response_fifo (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .push          (response_valid),
    .push_port     (response_port),
    .push_tag      (response_tag),
    .push_data     (response_data),
    .incoming_valid(incoming_valid),
    .incoming_port (incoming_port),
    .grant         (bret_grant),
    .head_valid    (bret_valid),
    .head_port     (bret_port),
    .head_tag      (bret_tag),
    .head_data     (bret_data),
    .next_valid    (bret_next_valid),
    .next_port     (bret_next_port),
    .count         (fifo_count)
);

assign busy = (read_in_valid != 6'd0) || write_in_valid || (queue_busy != 6'd0) || read_granted || write_granted ||
              (reads_in_flight != 2'd0) || (fifo_count != 3'd0);

// CHECKS
// Checks wait until reset has acted, because the state is unknown before.
`ifndef SYNTHESIS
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
        assert (!(read_grant != 6'd0 && !read_room));
        assert (!(update_set && update_consume));
    end
end

genvar c;

for (c = 0; c < 6; c = c + 1) begin : g_check
    always @(posedge clk) begin
        if (reset_seen && !reset) begin
            assert (!(g_port[c].read_queued && g_port[c].read_head_key != key_of(g_port[c].read_head[28:27], g_port[c].read_head[1:0], g_port[c].read_head[18:14])));
            assert (!(g_port[c].write_queued && g_port[c].write_head_fields != {g_port[c].write_head[28:27], g_port[c].write_head[18:0]}));
        end
    end
end
`endif

endmodule
