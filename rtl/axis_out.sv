// Output queue and AXI4-Stream master

module axis_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        e_valid,
    input  logic [31:0] e_word,
    input  logic        m_axis_tready,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    output logic        ev_sample_drop,
    output logic        ev_sample_held
);

    localparam int DEPTH = 4;

    logic [1:0] write_ptr;
    logic [1:0] read_ptr;
    logic [2:0] count;
    logic       queue_full;
    logic       load;
    logic       push;
    logic       drop;
    logic       pushed;
    logic       held;

    // Load the output register straight from tready
    assign queue_full = (count == 3'(DEPTH));
    assign load       = (count != 3'd0) & (~m_axis_tvalid | m_axis_tready);
    assign push       = e_valid & (~queue_full | load);
    assign drop       = e_valid & queue_full & ~load;

    // Flag a new sample that waits past the next edge. It can leave
    // at that edge only when it is alone in the queue.
    assign held = pushed & ~(load & (count == 3'd1));

    // Track the queue pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            count     <= '0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (load) begin
                read_ptr <= read_ptr + 2'd1;
            end
            if (push & ~load) begin
                count <= count + 3'd1;
            end else if (load & ~push) begin
                count <= count - 3'd1;
            end
        end
    end

    // Write the queue entries
    logic [31:0] entry_word [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_load;
        logic        gclk_entry;
        logic [31:0] word;

        assign entry_load = push & (write_ptr == 2'(i));

        clock_gate u_cg_entry (
            .clk     (clk),
            .rst_n   (rst_n),
            .enable  (entry_load),
            .scan_en (scan_en),
            .gclk    (gclk_entry)
        );

        always_ff @(posedge gclk_entry) begin
            word <= e_word;
        end

        assign entry_word[i] = word;
    end

    // Load the output register
    logic        gclk_output;
    logic [31:0] head_word;

    assign head_word = entry_word[read_ptr];

    clock_gate u_cg_output (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (gclk_output)
    );

    always_ff @(posedge gclk_output or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata <= '0;
            m_axis_tlast <= 1'b0;
        end else begin
            m_axis_tdata <= head_word;
            m_axis_tlast <= &head_word[30:24];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
        end else if (load) begin
            m_axis_tvalid <= 1'b1;
        end else if (m_axis_tready) begin
            m_axis_tvalid <= 1'b0;
        end
    end

    // Register the events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pushed         <= 1'b0;
            ev_sample_drop <= 1'b0;
            ev_sample_held <= 1'b0;
        end else begin
            pushed         <= push;
            ev_sample_drop <= drop;
            ev_sample_held <= held;
        end
    end

endmodule
