// APB slave and clock-domain bridge

module apb_bridge (
    input  logic        pclk,
    input  logic        prst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clk_ready,

    // A transfer is judged on psel alone, and paddr[1:0] is ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    output logic        reg_write,
    output logic        reg_read,
    output logic [9:0]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata
);

    localparam logic [9:0] LAST_MAPPED = 10'd8;

    logic        req;
    logic        ack;
    logic        req_seen;
    logic        ack_seen;
    logic        ready_seen;
    logic [3:0]  hold_addr;
    logic [31:0] hold_wdata;
    logic        hold_write;
    logic [23:0] read_data;
    logic        drop;

    // Synchronize each crossing
    sync_2ff u_sync_ready (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (clk_ready),
        .q     (ready_seen)
    );

    sync_2ff u_sync_ack (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (ack),
        .q     (ack_seen)
    );

    sync_2ff u_sync_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_seen)
    );

    // Wait for the synchronizers to settle after presetn
    logic [1:0] settle_count;
    logic       settled;

    assign settled = (settle_count == 2'd2);

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            settle_count <= '0;
        end else if (!settled) begin
            settle_count <= settle_count + 2'd1;
        end
    end

    // Judge the transfer. A mapped transfer waits while the acknowledge
    // of the previous one is still high.
    logic pending;
    logic mapped;
    logic reject;
    logic launch;
    logic complete;
    logic withdraw;

    assign pending  = psel & ~pready & ~req & settled;
    assign mapped   = (paddr[11:2] <= LAST_MAPPED);
    assign reject   = pending & (~mapped | ~ready_seen);
    assign launch   = pending & mapped & ready_seen & ~ack_seen;
    assign complete = req & ack_seen;
    assign withdraw = req & ~ack_seen & ~ready_seen;

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            req     <= 1'b0;
            pready  <= 1'b0;
            pslverr <= 1'b0;
        end else begin
            if (launch) begin
                req <= 1'b1;
            end else if (complete | withdraw) begin
                req <= 1'b0;
            end
            pready  <= reject | complete | withdraw;
            pslverr <= reject | withdraw | (complete & drop);
        end
    end

    // Load the holding registers. They take no reset and change only while
    // req and ack are both low, to avoid a mixed write after presetn.
    logic gclk_hold;

    clock_gate u_cg_hold (
        .clk     (pclk),
        .rst_n   (prst_n),
        .enable  (launch),
        .scan_en (scan_en),
        .gclk    (gclk_hold)
    );

    // Hold the word address in 4 bits, as only a mapped one (8 at most) is launched
    always_ff @(posedge gclk_hold) begin
        hold_addr  <= paddr[5:2];
        hold_wdata <= pwdata;
        hold_write <= pwrite;
    end

    // Return the read data
    logic read_complete;
    logic gclk_prdata;

    assign read_complete = complete & ~hold_write & ~drop;

    clock_gate u_cg_prdata (
        .clk     (pclk),
        .rst_n   (prst_n),
        .enable  (read_complete),
        .scan_en (scan_en),
        .gclk    (gclk_prdata)
    );

    always_ff @(posedge gclk_prdata or negedge prst_n) begin
        if (!prst_n) begin
            prdata <= '0;
        end else begin
            prdata <= {1'b0, read_data[23], 1'b0, read_data[23], read_data[23], 1'b0, read_data[23], 2'b00, read_data[22:0]};
        end
    end

    // Act on a rising request only once req has been seen low since reset.
    // A request that arrives while the clk side is not ready is dropped.
    // One still up once the clk side is ready (pclk was stopped across an
    // rst_n pulse, so the pclk side never saw the ready flag fall) is
    // acknowledged with drop set, and the pclk side ends it with PSLVERR.
    logic armed;
    logic strobe;
    logic stale;

    assign strobe = armed & req_seen & clk_ready;
    assign stale  = ~armed & req_seen & clk_ready & ~ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            ack   <= 1'b0;
            drop  <= 1'b0;
        end else begin
            if (!req_seen) begin
                armed <= 1'b1;
            end else if (strobe | ~clk_ready) begin
                armed <= 1'b0;
            end
            if (strobe | stale) begin
                ack <= 1'b1;
            end else if (!req_seen) begin
                ack <= 1'b0;
            end
            if (strobe | stale) begin
                drop <= stale;
            end
        end
    end

    assign reg_write = strobe & hold_write;
    assign reg_read  = strobe & ~hold_write;
    assign reg_addr  = {6'd0, hold_addr};
    assign reg_wdata = hold_wdata;

    // Capture the read data
    //
    // Above bit 22 the register map has only the ID's bits 30, 28, 27 and 25,
    // which are equal, so bit 23 holds one copy of them.
    logic gclk_read;

    clock_gate u_cg_read (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (reg_read),
        .scan_en (scan_en),
        .gclk    (gclk_read)
    );

    always_ff @(posedge gclk_read) begin
        read_data <= {reg_rdata[25], reg_rdata[22:0]};
    end

endmodule
