// Impedance word writer

module imp_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        init_done,
    input  logic        init_busy,
    input  logic        pass_active,
    input  logic [7:0]  pass_cycle,
    input  logic [15:0] fe_imp_data,
    input  logic [6:0]  fe_imp_chan,
    input  logic        fe_imp_valid,
    input  logic        imp_grant,
    output logic        fe_imp_ready,
    output logic        imp_request,
    output logic [8:0]  imp_addr,
    output logic [15:0] imp_wdata
);

    localparam int DEPTH = 4;
    localparam logic [7:0] BLACKOUT_FIRST = 8'd120;
    localparam logic [7:0] BLACKOUT_LAST = 8'd133;
    localparam logic [2:0] READY_LIMIT = 3'd2;
    localparam logic [1:0] IMPEDANCE_WORD = 2'd3;

    logic push;
    logic pop;
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;

    assign push = fe_imp_valid & fe_imp_ready;
    assign pop = imp_request & imp_grant;

    // FIFO entries
    logic [6:0] entry_chan [DEPTH];
    logic [15:0] entry_data [DEPTH];

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic gclk_entry;
        logic [6:0] chan;
        logic [15:0] data;

        clock_gate u_cg_entry (
            .clk(clk),
            .rst_n(rst_n),
            .enable(push & (write_pointer == 2'(index))),
            .scan_en(scan_en),
            .gclk(gclk_entry)
        );

        always_ff @(posedge gclk_entry) begin
            chan <= fe_imp_chan;
            data <= fe_imp_data;
        end

        assign entry_chan[index] = chan;
        assign entry_data[index] = data;
    end

    // Head of the queue
    assign imp_request = count != 3'd0;
    assign imp_addr = {entry_chan[read_pointer], IMPEDANCE_WORD};
    assign imp_wdata = entry_data[read_pointer];

    // Pointers and fill count
    logic [2:0] count_next;
    logic gclk_pointer;

    assign count_next = count + {2'b00, push} - {2'b00, pop};

    clock_gate u_cg_pointer (
        .clk(clk),
        .rst_n(rst_n),
        .enable(push | pop),
        .scan_en(scan_en),
        .gclk(gclk_pointer)
    );

    always_ff @(posedge gclk_pointer or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            write_pointer <= write_pointer + {1'b0, push};
            read_pointer <= read_pointer + {1'b0, pop};
            count <= count_next;
        end
    end

    // Ready for the coming cycle
    // The register holds the value of the cycle after the edge, so the
    // blackout window is decoded one pass cycle early. Initialization counts
    // as ended in the cycle after the last memory write, when init_busy has
    // fallen but init_done has not yet risen.
    logic init_ended_next;
    logic blackout_next;
    logic ready_next;

    assign init_ended_next = init_done | ~init_busy;
    assign blackout_next = pass_active & (pass_cycle >= BLACKOUT_FIRST - 8'd1) & (pass_cycle <= BLACKOUT_LAST - 8'd1);
    assign ready_next = init_ended_next & ~blackout_next & (count_next <= READY_LIMIT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_imp_ready <= 1'b0;
        end else begin
            fe_imp_ready <= ready_next;
        end
    end

endmodule
