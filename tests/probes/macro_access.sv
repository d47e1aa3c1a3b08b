// Memory macro pin states of a bench run

module macro_access;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int PORTS = 10;
  localparam int PINS = 6;
  localparam string PORT_NAMES[PORTS] = '{"u_cic_mem0 A", "u_cic_mem0 B", "u_cic_mem1 A", "u_cic_mem1 B",
                                          "u_dl_mem0 A", "u_dl_mem1 A", "u_dl_mem2 A", "u_p_mem0 A",
                                          "u_p_mem1 A", "u_wz_mem A"};
  localparam string PIN_NAMES[PINS] = '{"ADDR", "DIN", "BM", "MEN", "WEN", "REN"};

  zapateado_tb bench ();

  string test_name;
  bit    failed = 1'b0;

  // Counts of each port
  longint cycles = 0;
  longint passes = 0;
  longint states[PORTS][8];
  longint unknown[PORTS];
  longint init_writes[PORTS];
  longint toggles[PORTS][PINS][2];
  bit     known_before[PORTS];

  logic [63:0] previous[PORTS][PINS];

  function automatic void fail(string message);
    failed = 1'b1;
    $display("probe: FAIL %s: %s", test_name, message);
    $error("probe: %s", message);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    foreach (states[port, state]) states[port][state] = 0;
    foreach (unknown[port]) unknown[port] = 0;
    foreach (init_writes[port]) init_writes[port] = 0;
    foreach (toggles[port, pin, level]) toggles[port][pin][level] = 0;
    foreach (known_before[port]) known_before[port] = 1'b0;
  end

  // Reset is over once rst_n is seen high at a clk edge after it was seen low.
  bit reset_seen = 1'b0;
  bit reset_over = 1'b0;

  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b0) reset_seen = 1'b1;
    else if (bench.rst_n === 1'b1 && reset_seen) reset_over = 1'b1;
  end

  // Count one port's pins as the macro samples them at this edge. A toggle is charged to the
  // MEN level of the cycle that the new value belongs to.
  task automatic count_port(int port, logic men, logic wen, logic ren, logic [63:0] addr, logic [63:0] din,
                            logic [63:0] bm);
    logic [63:0] now[PINS];
    int          level;

    now = '{addr, din, bm, 64'(men), 64'(wen), 64'(ren)};
    if ($isunknown({men, wen, ren})) begin
      unknown[port]++;
      if (reset_over) fail($sformatf("%s enables MEN %b WEN %b REN %b after reset at cycle %0d", PORT_NAMES[port],
                                     men, wen, ren, bench.cycle_now));
      known_before[port] = 1'b0;
    end else begin
      states[port][{men, wen, ren}]++;
      if (men && wen && bench.dut.init_busy === 1'b1) init_writes[port]++;
      level = int'(men);
      if (known_before[port])
        foreach (now[pin]) toggles[port][pin][level] += $countones(now[pin] ^ previous[port][pin]);
      known_before[port] = 1'b1;
    end
    previous[port] = now;
  endtask

  // sample every port at each clk edge
  always @(posedge bench.clk) begin
    cycles++;
    if (bench.dut.u_fe.pass_active === 1'b1 && bench.dut.u_fe.pass_cycle === 8'd0) passes++;

    count_port(0, bench.dut.u_cic_mem0.u_mem.A_MEN, bench.dut.u_cic_mem0.u_mem.A_WEN,
               bench.dut.u_cic_mem0.u_mem.A_REN, 64'(bench.dut.u_cic_mem0.u_mem.A_ADDR),
               64'(bench.dut.u_cic_mem0.u_mem.A_DIN), 64'(bench.dut.u_cic_mem0.u_mem.A_BM));
    count_port(1, bench.dut.u_cic_mem0.u_mem.B_MEN, bench.dut.u_cic_mem0.u_mem.B_WEN,
               bench.dut.u_cic_mem0.u_mem.B_REN, 64'(bench.dut.u_cic_mem0.u_mem.B_ADDR),
               64'(bench.dut.u_cic_mem0.u_mem.B_DIN), 64'(bench.dut.u_cic_mem0.u_mem.B_BM));
    count_port(2, bench.dut.u_cic_mem1.u_mem.A_MEN, bench.dut.u_cic_mem1.u_mem.A_WEN,
               bench.dut.u_cic_mem1.u_mem.A_REN, 64'(bench.dut.u_cic_mem1.u_mem.A_ADDR),
               64'(bench.dut.u_cic_mem1.u_mem.A_DIN), 64'(bench.dut.u_cic_mem1.u_mem.A_BM));
    count_port(3, bench.dut.u_cic_mem1.u_mem.B_MEN, bench.dut.u_cic_mem1.u_mem.B_WEN,
               bench.dut.u_cic_mem1.u_mem.B_REN, 64'(bench.dut.u_cic_mem1.u_mem.B_ADDR),
               64'(bench.dut.u_cic_mem1.u_mem.B_DIN), 64'(bench.dut.u_cic_mem1.u_mem.B_BM));
    count_port(4, bench.dut.u_dl_mem0.u_mem.A_MEN, bench.dut.u_dl_mem0.u_mem.A_WEN,
               bench.dut.u_dl_mem0.u_mem.A_REN, 64'(bench.dut.u_dl_mem0.u_mem.A_ADDR),
               bench.dut.u_dl_mem0.u_mem.A_DIN, bench.dut.u_dl_mem0.u_mem.A_BM);
    count_port(5, bench.dut.u_dl_mem1.u_mem.A_MEN, bench.dut.u_dl_mem1.u_mem.A_WEN,
               bench.dut.u_dl_mem1.u_mem.A_REN, 64'(bench.dut.u_dl_mem1.u_mem.A_ADDR),
               bench.dut.u_dl_mem1.u_mem.A_DIN, bench.dut.u_dl_mem1.u_mem.A_BM);
    count_port(6, bench.dut.u_dl_mem2.u_mem.A_MEN, bench.dut.u_dl_mem2.u_mem.A_WEN,
               bench.dut.u_dl_mem2.u_mem.A_REN, 64'(bench.dut.u_dl_mem2.u_mem.A_ADDR),
               bench.dut.u_dl_mem2.u_mem.A_DIN, bench.dut.u_dl_mem2.u_mem.A_BM);
    count_port(7, bench.dut.u_p_mem0.u_mem.A_MEN, bench.dut.u_p_mem0.u_mem.A_WEN,
               bench.dut.u_p_mem0.u_mem.A_REN, 64'(bench.dut.u_p_mem0.u_mem.A_ADDR),
               bench.dut.u_p_mem0.u_mem.A_DIN, bench.dut.u_p_mem0.u_mem.A_BM);
    count_port(8, bench.dut.u_p_mem1.u_mem.A_MEN, bench.dut.u_p_mem1.u_mem.A_WEN,
               bench.dut.u_p_mem1.u_mem.A_REN, 64'(bench.dut.u_p_mem1.u_mem.A_ADDR),
               bench.dut.u_p_mem1.u_mem.A_DIN, bench.dut.u_p_mem1.u_mem.A_BM);
    count_port(9, bench.dut.u_wz_mem.u_mem.A_MEN, bench.dut.u_wz_mem.u_mem.A_WEN,
               bench.dut.u_wz_mem.u_mem.A_REN, 64'(bench.dut.u_wz_mem.u_mem.A_ADDR),
               bench.dut.u_wz_mem.u_mem.A_DIN, bench.dut.u_wz_mem.u_mem.A_BM);
  end

  // report
  //
  // A states line gives the cycles in each MEN, WEN, REN state from 000 to 111, and a toggles line
  // the bit toggles of each pin group with MEN low, then high. A bench mismatch ends in $fatal,
  // which still runs this block, so the run must also have reached its END cycle with every APB
  // transfer done, as BENCH PASS requires.
  final begin
    string line;

    if (bench.end_cycle < 0 || bench.cycle_now - 1 != bench.end_cycle)
      fail($sformatf("the bench stopped at cycle %0d, not at its END cycle %0d", bench.cycle_now - 1,
                     bench.end_cycle));
    else if (bench.apb_index < bench.apb_events.size() || bench.apb_state != bench.APB_IDLE)
      fail("the bench reached END with APB transfers not done");
    if (passes == 0) fail("no pass started");

    $display("probe: macro_access %s: cycles %0d passes %0d bench passes %0d", test_name, cycles, passes,
             bench.passes_total);
    foreach (PORT_NAMES[port]) begin
      line = $sformatf("probe: states %s cycles %0d passes %0d unknown %0d init %0d", PORT_NAMES[port], cycles,
                       passes, unknown[port], init_writes[port]);
      for (int state = 0; state < 8; state++) line = {line, $sformatf(" %0d", states[port][state])};
      $display("%s", line);
      line = $sformatf("probe: toggles %s", PORT_NAMES[port]);
      foreach (PIN_NAMES[pin])
        line = {line, $sformatf(" %s %0d %0d", PIN_NAMES[pin], toggles[port][pin][0], toggles[port][pin][1])};
      $display("%s", line);
    end
    if (!failed) $display("probe: PASS %s: %0d ports counted over %0d cycles", test_name, PORTS, cycles);
  end

endmodule
