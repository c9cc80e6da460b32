// AHB-Lite register slave on the fabric clock.
module rde_registers (
    input  wire        clk_fabric,
    input  wire        fabric_run,
    input  wire        core_run,

    // AHB-LITE
    // Byte address bits, the sequential flag and the upper data bits of
    // the core registers are not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [31:0] ahb_hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,

    // CROSSING
    output wire        crossing_start,
    output wire        crossing_cancel,
    output wire [10:0] crossing_word,
    input  wire        crossing_idle,
    input  wire        crossing_done,
    input  wire [32:0] crossing_response
);

    localparam [31:0] ID_VALUE = 32'h5244_4501;

    localparam [2:0] STATE_IDLE         = 3'd0;
    localparam [2:0] STATE_REQUEST      = 3'd1;
    localparam [2:0] STATE_WAIT         = 3'd2;
    localparam [2:0] STATE_ERROR_FIRST  = 3'd3;
    localparam [2:0] STATE_ERROR_SECOND = 3'd4;

    // CORE RESET SEEN FROM THE FABRIC
    wire core_run_seen;
    wire core_in_reset = ~core_run_seen;
    reg  in_reset_before;
    reg  was_reset;

    rde_sync u_core_run_sync (
        .clk      (clk_fabric),
        .data_in  (core_run),
        .data_out (core_run_seen)
    );

    // ADDRESS PHASE
    reg        hreadyout;
    reg        hresp;
    reg [31:0] hrdata;
    reg [2:0]  state;
    reg        access_write;
    reg [1:0]  access_index;
    reg        status_write;

    wire [9:0] word      = ahb_haddr[11:2];
    wire       is_ctrl   = (word == 10'd0);
    wire       is_width  = (word == 10'd1);
    wire       is_cmd    = (word == 10'd2);
    wire       is_status = (word == 10'd3);
    wire       is_id     = (word == 10'd4);

    wire take        = ahb_hsel & ahb_hready & ahb_htrans[1] & hreadyout;
    wire core_write  = ahb_hwrite & (is_ctrl | is_width | is_cmd);
    wire core_read   = ~ahb_hwrite & (is_ctrl | is_width | is_status);
    wire refuse      = core_write & core_in_reset;
    wire forward     = (core_write | core_read) & ~core_in_reset;

    reg [31:0] read_at_once;

    always @(*) begin
        read_at_once = 32'd0;
        if (!ahb_hwrite && is_id) begin
            read_at_once = ID_VALUE;
        end else if (!ahb_hwrite && is_status) begin
            read_at_once = {30'd0, was_reset, core_in_reset};
        end
    end

    // DATA PHASE
    wire waiting   = (state == STATE_REQUEST) || (state == STATE_WAIT);
    wire abort     = waiting & core_in_reset;
    wire start     = (state == STATE_REQUEST) & ~core_in_reset & crossing_idle;
    wire complete  = (state == STATE_WAIT) & ~core_in_reset & crossing_done;
    wire refused   = complete & crossing_response[32];
    wire [31:0] fabric_status = (access_index == 2'd3) ? {30'd0, was_reset, core_in_reset} : 32'd0;

    assign crossing_start  = start;
    assign crossing_cancel = abort;
    assign crossing_word   = {access_write, access_index, ahb_hwdata[7:0]};

    always @(posedge clk_fabric) begin
        if (!fabric_run) begin
            state     <= STATE_IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end else begin
            case (state)
                STATE_REQUEST: begin
                    if (abort) begin
                        state <= STATE_ERROR_FIRST;
                        hresp <= 1'b1;
                    end else if (start) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (abort || refused) begin
                        state <= STATE_ERROR_FIRST;
                        hresp <= 1'b1;
                    end else if (complete) begin
                        state     <= STATE_IDLE;
                        hreadyout <= 1'b1;
                    end
                end
                STATE_ERROR_FIRST: begin
                    state     <= STATE_ERROR_SECOND;
                    hreadyout <= 1'b1;
                end
                default: begin
                    if (take && refuse) begin
                        state     <= STATE_ERROR_FIRST;
                        hreadyout <= 1'b0;
                        hresp     <= 1'b1;
                    end else if (take && forward) begin
                        state     <= STATE_REQUEST;
                        hreadyout <= 1'b0;
                        hresp     <= 1'b0;
                    end else begin
                        state     <= STATE_IDLE;
                        hreadyout <= 1'b1;
                        hresp     <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk_fabric) begin
        if (!fabric_run) begin
            access_write <= 1'b0;
            access_index <= 2'd0;
            status_write <= 1'b0;
        end else begin
            status_write <= take & ahb_hwrite & is_status;
            if (take) begin
                access_write <= ahb_hwrite;
                access_index <= word[1:0];
            end
        end
    end

    // READ DATA
    always @(posedge clk_fabric) begin
        if (!fabric_run) begin
            hrdata <= 32'd0;
        end else if (take) begin
            hrdata <= read_at_once;
        end else if (complete) begin
            hrdata <= crossing_response[31:0] | fabric_status;
        end
    end

    // STATUS BITS
    always @(posedge clk_fabric) begin
        if (!fabric_run) begin
            in_reset_before <= 1'b0;
            was_reset       <= 1'b0;
        end else begin
            in_reset_before <= core_in_reset;
            if (core_in_reset && !in_reset_before) begin
                was_reset <= 1'b1;
            end else if (status_write && ahb_hwdata[1]) begin
                was_reset <= 1'b0;
            end
        end
    end

    // OUTPUTS
    // The bus sees a ready OKAY slave for as long as the fabric side is in
    // reset, including the cycle before the reset reaches the state.
    assign ahb_hreadyout = hreadyout | ~fabric_run;
    assign ahb_hresp     = hresp & fabric_run;
    assign ahb_hrdata    = hrdata;

endmodule
