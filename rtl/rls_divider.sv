// Gain reciprocal divider

module rls_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [30:0] gamma,
    output logic        done,
    output logic [22:0] quotient
);

    // The quotient floor((2^39 + gamma) / (2 gamma)) has 23 bits for every
    // gamma of at least 2^16 - 2^12, so the partial remainder starts from
    // bits 39:23 of the dividend and stays below the divisor.
    localparam logic [31:0] DIVIDEND_TOP = 32'h0001_0000;
    localparam logic [4:0] LAST_BIT = 5'd22;

    logic s8_busy;
    logic s8_done;
    logic [4:0] s8_count;
    logic [31:0] s8_remainder;
    // The divisor 2 gamma is even, so its bit 0 is not stored
    logic [31:1] s8_divisor;
    logic [22:0] s8_dividend;
    logic [22:0] s8_quotient;

    // Trial subtraction
    // The partial remainder is below twice the divisor, so 33 bits hold the
    // signed difference.
    logic [32:0] partial;
    logic [32:0] trial;
    logic quotient_bit;

    assign partial = {s8_remainder, s8_dividend[22]};
    assign trial = partial - {1'b0, s8_divisor, 1'b0};
    assign quotient_bit = ~trial[32];

    // Load or step the datapath
    logic gclk_divide;

    clock_gate u_cg_divide (
        .clk(clk),
        .rst_n(rst_n),
        .enable(start | s8_busy),
        .scan_en(scan_en),
        .gclk(gclk_divide)
    );

    always_ff @(posedge gclk_divide) begin
        if (start) begin
            s8_remainder <= DIVIDEND_TOP | {24'd0, gamma[30:23]};
            s8_divisor <= gamma;
            s8_dividend <= gamma[22:0];
        end else begin
            s8_remainder <= quotient_bit ? trial[31:0] : partial[31:0];
            s8_dividend <= {s8_dividend[21:0], 1'b0};
            s8_quotient <= {s8_quotient[21:0], quotient_bit};
        end
    end

    // Count the quotient bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s8_busy <= 1'b0;
            s8_count <= '0;
            s8_done <= 1'b0;
        end else begin
            s8_done <= s8_busy & (s8_count == LAST_BIT);
            if (start) begin
                s8_busy <= 1'b1;
                s8_count <= '0;
            end else if (s8_busy) begin
                s8_busy <= s8_count != LAST_BIT;
                s8_count <= s8_count + 5'd1;
            end
        end
    end

    assign done = s8_done;
    assign quotient = s8_quotient;

endmodule
