// CIC bit banks

module cic_bit_banks (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         pass_active,
    input  logic [7:0]   pass_cycle,
    input  logic [2:0]   pass_bank,
    input  logic [127:0] pass_vector,
    input  logic [6:0]   read_chan,
    output logic [7:0]   read_bits,
    output logic [7:0]   read_valid
);

    // Write the pass's vector in its first cycle
    logic         write_pass;
    logic [7:0]   write_bank;
    logic [7:0][127:0] bank;
    logic [7:0]   bank_valid;

    assign write_pass = pass_active & (pass_cycle == 8'd0);

    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic gclk_bank;

        assign write_bank[b] = write_pass & (pass_bank == 3'(b));

        clock_gate u_cg_bank (
            .clk     (clk),
            .rst_n   (rst_n),
            .enable  (write_bank[b]),
            .scan_en (scan_en),
            .gclk    (gclk_bank)
        );

        always_ff @(posedge gclk_bank) begin
            bank[b] <= pass_vector;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_valid <= 8'd0;
        end else begin
            bank_valid <= bank_valid | write_bank;
        end
    end

    // Read one channel's bit of every bank
    //
    // The pass's own bank is written at the end of pass cycle 0, so its bit
    // comes from the pass vector, which the bank copies.
    logic [7:0] bank_bit;
    logic [7:0] bank_live;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            if (pass_bank == 3'(b)) begin
                bank_bit[b]  = pass_vector[read_chan];
                bank_live[b] = 1'b1;
            end else begin
                bank_bit[b]  = bank[b][read_chan];
                bank_live[b] = bank_valid[b];
            end
        end
    end

    // Order the bits oldest first: index k holds pass f - 7 + k
    logic [2:0] oldest_bank;

    assign oldest_bank = pass_bank + 3'd1;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            read_bits[k]  = bank_bit[3'(oldest_bank + 3'(k))];
            read_valid[k] = bank_live[3'(oldest_bank + 3'(k))];
        end
    end

endmodule
