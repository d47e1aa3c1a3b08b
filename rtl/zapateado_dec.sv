// zapateado_dec top level

module zapateado_dec #(
    parameter int MUL_LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,
    input  logic        test_mode,
    input  logic        scan_en,
    // scan_in stays open until the chains are stitched after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out,

    input  logic [31:0] fe_bits,
    input  logic        fe_bits_valid,
    input  logic [1:0]  fe_bits_beat,
    input  logic [15:0] fe_imp_data,
    input  logic [6:0]  fe_imp_chan,
    input  logic        fe_imp_valid,
    output logic        fe_imp_ready,

    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready,

    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr
);

    // Synchronize the resets
    logic rst_clk_n;
    logic rst_pclk_n;

    reset_sync u_rst_clk (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_clk_n)
    );

    reset_sync u_rst_pclk (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (rst_pclk_n)
    );

    // Tie off the scan outputs
    assign scan_out = 8'b0;

    // Initialize the memories
    logic        init_busy;
    logic        init_done;
    logic [9:0]  init_addr;
    logic [63:0] init_p0_wdata;
    logic [63:0] init_p1_wdata;

    mem_init u_init (
        .clk           (clk),
        .rst_n         (rst_clk_n),
        .init_busy     (init_busy),
        .init_done     (init_done),
        .init_addr     (init_addr),
        .init_p0_wdata (init_p0_wdata),
        .init_p1_wdata (init_p1_wdata)
    );

    // Capture the modulator beats
    logic         pass_active;
    logic [7:0]   pass_cycle;
    logic [10:0]  pass_f;
    logic [127:0] pass_vector;
    logic         ev_beat_err;
    logic         ev_early_vec;
    logic         ev_vec_drop;

    fe_capture u_fe (
        .clk           (clk),
        .rst_n         (rst_clk_n),
        .scan_en       (scan_en),
        .init_done     (init_done),
        .fe_bits       (fe_bits),
        .fe_bits_valid (fe_bits_valid),
        .fe_bits_beat  (fe_bits_beat),
        .pass_active   (pass_active),
        .pass_cycle    (pass_cycle),
        .pass_f        (pass_f),
        .pass_vector   (pass_vector),
        .ev_beat_err   (ev_beat_err),
        .ev_early_vec  (ev_early_vec),
        .ev_vec_drop   (ev_vec_drop)
    );

    // Run the comb decimator
    logic        cic_read;
    logic [7:0]  cic_raddr;
    logic [31:0] cic_rdata0;
    logic [31:0] cic_rdata1;
    logic        cic_write;
    logic [7:0]  cic_waddr;
    logic [31:0] cic_wdata0;
    logic [31:0] cic_wdata1;
    logic        y0_valid;
    logic [6:0]  y0_chan;
    logic [13:0] y0;

    cic_decimator u_cic (
        .clk         (clk),
        .rst_n       (rst_clk_n),
        .scan_en     (scan_en),
        .pass_active (pass_active),
        .pass_cycle  (pass_cycle),
        .pass_f      (pass_f),
        .pass_vector (pass_vector),
        .cic_read    (cic_read),
        .cic_raddr   (cic_raddr),
        .cic_rdata0  (cic_rdata0),
        .cic_rdata1  (cic_rdata1),
        .cic_write   (cic_write),
        .cic_waddr   (cic_waddr),
        .cic_wdata0  (cic_wdata0),
        .cic_wdata1  (cic_wdata1),
        .y0_valid    (y0_valid),
        .y0_chan     (y0_chan),
        .y0          (y0)
    );

    // Run the half-band and FIR stages
    logic        dl0_enable;
    logic        dl0_write;
    logic [9:0]  dl0_addr;
    logic [63:0] dl0_wdata;
    logic [63:0] dl0_wmask;
    logic [63:0] dl0_rdata;
    logic        dl1_enable;
    logic        dl1_write;
    logic [9:0]  dl1_addr;
    logic [63:0] dl1_wdata;
    logic [63:0] dl1_wmask;
    logic [63:0] dl1_rdata;
    logic        dl2_enable;
    logic        dl2_write;
    logic [9:0]  dl2_addr;
    logic [63:0] dl2_wdata;
    logic [63:0] dl2_wmask;
    logic [63:0] dl2_rdata;
    logic        d_valid;
    logic [6:0]  d_chan;
    logic [23:0] d;

    hb_fir_engine u_dec (
        .clk         (clk),
        .rst_n       (rst_clk_n),
        .scan_en     (scan_en),
        .pass_active (pass_active),
        .pass_cycle  (pass_cycle),
        .pass_f      (pass_f),
        .y0_valid    (y0_valid),
        .y0_chan     (y0_chan),
        .y0          (y0),
        .dl0_enable  (dl0_enable),
        .dl0_write   (dl0_write),
        .dl0_addr    (dl0_addr),
        .dl0_wdata   (dl0_wdata),
        .dl0_wmask   (dl0_wmask),
        .dl0_rdata   (dl0_rdata),
        .dl1_enable  (dl1_enable),
        .dl1_write   (dl1_write),
        .dl1_addr    (dl1_addr),
        .dl1_wdata   (dl1_wdata),
        .dl1_wmask   (dl1_wmask),
        .dl1_rdata   (dl1_rdata),
        .dl2_enable  (dl2_enable),
        .dl2_write   (dl2_write),
        .dl2_addr    (dl2_addr),
        .dl2_wdata   (dl2_wdata),
        .dl2_wmask   (dl2_wmask),
        .dl2_rdata   (dl2_rdata),
        .d_valid     (d_valid),
        .d_chan      (d_chan),
        .d           (d)
    );

    // Accept the impedance words
    logic        imp_grant;
    logic        imp_request;
    logic [8:0]  imp_addr;
    logic [15:0] imp_wdata;

    imp_writer u_imp (
        .clk          (clk),
        .rst_n        (rst_clk_n),
        .scan_en      (scan_en),
        .init_done    (init_done),
        .init_busy    (init_busy),
        .pass_active  (pass_active),
        .pass_cycle   (pass_cycle),
        .fe_imp_data  (fe_imp_data),
        .fe_imp_chan  (fe_imp_chan),
        .fe_imp_valid (fe_imp_valid),
        .imp_grant    (imp_grant),
        .fe_imp_ready (fe_imp_ready),
        .imp_request  (imp_request),
        .imp_addr     (imp_addr),
        .imp_wdata    (imp_wdata)
    );

    // Cancel the artifacts
    logic        cfg_enable;
    logic [3:0]  cfg_m;
    logic        cfg_chip_id;
    logic        cfg_diff;
    logic        cfg_restart;
    logic [6:0]  active_sel0;
    logic [6:0]  active_sel1;
    logic [6:0]  active_sel2;
    logic [6:0]  follow_sel0;
    logic [6:0]  follow_sel1;
    logic [6:0]  follow_sel2;
    logic        switch_now;
    logic        boundary;
    logic        e_valid;
    logic [31:0] e_word;
    logic        ev_p_reset;
    logic        wz_enable;
    logic        wz_write;
    logic [8:0]  wz_addr;
    logic [63:0] wz_wdata;
    logic [63:0] wz_wmask;
    logic [63:0] wz_rdata;
    logic        p_enable;
    logic        p_write;
    logic [9:0]  p_addr;
    logic [63:0] p0_wdata;
    logic [63:0] p1_wdata;
    logic [63:0] p0_rdata;
    logic [63:0] p1_rdata;

    rls_canceller #(
        .MUL_LANES (MUL_LANES)
    ) u_rls (
        .clk         (clk),
        .rst_n       (rst_clk_n),
        .scan_en     (scan_en),
        .init_done   (init_done),
        .d_valid     (d_valid),
        .d_chan      (d_chan),
        .d           (d),
        .cfg_enable  (cfg_enable),
        .cfg_m       (cfg_m),
        .cfg_chip_id (cfg_chip_id),
        .cfg_diff    (cfg_diff),
        .cfg_restart (cfg_restart),
        .active_sel0 (active_sel0),
        .active_sel1 (active_sel1),
        .active_sel2 (active_sel2),
        .follow_sel0 (follow_sel0),
        .follow_sel1 (follow_sel1),
        .follow_sel2 (follow_sel2),
        .switch_now  (switch_now),
        .imp_request (imp_request),
        .imp_addr    (imp_addr),
        .imp_wdata   (imp_wdata),
        .imp_grant   (imp_grant),
        .boundary    (boundary),
        .e_valid     (e_valid),
        .e_word      (e_word),
        .ev_p_reset  (ev_p_reset),
        .wz_enable   (wz_enable),
        .wz_write    (wz_write),
        .wz_addr     (wz_addr),
        .wz_wdata    (wz_wdata),
        .wz_wmask    (wz_wmask),
        .wz_rdata    (wz_rdata),
        .p_enable    (p_enable),
        .p_write     (p_write),
        .p_addr      (p_addr),
        .p0_wdata    (p0_wdata),
        .p1_wdata    (p1_wdata),
        .p0_rdata    (p0_rdata),
        .p1_rdata    (p1_rdata)
    );

    // Queue the output samples
    logic ev_sample_drop;
    logic ev_sample_held;

    axis_out u_out (
        .clk            (clk),
        .rst_n          (rst_clk_n),
        .scan_en        (scan_en),
        .e_valid        (e_valid),
        .e_word         (e_word),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .ev_sample_drop (ev_sample_drop),
        .ev_sample_held (ev_sample_held)
    );

    // Keep configuration and status
    logic        reg_write;
    logic        reg_read;
    logic [9:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;

    reg_file u_regs (
        .clk            (clk),
        .rst_n          (rst_clk_n),
        .scan_en        (scan_en),
        .reg_write      (reg_write),
        .reg_read       (reg_read),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .ev_beat_err    (ev_beat_err),
        .ev_early_vec   (ev_early_vec),
        .ev_vec_drop    (ev_vec_drop),
        .ev_sample_drop (ev_sample_drop),
        .ev_sample_held (ev_sample_held),
        .ev_p_reset     (ev_p_reset),
        .boundary       (boundary),
        .switch_now     (switch_now),
        .pass_f         (pass_f),
        .cfg_enable     (cfg_enable),
        .cfg_m          (cfg_m),
        .cfg_chip_id    (cfg_chip_id),
        .cfg_diff       (cfg_diff),
        .cfg_restart    (cfg_restart),
        .active_sel0    (active_sel0),
        .active_sel1    (active_sel1),
        .active_sel2    (active_sel2),
        .follow_sel0    (follow_sel0),
        .follow_sel1    (follow_sel1),
        .follow_sel2    (follow_sel2)
    );

    // Bridge the APB transfers
    apb_bridge u_apb (
        .pclk      (pclk),
        .prst_n    (rst_pclk_n),
        .clk       (clk),
        .rst_n     (rst_clk_n),
        .scan_en   (scan_en),
        .clk_ready (init_done),
        .paddr     (paddr),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .pwdata    (pwdata),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .reg_write (reg_write),
        .reg_read  (reg_read),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata)
    );

    // Hand the memories to initialization while it runs
    logic [7:0]  cic_mem_waddr;
    logic        cic_mem_read;
    logic        cic_mem_write;
    logic [31:0] cic_mem_wdata0;
    logic [31:0] cic_mem_wdata1;
    logic        dl0_mem_enable;
    logic        dl0_mem_write;
    logic [9:0]  dl0_mem_addr;
    logic [63:0] dl0_mem_wdata;
    logic [63:0] dl0_mem_wmask;
    logic        dl1_mem_enable;
    logic        dl1_mem_write;
    logic [9:0]  dl1_mem_addr;
    logic [63:0] dl1_mem_wdata;
    logic [63:0] dl1_mem_wmask;
    logic        dl2_mem_enable;
    logic        dl2_mem_write;
    logic [9:0]  dl2_mem_addr;
    logic [63:0] dl2_mem_wdata;
    logic [63:0] dl2_mem_wmask;
    logic        p_mem_enable;
    logic        p_mem_write;
    logic [9:0]  p_mem_addr;
    logic [63:0] p0_mem_wdata;
    logic [63:0] p1_mem_wdata;
    logic        wz_mem_enable;
    logic        wz_mem_write;
    logic [8:0]  wz_mem_addr;
    logic [63:0] wz_mem_wdata;
    logic [63:0] wz_mem_wmask;

    assign cic_mem_read   = cic_read & ~init_busy;
    assign cic_mem_write  = cic_write | init_busy;
    assign cic_mem_waddr  = init_busy ? init_addr[7:0] : cic_waddr;
    assign cic_mem_wdata0 = init_busy ? 32'd0 : cic_wdata0;
    assign cic_mem_wdata1 = init_busy ? 32'd0 : cic_wdata1;

    assign dl0_mem_enable = dl0_enable | init_busy;
    assign dl0_mem_write  = dl0_write | init_busy;
    assign dl0_mem_addr   = init_busy ? init_addr : dl0_addr;
    assign dl0_mem_wdata  = init_busy ? 64'd0 : dl0_wdata;
    assign dl0_mem_wmask  = init_busy ? {64{1'b1}} : dl0_wmask;

    assign dl1_mem_enable = dl1_enable | init_busy;
    assign dl1_mem_write  = dl1_write | init_busy;
    assign dl1_mem_addr   = init_busy ? init_addr : dl1_addr;
    assign dl1_mem_wdata  = init_busy ? 64'd0 : dl1_wdata;
    assign dl1_mem_wmask  = init_busy ? {64{1'b1}} : dl1_wmask;

    assign dl2_mem_enable = dl2_enable | init_busy;
    assign dl2_mem_write  = dl2_write | init_busy;
    assign dl2_mem_addr   = init_busy ? init_addr : dl2_addr;
    assign dl2_mem_wdata  = init_busy ? 64'd0 : dl2_wdata;
    assign dl2_mem_wmask  = init_busy ? {64{1'b1}} : dl2_wmask;

    assign p_mem_enable   = p_enable | init_busy;
    assign p_mem_write    = p_write | init_busy;
    assign p_mem_addr     = init_busy ? init_addr : p_addr;
    assign p0_mem_wdata   = init_busy ? init_p0_wdata : p0_wdata;
    assign p1_mem_wdata   = init_busy ? init_p1_wdata : p1_wdata;

    assign wz_mem_enable  = wz_enable | init_busy;
    assign wz_mem_write   = wz_write | init_busy;
    assign wz_mem_addr    = init_busy ? init_addr[8:0] : wz_addr;
    assign wz_mem_wdata   = init_busy ? 64'd0 : wz_wdata;
    assign wz_mem_wmask   = init_busy ? {64{1'b1}} : wz_wmask;

    // Store the comb state
    sram_2p_256x32 u_cic_mem0 (
        .clk     (clk),
        .scan_en (scan_en),
        .read    (cic_mem_read),
        .raddr   (cic_raddr),
        .rdata   (cic_rdata0),
        .write   (cic_mem_write),
        .waddr   (cic_mem_waddr),
        .wdata   (cic_mem_wdata0),
        .wmask   ({32{1'b1}})
    );

    sram_2p_256x32 u_cic_mem1 (
        .clk     (clk),
        .scan_en (scan_en),
        .read    (cic_mem_read),
        .raddr   (cic_raddr),
        .rdata   (cic_rdata1),
        .write   (cic_mem_write),
        .waddr   (cic_mem_waddr),
        .wdata   (cic_mem_wdata1),
        .wmask   ({32{1'b1}})
    );

    // Store the delay lines
    sram_1p_1024x64 u_dl_mem0 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (dl0_mem_enable),
        .write   (dl0_mem_write),
        .addr    (dl0_mem_addr),
        .wdata   (dl0_mem_wdata),
        .wmask   (dl0_mem_wmask),
        .rdata   (dl0_rdata)
    );

    sram_1p_1024x64 u_dl_mem1 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (dl1_mem_enable),
        .write   (dl1_mem_write),
        .addr    (dl1_mem_addr),
        .wdata   (dl1_mem_wdata),
        .wmask   (dl1_mem_wmask),
        .rdata   (dl1_rdata)
    );

    sram_1p_1024x64 u_dl_mem2 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (dl2_mem_enable),
        .write   (dl2_mem_write),
        .addr    (dl2_mem_addr),
        .wdata   (dl2_mem_wdata),
        .wmask   (dl2_mem_wmask),
        .rdata   (dl2_rdata)
    );

    // Store P
    sram_1p_1024x64 u_p_mem0 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (p_mem_enable),
        .write   (p_mem_write),
        .addr    (p_mem_addr),
        .wdata   (p0_mem_wdata),
        .wmask   ({64{1'b1}}),
        .rdata   (p0_rdata)
    );

    sram_1p_1024x64 u_p_mem1 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (p_mem_enable),
        .write   (p_mem_write),
        .addr    (p_mem_addr),
        .wdata   (p1_mem_wdata),
        .wmask   ({64{1'b1}}),
        .rdata   (p1_rdata)
    );

    // Store weights and impedance
    sram_1p_512x64 u_wz_mem (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (wz_mem_enable),
        .write   (wz_mem_write),
        .addr    (wz_mem_addr),
        .wdata   (wz_mem_wdata),
        .wmask   (wz_mem_wmask),
        .rdata   (wz_rdata)
    );

endmodule
