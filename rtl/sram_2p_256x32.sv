// Two-port 256x32 SRAM wrapper

module sram_2p_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read,
    input  logic [7:0]  raddr,
    output logic [31:0] rdata,
    input  logic        write,
    input  logic [7:0]  waddr,
    input  logic [31:0] wdata,
    input  logic [31:0] wmask
);

    // Hold both ports idle during scan shift to keep the contents.
    logic read_enable;
    logic write_enable;

    assign read_enable  = read & ~scan_en;
    assign write_enable = write & ~scan_en;

    // Read on port A, write on port B
    RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (read_enable),
        .A_ADDR      (raddr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (waddr),
        .B_DIN       (wdata),
        .B_DLY       (1'b1),
        /* verilator lint_off PINCONNECTEMPTY */
        .B_DOUT      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .B_BM        (wmask),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
