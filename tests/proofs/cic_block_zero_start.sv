// CIC block from a cleared state

// Holds where every invalid pass is older than every valid one
module cic_block_oldest_invalid (
    input  logic [7:0] valid,
    output logic       holds
);

    always_comb begin
        holds = 1'b1;
        for (int k = 1; k < 8; k++) begin
            if (valid[k - 1] && !valid[k]) holds = 1'b0;
        end
    end

endmodule

// Skipping reference from a zero state, zero wherever the condition fails
module cic_block_zero_start_steps (
    input  logic [7:0]  bits,
    input  logic [7:0]  valid,
    output logic [41:0] next_state
);

    logic        holds;
    logic [41:0] stepped;

    cic_block_oldest_invalid u_condition (
        .valid (valid),
        .holds (holds)
    );

    cic_block_steps #(
        .SKIP_INVALID (1'b1)
    ) u_steps (
        .state      ('0),
        .bits       (bits),
        .valid      (valid),
        .next_state (stepped)
    );

    assign next_state = holds ? stepped : '0;

endmodule

// Closed form from a zero state, zero wherever the condition fails
module cic_block_zero_start_closed_form (
    input  logic [7:0]  bits,
    input  logic [7:0]  valid,
    output logic [41:0] next_state
);

    logic        holds;
    logic [41:0] stepped;

    cic_block_oldest_invalid u_condition (
        .valid (valid),
        .holds (holds)
    );

    cic_block_closed_form u_closed_form (
        .state      ('0),
        .bits       (bits),
        .valid      (valid),
        .next_state (stepped)
    );

    assign next_state = holds ? stepped : '0;

endmodule
