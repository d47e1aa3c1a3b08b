// Time-shared CIC decimator

module cic_decimator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         pass_active,
    input  logic [7:0]   pass_cycle,
    input  logic [10:0]  pass_f,
    input  logic [127:0] pass_vector,
    output logic         cic_read,
    output logic [7:0]   cic_raddr,
    input  logic [31:0]  cic_rdata0,
    input  logic [31:0]  cic_rdata1,
    output logic         cic_write,
    output logic [7:0]   cic_waddr,
    output logic [31:0]  cic_wdata0,
    output logic [31:0]  cic_wdata1,
    output logic         y0_valid,
    output logic [6:0]   y0_chan,
    output logic [13:0]  y0
);

    // Sweep order
    //
    // A channel is updated in every eighth pass, when its offset is a
    // multiple of 8. The comb channels (offset 16j) go first. The integrator
    // word of offset 16j is requested in pass cycle 2j + 1 and its delay word
    // in 2j + 2, and y0 is valid in cycle 2j + 5. Offsets 16j + 8 follow in
    // cycles 17..24, and the last write is presented in cycle 27.
    localparam logic [7:0] COMB_END  = 8'd16;
    localparam logic [7:0] SWEEP_END = 8'd24;

    logic       comb_phase;
    logic       sweep_phase;
    logic [6:0] offset;
    logic       next_read;
    logic       next_delay_word;
    logic [6:0] next_chan;

    assign comb_phase  = pass_active & (pass_cycle < COMB_END);
    assign sweep_phase = pass_active & (pass_cycle >= COMB_END) & (pass_cycle < SWEEP_END);

    always_comb begin
        if (comb_phase) begin
            offset          = {pass_cycle[3:1], 4'd0};
            next_delay_word = pass_cycle[0];
        end else begin
            offset          = {pass_cycle[2:0], 4'd8};
            next_delay_word = 1'b0;
        end
    end

    assign next_read = comb_phase | sweep_phase;
    assign next_chan = pass_f[6:0] + offset;

    // Stop the unit's clock outside the sweep
    //
    // The sweep and its pipeline end with the last write in pass cycle 27,
    // so every register is idle from cycle 28 until the next pass starts.
    localparam logic [7:0] CLOCK_END = 8'd32;

    logic unit_enable;
    logic gclk_unit;

    assign unit_enable = pass_active & (pass_cycle < CLOCK_END);

    clock_gate u_cg_unit (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (unit_enable),
        .scan_en (scan_en),
        .gclk    (gclk_unit)
    );

    // Bits of the last eight passes
    logic [7:0] bank_bits;
    logic [7:0] bank_valid;

    cic_bit_banks u_banks (
        .clk         (gclk_unit),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .pass_active (pass_active),
        .pass_cycle  (pass_cycle),
        .pass_bank   (pass_f[2:0]),
        .pass_vector (pass_vector),
        .read_chan   (next_chan),
        .read_bits   (bank_bits),
        .read_valid  (bank_valid)
    );

    // Read request
    logic       gclk_request;
    logic [7:0] request_bits;
    logic [6:0] request_valid;

    always_ff @(posedge gclk_unit or negedge rst_n) begin
        if (!rst_n) begin
            cic_read <= 1'b0;
        end else begin
            cic_read <= next_read;
        end
    end

    clock_gate u_cg_request (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (next_read),
        .scan_en (scan_en),
        .gclk    (gclk_request)
    );

    always_ff @(posedge gclk_request or negedge rst_n) begin
        if (!rst_n) begin
            cic_raddr <= 8'd0;
        end else begin
            cic_raddr <= {next_delay_word, next_chan};
        end
    end

    // Keep the flags of the seven older passes, as the newest pass is always live
    always_ff @(posedge gclk_request) begin
        request_bits  <= bank_bits;
        request_valid <= bank_valid[6:0];
    end

    // Read data
    logic              data_valid;
    logic              gclk_data;
    logic [7:0]        data_addr;
    logic signed [4:0] data_sum1;
    logic signed [6:0] data_sum2;
    logic signed [7:0] data_sum3;
    logic signed [4:0] block_sum1;
    logic signed [6:0] block_sum2;
    logic signed [7:0] block_sum3;

    always_ff @(posedge gclk_unit or negedge rst_n) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= cic_read;
        end
    end

    cic_block_sums u_sums (
        .bits  (request_bits),
        .valid ({1'b1, request_valid}),
        .sum1  (block_sum1),
        .sum2  (block_sum2),
        .sum3  (block_sum3)
    );

    clock_gate u_cg_data (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (cic_read),
        .scan_en (scan_en),
        .gclk    (gclk_data)
    );

    always_ff @(posedge gclk_data) begin
        data_addr <= cic_raddr;
        data_sum1 <= block_sum1;
        data_sum2 <= block_sum2;
        data_sum3 <= block_sum3;
    end

    // Capture
    logic              gclk_capture;
    logic              capture_valid;
    logic [7:0]        capture_addr;
    logic signed [4:0] capture_sum1;
    logic signed [6:0] capture_sum2;
    logic signed [7:0] capture_sum3;
    logic [41:0]       capture_word;

    always_ff @(posedge gclk_unit or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= data_valid;
        end
    end

    clock_gate u_cg_capture (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (data_valid),
        .scan_en (scan_en),
        .gclk    (gclk_capture)
    );

    always_ff @(posedge gclk_capture) begin
        capture_addr <= data_addr;
        capture_sum1 <= data_sum1;
        capture_sum2 <= data_sum2;
        capture_sum3 <= data_sum3;
        capture_word <= {cic_rdata1[9:0], cic_rdata0};
    end

    // Integrators, eight passes at once
    logic [13:0] state1;
    logic [13:0] state2;
    logic [13:0] state3;
    logic [41:0] integrators;

    assign state1 = capture_word[13:0];
    assign state2 = capture_word[27:14];
    assign state3 = capture_word[41:28];

    cic_block_update u_update (
        .state      (capture_word),
        .sum1       (capture_sum1),
        .sum2       (capture_sum2),
        .sum3       (capture_sum3),
        .next_state (integrators)
    );

    // Combs
    //
    // A delay word is captured one cycle after the integrator word of the
    // same channel, so the new I3 is still in the write data register.
    logic [41:0] write_word;
    logic [13:0] newest_integrator3;
    logic [13:0] comb1;
    logic [13:0] comb2;
    logic [13:0] comb_out;
    logic        capture_delay_word;
    logic [41:0] next_word;

    assign newest_integrator3 = write_word[41:28];
    assign comb1              = newest_integrator3 - state1;
    assign comb2              = comb1 - state2;
    assign comb_out           = comb2 - state3;
    assign capture_delay_word = capture_addr[7];

    always_comb begin
        if (capture_delay_word) begin
            next_word = {comb2, comb1, newest_integrator3};
        end else begin
            next_word = integrators;
        end
    end

    // Write back
    logic gclk_write;

    always_ff @(posedge gclk_unit or negedge rst_n) begin
        if (!rst_n) begin
            cic_write <= 1'b0;
        end else begin
            cic_write <= capture_valid;
        end
    end

    clock_gate u_cg_write (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (capture_valid),
        .scan_en (scan_en),
        .gclk    (gclk_write)
    );

    always_ff @(posedge gclk_write or negedge rst_n) begin
        if (!rst_n) begin
            cic_waddr <= 8'd0;
        end else begin
            cic_waddr <= capture_addr;
        end
    end

    always_ff @(posedge gclk_write) begin
        write_word <= next_word;
    end

    assign cic_wdata0 = write_word[31:0];
    assign cic_wdata1 = {22'd0, write_word[41:32]};

    // Comb output
    logic load_y0;
    logic gclk_y0;

    assign load_y0 = capture_valid & capture_delay_word;

    always_ff @(posedge gclk_unit or negedge rst_n) begin
        if (!rst_n) begin
            y0_valid <= 1'b0;
        end else begin
            y0_valid <= load_y0;
        end
    end

    clock_gate u_cg_y0 (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (load_y0),
        .scan_en (scan_en),
        .gclk    (gclk_y0)
    );

    always_ff @(posedge gclk_y0 or negedge rst_n) begin
        if (!rst_n) begin
            y0_chan <= 7'd0;
        end else begin
            y0_chan <= capture_addr[6:0];
        end
    end

    always_ff @(posedge gclk_y0) begin
        y0 <= comb_out;
    end

endmodule
