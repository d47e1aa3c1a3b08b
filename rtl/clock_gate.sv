// Clock gate wrapper

module clock_gate (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    input  logic scan_en,
    output logic gclk
);

    logic gate;

    // Open the gate during reset so every gated register sees its reset
    // with a clock edge, whatever state it powered up in
    assign gate = enable | ~rst_n;

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (gate),
        .SCE  (scan_en),
        .GCLK (gclk)
    );

endmodule
