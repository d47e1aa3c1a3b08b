// Eight single integrator steps

module cic_block_steps #(
    parameter bit SKIP_INVALID = 1'b1
) (
    input  logic [41:0] state,
    input  logic [7:0]  bits,
    input  logic [7:0]  valid,
    output logic [41:0] next_state
);

    logic [13:0] integrator1;
    logic [13:0] integrator2;
    logic [13:0] integrator3;
    logic [13:0] step;

    // Step from the oldest pass on, taking an invalid pass as v = 0 unless SKIP_INVALID skips it
    always_comb begin
        integrator1 = state[13:0];
        integrator2 = state[27:14];
        integrator3 = state[41:28];
        for (int k = 0; k < 8; k++) begin
            if (valid[k] || !SKIP_INVALID) begin
                step = !valid[k] ? 14'd0 : bits[k] ? 14'd1 : 14'h3fff;
                integrator1 = integrator1 + step;
                integrator2 = integrator2 + integrator1;
                integrator3 = integrator3 + integrator2;
            end
        end
        next_state = {integrator3, integrator2, integrator1};
    end

endmodule
