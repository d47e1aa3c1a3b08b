// Single-port 1024x64 SRAM wrapper

module sram_1p_1024x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [9:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask,
    output logic [63:0] rdata
);

    // Hold the macro idle during scan shift to keep its contents.
    logic mem_enable;
    logic write_enable;
    logic read_enable;

    assign mem_enable = enable & ~scan_en;

    // Raise the write and read enables only in an access cycle
    assign write_enable = mem_enable & write;
    assign read_enable  = mem_enable & ~write;

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (mem_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
