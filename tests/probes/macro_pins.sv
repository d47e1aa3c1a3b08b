// Memory pin and output trace

package pin_trace;

  int trace_file = 0;

  // Open the file named by +pin_trace= on first use, because the bound
  // monitors start in no fixed order.
  function automatic int handle();
    string path;

    if (trace_file == 0) begin
      if (!$value$plusargs("pin_trace=%s", path)) $fatal(1, "pin trace: no +pin_trace=FILE");
      trace_file = $fopen(path, "w");
      if (trace_file == 0) $fatal(1, "pin trace: cannot open %s", path);
    end
    return trace_file;
  endfunction

endpackage

// One macro port, as the model samples it at its clock's rising edge
module macro_port_trace #(
    parameter int ADDR_BITS = 10,
    parameter int DATA_BITS = 64
) (
    input logic                 clk,
    input logic                 men,
    input logic                 wen,
    input logic                 ren,
    input logic [ADDR_BITS-1:0] addr,
    input logic [DATA_BITS-1:0] din,
    input logic [DATA_BITS-1:0] bm,
    input logic                 dly,
    input logic                 bist_clk,
    input logic                 bist_en,
    input logic                 bist_men,
    input logic                 bist_wen,
    input logic                 bist_ren,
    input logic [ADDR_BITS-1:0] bist_addr,
    input logic [DATA_BITS-1:0] bist_din,
    input logic [DATA_BITS-1:0] bist_bm
);

  always @(posedge clk) begin
    $fdisplay(pin_trace::handle(), "P %0t %m %b %b %b %h %h %h %b %b %b %b %b %b %h %h %h", $time, men, wen, ren,
              addr, din, bm, dly, bist_clk, bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_din,
              bist_bm);
  end

endmodule

// Outputs of the design at each edge of either clock
module output_trace (
    input logic        clk,
    input logic        pclk,
    input logic [7:0]  scan_out,
    input logic        fe_imp_ready,
    input logic [31:0] m_axis_tdata,
    input logic        m_axis_tvalid,
    input logic        m_axis_tlast,
    input logic [31:0] prdata,
    input logic        pready,
    input logic        pslverr
);

  task automatic record(string clock);
    $fdisplay(pin_trace::handle(), "O %0t %s %h %b %h %b %b %h %b %b", $time, clock, scan_out, fe_imp_ready,
              m_axis_tdata, m_axis_tvalid, m_axis_tlast, prdata, pready, pslverr);
  endtask

  always @(posedge clk) record("clk");
  always @(posedge pclk) record("pclk");

  final begin
    if (pin_trace::trace_file != 0) $fclose(pin_trace::trace_file);
  end

endmodule

// Attach the monitors to every macro port and to the top
bind RM_IHPSG13_1P_1024x64_c2_bm_bist macro_port_trace #(.ADDR_BITS(10), .DATA_BITS(64)) u_trace_a (
    .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .addr (A_ADDR), .din (A_DIN), .bm (A_BM),
    .dly (A_DLY), .bist_clk (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN),
    .bist_wen (A_BIST_WEN), .bist_ren (A_BIST_REN), .bist_addr (A_BIST_ADDR), .bist_din (A_BIST_DIN),
    .bist_bm (A_BIST_BM)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_port_trace #(.ADDR_BITS(9), .DATA_BITS(64)) u_trace_a (
    .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .addr (A_ADDR), .din (A_DIN), .bm (A_BM),
    .dly (A_DLY), .bist_clk (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN),
    .bist_wen (A_BIST_WEN), .bist_ren (A_BIST_REN), .bist_addr (A_BIST_ADDR), .bist_din (A_BIST_DIN),
    .bist_bm (A_BIST_BM)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_port_trace #(.ADDR_BITS(8), .DATA_BITS(32)) u_trace_a (
    .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .addr (A_ADDR), .din (A_DIN), .bm (A_BM),
    .dly (A_DLY), .bist_clk (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN),
    .bist_wen (A_BIST_WEN), .bist_ren (A_BIST_REN), .bist_addr (A_BIST_ADDR), .bist_din (A_BIST_DIN),
    .bist_bm (A_BIST_BM)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_port_trace #(.ADDR_BITS(8), .DATA_BITS(32)) u_trace_b (
    .clk (B_CLK), .men (B_MEN), .wen (B_WEN), .ren (B_REN), .addr (B_ADDR), .din (B_DIN), .bm (B_BM),
    .dly (B_DLY), .bist_clk (B_BIST_CLK), .bist_en (B_BIST_EN), .bist_men (B_BIST_MEN),
    .bist_wen (B_BIST_WEN), .bist_ren (B_BIST_REN), .bist_addr (B_BIST_ADDR), .bist_din (B_BIST_DIN),
    .bist_bm (B_BIST_BM)
);

bind zapateado_dec output_trace u_trace (
    .clk (clk), .pclk (pclk), .scan_out (scan_out), .fe_imp_ready (fe_imp_ready), .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid), .m_axis_tlast (m_axis_tlast), .prdata (prdata), .pready (pready),
    .pslverr (pslverr)
);
