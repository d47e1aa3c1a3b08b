// Unknown-output testbench

`timescale 1ns / 1ps

module xcheck_tb;

    localparam real CLK_PERIOD_NS = 9.765625;
    localparam real PCLK_PERIOD_NS = 40.0;
    localparam int PASS_CYCLES = 200;
    localparam int RUN_CYCLES = 7000;
    localparam int RESET_PULSE_CYCLE = 4500;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
    logic [31:0] fe_bits = '0;
    logic        fe_bits_valid = 1'b0;
    logic [1:0]  fe_bits_beat = '0;
    logic [15:0] fe_imp_data = '0;
    logic [6:0]  fe_imp_chan = '0;
    logic        fe_imp_valid = 1'b0;
    wire         fe_imp_ready;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    logic        m_axis_tready = 1'b0;
    logic [11:0] paddr = '0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [31:0] pwdata = '0;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;

    zapateado_dec dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .fe_bits       (fe_bits),
        .fe_bits_valid (fe_bits_valid),
        .fe_bits_beat  (fe_bits_beat),
        .fe_imp_data   (fe_imp_data),
        .fe_imp_chan   (fe_imp_chan),
        .fe_imp_valid  (fe_imp_valid),
        .fe_imp_ready  (fe_imp_ready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .paddr         (paddr),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr)
    );

    // Clocks
    always #(CLK_PERIOD_NS / 2) clk = ~clk;

    initial begin
        #3.3;
        forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
    end

    // Watch the control outputs from the first reset on
    bit watching = 1'b0;
    int cycle = 0;
    int unknown_samples = 0;
    int samples = 0;
    int words_sent = 0;
    int words_accepted = 0;
    int transfers = 0;
    int errors_seen = 0;

    task automatic look(input string edge_name);
        logic [12:0] controls;
        controls = {m_axis_tvalid, m_axis_tlast, fe_imp_ready, pready, pslverr, scan_out};
        samples++;
        if ($isunknown(controls)) begin
            unknown_samples++;
            if (unknown_samples <= 10) begin
                $display("xcheck: unknown at cycle %0d (%s): tvalid %b tlast %b fe_imp_ready %b pready %b pslverr %b scan_out %b",
                         cycle, edge_name, m_axis_tvalid, m_axis_tlast, fe_imp_ready, pready, pslverr, scan_out);
            end
        end
    endtask

    always @(negedge clk) begin
        if (watching) begin
            look("clk");
        end
    end

    always @(negedge pclk) begin
        if (watching) begin
            look("pclk");
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
            words_sent <= words_sent + 1;
        end
        if (fe_imp_valid === 1'b1 && fe_imp_ready === 1'b1) begin
            words_accepted <= words_accepted + 1;
        end
    end

    // Front-end beats, one vector a pass, and impedance words
    initial begin
        @(posedge rst_n);
        forever begin
            @(negedge clk);
            fe_bits_valid = 1'b0;
            if (cycle % PASS_CYCLES < 4) begin
                fe_bits = $urandom;
                fe_bits_beat = 2'(cycle % PASS_CYCLES);
                fe_bits_valid = 1'b1;
            end
            if (fe_imp_valid && fe_imp_ready) begin
                fe_imp_valid = 1'b0;
            end
            if (!fe_imp_valid && $urandom_range(7, 0) == 0) begin
                fe_imp_data = 16'($urandom);
                fe_imp_chan = 7'($urandom);
                fe_imp_valid = 1'b1;
            end
            m_axis_tready = ($urandom_range(3, 0) != 0);
        end
    end

    // APB transfer
    task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
        int waited;
        @(posedge pclk);
        psel <= 1'b1;
        penable <= 1'b0;
        pwrite <= write;
        paddr <= address;
        pwdata <= data;
        @(posedge pclk);
        penable <= 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
            if (waited > 40) begin
                $error("XCHECK FAIL: APB transfer to 0x%03h gets no pready", address);
                break;
            end
        end while (pready !== 1'b1);
        transfers++;
        if (pslverr === 1'b1) begin
            errors_seen++;
        end
        psel <= 1'b0;
        penable <= 1'b0;
    endtask

    // Resets, configuration and the run
    initial begin
        // Assert both resets just after the start, so that every register sees them fall
        #0.001;
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (5) @(posedge clk);
        watching = 1'b1;
        $display("xcheck: resets asserted, watching the outputs");
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
        $display("xcheck: resets released");

        // Access before initialization has ended, then configure the canceller
        apb(1'b0, 12'h000, 32'd0);
        wait (cycle >= 1100);
        apb(1'b0, 12'h000, 32'd0);
        apb(1'b1, 12'h00C, 32'd8);
        apb(1'b1, 12'h004, 32'd1);
        apb(1'b1, 12'h024, 32'd0);
        apb(1'b0, 12'h010, 32'd0);
        $display("xcheck: canceller enabled at cycle %0d", cycle);

        // Reset the pclk side in mid-transfer, then the clk side in mid-traffic
        wait (cycle >= 3000);
        fork
            apb(1'b1, 12'h008, 32'h0002_0103);
            begin
                @(posedge pclk);
                @(negedge pclk);
                presetn = 1'b0;
                @(negedge pclk);
                presetn = 1'b1;
            end
        join_any
        disable fork;
        psel <= 1'b0;
        penable <= 1'b0;
        $display("xcheck: presetn pulsed at cycle %0d", cycle);
        wait (cycle >= RESET_PULSE_CYCLE);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        $display("xcheck: rst_n pulsed at cycle %0d", cycle);
        wait (cycle >= RESET_PULSE_CYCLE + 1100);
        apb(1'b0, 12'h020, 32'd0);

        wait (cycle >= RUN_CYCLES);
        $display("xcheck: %0d cycles, %0d samples sent, %0d impedance words, %0d APB transfers (%0d with pslverr)",
                 cycle, words_sent, words_accepted, transfers, errors_seen);
        $display("xcheck: %0d output samples, %0d with an unknown control output", samples, unknown_samples);
        if (words_sent == 0 || words_accepted == 0 || errors_seen == 0) begin
            $error("XCHECK FAIL: the traffic did not reach every port");
        end
        if (unknown_samples != 0) begin
            $error("XCHECK FAIL: control outputs were unknown after reset");
        end
        $display("xcheck: done");
        $finish;
    end

endmodule
