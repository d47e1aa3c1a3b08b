// Internal events of the bench runs

module zapateado_probe;
  timeunit 1ps;
  timeprecision 1ps;

  // Kinds of a lane product, as numbered in the canceller
  localparam int KIND_T = 5;
  localparam int KIND_SCALE = 6;

  localparam int ENTRY = 14;
  localparam int CUTOFF_CHANNEL = 60;
  localparam int CUTOFF_CYCLE = 119;
  localparam int EVENT_SLOT_CYCLE = 189;
  // Lane count of the build; make probe-chain sets it for each of the three
`ifndef PROBE_LANES
`define PROBE_LANES 2
`endif
  localparam int LANES = `PROBE_LANES;
  localparam int ENTRY_LANE = ENTRY % LANES;
  localparam logic signed [31:0] P_MAX = 32'sh0C00_0000;
  localparam int C_HALF_M6 = 132628;
  localparam logic [4:0] DIAGONAL_ENTRIES [6] = '{5'd0, 5'd6, 5'd11, 5'd15, 5'd18, 5'd20};

  zapateado_tb bench ();
  defparam bench.dut.MUL_LANES = LANES;

  string test_name;
  string names[$];
  int    counts[$];
  int    needed[$];
  bit    failed = 1'b0;

  function automatic int add_event(string name, int minimum);
    names.push_back(name);
    counts.push_back(0);
    needed.push_back(minimum);
    return names.size() - 1;
  endfunction

  function automatic void seen(int index, string detail);
    counts[index]++;
    if (counts[index] <= 3)
      $display("probe: %s: %s at cycle %0d: %s", test_name, names[index], bench.cycle_now, detail);
  endfunction

  task automatic fail(string message);
    failed = 1'b1;
    $display("probe: FAIL %s: %s", test_name, message);
    $error("probe: %s", message);
  endtask

  // events of each run
  int pulse_update = -1;
  int lane_holds_entry = -1;
  int entry_reloaded = -1;
  int reset_diagonal = -1;
  int reset_q = -1;
  int bypassed_q = -1;
  int bypassed_diagonal = -1;
  int held_at_reset = -1;
  int stale_dropped = -1;
  int withdrawn = -1;
  int cutoff_written = -1;
  int level_restarts = -1;
  int level_updates = -1;
  int half_update = -1;
  int held_update = -1;
  int limit_reached = -1;

  // The steps cases place their pulse for one lane count each. At another count the lane is only reported.
  int steps_lanes = 0;
  bit lane_report = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "steps", "steps_lanes2": begin
        steps_lanes = (test_name == "steps") ? 3 : 2;
        pulse_update = add_event("rst_n pulse in channel 100's update", 1);
        if (steps_lanes == LANES) begin
          lane_holds_entry = add_event($sformatf("lane %0d holds entry 14 after the pulse", ENTRY_LANE), 1);
          entry_reloaded = add_event($sformatf("first update after the pulse loads entry 14 with lane %0d still on it",
                                               ENTRY_LANE), 1);
        end else begin
          lane_report = 1'b1;
          $display("probe: %s: the case is made for %0d lanes, so lane %0d's entry after the pulse is reported only",
                   test_name, steps_lanes, ENTRY_LANE);
        end
      end
      "fullscale": begin
        reset_diagonal = add_event("P reset from the diagonal check", 2);
        reset_q = add_event("P reset from q < 0", 2);
        bypassed_q = add_event("bypassed slot after a q < 0 reset", 1);
        bypassed_diagonal = add_event("bypassed slot with a diagonal at or below zero", 1);
      end
      "levels": begin
        level_restarts = add_event("restarted updates after the EOG switch", 100);
        level_updates = add_event("updates at m = 6", 500);
      end
      "resets": begin
        held_at_reset = add_event("transfer held with its request up when rst_n falls", 3);
        stale_dropped = add_event("held request acknowledged with drop after initialization", 2);
        withdrawn = add_event("held request withdrawn while initializing", 1);
      end
      "impedance": begin
        cutoff_written = add_event("word accepted at the cutoff edge written before the read", 1);
      end
      "halfscale": begin
        half_update = add_event("update with an entry scaled by C_half", 856);
        held_update = add_event("update with an entry scaled by 0", 856);
        limit_reached = add_event("diagonal reaching P_MAX", 664);
      end
      default: ;
    endcase
    if (names.size() == 0) fail($sformatf("no events known for run '%s'", test_name));
    if (bench.dut.MUL_LANES != LANES) fail($sformatf("the probe follows %0d lanes, the design has %0d", LANES,
                                                     bench.dut.MUL_LANES));
  end

  // steps: rst_n pulse in entry 14's update
  bit pulse_seen = 1'b0;
  bit reload_checked = 1'b0;

  always @(negedge bench.rst_n) begin
    if (pulse_update >= 0 && bench.cycle_now >= 0) begin
      pulse_seen = 1'b1;
      if (bench.dut.u_rls.s0_update && bench.dut.u_rls.s0_chan_p == 7'd100)
        seen(pulse_update, $sformatf("slot cycle %0d", bench.dut.u_rls.s0_slot_cycle));
      else
        fail($sformatf("rst_n falls in channel %0d's slot, update %0d, not in channel 100's update",
                       bench.dut.u_rls.s0_chan_p, bench.dut.u_rls.s0_update));
    end
  end

  // Look at the lane once initialization has ended, when the reset's extra clock edges are over.
  always @(posedge bench.dut.init_done) begin
    if (lane_holds_entry >= 0 && pulse_seen) begin
      if (bench.dut.u_rls.lane_entry[ENTRY_LANE] == 5'(ENTRY)
          && bench.dut.u_rls.g_lane[ENTRY_LANE].s4_tag[2:0] inside {3'(KIND_T), 3'(KIND_SCALE)}) begin
        seen(lane_holds_entry, $sformatf("kind %0d, result %0d", bench.dut.u_rls.g_lane[ENTRY_LANE].s4_tag[2:0],
                                         $signed(bench.dut.u_rls.lane_result[ENTRY_LANE])));
      end else begin
        fail($sformatf("lane %0d holds entry %0d (kind %0d) after the pulse, not entry 14", ENTRY_LANE,
                       bench.dut.u_rls.lane_entry[ENTRY_LANE], bench.dut.u_rls.g_lane[ENTRY_LANE].s4_tag[2:0]));
        $fatal(1, "probe: stopped after the pulse");
      end
    end
    if (lane_report && pulse_seen)
      $display("probe: %s: lane %0d holds entry %0d (kind %0d) after the pulse, not checked with %0d lanes", test_name,
               ENTRY_LANE, bench.dut.u_rls.lane_entry[ENTRY_LANE], bench.dut.u_rls.g_lane[ENTRY_LANE].s4_tag[2:0],
               LANES);
  end

  // A stale entry 14 shows only if the lane still holds the entry when the first update after the
  // pulse captures its P word.
  always @(posedge bench.clk) begin
    if (entry_reloaded >= 0 && pulse_seen && !reload_checked && bench.dut.u_rls.s0_update
        && bench.dut.u_rls.g_entry[ENTRY].capture_load) begin
      reload_checked = 1'b1;
      if (bench.dut.u_rls.lane_entry[ENTRY_LANE] == 5'(ENTRY))
        seen(entry_reloaded, $sformatf("channel %0d", bench.dut.u_rls.s0_chan_p));
      else
        fail($sformatf("lane %0d moved on to entry %0d before channel %0d's first update", ENTRY_LANE,
                       bench.dut.u_rls.lane_entry[ENTRY_LANE], bench.dut.u_rls.s0_chan_p));
    end
  end

  // fullscale and levels: the slot state where the P-reset event is decided
  bit switched = 1'b0;

  always @(posedge bench.clk) begin
    if (bench.dut.switch_now && !switched) begin
      switched = 1'b1;
      $display("probe: %s: EOG switch at cycle %0d", test_name, bench.cycle_now);
    end
  end

  always @(posedge bench.clk) begin
    if (bench.dut.u_rls.slot_next_valid && bench.dut.u_rls.slot_next_cycle == 8'(EVENT_SLOT_CYCLE)) begin
      if (reset_diagonal >= 0) begin
        if (bench.dut.u_rls.s0_update && bench.dut.u_rls.s1_p_check_fail)
          seen(reset_diagonal, $sformatf("channel %0d", bench.dut.u_rls.s0_chan_p));
        if (bench.dut.u_rls.s0_update && !bench.dut.u_rls.s1_p_check_fail && bench.dut.u_rls.s6_q_negative)
          seen(reset_q, $sformatf("channel %0d", bench.dut.u_rls.s0_chan_p));
        if (!bench.dut.u_rls.s0_update && bench.dut.u_rls.s6_q_negative)
          seen(bypassed_q, $sformatf("channel %0d", bench.dut.u_rls.s0_chan_p));
        if (!bench.dut.u_rls.s0_update && bench.dut.u_rls.s1_p_check_fail)
          seen(bypassed_diagonal, $sformatf("channel %0d", bench.dut.u_rls.s0_chan_p));
      end
      if (level_restarts >= 0 && bench.dut.u_rls.s0_update) begin
        if (bench.dut.u_rls.s0_restart && switched)
          seen(level_restarts, $sformatf("channel %0d", bench.dut.u_rls.s0_chan_p));
        if (bench.dut.u_rls.s0_m == 4'd6) seen(level_updates, $sformatf("channel %0d", bench.dut.u_rls.s0_chan_p));
      end
    end
  end

  // resets: transfers held open while pclk stops across rst_n
  always @(negedge bench.rst_n) begin
    if (held_at_reset >= 0 && bench.cycle_now >= 0 && bench.apb_held) begin
      if (bench.dut.u_apb.req && !bench.dut.u_apb.ack_seen)
        seen(held_at_reset, "request up, acknowledge not back");
      else
        fail($sformatf("held transfer at the rst_n fall with req %0d and ack_seen %0d",
                       bench.dut.u_apb.req, bench.dut.u_apb.ack_seen));
    end
  end

  bit stale_before = 1'b0;

  always @(posedge bench.clk) begin
    if (stale_dropped >= 0) begin
      if (bench.dut.u_apb.stale && !stale_before) seen(stale_dropped, "stale request");
      stale_before = bench.dut.u_apb.stale;
    end
  end

  always @(posedge bench.pclk) begin
    if (withdrawn >= 0 && bench.apb_held && bench.dut.u_apb.withdraw)
      seen(withdrawn, $sformatf("init_done %0d", bench.dut.init_done));
  end

  // impedance: a word accepted at the last edge that counts must be written before its read
  bit          cutoff_pending = 1'b0;
  logic [15:0] cutoff_word;

  always @(posedge bench.clk) begin
    if (cutoff_written >= 0) begin
      if (bench.dut.u_imp.imp_request && bench.dut.u_imp.imp_grant
          && bench.dut.u_imp.imp_addr == 9'(4 * CUTOFF_CHANNEL + 3) && bench.dut.u_imp.imp_wdata == cutoff_word)
        cutoff_pending = 1'b0;
      if (bench.dut.u_rls.s0_wz_held && bench.dut.wz_enable && !bench.dut.wz_write
          && bench.dut.wz_addr == 9'(4 * CUTOFF_CHANNEL + 3) && cutoff_word !== 'x) begin
        if (cutoff_pending) fail($sformatf("word %0d accepted at the cutoff edge is not yet written at its read",
                                           $signed(cutoff_word)));
        else seen(cutoff_written, $sformatf("word %0d", $signed(cutoff_word)));
        cutoff_word = 'x;
      end
      if (bench.fe_imp_valid && bench.fe_imp_ready && bench.fe_imp_chan == 7'(CUTOFF_CHANNEL)
          && bench.dut.pass_active && bench.dut.pass_cycle == 8'(CUTOFF_CYCLE)) begin
        cutoff_word = bench.fe_imp_data;
        cutoff_pending = 1'b1;
      end
    end
  end

  // halfscale: the scale factor of every entry, and diagonals that reach the limit
  int slot_number = 0;
  int half_slot = -1;
  int held_slot = -1;

  always @(posedge bench.clk) begin
    if (bench.dut.u_rls.d_valid) slot_number++;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_scale
    always @(posedge bench.clk) begin
      if (half_update >= 0 && bench.dut.u_rls.g_lane[lane].s0_valid
          && bench.dut.u_rls.g_lane[lane].s0_kind == 3'(KIND_SCALE)) begin
        if (bench.dut.u_rls.s0_m != 4'd6)
          fail($sformatf("scale product at m = %0d, the run keeps m = 6", bench.dut.u_rls.s0_m));
        if (bench.dut.u_rls.g_lane[lane].below_i != bench.dut.u_rls.g_lane[lane].below_j) begin
          if (bench.dut.u_rls.g_lane[lane].scale_factor != 21'(C_HALF_M6))
            fail($sformatf("entry %0d of channel %0d scaled by %0d, not C_half",
                           bench.dut.u_rls.g_lane[lane].s0_entry, bench.dut.u_rls.s0_chan_p,
                           bench.dut.u_rls.g_lane[lane].scale_factor));
          else if (half_slot != slot_number) begin
            half_slot = slot_number;
            seen(half_update, $sformatf("channel %0d, entry %0d", bench.dut.u_rls.s0_chan_p,
                                        bench.dut.u_rls.g_lane[lane].s0_entry));
          end
        end
        if (!bench.dut.u_rls.g_lane[lane].below_i && !bench.dut.u_rls.g_lane[lane].below_j) begin
          if (bench.dut.u_rls.g_lane[lane].scale_factor != '0)
            fail($sformatf("entry %0d of channel %0d scaled by %0d, not 0",
                           bench.dut.u_rls.g_lane[lane].s0_entry, bench.dut.u_rls.s0_chan_p,
                           bench.dut.u_rls.g_lane[lane].scale_factor));
          else if (held_slot != slot_number) begin
            held_slot = slot_number;
            seen(held_update, $sformatf("channel %0d, entry %0d", bench.dut.u_rls.s0_chan_p,
                                        bench.dut.u_rls.g_lane[lane].s0_entry));
          end
        end
      end

      // diagonal read below the limit, scaled to it or above
      if (limit_reached >= 0 && bench.dut.u_rls.lane_entry_write[lane]
          && bench.dut.u_rls.g_lane[lane].result_kind == 3'(KIND_SCALE)
          && bench.dut.u_rls.lane_entry[lane] inside {DIAGONAL_ENTRIES}
          && bench.dut.u_rls.below_flags[bench.dut.u_rls.lane_index[lane]]
          && $signed(bench.dut.u_rls.lane_result[lane]) >= P_MAX)
        seen(limit_reached, $sformatf("channel %0d, entry %0d, value %0d", bench.dut.u_rls.s0_chan_p,
                                      bench.dut.u_rls.lane_entry[lane],
                                      $signed(bench.dut.u_rls.lane_result[lane])));
    end
  end

  // Last slot cycle of the update chain, the final write-back of P
  int chain_end = -1;
  always @(posedge bench.clk) begin
    if (bench.dut.u_rls.write_issue && int'(bench.dut.u_rls.s0_slot_cycle) > chain_end)
      chain_end = int'(bench.dut.u_rls.s0_slot_cycle);
  end

  // report
  final begin
    $display("probe: %s: the update chain ends at slot cycle %0d at most, with %0d lanes", test_name, chain_end, LANES);
    foreach (names[i]) begin
      if (counts[i] < needed[i])
        fail($sformatf("%s: seen %0d times, at least %0d needed", names[i], counts[i], needed[i]));
      else
        $display("probe: %s: %s seen %0d times", test_name, names[i], counts[i]);
    end
    if (!failed) $display("probe: PASS %s: %0d events seen", test_name, names.size());
  end

endmodule
