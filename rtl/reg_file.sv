// Configuration and status registers

module reg_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        reg_write,
    // Reads have no side effect, and unlisted bits of a write are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        reg_read,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [9:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] reg_rdata,

    input  logic        ev_beat_err,
    input  logic        ev_early_vec,
    input  logic        ev_vec_drop,
    input  logic        ev_sample_drop,
    input  logic        ev_sample_held,
    input  logic        ev_p_reset,

    input  logic        boundary,
    output logic        switch_now,
    input  logic [10:0] pass_f,

    output logic        cfg_enable,
    output logic [3:0]  cfg_m,
    output logic        cfg_chip_id,
    output logic        cfg_diff,
    output logic        cfg_restart,
    output logic [6:0]  active_sel0,
    output logic [6:0]  active_sel1,
    output logic [6:0]  active_sel2,
    output logic [6:0]  follow_sel0,
    output logic [6:0]  follow_sel1,
    output logic [6:0]  follow_sel2
);

    localparam logic [9:0] ADDR_ID           = 10'd0;
    localparam logic [9:0] ADDR_CTRL         = 10'd1;
    localparam logic [9:0] ADDR_EOG_SEL      = 10'd2;
    localparam logic [9:0] ADDR_LAMBDA_M     = 10'd3;
    localparam logic [9:0] ADDR_STATUS       = 10'd4;
    localparam logic [9:0] ADDR_BEAT_ERRORS  = 10'd5;
    localparam logic [9:0] ADDR_SAMPLE_DROPS = 10'd6;
    localparam logic [9:0] ADDR_P_RESETS     = 10'd7;
    localparam logic [9:0] ADDR_PASS         = 10'd8;

    localparam logic [31:0] ID_VALUE = 32'h5A7D_0001;

    localparam logic [20:0] SEL_RESET = {7'd2, 7'd1, 7'd0};
    localparam logic [3:0]  M_RESET   = 4'd10;
    localparam logic [3:0]  M_MIN     = 4'd6;

    // Decode the writes
    logic write_ctrl;
    logic write_sel;
    logic write_m;
    logic write_status;
    logic write_beat_errors;
    logic write_sample_drops;
    logic write_p_resets;

    assign write_ctrl         = reg_write & (reg_addr == ADDR_CTRL);
    assign write_sel          = reg_write & (reg_addr == ADDR_EOG_SEL);
    assign write_m            = reg_write & (reg_addr == ADDR_LAMBDA_M);
    assign write_status       = reg_write & (reg_addr == ADDR_STATUS);
    assign write_beat_errors  = reg_write & (reg_addr == ADDR_BEAT_ERRORS);
    assign write_sample_drops = reg_write & (reg_addr == ADDR_SAMPLE_DROPS);
    assign write_p_resets     = reg_write & (reg_addr == ADDR_P_RESETS);

    // Stage CTRL
    logic staged_enable;
    logic staged_chip_id;
    logic staged_diff;
    logic staged_restart;
    logic gclk_ctrl;

    clock_gate u_cg_ctrl (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (write_ctrl),
        .scan_en (scan_en),
        .gclk    (gclk_ctrl)
    );

    always_ff @(posedge gclk_ctrl or negedge rst_n) begin
        if (!rst_n) begin
            staged_enable  <= 1'b0;
            staged_chip_id <= 1'b0;
            staged_diff    <= 1'b0;
        end else begin
            staged_enable  <= reg_wdata[0];
            staged_chip_id <= reg_wdata[2];
            staged_diff    <= reg_wdata[3];
        end
    end

    // Stage EOG_SEL
    logic [20:0] staged_sel;
    logic [6:0]  write_sel0;
    logic [6:0]  write_sel1;
    logic [6:0]  write_sel2;
    logic        gclk_sel;

    assign write_sel0 = reg_wdata[6:0];
    assign write_sel1 = reg_wdata[14:8];
    assign write_sel2 = reg_wdata[22:16];

    clock_gate u_cg_sel (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (write_sel),
        .scan_en (scan_en),
        .gclk    (gclk_sel)
    );

    always_ff @(posedge gclk_sel or negedge rst_n) begin
        if (!rst_n) begin
            staged_sel <= SEL_RESET;
        end else begin
            staged_sel <= {write_sel2, write_sel1, write_sel0};
        end
    end

    // Stage LAMBDA_M
    logic [3:0] staged_m;
    logic [3:0] write_m_value;
    logic       m_illegal;
    logic       gclk_m;

    assign write_m_value = reg_wdata[3:0];
    assign m_illegal     = (write_m_value < M_MIN);

    clock_gate u_cg_m (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (write_m),
        .scan_en (scan_en),
        .gclk    (gclk_m)
    );

    always_ff @(posedge gclk_m or negedge rst_n) begin
        if (!rst_n) begin
            staged_m <= M_RESET;
        end else if (m_illegal) begin
            staged_m <= M_MIN;
        end else begin
            staged_m <= write_m_value;
        end
    end

    // Apply settings at the boundary
    logic [20:0] active_sel;
    logic [20:0] follow_sel;
    logic [20:0] next_active_sel;
    logic [20:0] next_follow_sel;
    logic        apply_staged;
    logic        restart_request;
    logic        next_restart;
    logic        gclk_frame;

    assign switch_now = boundary & (follow_sel != active_sel);

    // Switch to the followed selection, then follow the staged one
    assign next_active_sel = (follow_sel != active_sel) ? follow_sel : active_sel;
    assign next_follow_sel = (staged_sel != follow_sel) ? staged_sel : follow_sel;

    // Apply the other settings only when no selection is pending
    assign apply_staged    = (next_follow_sel == next_active_sel);
    assign restart_request = staged_restart | (staged_enable & ~cfg_enable) | (staged_diff ^ cfg_diff);
    assign next_restart    = (follow_sel != active_sel) | (apply_staged & restart_request);

    clock_gate u_cg_frame (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (boundary),
        .scan_en (scan_en),
        .gclk    (gclk_frame)
    );

    always_ff @(posedge gclk_frame or negedge rst_n) begin
        if (!rst_n) begin
            active_sel  <= SEL_RESET;
            follow_sel  <= SEL_RESET;
            cfg_restart <= 1'b0;
        end else begin
            active_sel  <= next_active_sel;
            follow_sel  <= next_follow_sel;
            cfg_restart <= next_restart;
        end
    end

    always_ff @(posedge gclk_frame or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable  <= 1'b0;
            cfg_m       <= M_RESET;
            cfg_chip_id <= 1'b0;
            cfg_diff    <= 1'b0;
        end else if (apply_staged) begin
            cfg_enable  <= staged_enable;
            cfg_m       <= staged_m;
            cfg_chip_id <= staged_chip_id;
            cfg_diff    <= staged_diff;
        end
    end

    assign active_sel0 = active_sel[6:0];
    assign active_sel1 = active_sel[13:7];
    assign active_sel2 = active_sel[20:14];
    assign follow_sel0 = follow_sel[6:0];
    assign follow_sel1 = follow_sel[13:7];
    assign follow_sel2 = follow_sel[20:14];

    // Keep a restart request until applied
    logic restart_taken;

    assign restart_taken = boundary & apply_staged;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_restart <= 1'b0;
        end else if (write_ctrl & reg_wdata[1]) begin
            staged_restart <= 1'b1;
        end else if (restart_taken) begin
            staged_restart <= 1'b0;
        end
    end

    // Update the sticky status
    logic [7:0] status;
    logic [7:0] status_event;
    logic [7:0] status_clear;
    logic       sel_duplicate;
    logic       sel_pending;

    assign sel_duplicate = (write_sel0 == write_sel1) | (write_sel0 == write_sel2) | (write_sel1 == write_sel2);
    assign sel_pending   = (staged_sel != follow_sel) | (follow_sel != active_sel);

    assign status_event[0] = ev_beat_err;
    assign status_event[1] = ev_early_vec;
    assign status_event[2] = ev_vec_drop;
    assign status_event[3] = ev_sample_drop;
    assign status_event[4] = ev_sample_held;
    assign status_event[5] = ev_p_reset;
    assign status_event[6] = write_m & m_illegal;
    assign status_event[7] = write_sel & sel_duplicate;

    assign status_clear = write_status ? reg_wdata[7:0] : 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= '0;
        end else begin
            status <= status_event | (status & ~status_clear);
        end
    end

    // Count the events. Any write clears a counter, and a write with an
    // event in the same cycle leaves a count of 1.
    logic [15:0] counter_value [3];
    logic [2:0]  counter_clear;
    logic [2:0]  counter_event;

    assign counter_clear = {write_p_resets, write_sample_drops, write_beat_errors};
    assign counter_event = {ev_p_reset, ev_sample_drop, ev_beat_err};

    for (genvar i = 0; i < 3; i++) begin : g_counter
        logic        gclk_counter;
        logic [15:0] count;

        clock_gate u_cg_counter (
            .clk     (clk),
            .rst_n   (rst_n),
            .enable  (counter_clear[i] | counter_event[i]),
            .scan_en (scan_en),
            .gclk    (gclk_counter)
        );

        always_ff @(posedge gclk_counter or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
            end else if (counter_clear[i]) begin
                count <= 16'(counter_event[i]);
            end else if (~&count) begin
                count <= count + 16'd1;
            end
        end

        assign counter_value[i] = count;
    end

    // Select the read data
    always_comb begin
        reg_rdata = '0;
        case (reg_addr)
            ADDR_ID: begin
                reg_rdata = ID_VALUE;
            end
            ADDR_CTRL: begin
                reg_rdata[0] = staged_enable;
                reg_rdata[1] = staged_restart;
                reg_rdata[2] = staged_chip_id;
                reg_rdata[3] = staged_diff;
            end
            ADDR_EOG_SEL: begin
                reg_rdata[6:0]   = staged_sel[6:0];
                reg_rdata[14:8]  = staged_sel[13:7];
                reg_rdata[22:16] = staged_sel[20:14];
            end
            ADDR_LAMBDA_M: begin
                reg_rdata[3:0] = staged_m;
            end
            ADDR_STATUS: begin
                reg_rdata[7:0] = status;
                reg_rdata[16]  = sel_pending;
            end
            ADDR_BEAT_ERRORS: begin
                reg_rdata[15:0] = counter_value[0];
            end
            ADDR_SAMPLE_DROPS: begin
                reg_rdata[15:0] = counter_value[1];
            end
            ADDR_P_RESETS: begin
                reg_rdata[15:0] = counter_value[2];
            end
            ADDR_PASS: begin
                reg_rdata[10:0] = pass_f;
            end
            default: ;
        endcase
    end

endmodule
