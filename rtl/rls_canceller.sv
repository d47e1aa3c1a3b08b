// RLS artifact canceller

module rls_canceller #(
    parameter int MUL_LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        init_done,
    input  logic        d_valid,
    input  logic [6:0]  d_chan,
    input  logic [23:0] d,
    input  logic        cfg_enable,
    input  logic [3:0]  cfg_m,
    input  logic        cfg_chip_id,
    input  logic        cfg_diff,
    input  logic        cfg_restart,
    input  logic [6:0]  active_sel0,
    input  logic [6:0]  active_sel1,
    input  logic [6:0]  active_sel2,
    input  logic [6:0]  follow_sel0,
    input  logic [6:0]  follow_sel1,
    input  logic [6:0]  follow_sel2,
    input  logic        switch_now,
    input  logic        imp_request,
    input  logic [8:0]  imp_addr,
    input  logic [15:0] imp_wdata,
    output logic        imp_grant,
    output logic        boundary,
    output logic        e_valid,
    output logic [31:0] e_word,
    output logic        ev_p_reset,
    output logic        wz_enable,
    output logic        wz_write,
    output logic [8:0]  wz_addr,
    output logic [63:0] wz_wdata,
    output logic [63:0] wz_wmask,
    input  logic [63:0] wz_rdata,
    output logic        p_enable,
    output logic        p_write,
    output logic [9:0]  p_addr,
    output logic [63:0] p0_wdata,
    output logic [63:0] p1_wdata,
    input  logic [63:0] p0_rdata,
    input  logic [63:0] p1_rdata
);

    // Arithmetic constants
    localparam logic signed [31:0] P_DELTA = 32'sh0800_0000;
    localparam logic signed [31:0] P_MAX = 32'sh0C00_0000;
    localparam int SHIFT_PREDICT = 20;
    localparam int SHIFT_PI = 23;
    localparam int SHIFT_Q = 23;
    localparam int SHIFT_GAIN = 20;
    localparam int SHIFT_WEIGHT = 21;
    localparam int SHIFT_T = 2;
    localparam int SHIFT_SCALE = 24;
    localparam int RHO_BITS = 16;

    // Tables indexed by m. The register file never gives an m below 6, so
    // entries 0 to 5 are filled with 0.
    localparam logic [15:0] LAMBDA [16] = '{
        16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0,
        16'd64512, 16'd65024, 16'd65280, 16'd65408, 16'd65472,
        16'd65504, 16'd65520, 16'd65528, 16'd65532, 16'd65534
    };
    localparam logic [20:0] C_FULL [16] = '{
        21'd0, 21'd0, 21'd0, 21'd0, 21'd0, 21'd0,
        21'd266305, 21'd132104, 21'd65793, 21'd32832, 21'd16400,
        21'd8196, 21'd4097, 21'd2048, 21'd1024, 21'd512
    };
    localparam logic [20:0] C_HALF [16] = '{
        21'd0, 21'd0, 21'd0, 21'd0, 21'd0, 21'd0,
        21'd132628, 21'd65923, 21'd32864, 21'd16408, 21'd8198,
        21'd4098, 21'd2048, 21'd1024, 21'd512, 21'd256
    };

    // Slot schedule
    localparam logic [7:0] SLOT_LAST = 8'd199;
    localparam logic [7:0] U_SETTINGS = 8'd1;
    localparam logic [7:0] U_WEIGHT_READ = 8'd2;
    localparam logic [7:0] U_IMPEDANCE_READ = 8'd5;
    localparam logic [7:0] U_TAP_WRITE = 8'd7;
    localparam logic [7:0] U_P_CHECK = 8'd9;
    localparam logic [7:0] U_PI_READY = 8'd7;
    localparam logic [7:0] U_PREDICT_READY = 8'd6;
    localparam logic [7:0] U_WEIGHT_WRITE = 8'd190;
    localparam logic [7:0] U_P_RESET_EVENT = 8'd189;

    // Product schedule
    localparam int ROW_GROUPS = (6 + MUL_LANES - 1) / MUL_LANES;
    localparam int UPDATE_OPS = 27;
    localparam int UPDATE_GROUPS = (UPDATE_OPS + MUL_LANES - 1) / MUL_LANES;
    localparam int SCALE_GROUPS = 2 * ((21 + MUL_LANES - 1) / MUL_LANES);
    localparam int TAG_WIDTH = 12;
    // Wide enough for the scaling's groups and the eight write-back words
    localparam int GROUP_BITS = $clog2((SCALE_GROUPS > 8) ? SCALE_GROUPS : 8);
    localparam logic [1:0] SUM_PI = 2'd0;
    localparam logic [1:0] SUM_Q = 2'd1;
    localparam logic [1:0] SUM_PREDICT = 2'd2;

    typedef enum logic [3:0] {
        PHASE_IDLE,
        PHASE_PI,
        PHASE_Q,
        PHASE_GAMMA,
        PHASE_PREDICT,
        PHASE_GAIN,
        PHASE_UPDATE,
        PHASE_SCALE,
        PHASE_WRITE
    } phase_t;

    typedef enum logic [2:0] {
        KIND_PI,
        KIND_Q,
        KIND_PREDICT,
        KIND_GAIN,
        KIND_WEIGHT,
        KIND_T,
        KIND_SCALE,
        KIND_SCALE_LOW
    } kind_t;

    // P entry numbers
    function automatic logic [4:0] row_base(input logic [2:0] row);
        case (row)
            3'd0: return 5'd0;
            3'd1: return 5'd6;
            3'd2: return 5'd11;
            3'd3: return 5'd15;
            3'd4: return 5'd18;
            default: return 5'd20;
        endcase
    endfunction

    function automatic logic [4:0] entry_of(input logic [2:0] i, input logic [2:0] j);
        logic [2:0] low;
        logic [2:0] high;
        low = (i < j) ? i : j;
        high = (i < j) ? j : i;
        return row_base(low) + {2'b00, high} - {2'b00, low};
    endfunction

    function automatic logic [5:0] position_of(input logic [4:0] entry);
        case (entry)
            5'd0: return {3'd0, 3'd0};
            5'd1: return {3'd0, 3'd1};
            5'd2: return {3'd0, 3'd2};
            5'd3: return {3'd0, 3'd3};
            5'd4: return {3'd0, 3'd4};
            5'd5: return {3'd0, 3'd5};
            5'd6: return {3'd1, 3'd1};
            5'd7: return {3'd1, 3'd2};
            5'd8: return {3'd1, 3'd3};
            5'd9: return {3'd1, 3'd4};
            5'd10: return {3'd1, 3'd5};
            5'd11: return {3'd2, 3'd2};
            5'd12: return {3'd2, 3'd3};
            5'd13: return {3'd2, 3'd4};
            5'd14: return {3'd2, 3'd5};
            5'd15: return {3'd3, 3'd3};
            5'd16: return {3'd3, 3'd4};
            5'd17: return {3'd3, 3'd5};
            5'd18: return {3'd4, 3'd4};
            5'd19: return {3'd4, 3'd5};
            default: return {3'd5, 3'd5};
        endcase
    endfunction

    // Entries that a lane reads: those of its P columns, and its own in the scaling
    function automatic logic lane_reads(input int lane, input int entry);
        if (entry % MUL_LANES == lane) begin
            return 1'b1;
        end
        for (int row = 0; row < 6; row++) begin
            for (int column = lane; column < 6; column += MUL_LANES) begin
                if (int'(entry_of(3'(row), 3'(column))) == entry) begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    function automatic logic is_diagonal(input int entry);
        return (entry == 0) || (entry == 6) || (entry == 11) || (entry == 15) || (entry == 18) || (entry == 20);
    endfunction

    // Rounding and saturation
    function automatic logic signed [63:0] round_shift(input logic signed [63:0] value, input int shift);
        logic signed [63:0] bias;
        bias = (64'sd1 <<< (shift - 1)) - 64'(value[63]);
        return (value + bias) >>> shift;
    endfunction

    function automatic logic [31:0] saturate32(input logic signed [63:0] value);
        if (value > 64'sh0000_0000_7FFF_FFFF) begin
            return 32'h7FFF_FFFF;
        end
        if (value < -64'sh0000_0000_8000_0000) begin
            return 32'h8000_0000;
        end
        return value[31:0];
    endfunction

    function automatic logic [47:0] saturate48(input logic signed [63:0] value);
        if (value > 64'sh0000_7FFF_FFFF_FFFF) begin
            return 48'h7FFF_FFFF_FFFF;
        end
        if (value < -64'sh0000_8000_0000_0000) begin
            return 48'h8000_0000_0000;
        end
        return value[47:0];
    endfunction

    function automatic logic [23:0] saturate24(input logic signed [63:0] value);
        if (value > 64'sh0000_0000_007F_FFFF) begin
            return 24'h7F_FFFF;
        end
        if (value < -64'sh0000_0000_0080_0000) begin
            return 24'h80_0000;
        end
        return value[23:0];
    endfunction

    // Slot counter
    logic s0_slot_active;
    logic [7:0] s0_slot_cycle;
    logic slot_next_valid;
    logic [7:0] slot_next_cycle;
    logic gclk_slot_count;

    assign slot_next_valid = d_valid | (s0_slot_active & (s0_slot_cycle != SLOT_LAST));
    assign slot_next_cycle = d_valid ? 8'd1 : s0_slot_cycle + 8'd1;

    clock_gate u_cg_slot_count (
        .clk(clk),
        .rst_n(rst_n),
        .enable(d_valid | s0_slot_active),
        .scan_en(scan_en),
        .gclk(gclk_slot_count)
    );

    always_ff @(posedge gclk_slot_count or negedge rst_n) begin
        if (!rst_n) begin
            s0_slot_active <= 1'b0;
            s0_slot_cycle <= '0;
        end else begin
            s0_slot_active <= slot_next_valid;
            s0_slot_cycle <= slot_next_valid ? slot_next_cycle : 8'd0;
        end
    end

    logic at_settings;
    logic at_weight_capture;
    logic at_impedance_capture;
    logic at_p_check;

    assign at_settings = s0_slot_active & (s0_slot_cycle == U_SETTINGS);
    assign at_weight_capture = s0_slot_active & (s0_slot_cycle >= U_WEIGHT_READ + 8'd2) & (s0_slot_cycle <= U_WEIGHT_READ + 8'd4);
    assign at_impedance_capture = s0_slot_active & (s0_slot_cycle == U_IMPEDANCE_READ + 8'd2);
    assign at_p_check = s0_slot_active & (s0_slot_cycle == U_P_CHECK);

    // Channel of the slot and of the next prediction
    // These copies feed separate consumers and must survive synthesis.
    (* keep *) logic [6:0] s0_chan_p;
    (* keep *) logic [6:0] s0_chan_wz;
    (* keep *) logic [6:0] s0_chan_out;
    (* keep *) logic [6:0] s0_next_chan_wz;
    (* keep *) logic [6:0] s0_next_chan;
    logic gclk_slot_start;

    clock_gate u_cg_slot_start (
        .clk(clk),
        .rst_n(rst_n),
        .enable(d_valid),
        .scan_en(scan_en),
        .gclk(gclk_slot_start)
    );

    always_ff @(posedge gclk_slot_start or negedge rst_n) begin
        if (!rst_n) begin
            s0_chan_p <= '0;
            s0_chan_wz <= '0;
            s0_chan_out <= '0;
            s0_next_chan_wz <= '0;
            s0_next_chan <= '0;
        end else begin
            s0_chan_p <= d_chan;
            s0_chan_wz <= d_chan;
            s0_chan_out <= d_chan;
            s0_next_chan_wz <= d_chan + 7'd1;
            s0_next_chan <= d_chan + 7'd1;
        end
    end

    assign boundary = d_valid & (d_chan == 7'd127);

    // Regressor registers
    logic [6:0] active_sel [3];
    logic [6:0] follow_sel [3];
    logic [23:0] active_regressor [3];

    assign active_sel[0] = active_sel0;
    assign active_sel[1] = active_sel1;
    assign active_sel[2] = active_sel2;
    assign follow_sel[0] = follow_sel0;
    assign follow_sel[1] = follow_sel1;
    assign follow_sel[2] = follow_sel2;

    for (genvar index = 0; index < 3; index++) begin : g_regressor
        logic active_load;
        logic follow_load;
        logic [23:0] follow_next;
        logic [23:0] s0_active;
        logic [23:0] s0_follow;
        logic gclk_active;
        logic gclk_follow;

        assign active_load = d_valid & (d_chan == active_sel[index]);
        assign follow_load = d_valid & (d_chan == follow_sel[index]);
        assign follow_next = follow_load ? d : s0_follow;

        clock_gate u_cg_active (
            .clk(clk),
            .rst_n(rst_n),
            .enable(active_load | switch_now),
            .scan_en(scan_en),
            .gclk(gclk_active)
        );

        clock_gate u_cg_follow (
            .clk(clk),
            .rst_n(rst_n),
            .enable(follow_load),
            .scan_en(scan_en),
            .gclk(gclk_follow)
        );

        // Take the following set, including this edge's d, on a switch
        always_ff @(posedge gclk_active or negedge rst_n) begin
            if (!rst_n) begin
                s0_active <= '0;
            end else begin
                s0_active <= switch_now ? follow_next : d;
            end
        end

        always_ff @(posedge gclk_follow or negedge rst_n) begin
            if (!rst_n) begin
                s0_follow <= '0;
            end else begin
                s0_follow <= d;
            end
        end

        assign active_regressor[index] = s0_active;
    end

    // Settings carried by the next channel
    logic s0_next_update;
    logic s0_next_restart;
    logic [3:0] s0_next_m;
    logic s0_next_chip_id;
    logic [23:0] s0_next_eog [3];
    logic [15:0] s0_next_level;
    logic [16:0] s0_next_step [2];
    logic [23:0] next_x [8];
    logic [23:0] next_weight [8];
    logic [23:0] s6_next_yhat;
    logic [47:0] s0_wz_capture;
    logic selected_next;
    logic gclk_next_settings;
    logic gclk_next_impedance;

    assign selected_next = (s0_next_chan == active_sel0) | (s0_next_chan == active_sel1) | (s0_next_chan == active_sel2);

    clock_gate u_cg_next_settings (
        .clk(clk),
        .rst_n(rst_n),
        .enable(at_settings),
        .scan_en(scan_en),
        .gclk(gclk_next_settings)
    );

    // Half the difference of the first two EOG regressors, so that a correlated pair's weak direction is an axis of P
    logic [23:0] eog_half_difference;

    assign eog_half_difference = saturate24(round_shift(64'(signed'(active_regressor[1])) - 64'(signed'(active_regressor[0])), 1));

    // Capture the settings and EOG regressors
    // A selection equal to an earlier one gives the regressor 0.
    always_ff @(posedge gclk_next_settings or negedge rst_n) begin
        if (!rst_n) begin
            s0_next_update <= 1'b0;
            s0_next_restart <= 1'b0;
            s0_next_m <= '0;
            s0_next_chip_id <= 1'b0;
            s0_next_eog[0] <= '0;
            s0_next_eog[1] <= '0;
            s0_next_eog[2] <= '0;
        end else begin
            s0_next_update <= cfg_enable & ~selected_next;
            s0_next_restart <= cfg_restart;
            s0_next_m <= cfg_m;
            s0_next_chip_id <= cfg_chip_id;
            s0_next_eog[0] <= active_regressor[0];
            s0_next_eog[1] <= (active_sel1 == active_sel0) ? 24'd0 : (cfg_diff ? eog_half_difference : active_regressor[1]);
            s0_next_eog[2] <= ((active_sel2 == active_sel0) | (active_sel2 == active_sel1)) ? 24'd0 : active_regressor[2];
        end
    end

    clock_gate u_cg_next_impedance (
        .clk(clk),
        .rst_n(rst_n),
        .enable(at_impedance_capture),
        .scan_en(scan_en),
        .gclk(gclk_next_impedance)
    );

    // Form the impedance level z0 and the steps z0 - z1 and z1 - z2
    logic [15:0] newest;
    logic [15:0] tap1;
    logic [15:0] tap2;

    assign newest = s0_wz_capture[15:0];
    assign tap1 = s0_wz_capture[31:16];
    assign tap2 = s0_wz_capture[47:32];

    always_ff @(posedge gclk_next_impedance or negedge rst_n) begin
        if (!rst_n) begin
            s0_next_level <= '0;
            s0_next_step[0] <= '0;
            s0_next_step[1] <= '0;
        end else begin
            s0_next_level <= newest;
            s0_next_step[0] <= 17'(signed'(newest)) - 17'(signed'(tap1));
            s0_next_step[1] <= 17'(signed'(tap1)) - 17'(signed'(tap2));
        end
    end

    assign next_x[0] = s0_next_eog[0];
    assign next_x[1] = s0_next_eog[1];
    assign next_x[2] = s0_next_eog[2];
    assign next_x[3] = {s0_next_level, 8'd0};
    assign next_x[4] = {s0_next_step[0], 7'd0};
    assign next_x[5] = {s0_next_step[1], 7'd0};
    assign next_x[6] = '0;
    assign next_x[7] = '0;

    for (genvar word = 0; word < 3; word++) begin : g_next_weight
        logic [23:0] s0_weight_even;
        logic [23:0] s0_weight_odd;
        logic load;
        logic gclk_weight;

        assign load = at_weight_capture & (s0_slot_cycle[1:0] == 2'(word));

        clock_gate u_cg_weight (
            .clk(clk),
            .rst_n(rst_n),
            .enable(load),
            .scan_en(scan_en),
            .gclk(gclk_weight)
        );

        always_ff @(posedge gclk_weight or negedge rst_n) begin
            if (!rst_n) begin
                s0_weight_even <= '0;
                s0_weight_odd <= '0;
            end else begin
                s0_weight_even <= s0_next_restart ? 24'd0 : s0_wz_capture[23:0];
                s0_weight_odd <= s0_next_restart ? 24'd0 : s0_wz_capture[47:24];
            end
        end

        assign next_weight[2 * word] = s0_weight_even;
        assign next_weight[2 * word + 1] = s0_weight_odd;
    end

    assign next_weight[6] = '0;
    assign next_weight[7] = '0;

    // Settings of the slot's own channel
    logic s0_update;
    logic s0_restart;
    logic [3:0] s0_m;
    logic s0_chip_id;
    logic [23:0] s0_x_eog [3];
    logic [15:0] s0_x_level;
    logic [16:0] s0_x_step [2];
    logic [23:0] x_value [8];

    always_ff @(posedge gclk_slot_start or negedge rst_n) begin
        if (!rst_n) begin
            s0_update <= 1'b0;
            s0_restart <= 1'b0;
            s0_m <= '0;
            s0_chip_id <= 1'b0;
        end else begin
            s0_update <= s0_next_update;
            s0_restart <= s0_next_restart;
            s0_m <= s0_next_m;
            s0_chip_id <= s0_next_chip_id;
        end
    end

    always_ff @(posedge gclk_slot_start) begin
        s0_x_eog <= s0_next_eog;
        s0_x_level <= s0_next_level;
        s0_x_step <= s0_next_step;
    end

    assign x_value[0] = s0_x_eog[0];
    assign x_value[1] = s0_x_eog[1];
    assign x_value[2] = s0_x_eog[2];
    assign x_value[3] = {s0_x_level, 8'd0};
    assign x_value[4] = {s0_x_step[0], 7'd0};
    assign x_value[5] = {s0_x_step[1], 7'd0};
    assign x_value[6] = '0;
    assign x_value[7] = '0;

    // Error path
    logic signed [24:0] s1_difference;
    logic s2_e_valid;
    logic [31:0] s2_e_word;
    logic [23:0] error_value;
    logic gclk_error;

    always_ff @(posedge gclk_slot_start) begin
        s1_difference <= 25'(signed'(d)) - 25'(signed'(s6_next_yhat));
    end

    assign error_value = saturate24(64'(s1_difference));

    clock_gate u_cg_error (
        .clk(clk),
        .rst_n(rst_n),
        .enable(at_settings),
        .scan_en(scan_en),
        .gclk(gclk_error)
    );

    always_ff @(posedge gclk_error or negedge rst_n) begin
        if (!rst_n) begin
            s2_e_word <= '0;
        end else begin
            s2_e_word <= {s0_chip_id, s0_chan_out, error_value};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_e_valid <= 1'b0;
        end else begin
            s2_e_valid <= at_settings;
        end
    end

    assign e_valid = s2_e_valid;
    assign e_word = s2_e_word;

    // Sequencer state
    phase_t s0_phase;
    logic s0_wait;
    logic [GROUP_BITS-1:0] s0_group;
    logic [2:0] s0_row;
    logic drained;
    logic s8_r_ready;
    logic phase_ready;
    logic issue;
    logic last_group;
    logic gamma_issue;
    logic write_issue;
    phase_t phase_after;

    // A phase is let go two cycles before its first operands are read. The
    // last P word is in place from slot cycle 9 and the impedance taps of the
    // next channel from slot cycle 8.
    always_comb begin
        case (s0_phase)
            PHASE_PI: phase_ready = s0_slot_active & (s0_slot_cycle >= U_PI_READY);
            PHASE_PREDICT: phase_ready = drained & s0_slot_active & (s0_slot_cycle >= U_PREDICT_READY);
            PHASE_GAIN: phase_ready = drained & s8_r_ready;
            PHASE_IDLE: phase_ready = 1'b0;
            default: phase_ready = drained;
        endcase
    end

    always_comb begin
        case (s0_phase)
            PHASE_PI: last_group = (s0_row == 3'd5) & (s0_group == GROUP_BITS'(ROW_GROUPS - 1));
            PHASE_Q: last_group = s0_group == GROUP_BITS'(ROW_GROUPS - 1);
            PHASE_PREDICT: last_group = s0_group == GROUP_BITS'(ROW_GROUPS - 1);
            PHASE_GAIN: last_group = s0_group == GROUP_BITS'(ROW_GROUPS - 1);
            PHASE_UPDATE: last_group = s0_group == GROUP_BITS'(UPDATE_GROUPS - 1);
            PHASE_SCALE: last_group = s0_group == GROUP_BITS'(SCALE_GROUPS - 1);
            PHASE_WRITE: last_group = s0_group == GROUP_BITS'(7);
            default: last_group = 1'b1;
        endcase
    end

    always_comb begin
        case (s0_phase)
            PHASE_PI: phase_after = PHASE_Q;
            PHASE_Q: phase_after = PHASE_GAMMA;
            PHASE_GAMMA: phase_after = PHASE_PREDICT;
            PHASE_PREDICT: phase_after = s0_update ? PHASE_GAIN : PHASE_IDLE;
            PHASE_GAIN: phase_after = PHASE_UPDATE;
            PHASE_UPDATE: phase_after = PHASE_SCALE;
            PHASE_SCALE: phase_after = PHASE_WRITE;
            default: phase_after = PHASE_IDLE;
        endcase
    end

    assign issue = ~s0_wait & (s0_phase != PHASE_IDLE) & (s0_phase != PHASE_GAMMA) & (s0_phase != PHASE_WRITE);
    assign gamma_issue = ~s0_wait & (s0_phase == PHASE_GAMMA);
    assign write_issue = ~s0_wait & (s0_phase == PHASE_WRITE);

    // Step through the phases
    // A bypassed channel only runs the prediction of the next one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_phase <= PHASE_IDLE;
            s0_wait <= 1'b1;
            s0_group <= '0;
            s0_row <= '0;
        end else if (d_valid) begin
            s0_phase <= s0_next_update ? PHASE_PI : PHASE_PREDICT;
            s0_wait <= 1'b1;
            s0_group <= '0;
            s0_row <= '0;
        end else if (s0_wait) begin
            s0_wait <= ~phase_ready;
        end else if (s0_phase != PHASE_IDLE) begin
            if (last_group) begin
                s0_phase <= phase_after;
                s0_wait <= 1'b1;
                s0_group <= '0;
                s0_row <= '0;
            end else if ((s0_phase == PHASE_PI) & (s0_group == GROUP_BITS'(ROW_GROUPS - 1))) begin
                s0_group <= '0;
                s0_row <= s0_row + 3'd1;
            end else begin
                s0_group <= s0_group + GROUP_BITS'(1);
            end
        end
    end

    // Issued group
    logic s0_issue_valid;
    logic s0_issue_accumulate;
    logic [6:0] s0_issue_tag;
    logic gclk_issue;

    clock_gate u_cg_issue (
        .clk(clk),
        .rst_n(rst_n),
        .enable(issue),
        .scan_en(scan_en),
        .gclk(gclk_issue)
    );

    // Tag: first and last group of a sum, sum kind, pi row
    always_ff @(posedge gclk_issue) begin
        s0_issue_tag[6] <= s0_group == '0;
        s0_issue_tag[5] <= s0_group == GROUP_BITS'(ROW_GROUPS - 1);
        s0_issue_tag[4:3] <= (s0_phase == PHASE_PI) ? SUM_PI : (s0_phase == PHASE_Q) ? SUM_Q : SUM_PREDICT;
        s0_issue_tag[2:0] <= s0_row;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_issue_valid <= 1'b0;
            s0_issue_accumulate <= 1'b0;
        end else begin
            s0_issue_valid <= issue;
            s0_issue_accumulate <= issue & ((s0_phase == PHASE_PI) | (s0_phase == PHASE_Q) | (s0_phase == PHASE_PREDICT));
        end
    end

    // Group flags behind the issue
    logic s1_issue_valid;
    logic s2_issue_valid;
    logic s3_issue_valid;
    logic s4_issue_valid;
    logic s1_issue_accumulate;
    logic s2_issue_accumulate;
    logic s3_issue_accumulate;
    logic s4_issue_accumulate;
    logic [6:0] s1_issue_tag;
    logic [6:0] s2_issue_tag;
    logic [6:0] s3_issue_tag;
    logic [6:0] s4_issue_tag;
    logic gclk_issue_s1;
    logic gclk_issue_s2;
    logic gclk_issue_s3;
    logic gclk_issue_s4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_issue_valid <= 1'b0;
            s2_issue_valid <= 1'b0;
            s3_issue_valid <= 1'b0;
            s4_issue_valid <= 1'b0;
            s1_issue_accumulate <= 1'b0;
            s2_issue_accumulate <= 1'b0;
            s3_issue_accumulate <= 1'b0;
            s4_issue_accumulate <= 1'b0;
        end else begin
            s1_issue_valid <= s0_issue_valid;
            s2_issue_valid <= s1_issue_valid;
            s3_issue_valid <= s2_issue_valid;
            s4_issue_valid <= s3_issue_valid;
            s1_issue_accumulate <= s0_issue_accumulate;
            s2_issue_accumulate <= s1_issue_accumulate;
            s3_issue_accumulate <= s2_issue_accumulate;
            s4_issue_accumulate <= s3_issue_accumulate;
        end
    end

    clock_gate u_cg_issue_s1 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(s0_issue_accumulate),
        .scan_en(scan_en),
        .gclk(gclk_issue_s1)
    );

    clock_gate u_cg_issue_s2 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(s1_issue_accumulate),
        .scan_en(scan_en),
        .gclk(gclk_issue_s2)
    );

    clock_gate u_cg_issue_s3 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(s2_issue_accumulate),
        .scan_en(scan_en),
        .gclk(gclk_issue_s3)
    );

    clock_gate u_cg_issue_s4 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(s3_issue_accumulate),
        .scan_en(scan_en),
        .gclk(gclk_issue_s4)
    );

    always_ff @(posedge gclk_issue_s1) begin
        s1_issue_tag <= s0_issue_tag;
    end

    always_ff @(posedge gclk_issue_s2) begin
        s2_issue_tag <= s1_issue_tag;
    end

    always_ff @(posedge gclk_issue_s3) begin
        s3_issue_tag <= s2_issue_tag;
    end

    always_ff @(posedge gclk_issue_s4) begin
        s4_issue_tag <= s3_issue_tag;
    end

    // Values read by the lanes
    logic [31:0] entry_value [32];
    logic [15:0] rho_value [32];
    logic [31:0] pi_value [8];
    logic [23:0] gain_value [8];
    logic [23:0] weight_value [8];
    logic [22:0] r_value [MUL_LANES];
    logic [5:0] s1_p_below;
    logic [7:0] below_flags;
    logic [20:0] c_full;
    logic [20:0] c_half;

    assign c_full = C_FULL[s0_m];
    assign c_half = C_HALF[s0_m];

    // Lane results
    logic [31:0] lane_result [MUL_LANES];
    logic [15:0] lane_rho [MUL_LANES];
    logic lane_entry_write [MUL_LANES];
    logic lane_gain_write [MUL_LANES];
    logic lane_weight_write [MUL_LANES];
    logic [4:0] lane_entry [MUL_LANES];
    logic [2:0] lane_index [MUL_LANES];
    logic signed [55:0] lane_product [MUL_LANES];
    logic lane_summed [MUL_LANES];

    for (genvar lane = 0; lane < MUL_LANES; lane++) begin : g_lane
        // Decode the lane's product
        logic decode_valid;
        kind_t decode_kind;
        logic [2:0] decode_i;
        logic [2:0] decode_j;
        logic [4:0] decode_entry;
        int number;

        always_comb begin
            number = int'(s0_group) * MUL_LANES + lane;
            decode_valid = 1'b0;
            decode_kind = KIND_PI;
            decode_i = '0;
            decode_j = '0;
            decode_entry = '0;
            case (s0_phase)
                PHASE_PI: begin
                    decode_valid = number < 6;
                    decode_i = s0_row;
                    decode_j = 3'(number);
                    decode_entry = entry_of(s0_row, 3'(number));
                end
                PHASE_Q: begin
                    decode_valid = number < 6;
                    decode_kind = KIND_Q;
                    decode_i = 3'(number);
                end
                PHASE_PREDICT: begin
                    decode_valid = number < 6;
                    decode_kind = KIND_PREDICT;
                    decode_i = 3'(number);
                end
                PHASE_GAIN: begin
                    decode_valid = number < 6;
                    decode_kind = KIND_GAIN;
                    decode_i = 3'(number);
                end
                PHASE_UPDATE: begin
                    decode_valid = number < UPDATE_OPS;
                    if (number < 21) begin
                        decode_kind = KIND_T;
                        decode_entry = 5'(number);
                        {decode_i, decode_j} = position_of(5'(number));
                    end else begin
                        decode_kind = KIND_WEIGHT;
                        decode_i = 3'(number - 21);
                    end
                end
                // Each entry takes the low half of t, then the high half, in one lane
                PHASE_SCALE: begin
                    number = int'(s0_group[GROUP_BITS-1:1]) * MUL_LANES + lane;
                    decode_valid = number < 21;
                    decode_kind = s0_group[0] ? KIND_SCALE : KIND_SCALE_LOW;
                    decode_entry = 5'(number);
                    {decode_i, decode_j} = position_of(5'(number));
                end
                default: begin
                    decode_valid = 1'b0;
                end
            endcase
        end

        logic s0_valid;
        logic s1_valid;
        kind_t s0_kind;
        logic [2:0] s0_i;
        logic [2:0] s0_j;
        logic [4:0] s0_entry;

        // Lane 0 has a product in every issued group, so it takes the issue's flags
        if (lane == 0) begin : g_issue_flags
            assign s0_valid = s0_issue_valid;
            assign s1_valid = s1_issue_valid;
        end else begin : g_own_flags
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    s0_valid <= 1'b0;
                    s1_valid <= 1'b0;
                end else begin
                    s0_valid <= issue & decode_valid;
                    s1_valid <= s0_valid;
                end
            end
        end

        always_ff @(posedge gclk_issue) begin
            s0_kind <= decode_kind;
            s0_i <= decode_i;
            s0_j <= decode_j;
            s0_entry <= decode_entry;
        end

        // Select the operands
        logic [31:0] entry_read;
        logic [15:0] rho_read;
        logic [31:0] pi_read;
        logic [23:0] x_read;
        logic [23:0] next_x_read;
        logic [23:0] next_weight_read;
        logic below_i;
        logic below_j;
        logic [20:0] scale_factor;
        logic [31:0] operand_a;
        logic [23:0] operand_b;
        logic negative;

        // Take entries only from the lane's P columns and its own entries, the only ones its products read
        always_comb begin
            entry_read = '0;
            for (int entry = 0; entry < 21; entry++) begin
                if (lane_reads(lane, entry) && (s0_entry == 5'(entry))) begin
                    entry_read = entry_value[entry];
                end
            end
        end

        // Take regressors and weights only at the lane's own indices, the only ones its sums read
        always_comb begin
            x_read = '0;
            next_x_read = '0;
            next_weight_read = '0;
            for (int index = lane; index < 6; index += MUL_LANES) begin
                if (((s0_kind == KIND_PI) ? s0_j : s0_i) == 3'(index)) begin
                    x_read = x_value[index];
                end
                if (s0_i == 3'(index)) begin
                    next_x_read = next_x[index];
                    next_weight_read = next_weight[index];
                end
            end
        end

        // Take remainders only from the lane's own entries, the only ones its subtraction and scaling see
        always_comb begin
            rho_read = '0;
            for (int entry = lane; entry < 21; entry += MUL_LANES) begin
                if (s0_entry == 5'(entry)) begin
                    rho_read = rho_value[entry];
                end
            end
        end
        assign pi_read = pi_value[(s0_kind == KIND_T) ? s0_j : s0_i];
        assign below_i = below_flags[s0_i];
        assign below_j = below_flags[s0_j];

        always_comb begin
            if (below_i & below_j) begin
                scale_factor = c_full;
            end else if (below_i | below_j) begin
                scale_factor = c_half;
            end else begin
                scale_factor = '0;
            end
        end

        always_comb begin
            case (s0_kind)
                KIND_PI: operand_a = entry_read;
                KIND_SCALE: operand_a = entry_read;
                KIND_SCALE_LOW: operand_a = {16'd0, rho_read};
                KIND_PREDICT: operand_a = 32'(signed'(next_weight_read));
                KIND_WEIGHT: operand_a = 32'(signed'(s2_e_word[23:0]));
                default: operand_a = pi_read;
            endcase
        end

        always_comb begin
            case (s0_kind)
                KIND_PI: operand_b = x_read;
                KIND_Q: operand_b = x_read;
                KIND_PREDICT: operand_b = next_x_read;
                KIND_GAIN: operand_b = {1'b0, r_value[lane]};
                KIND_SCALE: operand_b = {3'd0, scale_factor};
                KIND_SCALE_LOW: operand_b = {3'd0, scale_factor};
                default: operand_b = gain_value[s0_i];
            endcase
        end

        // Sign of the whole scaling product, for its rounding
        assign negative = entry_read[31] & (scale_factor != '0);

        logic signed [31:0] s1_a;
        logic signed [23:0] s1_b;
        logic [TAG_WIDTH-1:0] s1_tag;
        logic gclk_s1;

        clock_gate u_cg_s1 (
            .clk(clk),
            .rst_n(rst_n),
            .enable(s0_valid),
            .scan_en(scan_en),
            .gclk(gclk_s1)
        );

        // Tag: sign of a scaling product, entry, i, kind
        always_ff @(posedge gclk_s1) begin
            s1_a <= operand_a;
            s1_b <= operand_b;
            s1_tag <= {negative, s0_entry, s0_i, s0_kind};
        end

        // Multiply
        logic s3_valid;
        logic signed [55:0] s3_product;
        logic [TAG_WIDTH-1:0] s3_tag;
        kind_t product_kind;

        rls_lane #(
            .TAG_WIDTH(TAG_WIDTH)
        ) u_lane (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .s1_valid(s1_valid),
            .s1_a(s1_a),
            .s1_b(s1_b),
            .s1_tag(s1_tag),
            .s3_valid(s3_valid),
            .s3_product(s3_product),
            .s3_tag(s3_tag)
        );

        assign product_kind = kind_t'(s3_tag[2:0]);
        assign lane_product[lane] = s3_product;
        assign lane_summed[lane] = s3_valid & ((product_kind == KIND_PI) | (product_kind == KIND_Q) | (product_kind == KIND_PREDICT));

        // Round each product of the update
        logic elementwise;
        logic signed [55:0] round_bias;
        logic signed [55:0] biased;
        logic signed [53:0] rounded;
        logic [18:0] s4_low_carry;
        logic gclk_low;

        assign elementwise = s3_valid & ~lane_summed[lane] & (product_kind != KIND_SCALE_LOW);

        // The scaling product t C is t_high C 2^16 + t_low C, rounded at bit 24. The low half comes
        // one cycle before the high half of the same entry and leaves its share of the rounding,
        // bias and sign included, as a carry into bit 16, which the high half adds before its
        // shift by 8. With t_low below 2^16 and C at most 266,305 (m = 6), the carry stays below 2^19.
        clock_gate u_cg_low (
            .clk(clk),
            .rst_n(rst_n),
            .enable(s3_valid & (product_kind == KIND_SCALE_LOW)),
            .scan_en(scan_en),
            .gclk(gclk_low)
        );

        always_ff @(posedge gclk_low) begin
            s4_low_carry <= 19'((37'(s3_product[34:0]) + (37'd1 << (SHIFT_SCALE - 1)) - 37'(s3_tag[11])) >> RHO_BITS);
        end

        always_comb begin
            case (product_kind)
                KIND_GAIN: round_bias = (56'sd1 <<< (SHIFT_GAIN - 1)) - 56'(s3_product[55]);
                KIND_WEIGHT: round_bias = (56'sd1 <<< (SHIFT_WEIGHT - 1)) - 56'(s3_product[55]);
                KIND_T: round_bias = (56'sd1 <<< (SHIFT_T - 1)) - 56'(s3_product[55]);
                default: round_bias = 56'(s4_low_carry);
            endcase
        end

        // A 32 x 24-bit product is at most 2^54 in size, and the largest rounded one, t = pi g,
        // at most 2^52, so 54 bits hold it and its sum with a 49-bit addend.
        assign biased = s3_product + round_bias;

        always_comb begin
            case (product_kind)
                KIND_GAIN: rounded = 54'(biased >>> SHIFT_GAIN);
                KIND_WEIGHT: rounded = 54'(biased >>> SHIFT_WEIGHT);
                KIND_T: rounded = 54'(biased >>> SHIFT_T);
                default: rounded = 54'(biased >>> (SHIFT_SCALE - RHO_BITS));
            endcase
        end

        logic s4_valid;
        logic signed [53:0] s4_rounded;
        logic [TAG_WIDTH-1:0] s4_tag;
        logic gclk_s4;

        clock_gate u_cg_s4 (
            .clk(clk),
            .rst_n(rst_n),
            .enable(elementwise),
            .scan_en(scan_en),
            .gclk(gclk_s4)
        );

        always_ff @(posedge gclk_s4) begin
            s4_rounded <= rounded;
            s4_tag <= s3_tag;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                s4_valid <= 1'b0;
            end else begin
                s4_valid <= elementwise;
            end
        end

        // Add, saturate and hand back
        kind_t result_kind;
        logic [4:0] result_entry;
        logic [2:0] result_index;
        logic [31:0] own_entry;
        logic [15:0] own_rho;
        logic [23:0] own_weight;
        logic signed [48:0] result_addend;
        logic signed [53:0] result_sum;
        logic [47:0] result_exact;
        logic [31:0] result_high;

        assign result_kind = kind_t'(s4_tag[2:0]);
        assign result_entry = s4_tag[10:6];
        assign result_index = s4_tag[5:3];

        // Take the addend from the lane's own entry or weight, which nothing
        // else writes while its product is in the lane
        always_comb begin
            own_entry = '0;
            own_rho = '0;
            for (int entry = lane; entry < 21; entry += MUL_LANES) begin
                if (result_entry == 5'(entry)) begin
                    own_entry = entry_value[entry];
                    own_rho = rho_value[entry];
                end
            end
            own_weight = '0;
            for (int index = 0; index < 6; index++) begin
                if (((21 + index) % MUL_LANES == lane) && (result_index == 3'(index))) begin
                    own_weight = weight_value[index];
                end
            end
        end

        // Subtract from the exact value P 2^16 + rho, and scale t as the subtraction left it
        always_comb begin
            case (result_kind)
                KIND_WEIGHT: result_addend = 49'(signed'(own_weight));
                KIND_T: result_addend = {33'(signed'(own_entry)) - 33'(own_rho[15]), own_rho};
                KIND_SCALE: result_addend = {own_entry[31], own_entry, own_rho};
                default: result_addend = '0;
            endcase
        end
        assign result_sum = (result_kind == KIND_T) ? 54'(result_addend) - s4_rounded : 54'(result_addend) + s4_rounded;
        assign result_exact = saturate48(64'(result_sum));

        // Round the scaled value to its 32-bit entry, half up, so rho is its low 16 bits as a signed value
        always_comb begin
            if (result_exact[47:16] == 32'h7FFF_FFFF) begin
                result_high = 32'h7FFF_FFFF;
            end else begin
                result_high = result_exact[47:16] + 32'(result_exact[15]);
            end
        end

        always_comb begin
            case (result_kind)
                KIND_GAIN, KIND_WEIGHT: lane_result[lane] = 32'(signed'(saturate24(64'(result_sum))));
                KIND_T: lane_result[lane] = result_exact[47:16];
                default: lane_result[lane] = result_high;
            endcase
        end

        assign lane_rho[lane] = result_exact[15:0];

        assign lane_entry_write[lane] = s4_valid & ((result_kind == KIND_T) | (result_kind == KIND_SCALE));
        assign lane_gain_write[lane] = s4_valid & (result_kind == KIND_GAIN);
        assign lane_weight_write[lane] = s4_valid & (result_kind == KIND_WEIGHT);
        assign lane_entry[lane] = result_entry;
        assign lane_index[lane] = result_index;
    end

    // Sum the lanes
    // Each product is at most 2^54 in size, so the lane sum needs 56 + log2(MUL_LANES) bits and
    // the six products of a sum 58 bits.
    localparam int LANE_SUM_BITS = 56 + $clog2(MUL_LANES);
    logic signed [LANE_SUM_BITS-1:0] lane_sum;
    logic signed [LANE_SUM_BITS-1:0] s4_sum;

    always_comb begin
        lane_sum = '0;
        for (int lane = 0; lane < MUL_LANES; lane++) begin
            if (lane_summed[lane]) begin
                lane_sum = lane_sum + LANE_SUM_BITS'(lane_product[lane]);
            end
        end
    end

    always_ff @(posedge gclk_issue_s4) begin
        s4_sum <= lane_sum;
    end

    // Accumulate
    logic signed [57:0] s5_accumulator;
    logic s5_pending;
    logic [4:0] s5_tag;
    logic gclk_accumulator;

    clock_gate u_cg_accumulator (
        .clk(clk),
        .rst_n(rst_n),
        .enable(s4_issue_accumulate),
        .scan_en(scan_en),
        .gclk(gclk_accumulator)
    );

    always_ff @(posedge gclk_accumulator) begin
        s5_accumulator <= (s4_issue_tag[6] ? 58'sd0 : s5_accumulator) + 58'(s4_sum);
        s5_tag <= s4_issue_tag[4:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_pending <= 1'b0;
        end else begin
            s5_pending <= s4_issue_accumulate & s4_issue_tag[5];
        end
    end

    assign drained = ~(s0_issue_valid | s1_issue_valid | s2_issue_valid | s3_issue_valid | s4_issue_valid | s5_pending);

    // Round the sums
    logic pi_done;
    logic q_done;
    logic predict_done;

    assign pi_done = s5_pending & (s5_tag[4:3] == SUM_PI);
    assign q_done = s5_pending & (s5_tag[4:3] == SUM_Q);
    assign predict_done = s5_pending & (s5_tag[4:3] == SUM_PREDICT);

    for (genvar row = 0; row < 6; row++) begin : g_pi
        logic [31:0] s6_pi;
        logic gclk_pi;

        clock_gate u_cg_pi (
            .clk(clk),
            .rst_n(rst_n),
            .enable(pi_done & (s5_tag[2:0] == 3'(row))),
            .scan_en(scan_en),
            .gclk(gclk_pi)
        );

        always_ff @(posedge gclk_pi) begin
            s6_pi <= saturate32(round_shift(64'(s5_accumulator), SHIFT_PI));
        end

        assign pi_value[row] = s6_pi;
    end

    assign pi_value[6] = '0;
    assign pi_value[7] = '0;

    logic signed [34:0] s6_q_round;
    logic s6_q_negative;
    logic gclk_q;

    clock_gate u_cg_q (
        .clk(clk),
        .rst_n(rst_n),
        .enable(q_done),
        .scan_en(scan_en),
        .gclk(gclk_q)
    );

    // The sum stays below 6 x 2^54, so 35 bits hold it after the shift by 23
    always_ff @(posedge gclk_q) begin
        s6_q_round <= 35'(round_shift(64'(s5_accumulator), SHIFT_Q));
    end

    always_ff @(posedge gclk_q or negedge rst_n) begin
        if (!rst_n) begin
            s6_q_negative <= 1'b0;
        end else begin
            s6_q_negative <= s5_accumulator[57];
        end
    end

    logic gclk_yhat;

    clock_gate u_cg_yhat (
        .clk(clk),
        .rst_n(rst_n),
        .enable(predict_done),
        .scan_en(scan_en),
        .gclk(gclk_yhat)
    );

    // Force the prediction of a bypassed or restarted channel to 0
    always_ff @(posedge gclk_yhat or negedge rst_n) begin
        if (!rst_n) begin
            s6_next_yhat <= '0;
        end else if (~s0_next_update | s0_next_restart) begin
            s6_next_yhat <= '0;
        end else begin
            s6_next_yhat <= saturate24(round_shift(64'(s5_accumulator), SHIFT_PREDICT));
        end
    end

    // Gain denominator
    logic [30:0] s7_gamma;
    logic s7_start;
    logic gclk_gamma;

    clock_gate u_cg_gamma (
        .clk(clk),
        .rst_n(rst_n),
        .enable(gamma_issue),
        .scan_en(scan_en),
        .gclk(gclk_gamma)
    );

    always_ff @(posedge gclk_gamma) begin
        s7_gamma <= 31'(saturate32(64'(LAMBDA[s0_m]) + 64'(s6_q_round)));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s7_start <= 1'b0;
        end else begin
            s7_start <= gamma_issue;
        end
    end

    // Reciprocal
    logic divider_done;
    logic [22:0] divider_quotient;

    rls_divider u_divider (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .start(s7_start),
        .gamma(s7_gamma),
        .done(divider_done),
        .quotient(divider_quotient)
    );

    logic gclk_r;

    clock_gate u_cg_r (
        .clk(clk),
        .rst_n(rst_n),
        .enable(divider_done),
        .scan_en(scan_en),
        .gclk(gclk_r)
    );

    // One copy of r per lane
    for (genvar lane = 0; lane < MUL_LANES; lane++) begin : g_r
        (* keep *) logic [22:0] s8_r;

        always_ff @(posedge gclk_r) begin
            s8_r <= divider_quotient;
        end

        assign r_value[lane] = s8_r;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s8_r_ready <= 1'b0;
        end else if (d_valid) begin
            s8_r_ready <= 1'b0;
        end else if (divider_done) begin
            s8_r_ready <= 1'b1;
        end
    end

    // Lane n mod MUL_LANES computes product n of a phase, and the update
    // phase puts the 21 t products first. Entry e, gain i and weight i
    // therefore always come back from one fixed lane, so the write-back needs
    // no lane multiplexer.

    // Gains
    for (genvar index = 0; index < 6; index++) begin : g_gain
        localparam int OWNER = index % MUL_LANES;
        logic [23:0] s5_gain;
        logic gclk_gain;

        clock_gate u_cg_gain (
            .clk(clk),
            .rst_n(rst_n),
            .enable(lane_gain_write[OWNER] & (lane_index[OWNER] == 3'(index))),
            .scan_en(scan_en),
            .gclk(gclk_gain)
        );

        always_ff @(posedge gclk_gain) begin
            s5_gain <= lane_result[OWNER][23:0];
        end

        assign gain_value[index] = s5_gain;
    end

    assign gain_value[6] = '0;
    assign gain_value[7] = '0;

    // Weights of the slot's channel
    for (genvar index = 0; index < 6; index++) begin : g_weight
        localparam int OWNER = (21 + index) % MUL_LANES;
        logic [23:0] s5_weight;
        logic lane_load;
        logic gclk_weight;

        assign lane_load = lane_weight_write[OWNER] & (lane_index[OWNER] == 3'(index));

        clock_gate u_cg_weight (
            .clk(clk),
            .rst_n(rst_n),
            .enable(d_valid | lane_load),
            .scan_en(scan_en),
            .gclk(gclk_weight)
        );

        always_ff @(posedge gclk_weight) begin
            s5_weight <= d_valid ? next_weight[index] : lane_result[OWNER][23:0];
        end

        assign weight_value[index] = s5_weight;
    end

    assign weight_value[6] = '0;
    assign weight_value[7] = '0;

    // P port
    logic s0_p_enable;
    logic s0_p_write;
    logic [9:0] s0_p_addr;
    logic [63:0] s0_p0_wdata;
    logic [63:0] s0_p1_wdata;
    logic p_reading;
    logic gclk_p_port;

    assign p_reading = s0_p_enable & ~s0_p_write;

    clock_gate u_cg_p_port (
        .clk(clk),
        .rst_n(rst_n),
        .enable(d_valid | write_issue | s0_p_enable),
        .scan_en(scan_en),
        .gclk(gclk_p_port)
    );

    // Read words 0 to 7 from the slot start, then write them back
    always_ff @(posedge gclk_p_port or negedge rst_n) begin
        if (!rst_n) begin
            s0_p_enable <= 1'b0;
            s0_p_write <= 1'b0;
            s0_p_addr <= '0;
        end else if (d_valid) begin
            s0_p_enable <= 1'b1;
            s0_p_write <= 1'b0;
            s0_p_addr <= {d_chan, 3'd0};
        end else if (write_issue) begin
            s0_p_enable <= 1'b1;
            s0_p_write <= 1'b1;
            s0_p_addr <= {s0_chan_p, s0_group[2:0]};
        end else if (p_reading & (s0_p_addr[2:0] != 3'd7)) begin
            s0_p_addr <= s0_p_addr + 10'd1;
        end else begin
            s0_p_enable <= 1'b0;
            s0_p_write <= 1'b0;
        end
    end

    assign p_enable = s0_p_enable;
    assign p_write = s0_p_write;
    assign p_addr = s0_p_addr;
    assign p0_wdata = s0_p0_wdata;
    assign p1_wdata = s0_p1_wdata;

    // Capture the read words
    logic s0_p_read_pending;
    logic [2:0] s0_p_read_word;
    logic s0_p_capture_valid;
    logic [2:0] s0_p_capture_word;
    logic [127:0] s0_p_capture;
    logic gclk_p_capture;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_p_read_pending <= 1'b0;
            s0_p_read_word <= '0;
            s0_p_capture_valid <= 1'b0;
            s0_p_capture_word <= '0;
        end else begin
            s0_p_read_pending <= p_reading;
            s0_p_read_word <= s0_p_addr[2:0];
            s0_p_capture_valid <= s0_p_read_pending;
            s0_p_capture_word <= s0_p_read_word;
        end
    end

    clock_gate u_cg_p_capture (
        .clk(clk),
        .rst_n(rst_n),
        .enable(s0_p_read_pending),
        .scan_en(scan_en),
        .gclk(gclk_p_capture)
    );

    always_ff @(posedge gclk_p_capture) begin
        s0_p_capture <= {p1_rdata, p0_rdata};
    end

    // P entries
    for (genvar entry = 0; entry < 21; entry++) begin : g_entry
        localparam int WORD = entry / 4;
        localparam int POSITION = entry % 4;
        localparam int OWNER = entry % MUL_LANES;
        localparam logic [31:0] RESTART_VALUE = is_diagonal(entry) ? P_DELTA : 32'd0;
        logic capture_load;
        logic lane_load;
        logic [31:0] s5_entry;
        logic gclk_entry;

        assign capture_load = s0_p_capture_valid & (s0_p_capture_word == 3'(WORD));
        assign lane_load = lane_entry_write[OWNER] & (lane_entry[OWNER] == 5'(entry));

        clock_gate u_cg_entry (
            .clk(clk),
            .rst_n(rst_n),
            .enable(capture_load | lane_load),
            .scan_en(scan_en),
            .gclk(gclk_entry)
        );

        // Start a restarted channel from delta I whatever the memory holds
        always_ff @(posedge gclk_entry) begin
            if (capture_load) begin
                s5_entry <= s0_restart ? RESTART_VALUE : s0_p_capture[32 * POSITION +: 32];
            end else begin
                s5_entry <= lane_result[OWNER];
            end
        end

        assign entry_value[entry] = s5_entry;
    end

    // Entries 21 to 31 only fill out the index range
    for (genvar entry = 21; entry < 32; entry++) begin : g_entry_fill
        assign entry_value[entry] = '0;
        assign rho_value[entry] = '0;
    end

    // Remainders of the entries, in 16-bit fields of words 5 to 7
    for (genvar entry = 0; entry < 21; entry++) begin : g_rho
        localparam int WORD = (entry < 16) ? 6 + entry / 8 : 5;
        localparam int FIELD = (entry < 16) ? entry % 8 : entry - 14;
        localparam int OWNER = entry % MUL_LANES;
        logic capture_load;
        logic lane_load;
        logic [15:0] s5_rho;
        logic gclk_rho;

        assign capture_load = s0_p_capture_valid & (s0_p_capture_word == 3'(WORD));
        assign lane_load = lane_entry_write[OWNER] & (lane_entry[OWNER] == 5'(entry));

        clock_gate u_cg_rho (
            .clk(clk),
            .rst_n(rst_n),
            .enable(capture_load | lane_load),
            .scan_en(scan_en),
            .gclk(gclk_rho)
        );

        always_ff @(posedge gclk_rho) begin
            if (capture_load) begin
                s5_rho <= s0_restart ? 16'd0 : s0_p_capture[16 * FIELD +: 16];
            end else begin
                s5_rho <= lane_rho[OWNER];
            end
        end

        assign rho_value[entry] = s5_rho;
    end

    // Check the diagonal as read
    logic s1_p_check_fail;
    logic [5:0] diagonal_below;
    logic [5:0] diagonal_bad;
    logic gclk_p_check;

    always_comb begin
        for (int row = 0; row < 6; row++) begin
            diagonal_below[row] = signed'(entry_value[row_base(3'(row))]) < P_MAX;
            diagonal_bad[row] = signed'(entry_value[row_base(3'(row))]) <= 32'sd0;
        end
    end

    clock_gate u_cg_p_check (
        .clk(clk),
        .rst_n(rst_n),
        .enable(at_p_check),
        .scan_en(scan_en),
        .gclk(gclk_p_check)
    );

    always_ff @(posedge gclk_p_check or negedge rst_n) begin
        if (!rst_n) begin
            s1_p_below <= '0;
            s1_p_check_fail <= 1'b0;
        end else begin
            s1_p_below <= diagonal_below;
            s1_p_check_fail <= |diagonal_bad;
        end
    end

    assign below_flags = {2'b00, s1_p_below};

    // Words to write back
    logic p_reset;
    logic [127:0] write_word;

    assign p_reset = s1_p_check_fail | s6_q_negative;

    // A P reset writes delta I with every remainder 0
    always_comb begin
        write_word = '0;
        for (int position = 0; position < 4; position++) begin
            if (4 * int'(s0_group[2:0]) + position < 21) begin
                if (p_reset) begin
                    write_word[32 * position +: 32] = is_diagonal(4 * int'(s0_group[2:0]) + position) ? P_DELTA : 32'd0;
                end else begin
                    write_word[32 * position +: 32] = entry_value[4 * int'(s0_group[2:0]) + position];
                end
            end
        end
        for (int field = 0; field < 8; field++) begin
            if (~p_reset & (s0_group[2:0] == 3'd5) & (field >= 2) & (field <= 6)) begin
                write_word[16 * field +: 16] = rho_value[14 + field];
            end
            if (~p_reset & (s0_group[2:1] == 2'b11)) begin
                write_word[16 * field +: 16] = rho_value[8 * int'(s0_group[0]) + field];
            end
        end
    end

    logic gclk_p_wdata;

    clock_gate u_cg_p_wdata (
        .clk(clk),
        .rst_n(rst_n),
        .enable(write_issue),
        .scan_en(scan_en),
        .gclk(gclk_p_wdata)
    );

    always_ff @(posedge gclk_p_wdata) begin
        s0_p0_wdata <= write_word[63:0];
        s0_p1_wdata <= write_word[127:64];
    end

    // WZ port schedule for the coming cycle
    logic next_weight_read;
    logic next_impedance_read;
    logic next_tap_write;
    logic next_weight_write;
    logic update_write;
    logic [1:0] next_word;

    assign next_weight_read = slot_next_valid & (slot_next_cycle >= U_WEIGHT_READ) & (slot_next_cycle <= U_WEIGHT_READ + 8'd2);
    assign next_impedance_read = slot_next_valid & (slot_next_cycle == U_IMPEDANCE_READ);
    assign next_tap_write = slot_next_valid & (slot_next_cycle == U_TAP_WRITE);
    assign next_weight_write = slot_next_valid & (slot_next_cycle >= U_WEIGHT_WRITE) & (slot_next_cycle <= U_WEIGHT_WRITE + 8'd2);
    assign update_write = s0_update & ~p_reset;

    always_comb begin
        if (next_weight_read) begin
            next_word = 2'(slot_next_cycle - U_WEIGHT_READ);
        end else if (next_weight_write) begin
            next_word = 2'(slot_next_cycle - U_WEIGHT_WRITE);
        end else begin
            next_word = 2'd3;
        end
    end

    logic s0_wz_held;
    logic s0_wz_enable;
    logic s0_wz_write;
    logic s0_wz_taps;
    logic [8:0] s0_wz_addr;
    logic s0_wz_read_pending;
    logic s0_p_reset_event;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_wz_held <= 1'b0;
            s0_wz_enable <= 1'b0;
            s0_wz_write <= 1'b0;
            s0_wz_taps <= 1'b0;
            s0_wz_addr <= '0;
            s0_wz_read_pending <= 1'b0;
            s0_p_reset_event <= 1'b0;
        end else begin
            s0_wz_held <= next_weight_read | next_impedance_read | next_tap_write | next_weight_write;
            s0_wz_enable <= next_weight_read | next_impedance_read | next_tap_write | (next_weight_write & update_write);
            s0_wz_write <= next_tap_write | next_weight_write;
            s0_wz_taps <= next_tap_write;
            s0_wz_addr <= {next_weight_write ? s0_chan_wz : s0_next_chan_wz, next_word};
            s0_wz_read_pending <= s0_wz_held & s0_wz_enable & ~s0_wz_write;
            s0_p_reset_event <= slot_next_valid & (slot_next_cycle == U_P_RESET_EVENT) & s0_update & p_reset;
        end
    end

    assign ev_p_reset = s0_p_reset_event;

    // Weight words for the write-back
    logic [47:0] s0_wz_weight_data;
    logic gclk_wz_weight;

    clock_gate u_cg_wz_weight (
        .clk(clk),
        .rst_n(rst_n),
        .enable(next_weight_write),
        .scan_en(scan_en),
        .gclk(gclk_wz_weight)
    );

    always_ff @(posedge gclk_wz_weight) begin
        s0_wz_weight_data <= {weight_value[2 * next_word + 1], weight_value[2 * next_word]};
    end

    // Capture the read words
    logic gclk_wz_capture;

    clock_gate u_cg_wz_capture (
        .clk(clk),
        .rst_n(rst_n),
        .enable(s0_wz_read_pending),
        .scan_en(scan_en),
        .gclk(gclk_wz_capture)
    );

    always_ff @(posedge gclk_wz_capture) begin
        s0_wz_capture <= wz_rdata[47:0];
    end

    // Share the WZ port with the impedance writer
    localparam logic [63:0] TAP_MASK = 64'h0000_FFFF_FFFF_0000;
    localparam logic [63:0] WEIGHT_MASK = 64'hFFFF_FFFF_FFFF_FFFF;
    localparam logic [63:0] NEWEST_MASK = 64'h0000_0000_0000_FFFF;
    logic [63:0] own_wdata;

    assign own_wdata = s0_wz_taps ? {16'd0, s0_wz_capture[31:16], s0_wz_capture[15:0], 16'd0} : {16'd0, s0_wz_weight_data};
    assign imp_grant = init_done & ~s0_wz_held;
    assign wz_enable = s0_wz_held ? s0_wz_enable : imp_request & imp_grant;
    assign wz_write = s0_wz_held ? s0_wz_write : 1'b1;
    assign wz_addr = s0_wz_held ? s0_wz_addr : imp_addr;
    assign wz_wdata = s0_wz_held ? own_wdata : {48'd0, imp_wdata};
    assign wz_wmask = s0_wz_held ? (s0_wz_taps ? TAP_MASK : WEIGHT_MASK) : NEWEST_MASK;

endmodule
