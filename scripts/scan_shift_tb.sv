// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD_NS = 50.0;
    localparam int EXTRA_BITS = 96;
    localparam int MAX_LENGTH = 4096;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
    wire         fe_imp_ready;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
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
        .fe_bits       (32'd0),
        .fe_bits_valid (1'b0),
        .fe_bits_beat  (2'd0),
        .fe_imp_data   (16'd0),
        .fe_imp_chan   (7'd0),
        .fe_imp_valid  (1'b0),
        .fe_imp_ready  (fe_imp_ready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (1'b0),
        .paddr         (12'd0),
        .psel          (1'b0),
        .penable       (1'b0),
        .pwrite        (1'b0),
        .pwdata        (32'd0),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr)
    );

    // Both clock ports run from one source in shift mode.
    always #(PERIOD_NS / 2) begin
        clk = ~clk;
        pclk = ~pclk;
    end

    int length [CHAINS];
    bit pattern [CHAINS][MAX_LENGTH + EXTRA_BITS + 1];
    int checked [CHAINS];
    int mismatches [CHAINS];
    int unknown [CHAINS];
    int edges;
    int longest;

    initial begin
        // Read the chain lengths of the netlist
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $fatal(1, "SCAN FAIL: no +length%0d plusarg", chain);
            end
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $fatal(1, "SCAN FAIL: chain %0d length %0d is out of range", chain, length[chain]);
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
        end
        $display("scan: lengths %p, shifting %0d edges", length, longest + EXTRA_BITS);

        // Draw a different pattern for every chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index <= MAX_LENGTH + EXTRA_BITS; bit_index++) begin
                pattern[chain][bit_index] = bit'($urandom_range(1, 0));
            end
        end

        // Present bit n before rising edge n, then compare at every falling edge
        edges = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern[chain][1];
        end
        repeat (longest + EXTRA_BITS) begin
            @(posedge clk);
            edges++;
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edges >= length[chain]) begin
                    logic expected;
                    expected = pattern[chain][edges - length[chain] + 1];
                    checked[chain]++;
                    if ($isunknown(scan_out[chain])) begin
                        unknown[chain]++;
                    end else if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = pattern[chain][edges + 1];
            end
            if (edges % 200 == 0) begin
                $display("scan: %0d edges shifted", edges);
            end
        end

        // Report every chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %0d length %0d, %0d bits checked, %0d unknown, %0d wrong",
                     chain, length[chain], checked[chain], unknown[chain], mismatches[chain]);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (checked[chain] == 0 || unknown[chain] != 0 || mismatches[chain] != 0) begin
                $error("SCAN FAIL: chain %0d does not deliver its pattern after %0d edges", chain, length[chain]);
            end
        end
        $display("scan: done");
        $finish;
    end

endmodule
