// Clock gate wrapper

module clock_gate #(
    parameter bit OPEN_IN_RESET = 1'b1
) (
    input  logic clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic rst_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic enable,
    input  logic scan_en,
    output logic gclk
);

    logic gate;

    // Open the gate during reset so every gated register sees its reset
    // with a clock edge, whatever state it powered up in. A gate whose
    // registers another clock domain reads stays shut instead, so that they
    // change only when enabled.
    if (OPEN_IN_RESET) begin : g_open
        assign gate = enable | ~rst_n;
    end else begin : g_shut
        assign gate = enable;
    end

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (gate),
        .SCE  (scan_en),
        .GCLK (gclk)
    );

endmodule
