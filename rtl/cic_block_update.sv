// CIC block update

module cic_block_update (
    input  logic        [41:0] state,
    input  logic signed [4:0]  sum1,
    input  logic signed [6:0]  sum2,
    input  logic signed [7:0]  sum3,
    output logic        [41:0] next_state
);

    logic [13:0] integrator1;
    logic [13:0] integrator2;
    logic [13:0] integrator3;
    logic [13:0] step1;
    logic [13:0] step2;
    logic [13:0] step3;

    assign integrator1 = state[13:0];
    assign integrator2 = state[27:14];
    assign integrator3 = state[41:28];

    assign step1 = 14'(sum1);
    assign step2 = 14'(sum2);
    assign step3 = 14'(sum3);

    // Eight single steps at once, modulo 2^14
    assign next_state[13:0]  = integrator1 + step1;
    assign next_state[27:14] = integrator2 + (integrator1 << 3) + step2;
    assign next_state[41:28] = integrator3 + (integrator2 << 3) + (integrator1 << 5) + (integrator1 << 2) + step3;

endmodule
