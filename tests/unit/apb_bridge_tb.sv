// APB bridge unit testbench

`timescale 1ns / 1fs

module apb_bridge_tb;

    localparam real         CLK_PERIOD_NS  = 9.765625;
    localparam real         PCLK_PERIOD_NS = 40.0;
    localparam int          LAST_MAPPED    = 8;
    localparam logic [31:0] ID_VALUE       = 32'h5A7D_0001;
    localparam int          FAIL_LINES     = 20;
    localparam int          PROGRESS_EVERY = 5000;

    // Initialization takes 40 clk cycles here instead of the block's 1026,
    // so that a run holds thousands of resets.
    localparam int INIT_CYCLES = 40;

    // Bounds in pclk edges after the setup edge
    localparam int FASTEST_EDGES = 4;
    localparam int READY_BOUND   = 12;
    localparam int SETTLE_EDGES  = 5;
    localparam int RESET_EDGES   = 5;
    localparam int RESTART_EDGES = 7;

    // Ports
    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n;
    logic        presetn;
    logic [1:0]  rst_clk_sync;
    logic [1:0]  rst_pclk_sync;
    wire         rst_clk_n = rst_clk_sync[1];
    wire         rst_pclk_n = rst_pclk_sync[1];
    logic        init_done = 1'b0;
    logic [11:0] paddr = '0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [31:0] pwdata = '0;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    wire         reg_write;
    wire         reg_read;
    wire  [9:0]  reg_addr;
    wire  [31:0] reg_wdata;
    logic [31:0] reg_rdata;

    apb_bridge dut (
        .pclk      (pclk),
        .prst_n    (rst_pclk_n),
        .clk       (clk),
        .rst_n     (rst_clk_n),
        .scan_en   (1'b0),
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

    // Draw random numbers from the seed
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[31:0];
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        return random_word() % limit;
    endfunction

    function automatic int unsigned random_between(int unsigned low, int unsigned high);
        return low + random_below(high - low + 1);
    endfunction

    task automatic wait_ps(int unsigned length);
        #(length / 1000.0);
    endtask

    // Report failures
    int unsigned seed = 1;
    int          failures = 0;

    task automatic stop_run();
        $fatal(1, "apb_unit: FAIL %0d failures at seed %0d", failures, seed);
    endtask

    task automatic fail(string message);
        failures++;
        if (failures <= FAIL_LINES) begin
            $display("apb_unit: FAIL %0.3f ns: %s", $realtime, message);
        end
        if (failures >= FAIL_LINES) begin
            stop_run();
        end
    endtask

    // Generate the clocks
    bit      started;
    bit      pclk_stop_request;
    bit      pclk_stopped;
    bit      pclk_restart_request;
    bit      pclk_restarted;
    bit      reset_in_stop;
    realtime pclk_stop_time;
    realtime pclk_restart_time;

    // Make the high phase of clk 1 fs shorter than the low one, because half
    // the period is no whole number of femtoseconds
    always begin
        #(CLK_PERIOD_NS - 4.882812);
        clk = 1'b1;
        #(4.882812);
        clk = 1'b0;
    end

    // Stop pclk low on request, and restart it with a rising edge
    initial begin
        wait (started);
        wait_ps(random_below(40000));
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD_NS / 2.0);
            pclk = 1'b0;
            if (pclk_stop_request) begin
                pclk_stop_request = 1'b0;
                pclk_stop_time = $realtime;
                reset_in_stop = !rst_clk_n;
                pclk_stopped = 1'b1;
                wait (pclk_restart_request);
                pclk_restart_request = 1'b0;
                if (pclk_restart_time > $realtime) begin
                    #(pclk_restart_time - $realtime);
                end
                pclk_stopped = 1'b0;
                pclk_restarted = 1'b1;
            end else begin
                #(PCLK_PERIOD_NS / 2.0);
            end
        end
    end

    // Model the reset synchronizers and the end of initialization
    realtime init_time = -1.0e9;
    int      init_count = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rst_clk_sync <= '0;
        end else begin
            rst_clk_sync <= {rst_clk_sync[0], 1'b1};
        end
    end

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            rst_pclk_sync <= '0;
        end else begin
            rst_pclk_sync <= {rst_pclk_sync[0], 1'b1};
        end
    end

    always @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            init_count <= 0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            if (init_count == INIT_CYCLES - 1) begin
                init_done <= 1'b1;
                init_time = $realtime;
            end else begin
                init_count <= init_count + 1;
            end
        end
    end

    // Model the register file
    //
    // Events of the clk domain change PASS, STATUS, the counters and RESTART
    // at random, so that a read carried out at the wrong edge returns
    // another word.
    logic [31:0] registers [0:LAST_MAPPED];
    logic [31:0] next_registers [0:LAST_MAPPED];

    function automatic logic [31:0] reset_value(int index);
        case (index)
            0: return ID_VALUE;
            2: return 32'h0002_0100;
            3: return 32'h0000_000A;
            default: return '0;
        endcase
    endfunction

    function automatic logic [31:0] write_mask(int index);
        case (index)
            1: return 32'h0000_000F;
            2: return 32'h007F_7F7F;
            3: return 32'h0000_000F;
            default: return '0;
        endcase
    endfunction

    always @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            for (int index = 0; index <= LAST_MAPPED; index++) begin
                registers[index] <= reset_value(index);
            end
        end else begin
            for (int index = 0; index <= LAST_MAPPED; index++) begin
                next_registers[index] = registers[index];
            end

            // Apply a write
            if (reg_write && reg_addr <= 10'(LAST_MAPPED)) begin
                case (reg_addr)
                    10'd1, 10'd2, 10'd3: next_registers[int'(reg_addr)] = reg_wdata & write_mask(int'(reg_addr));
                    10'd4: next_registers[4][7:0] = registers[4][7:0] & ~reg_wdata[7:0];
                    10'd5, 10'd6, 10'd7: next_registers[int'(reg_addr)] = '0;
                    default: ;
                endcase
            end

            // Apply events, which win over a write
            if (random_below(16) == 0) begin
                next_registers[8][10:0] = registers[8][10:0] + 11'd1;
            end
            if (random_below(32) == 0) begin
                next_registers[1][1] = 1'b0;
            end
            if (random_below(48) == 0) begin
                next_registers[4][3'(random_below(8))] = 1'b1;
            end
            if (random_below(96) == 0) begin
                next_registers[4][16] = ~registers[4][16];
            end
            for (int index = 5; index <= 7; index++) begin
                if (random_below(40) == 0 && next_registers[index][15:0] != 16'hFFFF) begin
                    next_registers[index][15:0] = next_registers[index][15:0] + 16'd1;
                end
            end

            for (int index = 0; index <= LAST_MAPPED; index++) begin
                registers[index] <= next_registers[index];
            end
        end
    end

    always_comb begin
        reg_rdata = '0;
        if (reg_addr <= 10'(LAST_MAPPED)) begin
            reg_rdata = registers[int'(reg_addr)];
        end
    end

    // Track transfers
    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] wdata;
        bit          mapped;
        logic [31:0] prdata_before;
        logic [31:0] read_value;
        int          strobes;
        bit          write_kept;
        bit          ended;
        bit          error;
        bit          abandoned;
        bit          held_in_stop;
        bit          restart_near_init;
    } transfer_t;

    typedef enum {IDLE, SETUP, ACCESS} bus_state_t;

    transfer_t  transfers [$];
    bus_state_t bus_state = IDLE;
    int         open_id = -1;
    int         seen_id = -1;
    int         last_id = -1;
    int         edge_index;
    int         deadline;
    bit         must_fail;
    bit         must_complete;
    int         gap = 4;
    bit [3:0]   ready_samples = '0;
    bit [3:0]   preset_samples = '0;
    realtime    edge_times [4];
    bit         outputs_checked;

    int normal_ends;
    int error_ends;
    int abandoned;
    int strobes;
    int resets;
    int presets;
    int stops;
    int held;
    int held_near_init;

    function automatic string direction(bit write);
        if (write) begin
            return "write";
        end
        return "read";
    endfunction

    function automatic string describe(int id);
        return $sformatf("transfer %0d (%s 0x%03h)", id, direction(transfers[id].write), transfers[id].address);
    endfunction

    function automatic int unsigned random_gap();
        int unsigned pick = random_below(10);
        if (pick < 4) begin
            return 0;
        end
        if (pick < 8) begin
            return random_between(1, 3);
        end
        return random_between(4, 24);
    endfunction

    // Leave the bus idle, with random address, direction and data
    task automatic idle_bus();
        psel <= 1'b0;
        penable <= 1'b0;
        paddr <= 12'(random_word());
        pwrite <= random_below(2) == 1;
        pwdata <= random_word();
        bus_state = IDLE;
    endtask

    // Start the setup cycle of a new transfer
    task automatic start_transfer();
        transfer_t transfer;

        transfer.write = random_below(2) == 1;
        if (random_below(10) < 7) begin
            transfer.address = 12'(random_between(0, LAST_MAPPED) * 4);
            if (random_below(4) == 0) begin
                transfer.address[1:0] = 2'(random_below(4));
            end
        end else begin
            transfer.address = 12'(random_between(4 * LAST_MAPPED + 4, 4095));
        end
        transfer.wdata = random_word();
        transfer.mapped = transfer.address[11:2] <= 10'(LAST_MAPPED);
        transfer.prdata_before = '0;
        transfer.read_value = '0;
        transfer.strobes = 0;
        transfer.write_kept = 1'b0;
        transfer.ended = 1'b0;
        transfer.error = 1'b0;
        transfer.abandoned = 1'b0;
        transfer.held_in_stop = 1'b0;
        transfer.restart_near_init = 1'b0;
        transfers.push_back(transfer);

        open_id = transfers.size() - 1;
        edge_index = -1;
        deadline = 0;
        must_fail = 1'b0;
        must_complete = 1'b0;
        psel <= 1'b1;
        penable <= 1'b0;
        paddr <= transfer.address;
        pwrite <= transfer.write;
        pwdata <= transfer.write ? transfer.wdata : random_word();
        bus_state = SETUP;
    endtask

    // Set the bound at the setup edge, and whether the transfer must fail at once or complete
    task automatic setup_edge();
        int base;

        seen_id = open_id;
        last_id = -1;
        transfers[open_id].prdata_before = prdata;
        must_complete = transfers[open_id].mapped && init_done && init_time < edge_times[3];
        if (preset_samples != 4'b1111) begin
            base = READY_BOUND + SETTLE_EDGES;
        end else if (!transfers[open_id].mapped || ready_samples == 4'b0000) begin
            base = 1;
            must_fail = 1'b1;
        end else begin
            base = READY_BOUND;
        end
        if (base > deadline) begin
            deadline = base;
        end
        penable <= 1'b1;
        bus_state = ACCESS;
    endtask

    // Check a transfer that ends at this edge, and start the next one
    task automatic end_transfer();
        transfer_t transfer;

        transfer = transfers[open_id];
        transfer.ended = 1'b1;
        transfer.error = pslverr;
        if (pslverr) begin
            error_ends++;
        end else begin
            normal_ends++;
        end

        if (must_complete && pslverr) begin
            fail($sformatf("%s ended with PSLVERR at edge %0d, although its address is mapped and the clk domain was ready",
                           describe(open_id), edge_index));
        end
        if (must_fail && !pslverr) begin
            fail($sformatf("%s ended without PSLVERR at edge %0d, but its address is not mapped or the clk domain was not ready",
                           describe(open_id), edge_index));
        end
        if (pslverr) begin
            if (transfer.write && transfer.write_kept) begin
                fail($sformatf("%s ended with PSLVERR at edge %0d, but its write of %08h was carried out",
                               describe(open_id), edge_index, transfer.wdata));
            end
            if (prdata !== transfer.prdata_before) begin
                fail($sformatf("%s ended with PSLVERR, but prdata changed from %08h to %08h",
                               describe(open_id), transfer.prdata_before, prdata));
            end
        end else begin
            if (transfer.strobes != 1) begin
                fail($sformatf("%s ended normally at edge %0d after %0d strobes", describe(open_id), edge_index,
                               transfer.strobes));
            end else if (!transfer.write && prdata !== transfer.read_value) begin
                fail($sformatf("%s returned %08h, but the register held %08h at the strobe", describe(open_id), prdata,
                               transfer.read_value));
            end
            if (edge_index < FASTEST_EDGES) begin
                fail($sformatf("%s ended normally at edge %0d, before edge %0d", describe(open_id), edge_index,
                               FASTEST_EDGES));
            end
        end

        if (transfer.held_in_stop) begin
            held++;
            held_near_init += transfer.restart_near_init;
        end

        transfers[open_id] = transfer;
        last_id = open_id;
        open_id = -1;
        seen_id = -1;
        gap = random_gap();
        if (gap == 0) begin
            start_transfer();
        end else begin
            idle_bus();
        end
    endtask

    // Abandon the open transfer when presetn falls, as the master does
    always @(negedge presetn) begin
        if (open_id >= 0) begin
            transfers[open_id].abandoned = 1'b1;
            abandoned++;
            last_id = open_id;
            open_id = -1;
            seen_id = -1;
        end
        idle_bus();
    end

    // Check the outputs once presetn has been released
    always @(presetn) begin
        if (presetn === 1'b1) begin
            outputs_checked = 1'b1;
        end
    end

    // Erase writes at rst_n, and extend the bound of an open transfer
    always @(negedge rst_clk_n) begin
        if (open_id >= 0) begin
            transfers[open_id].write_kept = 1'b0;
            must_complete = 1'b0;
            if (edge_index + RESET_EDGES > deadline) begin
                deadline = edge_index + RESET_EDGES;
            end
        end
        if (pclk_stopped) begin
            reset_in_stop = 1'b1;
        end
    end

    // Drive the bus and check each pclk edge
    always @(posedge pclk) begin
        bit restart;

        ready_samples = {ready_samples[2:0], init_done};
        preset_samples = {preset_samples[2:0], rst_pclk_n};
        for (int index = 3; index > 0; index--) begin
            edge_times[index] = edge_times[index - 1];
        end
        edge_times[0] = $realtime;
        restart = pclk_restarted;
        pclk_restarted = 1'b0;

        // Check the outputs
        if (outputs_checked && $isunknown({prdata, pready, pslverr})) begin
            fail($sformatf("unknown output: prdata %h, pready %b, pslverr %b", prdata, pready, pslverr));
        end
        if ((pready === 1'b1 || pslverr === 1'b1) && !(psel && penable)) begin
            fail($sformatf("pready %b and pslverr %b outside an access phase (psel %b, penable %b)", pready, pslverr,
                           psel, penable));
        end

        // Count the edges of the open transfer, and extend its bound after a restart
        if (open_id >= 0) begin
            edge_index++;
            if (restart) begin
                if (edge_index + RESTART_EDGES - 1 > deadline) begin
                    deadline = edge_index + RESTART_EDGES - 1;
                end
                if (reset_in_stop) begin
                    transfers[open_id].held_in_stop = 1'b1;
                    transfers[open_id].restart_near_init = init_done && $realtime - init_time < CLK_PERIOD_NS;
                end
            end
        end

        // Drive the bus
        if (presetn !== 1'b1) begin
            idle_bus();
        end else begin
            case (bus_state)
                IDLE: begin
                    if (gap > 0) begin
                        gap--;
                    end
                    if (gap == 0) begin
                        start_transfer();
                    end else begin
                        idle_bus();
                    end
                end
                SETUP: setup_edge();
                ACCESS: begin
                    if (pready === 1'b1) begin
                        end_transfer();
                    end else if (edge_index >= deadline) begin
                        fail($sformatf("%s has no pready at edge %0d after its setup edge, bound %0d", describe(open_id),
                                       edge_index, deadline));
                        stop_run();
                    end
                end
            endcase
        end
    end

    // Check each strobe against the transfers
    function automatic bit owns(int id);
        return transfers[id].write == reg_write && transfers[id].address[11:2] == reg_addr &&
               (!transfers[id].write || transfers[id].wdata == reg_wdata);
    endfunction

    always @(posedge clk) begin
        int owner;

        if (rst_clk_n === 1'b1 && (reg_write === 1'b1 || reg_read === 1'b1)) begin
            strobes++;
            owner = -1;
            if (seen_id >= 0 && owns(seen_id)) begin
                owner = seen_id;
            end else if (last_id >= 0 && owns(last_id)) begin
                owner = last_id;
            end

            if (reg_write && reg_read) begin
                fail($sformatf("reg_write and reg_read together at word %0d", reg_addr));
            end else if (reg_addr > 10'(LAST_MAPPED)) begin
                fail($sformatf("%s strobe at word %0d, outside the register map", direction(reg_write), reg_addr));
            end else if (owner < 0) begin
                fail($sformatf("%s strobe at word %0d (data %08h) belongs to no open or just-ended transfer",
                               direction(reg_write), reg_addr, reg_wdata));
            end else begin
                transfers[owner].strobes++;
                if (transfers[owner].strobes > 1) begin
                    fail($sformatf("%s has %0d strobes", describe(owner), transfers[owner].strobes));
                end else if (reg_write && transfers[owner].ended && transfers[owner].error) begin
                    fail($sformatf("%s ended with PSLVERR, and its write of %08h was carried out afterwards",
                                   describe(owner), reg_wdata));
                end
                if (reg_write) begin
                    transfers[owner].write_kept = 1'b1;
                end else begin
                    transfers[owner].read_value = reg_rdata;
                end
            end
        end
    end

    // Pulse the resets and stop pclk
    task automatic pulse_reset(int unsigned length);
        rst_n = 1'b0;
        resets++;
        wait_ps(length);
        rst_n = 1'b1;
    endtask

    task automatic pulse_preset(int unsigned length);
        presetn = 1'b0;
        presets++;
        wait_ps(length);
        presetn = 1'b1;
    endtask

    task automatic stop_pclk();
        pclk_stop_request = 1'b1;
        wait (pclk_stopped);
        stops++;
    endtask

    task automatic restart_pclk(realtime at);
        realtime earliest;

        earliest = pclk_stop_time + PCLK_PERIOD_NS / 2.0;
        pclk_restart_time = at < earliest ? earliest : at;
        pclk_restart_request = 1'b1;
        wait (!pclk_stopped);
    endtask

    // Wait for the edge after which the master starts a transfer
    task automatic wait_for_start(output bit found);
        found = 1'b0;
        for (int count = 0; count < 200 && !found; count++) begin
            @(posedge pclk);
            #1;
            found = presetn && bus_state == IDLE && gap == 1;
        end
    endtask

    // Restart pclk around edge T_INIT, once rst_n has been released
    task automatic restart_near_init();
        realtime     init_at;
        realtime     offset;
        int unsigned pick;

        wait (rst_clk_n === 1'b1);
        init_at = $realtime + INIT_CYCLES * CLK_PERIOD_NS;
        pick = random_below(4);
        if (pick < 2) begin
            offset = (random_below(240000) / 10000.0 - 12.0) * CLK_PERIOD_NS;
        end else if (pick == 2) begin
            offset = (random_below(20000) / 10000.0 - 1.0) * CLK_PERIOD_NS;
        end else begin
            offset = 12.0 * CLK_PERIOD_NS + random_below(2000000) / 1000.0;
        end
        restart_pclk(init_at + offset);

        // Pulse rst_n again while the restarted pclk side catches up
        if (random_below(4) == 0) begin
            wait_ps(random_below(150000));
            pulse_reset(random_between(300, 200000));
        end
    endtask

    task automatic run_scenario();
        int unsigned pick;
        bit          found;

        pick = random_below(100);
        if (pick < 20) begin
            // Pulse rst_n at a random time
            pulse_reset(random_between(300, 400000));
        end else if (pick < 30) begin
            // Pulse rst_n shortly after a strobe
            for (int count = 0; count < 2000 && !(reg_read || reg_write); count++) begin
                @(posedge clk);
            end
            wait_ps(random_below(100000));
            pulse_reset(random_between(300, 200000));
        end else if (pick < 42) begin
            // Pulse presetn at a random time
            pulse_preset(random_between(300, 150000));
        end else if (pick < 52) begin
            // Stop pclk alone
            stop_pclk();
            wait_ps(random_between(1000, 500000));
            restart_pclk($realtime);
        end else if (pick < 66) begin
            // Stop pclk across an rst_n pulse
            stop_pclk();
            wait_ps(random_below(200000));
            pulse_reset(random_between(300, 300000));
            restart_near_init();
        end else if (pick < 80) begin
            // Assert rst_n in the cycle before a setup edge, and stop pclk after that edge
            wait_for_start(found);
            if (found) begin
                wait_ps(random_below(37000));
            end
            rst_n = 1'b0;
            resets++;
            @(posedge pclk);
            stop_pclk();
            wait_ps(random_between(300, 300000));
            rst_n = 1'b1;
            restart_near_init();
        end else if (pick < 92) begin
            // Pulse presetn while pclk is stopped, with or without rst_n
            stop_pclk();
            wait_ps(random_below(100000));
            presetn = 1'b0;
            presets++;
            if (random_below(2) == 0) begin
                pulse_reset(random_between(300, 300000));
            end
            wait_ps(random_between(300, 200000));
            if (random_below(2) == 0) begin
                presetn = 1'b1;
                restart_pclk($realtime + random_below(200000) / 1000.0);
            end else begin
                restart_pclk($realtime + random_below(200000) / 1000.0);
                wait_ps(random_between(300, 100000));
                presetn = 1'b1;
            end
        end else begin
            // Overlap rst_n and presetn pulses
            fork
                pulse_reset(random_between(300, 400000));
                begin
                    wait_ps(random_below(200000));
                    pulse_preset(random_between(300, 200000));
                end
            join
        end
    endtask

    // Run the trials
    initial begin
        int target;
        int progress;

        target = 20000;
        progress = PROGRESS_EVERY;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("transfers=%d", target));
        random_state = random_state ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
        for (int count = 0; count < 8; count++) begin
            void'(random_word());
        end
        $display("apb_unit: seed %0d, %0d transfers, initialization of %0d clk cycles", seed, target, INIT_CYCLES);

        rst_n = 1'b0;
        presetn = 1'b0;
        started = 1'b1;
        fork
            begin
                wait_ps(random_between(1000, 100000));
                rst_n = 1'b1;
            end
            begin
                wait_ps(random_between(1000, 100000));
                presetn = 1'b1;
            end
        join

        while (normal_ends + error_ends < target) begin
            wait_ps(random_between(200000, 2000000));
            run_scenario();
            if (normal_ends + error_ends >= progress) begin
                $display("apb_unit: %0d transfers ended (%0d normally, %0d with PSLVERR), %0d rst_n pulses, %0d presetn pulses, %0d pclk stops, %0.1f us",
                         normal_ends + error_ends, normal_ends, error_ends, resets, presets, stops, $realtime / 1000.0);
                progress += PROGRESS_EVERY;
            end
        end

        $display("apb_unit: %0d strobes, %0d transfers abandoned at presetn, %0d open across an rst_n pulse in a pclk stop (%0d restarted within one clk cycle after T_INIT)",
                 strobes, abandoned, held, held_near_init);
        if (failures > 0) begin
            stop_run();
        end
        $display("apb_unit: PASS seed %0d: %0d transfers ended normally, %0d with PSLVERR, %0d rst_n pulses, %0d presetn pulses, %0d pclk stops",
                 seed, normal_ends, error_ends, resets, presets, stops);
        $finish;
    end

endmodule
