// Canceller unit testbench

`timescale 1ns / 1ps

module rls_canceller_tb #(
    parameter int LANES = 3
);

    localparam real CLK_PERIOD_NS = 9.765625;
    localparam int SLOT_CYCLES = 200;
    localparam int FIRST_SLOT = 10;
    localparam int TAIL_CYCLES = 40;
    localparam int FAIL_LINES = 40;
    localparam int SLOT_LINES = 32;
    localparam int PROGRESS_SLOTS = 100;
    localparam logic signed [31:0] P_MAX = 32'sh0C00_0000;

    // Ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        init_done = 1'b0;
    logic        d_valid = 1'b0;
    logic [6:0]  d_chan = '0;
    logic [23:0] d = '0;
    logic        cfg_enable = 1'b1;
    logic [3:0]  cfg_m = '0;
    logic        cfg_chip_id = 1'b0;
    logic        cfg_diff = 1'b0;
    logic        cfg_restart = 1'b0;
    logic [6:0]  sel0 = '0;
    logic [6:0]  sel1 = '0;
    logic [6:0]  sel2 = '0;
    logic        switch_now = 1'b0;
    logic        imp_request = 1'b0;
    logic [8:0]  imp_addr = '0;
    logic [15:0] imp_wdata = '0;
    wire         imp_grant;
    wire         boundary;
    wire         e_valid;
    wire  [31:0] e_word;
    wire         ev_p_reset;
    wire         wz_enable;
    wire         wz_write;
    wire  [8:0]  wz_addr;
    wire  [63:0] wz_wdata;
    wire  [63:0] wz_wmask;
    logic [63:0] wz_rdata;
    wire         p_enable;
    wire         p_write;
    wire  [9:0]  p_addr;
    wire  [63:0] p0_wdata;
    wire  [63:0] p1_wdata;
    logic [63:0] p0_rdata;
    logic [63:0] p1_rdata;

    rls_canceller #(
        .MUL_LANES (LANES)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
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
        .active_sel0 (sel0),
        .active_sel1 (sel1),
        .active_sel2 (sel2),
        .follow_sel0 (sel0),
        .follow_sel1 (sel1),
        .follow_sel2 (sel2),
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

    always #(CLK_PERIOD_NS / 2) clk = ~clk;

    // Memories
    // Words that the case does not load stay unknown, so a stray read
    // shows up as unknown data in the compared writes.
    logic [63:0] p0_memory [1024];
    logic [63:0] p1_memory [1024];
    logic [63:0] wz_memory [512];

    // Give read data in the cycle after the read edge, as the macros do
    always @(posedge clk) begin
        if ($isunknown({p_enable, p_write})) begin
            p0_rdata <= 'x;
            p1_rdata <= 'x;
        end else if (p_enable && p_write) begin
            p0_memory[p_addr] <= p0_wdata;
            p1_memory[p_addr] <= p1_wdata;
        end else if (p_enable) begin
            p0_rdata <= p0_memory[p_addr];
            p1_rdata <= p1_memory[p_addr];
        end

        if ($isunknown({wz_enable, wz_write})) begin
            wz_rdata <= 'x;
        end else if (wz_enable && wz_write) begin
            wz_memory[wz_addr] <= (wz_memory[wz_addr] & ~wz_wmask) | (wz_wdata & wz_wmask);
        end else if (wz_enable) begin
            wz_rdata <= wz_memory[wz_addr];
        end
    end

    // Case contents
    typedef struct {
        int          slot;
        int          cycle;
        int          addr;
        logic [63:0] data;
        logic [63:0] mask;
        bit          optional;
        bit          seen;
    } wz_write_t;

    typedef struct {
        int          slot;
        int          addr;
        logic [63:0] low;
        logic [63:0] high;
    } p_write_t;

    typedef struct {
        int          addr;
        logic [63:0] data;
    } wz_word_t;

    typedef struct {
        int          chan;
        int          entry;
        int          slot;
        int          held;
        int          reached;
        int          update;
        logic [31:0] value;
        int          after;
        bit          from_start;
    } hold_t;

    typedef struct {
        int          chan;
        int          entry;
        int          slot;
        int          writes;
        int          changes;
    } move_t;

    int          slot_chan [$];
    int          slot_d [$];
    bit          slot_restart [$];
    bit          slot_enable [$];
    logic [31:0] expected_e [int];
    int          expected_events [int];
    wz_write_t   wz_expected [$];
    int          wz_of_slot [int][$];
    hold_t       holds [$];
    move_t       moves [$];
    p_write_t    p_expected [$];
    p_write_t    p_final [$];
    wz_word_t    wz_final [$];
    int          config_m = -1;
    int          config_sel [3];
    int          config_diff = 0;

    int failures = 0;

    function automatic void fail(string message);
        failures++;
        if (failures <= FAIL_LINES) begin
            $display("rls_unit: FAIL %s", message);
        end
    endfunction

    function automatic string strip(string line);
        int last = line.len() - 1;
        while (last >= 0 && (line[last] == "\n" || line[last] == "\r" || line[last] == " ")) begin
            last--;
        end
        return line.substr(0, last);
    endfunction

    task automatic load(string path, bit stimulus);
        int          fd;
        int          number = 0;
        int          fields;
        int          a;
        int          b;
        int          c;
        int          e;
        logic [63:0] x;
        logic [63:0] y;
        string       line;
        string       kind;
        string       flag;

        fd = $fopen(path, "r");
        if (fd == 0) begin
            $fatal(1, "rls_unit: FAIL cannot open %s", path);
        end

        while ($fgets(line, fd) != 0) begin
            number++;
            line = strip(line);
            if (line.len() == 0 || line[0] == "#") begin
                continue;
            end
            kind = "";
            void'($sscanf(line, "%s", kind));

            if (stimulus && kind == "CONFIG") begin
                // DIFF is optional and 0 when left out
                fields = $sscanf(line, "CONFIG %d %d %d %d %d", config_m, config_sel[0], config_sel[1], config_sel[2],
                                 config_diff);
                fields = (fields == 4 || fields == 5) ? 0 : -1;
            end else if (stimulus && kind == "P") begin
                fields = $sscanf(line, "P %d %h %h", a, x, y) - 3;
                if (fields == 0) begin
                    p0_memory[a] = x;
                    p1_memory[a] = y;
                end
            end else if (stimulus && kind == "WZ") begin
                fields = $sscanf(line, "WZ %d %h", a, x) - 2;
                if (fields == 0) begin
                    wz_memory[a] = x;
                end
            end else if (stimulus && kind == "SLOT") begin
                // ENABLE is optional and 1 when left out
                e = 1;
                fields = $sscanf(line, "SLOT %d %d %d %d", a, b, c, e);
                fields = (fields == 3 || fields == 4) ? 0 : -1;
                slot_chan.push_back(a);
                slot_d.push_back(b);
                slot_restart.push_back(c != 0);
                slot_enable.push_back(e != 0);
            end else if (!stimulus && kind == "E") begin
                fields = $sscanf(line, "E %d %h", a, x) - 2;
                expected_e[a] = x[31:0];
            end else if (!stimulus && kind == "EV") begin
                fields = $sscanf(line, "EV %d %d", a, b) - 2;
                expected_events[a] = b;
            end else if (!stimulus && kind == "PW") begin
                fields = $sscanf(line, "PW %d %d %h %h", a, b, x, y) - 4;
                p_expected.push_back('{a, b, x, y});
            end else if (!stimulus && kind == "WZW") begin
                fields = $sscanf(line, "WZW %d %d %d %h %h %s", a, b, c, x, y, flag) - 6;
                if (flag != "must" && flag != "may") begin
                    fields = -1;
                end
                wz_of_slot[a].push_back(wz_expected.size());
                wz_expected.push_back('{a, b, c, x, y, flag == "may", 1'b0});
            end else if (!stimulus && kind == "HOLD") begin
                fields = $sscanf(line, "HOLD %d %d %d %d", a, b, c, e) - 4;
                holds.push_back('{a, b, c, e, -1, 0, 32'd0, 0, 1'b0});
            end else if (!stimulus && kind == "MOVE") begin
                fields = $sscanf(line, "MOVE %d %d %d", a, b, c) - 3;
                moves.push_back('{a, b, c, 0, 0});
            end else if (!stimulus && kind == "FP") begin
                fields = $sscanf(line, "FP %d %h %h", a, x, y) - 3;
                p_final.push_back('{-1, a, x, y});
            end else if (!stimulus && kind == "FWZ") begin
                fields = $sscanf(line, "FWZ %d %h", a, x) - 2;
                wz_final.push_back('{a, x});
            end else begin
                fields = -1;
            end

            if (fields != 0) begin
                $fatal(1, "rls_unit: FAIL %s:%0d unparsed line: %s", path, number, line);
            end
        end
        $fclose(fd);
    endtask

    // Checks in every cycle
    int  cycle = -1;
    int  slots = 0;
    int  p_next = 0;
    int  events [int];
    int  event_cycle [int];
    int  errors_seen [int];
    int  p_writes [int];
    int  wz_writes [int];
    int  channel_updates [int];
    int  last_failures = 0;
    bit  running = 1'b0;

    function automatic string where(int slot, int slot_cycle);
        return $sformatf("slot %0d channel %0d cycle %0d", slot, slot_chan[slot], slot_cycle);
    endfunction

    function automatic void check_p_write(int slot, int slot_cycle);
        p_write_t expected;

        p_writes[slot]++;
        if (p_next >= p_expected.size() || p_expected[p_next].slot != slot) begin
            fail($sformatf("%s: P write to %0d (%h %h) not expected", where(slot, slot_cycle), p_addr, p0_wdata, p1_wdata));
            return;
        end
        expected = p_expected[p_next];
        p_next++;
        if (p_addr !== 10'(expected.addr) || p0_wdata !== expected.low || p1_wdata !== expected.high) begin
            fail($sformatf("%s: P write to %0d of %h %h, expected %0d of %h %h", where(slot, slot_cycle),
                           p_addr, p0_wdata, p1_wdata, expected.addr, expected.low, expected.high));
        end
    endfunction

    // Entry n of P lies in word n / 4, and in u_p_mem1 for n mod 4 of 2 or 3
    function automatic logic [31:0] entry_word(int entry, logic [63:0] low, logic [63:0] high);
        logic [63:0] word;
        word = (entry % 4 < 2) ? low : high;
        return (entry % 2 == 0) ? word[31:0] : word[63:32];
    endfunction

    function automatic string entry_name(int entry);
        int row = 0;
        int first = 0;
        while (entry >= first + 6 - row) begin
            first += 6 - row;
            row++;
        end
        return $sformatf("P%0d%0d", row, row + entry - first);
    endfunction

    // Check the P_MAX limit on every P write of the watched channels
    // An entry loaded at or above P_MAX reaches it in its first write, which
    // must then leave the loaded word as it was.
    function automatic void check_limits(int slot, int slot_cycle);
        int                 chan = int'(p_addr) / 8;
        int                 word = int'(p_addr) % 8;
        logic signed [31:0] value;
        logic signed [31:0] old;
        logic signed [31:0] replaced;

        if (word == 0) begin
            channel_updates[chan] = channel_updates.exists(chan) ? channel_updates[chan] + 1 : 1;
        end

        foreach (holds[index]) begin
            if (holds[index].chan != chan || holds[index].entry / 4 != word) begin
                continue;
            end
            value = entry_word(holds[index].entry, p0_wdata, p1_wdata);
            replaced = entry_word(holds[index].entry, p0_memory[p_addr], p1_memory[p_addr]);
            if (holds[index].reached < 0) begin
                if (value >= P_MAX) begin
                    holds[index].reached = slot;
                    holds[index].update = channel_updates[chan];
                    holds[index].value = value;
                    holds[index].from_start = (replaced >= P_MAX);
                    if (holds[index].from_start) begin
                        $display("rls_unit: slot %0d channel %0d: %s loaded at P_MAX, written %h over %h in update %0d, cycle %0d of the run",
                                 slot, chan, entry_name(holds[index].entry), value, replaced, channel_updates[chan], cycle);
                        if (value !== replaced) begin
                            fail($sformatf("%s: %s moved from %h to %h in its first write, loaded at P_MAX", where(slot, slot_cycle),
                                           entry_name(holds[index].entry), replaced, value));
                        end
                    end else begin
                        $display("rls_unit: slot %0d channel %0d: %s reached P_MAX at %h in update %0d, cycle %0d of the run",
                                 slot, chan, entry_name(holds[index].entry), value, channel_updates[chan], cycle);
                    end
                    if (slot != holds[index].slot) begin
                        fail($sformatf("%s: %s reached P_MAX, expected in slot %0d", where(slot, slot_cycle),
                                       entry_name(holds[index].entry), holds[index].slot));
                    end
                end
            end else if (value < P_MAX) begin
                fail($sformatf("%s: %s fell to %h below P_MAX after reaching it", where(slot, slot_cycle),
                               entry_name(holds[index].entry), value));
            end else if (value !== holds[index].value) begin
                fail($sformatf("%s: %s moved from %h to %h after reaching P_MAX", where(slot, slot_cycle),
                               entry_name(holds[index].entry), holds[index].value, value));
            end else begin
                holds[index].after++;
            end
        end

        foreach (moves[index]) begin
            if (moves[index].chan != chan || moves[index].entry / 4 != word || slot < moves[index].slot) begin
                continue;
            end
            value = entry_word(moves[index].entry, p0_wdata, p1_wdata);
            old = entry_word(moves[index].entry, p0_memory[p_addr], p1_memory[p_addr]);
            moves[index].writes++;
            if (value === old) begin
                fail($sformatf("%s: %s unchanged at %h", where(slot, slot_cycle), entry_name(moves[index].entry), value));
            end else begin
                moves[index].changes++;
            end
        end
    endfunction

    function automatic void close_limits();
        string how;

        foreach (holds[index]) begin
            if (holds[index].reached < 0) begin
                fail($sformatf("channel %0d: %s never reached P_MAX, expected in slot %0d", holds[index].chan,
                               entry_name(holds[index].entry), holds[index].slot));
            end else if (holds[index].after != holds[index].held) begin
                fail($sformatf("channel %0d: %s held in %0d updates after reaching P_MAX, expected %0d", holds[index].chan,
                               entry_name(holds[index].entry), holds[index].after, holds[index].held));
            end else begin
                how = "reached";
                if (holds[index].from_start) begin
                    how = "loaded at";
                end
                $display("rls_unit: channel %0d: %s %s P_MAX in slot %0d (update %0d) and held at %h through %0d updates",
                         holds[index].chan, entry_name(holds[index].entry), how, holds[index].reached, holds[index].update,
                         holds[index].value, holds[index].after);
            end
        end
        foreach (moves[index]) begin
            if (moves[index].writes == 0) begin
                fail($sformatf("channel %0d: %s never written from slot %0d", moves[index].chan,
                               entry_name(moves[index].entry), moves[index].slot));
            end else begin
                $display("rls_unit: channel %0d: %s changed in %0d of %0d updates from slot %0d", moves[index].chan,
                         entry_name(moves[index].entry), moves[index].changes, moves[index].writes, moves[index].slot);
            end
        end
    endfunction

    // A write must put the model's data under the model's mask and leave
    // every other bit that it masks in as it was
    function automatic void check_wz_write(int slot, int slot_cycle);
        int          found = -1;
        wz_write_t   expected;
        logic [63:0] old;

        wz_writes[slot]++;
        if (wz_of_slot.exists(slot)) begin
            for (int position = 0; position < wz_of_slot[slot].size(); position++) begin
                int index = wz_of_slot[slot][position];
                if (wz_expected[index].cycle == slot_cycle && !wz_expected[index].seen) begin
                    found = index;
                end
            end
        end
        if (found < 0) begin
            fail($sformatf("%s: WZ write to %0d of %h mask %h not expected", where(slot, slot_cycle), wz_addr, wz_wdata, wz_wmask));
            return;
        end

        wz_expected[found].seen = 1'b1;
        expected = wz_expected[found];
        old = wz_memory[wz_addr];
        if (wz_addr !== 9'(expected.addr)
                || ((wz_wdata ^ expected.data) & expected.mask) !== 64'd0
                || (expected.mask & ~wz_wmask) !== 64'd0
                || ((wz_wdata ^ old) & wz_wmask & ~expected.mask) !== 64'd0) begin
            fail($sformatf("%s: WZ write to %0d of %h mask %h, expected %0d of %h mask %h", where(slot, slot_cycle),
                           wz_addr, wz_wdata, wz_wmask, expected.addr, expected.data, expected.mask));
        end
    endfunction

    function automatic void close_slot(int slot);
        int missing = 0;

        if (wz_of_slot.exists(slot)) begin
            for (int position = 0; position < wz_of_slot[slot].size(); position++) begin
                int index = wz_of_slot[slot][position];
                if (!wz_expected[index].seen && !wz_expected[index].optional) begin
                    missing++;
                    fail($sformatf("slot %0d channel %0d: WZ write to %0d at cycle %0d missing", slot, slot_chan[slot],
                                   wz_expected[index].addr, wz_expected[index].cycle));
                end
            end
        end
        while (p_next < p_expected.size() && p_expected[p_next].slot == slot) begin
            missing++;
            fail($sformatf("slot %0d channel %0d: P write to %0d missing", slot, slot_chan[slot], p_expected[p_next].addr));
            p_next++;
        end
        if (events[slot] != expected_events[slot]) begin
            fail($sformatf("slot %0d channel %0d: ev_p_reset high in %0d cycles, expected %0d", slot, slot_chan[slot],
                           events[slot], expected_events[slot]));
        end
        if (errors_seen[slot] != 1) begin
            fail($sformatf("slot %0d channel %0d: %0d e_valid cycles, expected 1", slot, slot_chan[slot], errors_seen[slot]));
        end

        // Report every slot of a short case, and in a long one only slots with an event or a failure
        if (events[slot] > 0) begin
            $display("rls_unit: slot %0d channel %0d: %0d P writes, %0d WZ writes, ev_p_reset in cycle %0d, %0d failures so far",
                     slot, slot_chan[slot], p_writes[slot], wz_writes[slot], event_cycle[slot], failures);
        end else if (slots <= SLOT_LINES || failures > last_failures) begin
            $display("rls_unit: slot %0d channel %0d: %0d P writes, %0d WZ writes, no ev_p_reset, %0d failures so far",
                     slot, slot_chan[slot], p_writes[slot], wz_writes[slot], failures);
        end else if ((slot + 1) % PROGRESS_SLOTS == 0) begin
            $display("rls_unit: slot %0d of %0d, %0d failures so far", slot, slots, failures);
        end
        last_failures = failures;
    endfunction

    always @(negedge clk) begin
        int slot;
        int slot_cycle;

        if (running && cycle >= 0 && cycle < FIRST_SLOT) begin
            if ($isunknown({p_enable, wz_enable, ev_p_reset, e_valid}) || p_enable || wz_enable || ev_p_reset || e_valid) begin
                fail($sformatf("cycle %0d before the first slot: p_enable %b wz_enable %b ev_p_reset %b e_valid %b",
                               cycle, p_enable, wz_enable, ev_p_reset, e_valid));
            end
        end

        if (running && cycle >= FIRST_SLOT) begin
            slot = (cycle - FIRST_SLOT) / SLOT_CYCLES;
            slot_cycle = (cycle - FIRST_SLOT) % SLOT_CYCLES;
            if (slot >= slots) begin
                slot = slots - 1;
                slot_cycle = cycle - FIRST_SLOT - slot * SLOT_CYCLES;
            end

            if ($isunknown({p_enable, wz_enable, ev_p_reset, e_valid, imp_grant})) begin
                fail($sformatf("%s: unknown control p_enable %b wz_enable %b ev_p_reset %b e_valid %b imp_grant %b",
                               where(slot, slot_cycle), p_enable, wz_enable, ev_p_reset, e_valid, imp_grant));
            end
            if (p_enable === 1'b1 && $isunknown({p_write, p_addr})) begin
                fail($sformatf("%s: unknown P write %b or address %h", where(slot, slot_cycle), p_write, p_addr));
            end
            if (wz_enable === 1'b1 && $isunknown({wz_write, wz_addr, wz_wmask})) begin
                fail($sformatf("%s: unknown WZ write %b, address %h or mask %h", where(slot, slot_cycle), wz_write, wz_addr, wz_wmask));
            end

            if (p_enable === 1'b1 && p_write === 1'b1) begin
                check_p_write(slot, slot_cycle);
                if (!$isunknown(p_addr)) begin
                    check_limits(slot, slot_cycle);
                end
            end
            if (wz_enable === 1'b1 && wz_write === 1'b1) begin
                check_wz_write(slot, slot_cycle);
            end
            if (ev_p_reset === 1'b1) begin
                events[slot]++;
                event_cycle[slot] = slot_cycle;
            end
            if (e_valid === 1'b1) begin
                errors_seen[slot]++;
                if (e_word !== expected_e[slot]) begin
                    fail($sformatf("%s: e_word %h, expected %h", where(slot, slot_cycle), e_word, expected_e[slot]));
                end
            end

            if (slot_cycle == SLOT_CYCLES - 1 && slot < slots - 1) begin
                close_slot(slot);
            end
        end
    end

    // Run
    initial begin
        string case_dir;
        int    last_cycle;
        int    resets;

        if (!$value$plusargs("case=%s", case_dir)) begin
            case_dir = "tests/cases/rls_unit/resets";
        end
        load({case_dir, "/stim.txt"}, 1'b1);
        load({case_dir, "/expect.txt"}, 1'b0);

        // Refuse a case with missing parts
        slots = slot_chan.size();
        resets = 0;
        if (config_m < 0 || slots == 0) begin
            $fatal(1, "rls_unit: FAIL %s has no CONFIG or no SLOT line", case_dir);
        end
        foreach (holds[index]) begin
            if (holds[index].slot < 0 || holds[index].slot >= slots) begin
                $fatal(1, "rls_unit: FAIL %s/expect.txt has a HOLD line for slot %0d, outside the case", case_dir, holds[index].slot);
            end
        end
        for (int slot = 0; slot < slots; slot++) begin
            if (!expected_e.exists(slot) || !expected_events.exists(slot)) begin
                $fatal(1, "rls_unit: FAIL %s/expect.txt has no E or EV line for slot %0d", case_dir, slot);
            end
            resets += expected_events[slot];
            events[slot] = 0;
            event_cycle[slot] = -1;
            errors_seen[slot] = 0;
            p_writes[slot] = 0;
            wz_writes[slot] = 0;
        end
        $display("rls_unit: %0d slots, %0d P writes, %0d WZ writes expected, lanes %0d, m %0d, selection %0d %0d %0d, diff %0d",
                 slots, p_expected.size(), wz_expected.size(), LANES, config_m, config_sel[0], config_sel[1], config_sel[2],
                 config_diff);
        if (holds.size() > 0) begin
            $display("rls_unit: %0d entries must reach P_MAX and hold, %0d must keep changing", holds.size(), moves.size());
        end

        cfg_m = 4'(config_m);
        cfg_diff = (config_diff != 0);
        sel0 = 7'(config_sel[0]);
        sel1 = 7'(config_sel[1]);
        sel2 = 7'(config_sel[2]);

        // Release the reset with the memories loaded
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        init_done <= 1'b1;
        running = 1'b1;

        // Present d for one cycle at every slot start. A restart or ENABLE
        // is held through the slot, so the channel predicted in it takes it.
        last_cycle = FIRST_SLOT + slots * SLOT_CYCLES + TAIL_CYCLES;
        for (int n = 0; n <= last_cycle; n++) begin
            @(posedge clk);
            cycle = n;
            if (n >= FIRST_SLOT && (n - FIRST_SLOT) % SLOT_CYCLES == 0 && (n - FIRST_SLOT) / SLOT_CYCLES < slots) begin
                d_valid <= 1'b1;
                d_chan <= 7'(slot_chan[(n - FIRST_SLOT) / SLOT_CYCLES]);
                d <= 24'(slot_d[(n - FIRST_SLOT) / SLOT_CYCLES]);
                cfg_restart <= slot_restart[(n - FIRST_SLOT) / SLOT_CYCLES];
                cfg_enable <= slot_enable[(n - FIRST_SLOT) / SLOT_CYCLES];
            end else begin
                d_valid <= 1'b0;
            end
            if (n == FIRST_SLOT + slots * SLOT_CYCLES) begin
                cfg_restart <= 1'b0;
                cfg_enable <= 1'b1;
            end
        end
        running = 1'b0;
        close_slot(slots - 1);
        close_limits();

        // Compare the memories
        foreach (p_final[index]) begin
            if (p0_memory[p_final[index].addr] !== p_final[index].low || p1_memory[p_final[index].addr] !== p_final[index].high) begin
                fail($sformatf("end: P word %0d holds %h %h, expected %h %h", p_final[index].addr,
                               p0_memory[p_final[index].addr], p1_memory[p_final[index].addr],
                               p_final[index].low, p_final[index].high));
            end
        end
        foreach (wz_final[index]) begin
            if (wz_memory[wz_final[index].addr] !== wz_final[index].data) begin
                fail($sformatf("end: WZ word %0d holds %h, expected %h", wz_final[index].addr,
                               wz_memory[wz_final[index].addr], wz_final[index].data));
            end
        end
        $display("rls_unit: compared %0d P words and %0d WZ words at the end", p_final.size(), wz_final.size());

        if (failures > 0) begin
            $fatal(1, "rls_unit: FAIL %0d mismatches", failures);
        end
        $display("rls_unit: PASS %0d slots, %0d P writes, %0d WZ writes, %0d P resets", slots, p_expected.size(),
                 wz_expected.size(), resets);
        $finish;
    end

endmodule
