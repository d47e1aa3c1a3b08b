// Front-end beat capture

module fe_capture (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         init_done,
    input  logic [31:0]  fe_bits,
    input  logic         fe_bits_valid,
    input  logic [1:0]   fe_bits_beat,
    output logic         pass_active,
    output logic [7:0]   pass_cycle,
    output logic [10:0]  pass_f,
    output logic [127:0] pass_vector,
    output logic         ev_beat_err,
    output logic         ev_early_vec,
    output logic         ev_vec_drop
);

    localparam logic [7:0] LAST_PASS_CYCLE = 8'd199;

    // Pin registers
    logic        pin_valid;
    logic [1:0]  pin_beat;
    logic [31:0] pin_bits;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= fe_bits_valid;
        end
    end

    always_ff @(posedge clk) begin
        pin_beat <= fe_bits_beat;
        pin_bits <= fe_bits;
    end

    // Beat order
    logic [1:0] expected_beat;
    logic       beat_sampled;
    logic       beat_in_order;
    logic       beat_error;
    logic       vector_complete;

    assign beat_sampled    = pin_valid & init_done;
    assign beat_in_order   = pin_beat == expected_beat;
    assign beat_error      = beat_sampled & ~beat_in_order;
    assign vector_complete = beat_sampled & beat_in_order & (pin_beat == 2'd3);

    // Restart the count on an unexpected beat 0, because it opens a new vector
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_beat <= 2'd0;
        end else if (beat_sampled) begin
            if (beat_in_order) begin
                expected_beat <= pin_beat + 2'd1;
            end else if (pin_beat == 2'd0) begin
                expected_beat <= 2'd1;
            end else begin
                expected_beat <= 2'd0;
            end
        end
    end

    // Assembly buffer
    logic        store_beat0;
    logic        store_beat1;
    logic        store_beat2;
    logic        gclk_beat0;
    logic        gclk_beat1;
    logic        gclk_beat2;
    logic [31:0] beat0_bits;
    logic [31:0] beat1_bits;
    logic [31:0] beat2_bits;

    assign store_beat0 = beat_sampled & (pin_beat == 2'd0);
    assign store_beat1 = beat_sampled & beat_in_order & (pin_beat == 2'd1);
    assign store_beat2 = beat_sampled & beat_in_order & (pin_beat == 2'd2);

    clock_gate u_cg_beat0 (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (store_beat0),
        .scan_en (scan_en),
        .gclk    (gclk_beat0)
    );

    clock_gate u_cg_beat1 (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (store_beat1),
        .scan_en (scan_en),
        .gclk    (gclk_beat1)
    );

    clock_gate u_cg_beat2 (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (store_beat2),
        .scan_en (scan_en),
        .gclk    (gclk_beat2)
    );

    always_ff @(posedge gclk_beat0) begin
        beat0_bits <= pin_bits;
    end

    always_ff @(posedge gclk_beat1) begin
        beat1_bits <= pin_bits;
    end

    always_ff @(posedge gclk_beat2) begin
        beat2_bits <= pin_bits;
    end

    logic [127:0] assembled_vector;

    assign assembled_vector = {pin_bits, beat2_bits, beat1_bits, beat0_bits};

    // Pass start
    logic pass_ending;
    logic pass_free;
    logic waiting_full;
    logic start_waiting;
    logic start_new;
    logic pass_start;
    logic store_waiting;
    logic drop_vector;

    assign pass_ending   = pass_active & (pass_cycle == LAST_PASS_CYCLE);
    assign pass_free     = ~pass_active | pass_ending;
    assign start_waiting = waiting_full & pass_ending;
    assign start_new     = vector_complete & ~waiting_full & pass_free;
    assign pass_start    = start_waiting | start_new;
    assign store_waiting = vector_complete & ~waiting_full & ~pass_free;

    // A vector that completes while another waits is dropped, even in the
    // cycle in which the waiting one is about to start.
    assign drop_vector = vector_complete & waiting_full;

    // Waiting vector
    logic         gclk_waiting;
    logic [127:0] waiting_vector;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_full <= 1'b0;
        end else if (store_waiting) begin
            waiting_full <= 1'b1;
        end else if (start_waiting) begin
            waiting_full <= 1'b0;
        end
    end

    clock_gate u_cg_waiting (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (store_waiting),
        .scan_en (scan_en),
        .gclk    (gclk_waiting)
    );

    always_ff @(posedge gclk_waiting) begin
        waiting_vector <= assembled_vector;
    end

    // Pass vector and number
    logic gclk_pass;
    logic first_pass_done;

    clock_gate u_cg_pass (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (pass_start),
        .scan_en (scan_en),
        .gclk    (gclk_pass)
    );

    always_ff @(posedge gclk_pass) begin
        if (start_waiting) begin
            pass_vector <= waiting_vector;
        end else begin
            pass_vector <= assembled_vector;
        end
    end

    always_ff @(posedge gclk_pass or negedge rst_n) begin
        if (!rst_n) begin
            first_pass_done <= 1'b0;
            pass_f          <= 11'd0;
        end else begin
            first_pass_done <= 1'b1;
            if (first_pass_done) begin
                pass_f <= pass_f + 11'd1;
            end
        end
    end

    // Pass counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active <= 1'b0;
            pass_cycle  <= 8'd0;
        end else if (pass_start) begin
            pass_active <= 1'b1;
            pass_cycle  <= 8'd0;
        end else if (pass_active) begin
            pass_active <= ~pass_ending;
            pass_cycle  <= pass_cycle + 8'd1;
        end
    end

    // Event pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_beat_err  <= 1'b0;
            ev_early_vec <= 1'b0;
            ev_vec_drop  <= 1'b0;
        end else begin
            ev_beat_err  <= beat_error;
            ev_early_vec <= store_waiting;
            ev_vec_drop  <= drop_vector;
        end
    end

endmodule
