// Closed form of eight integrator steps

module cic_block_closed_form (
    input  logic [41:0] state,
    input  logic [7:0]  bits,
    input  logic [7:0]  valid,
    output logic [41:0] next_state
);

    logic signed [4:0] sum1;
    logic signed [6:0] sum2;
    logic signed [7:0] sum3;

    cic_block_sums u_sums (
        .bits  (bits),
        .valid (valid),
        .sum1  (sum1),
        .sum2  (sum2),
        .sum3  (sum3)
    );

    cic_block_update u_update (
        .state      (state),
        .sum1       (sum1),
        .sum2       (sum2),
        .sum3       (sum3),
        .next_state (next_state)
    );

endmodule
