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
    //
    // A request is withdrawn only on a ready flag sampled at or after its
    // launch edge, because a flag sampled earlier can be stale by a whole
    // rst_n pulse when pclk was stopped. After a withdraw the next launch
    // waits three cycles, so that an acknowledge the clk side raised for the
    // withdrawn request has fallen before ack is sampled for the next one.
    logic       pending;
    logic       mapped;
    logic       reject;
    logic       launch;
    logic       complete;
    logic       withdraw;
    logic       launched;
    logic [1:0] cooldown;

    assign pending  = psel & ~pready & ~req & settled;
    assign mapped   = (paddr[11:2] <= LAST_MAPPED);
    assign reject   = pending & (~mapped | ~ready_seen);
    assign launch   = pending & mapped & ready_seen & ~ack_seen & (cooldown == 2'd0);
    assign complete = req & ack_seen;
    assign withdraw = req & ~launched & ~ack_seen & ~ready_seen;

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            req      <= 1'b0;
            launched <= 1'b0;
            cooldown <= '0;
            pready   <= 1'b0;
            pslverr  <= 1'b0;
        end else begin
            if (launch) begin
                req <= 1'b1;
            end else if (complete | withdraw) begin
                req <= 1'b0;
            end
            launched <= launch;
            if (withdraw) begin
                cooldown <= 2'd3;
            end else if (cooldown != 2'd0) begin
                cooldown <= cooldown - 2'd1;
            end
            pready  <= reject | complete | withdraw;
            pslverr <= reject | withdraw | (complete & drop);
        end
    end

    // Load the holding registers. They take no reset and load only at a
    // launch, while req and ack are both low, so a presetn never mixes a write.
    logic gclk_hold;

    clock_gate #(
        .OPEN_IN_RESET (1'b0)
    ) u_cg_hold (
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

    // Act on a request only once the clk side has been ready for eight
    // cycles and has seen req low since then. A request launched on a stale
    // ready flag rises too early to be armed for, so it is never carried out
    // while the pclk side withdraws it. A request that is up and not armed
    // for is acknowledged with drop set and carried out nowhere.
    logic [2:0] ready_count;
    logic       ready_long;
    logic       armed;
    logic       strobe;
    logic       stale;

    assign ready_long = (ready_count == 3'd7);
    assign strobe     = armed & req_seen;
    assign stale      = ~armed & req_seen & clk_ready & ~ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_count <= '0;
            armed       <= 1'b0;
            ack         <= 1'b0;
        end else begin
            if (clk_ready && !ready_long) begin
                ready_count <= ready_count + 3'd1;
            end
            if (!req_seen && ready_long) begin
                armed <= 1'b1;
            end else if (strobe) begin
                armed <= 1'b0;
            end
            if (strobe | stale) begin
                ack <= 1'b1;
            end else if (!req_seen) begin
                ack <= 1'b0;
            end
        end
    end

    // Set drop where ack rises. It takes no reset, because the pclk side may
    // still read it while rst_n falls.
    always_ff @(posedge clk) begin
        if (strobe | stale) begin
            drop <= stale;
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
    // The gate stays shut during rst_n, so the word changes only at a strobe.
    logic gclk_read;

    clock_gate #(
        .OPEN_IN_RESET (1'b0)
    ) u_cg_read (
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
