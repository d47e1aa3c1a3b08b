// CIC block sums

module cic_block_sums (
    input  logic              [7:0] bits,
    input  logic              [7:0] valid,
    output logic signed       [4:0] sum1,
    output logic signed       [6:0] sum2,
    output logic signed       [7:0] sum3
);

    // Weights of the step k passes before the newest, k = 7 - index
    localparam int WEIGHT2 [8] = '{8, 7, 6, 5, 4, 3, 2, 1};
    localparam int WEIGHT3 [8] = '{36, 28, 21, 15, 10, 6, 3, 1};

    always_comb begin
        sum1 = '0;
        sum2 = '0;
        sum3 = '0;
        for (int k = 0; k < 8; k++) begin
            if (valid[k]) begin
                if (bits[k]) begin
                    sum1 = sum1 + 5'sd1;
                    sum2 = sum2 + 7'(WEIGHT2[k]);
                    sum3 = sum3 + 8'(WEIGHT3[k]);
                end else begin
                    sum1 = sum1 - 5'sd1;
                    sum2 = sum2 - 7'(WEIGHT2[k]);
                    sum3 = sum3 - 8'(WEIGHT3[k]);
                end
            end
        end
    end

endmodule
