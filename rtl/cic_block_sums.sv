// CIC block sums

module cic_block_sums (
    input  logic              [7:0] bits,
    input  logic              [7:0] valid,
    output logic signed       [4:0] sum1,
    output logic signed       [6:0] sum2,
    output logic signed       [7:0] sum3
);

    // Weights of the pass at index k, the oldest at 0
    function automatic logic [6:0] weight2(input int k);
        return 7'(8 - k);
    endfunction

    function automatic logic [7:0] weight3(input int k);
        return 8'((8 - k) * (9 - k) / 2);
    endfunction

    always_comb begin
        sum1 = '0;
        sum2 = '0;
        sum3 = '0;
        for (int k = 0; k < 8; k++) begin
            if (valid[k]) begin
                if (bits[k]) begin
                    sum1 = sum1 + 5'sd1;
                    sum2 = sum2 + weight2(k);
                    sum3 = sum3 + weight3(k);
                end else begin
                    sum1 = sum1 - 5'sd1;
                    sum2 = sum2 - weight2(k);
                    sum3 = sum3 - weight3(k);
                end
            end
        end
    end

endmodule
