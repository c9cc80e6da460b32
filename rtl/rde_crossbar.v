// Crossbar between the six core ports and the six banks.
module rde_crossbar (
    input  wire          clk_core,
    input  wire          run,

    // PORT WRITE REQUESTS
    input  wire [5:0]    pwr_valid,
    output wire [5:0]    pwr_ready,
    input  wire [17:0]   pwr_bank,
    input  wire [161:0]  pwr_req,
    input  wire [1535:0] pwr_data,

    // PORT READ REQUESTS
    input  wire [5:0]    prd_valid,
    output wire [5:0]    prd_ready,
    input  wire [17:0]   prd_bank,
    input  wire [161:0]  prd_req,

    // PORT READ DATA
    output wire [5:0]    pret_valid,
    output wire [17:0]   pret_tag,
    output wire [1535:0] pret_data,

    // PORT WRITE ACKS
    output wire [35:0]   pack,

    // BANK WRITE INPUTS
    output wire [5:0]    bwr_valid,
    input  wire [5:0]    bwr_ready,
    output wire [17:0]   bwr_port,
    output wire [161:0]  bwr_req,
    output wire [1535:0] bwr_data,

    // BANK READ INPUTS
    output wire [5:0]    brd_valid,
    input  wire [5:0]    brd_ready,
    output wire [17:0]   brd_port,
    output wire [161:0]  brd_req,

    // BANK RESPONSES
    input  wire [5:0]    bret_valid,
    output wire [5:0]    bret_ready,
    input  wire [17:0]   bret_port,
    input  wire [17:0]   bret_tag,
    input  wire [1535:0] bret_data,

    // BANK WRITE ACKS
    input  wire [35:0]   back
);

    // GRANTS
    // Request grants are indexed 6 * bank + port, return grants
    // 6 * port + bank.
    wire [35:0] write_grant;
    wire [35:0] read_grant;
    wire [35:0] return_grant;

    genvar b;
    genvar p;

    // REQUEST LINKS, ONE PER BANK
    generate
        for (b = 0; b < 6; b = b + 1) begin : bank_link
            wire [5:0] write_request;
            wire [5:0] read_request;

            for (p = 0; p < 6; p = p + 1) begin : decode
                assign write_request[p] = pwr_valid[p] & (pwr_bank[3*p +: 3] == b);
                assign read_request[p]  = prd_valid[p] & (prd_bank[3*p +: 3] == b);
            end

            rde_link_arbiter u_write_arbiter (
                .clk_core (clk_core),
                .run      (run),
                .request  (write_request),
                .advance  (bwr_ready[b]),
                .grant    (write_grant[6*b +: 6])
            );

            rde_link_arbiter u_read_arbiter (
                .clk_core (clk_core),
                .run      (run),
                .request  (read_request),
                .advance  (brd_ready[b]),
                .grant    (read_grant[6*b +: 6])
            );

            assign bwr_valid[b] = |write_request;
            assign brd_valid[b] = |read_request;

            rde_link_mux #(.WIDTH(3 + 27 + 256)) u_write_mux (
                .select   (write_grant[6*b +: 6]),
                .data_in  ({
                    3'd5, pwr_req[27*5 +: 27], pwr_data[256*5 +: 256],
                    3'd4, pwr_req[27*4 +: 27], pwr_data[256*4 +: 256],
                    3'd3, pwr_req[27*3 +: 27], pwr_data[256*3 +: 256],
                    3'd2, pwr_req[27*2 +: 27], pwr_data[256*2 +: 256],
                    3'd1, pwr_req[27*1 +: 27], pwr_data[256*1 +: 256],
                    3'd0, pwr_req[27*0 +: 27], pwr_data[256*0 +: 256]
                }),
                .data_out ({bwr_port[3*b +: 3], bwr_req[27*b +: 27], bwr_data[256*b +: 256]})
            );

            rde_link_mux #(.WIDTH(3 + 27)) u_read_mux (
                .select   (read_grant[6*b +: 6]),
                .data_in  ({
                    3'd5, prd_req[27*5 +: 27],
                    3'd4, prd_req[27*4 +: 27],
                    3'd3, prd_req[27*3 +: 27],
                    3'd2, prd_req[27*2 +: 27],
                    3'd1, prd_req[27*1 +: 27],
                    3'd0, prd_req[27*0 +: 27]
                }),
                .data_out ({brd_port[3*b +: 3], brd_req[27*b +: 27]})
            );
        end
    endgenerate

    // RETURN LINKS, ONE PER PORT
    generate
        for (p = 0; p < 6; p = p + 1) begin : port_link
            wire [5:0] return_request;

            for (b = 0; b < 6; b = b + 1) begin : decode
                assign return_request[b] = bret_valid[b] & (bret_port[3*b +: 3] == p);
            end

            rde_link_arbiter u_return_arbiter (
                .clk_core (clk_core),
                .run      (run),
                .request  (return_request),
                .advance  (1'b1),
                .grant    (return_grant[6*p +: 6])
            );

            assign pret_valid[p] = |return_request;

            rde_link_mux #(.WIDTH(3 + 256)) u_return_mux (
                .select   (return_grant[6*p +: 6]),
                .data_in  ({
                    bret_tag[3*5 +: 3], bret_data[256*5 +: 256],
                    bret_tag[3*4 +: 3], bret_data[256*4 +: 256],
                    bret_tag[3*3 +: 3], bret_data[256*3 +: 256],
                    bret_tag[3*2 +: 3], bret_data[256*2 +: 256],
                    bret_tag[3*1 +: 3], bret_data[256*1 +: 256],
                    bret_tag[3*0 +: 3], bret_data[256*0 +: 256]
                }),
                .data_out ({pret_tag[3*p +: 3], pret_data[256*p +: 256]})
            );
        end
    endgenerate

    // READY TO THE WINNERS
    generate
        for (p = 0; p < 6; p = p + 1) begin : port_ready
            wire [5:0] write_won;
            wire [5:0] read_won;

            for (b = 0; b < 6; b = b + 1) begin : bank
                assign write_won[b] = write_grant[6*b + p] & bwr_ready[b];
                assign read_won[b]  = read_grant[6*b + p] & brd_ready[b];
            end

            assign pwr_ready[p] = |write_won;
            assign prd_ready[p] = |read_won;
        end

        for (b = 0; b < 6; b = b + 1) begin : bank_ready
            wire [5:0] return_won;

            for (p = 0; p < 6; p = p + 1) begin : port
                assign return_won[p] = return_grant[6*p + b];
            end

            assign bret_ready[b] = |return_won;
        end
    endgenerate

    // WRITE ACKS
    generate
        for (p = 0; p < 6; p = p + 1) begin : ack_port
            for (b = 0; b < 6; b = b + 1) begin : ack_bank
                assign pack[6*p + b] = back[6*b + p];
            end
        end
    endgenerate

endmodule
