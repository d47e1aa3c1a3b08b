// zapateado_dec top-level testbench

module zapateado_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int T_INIT = 1026;
  localparam int PASS_CYCLES = 200;
  localparam int FIR_CYCLE = 128;
  localparam int QUEUE_CYCLE = 131;
  localparam int LATENCY = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int LAST_CHANNEL = 127;
  localparam longint PCLK_PERIOD_PS = 40000;
  localparam longint PCLK_FIRST_RISE_PS = 3300;

  localparam int APB_WRITE = 0;
  localparam int APB_READ = 1;
  localparam int APB_READ2 = 2;
  localparam int OUTCOME_OK = 0;
  localparam int OUTCOME_ERROR = 1;
  localparam int OUTCOME_ANY = 2;

  // design ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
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
  logic        m_axis_tready = 1'b1;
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

  // case records
  typedef struct {
    int          cycle;
    int          beat;
    logic [31:0] bits;
  } beat_event_t;

  typedef struct {
    int          cycle;
    int          channel;
    logic [15:0] data;
  } imp_event_t;

  typedef struct {
    int cycle;
    int value;
  } level_event_t;

  typedef struct {
    int          cycle;
    bit          valid;
    bit          last;
    logic [31:0] data;
  } out_event_t;

  typedef struct {
    int          cycle;
    int          kind;
    int          outcome;
    int          line;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] alternate;
    logic [31:0] mask;
  } apb_event_t;

  typedef struct {
    int first;
    int last;
  } window_t;

  beat_event_t  beat_events[$];
  imp_event_t   imp_events[$];
  level_event_t tready_events[$];
  level_event_t rstn_events[$];
  level_event_t presetn_events[$];
  level_event_t pclk_events[$];
  apb_event_t   apb_events[$];
  out_event_t   out_events[$];
  level_event_t ready_events[$];
  level_event_t latency_events[$];
  level_event_t frame_events[$];
  window_t      nocheck_windows[$];
  int           end_cycle = -1;

  string test_name;
  real   period_ns = 9.765625;
  real   half_period_ps;
  bit    case_loaded = 1'b0;

  // failure reporting
  task automatic fail(string message);
    $display("BENCH FAIL %s", message);
    $fatal(1, "zapateado_tb stopped at the first mismatch");
  endtask

  task automatic fail_value(int cycle, string signal, logic [31:0] expected, logic [31:0] actual,
                            string source);
    fail($sformatf("cycle %0d %s expected 0x%0h actual 0x%0h (%s)", cycle, signal, expected, actual,
                   source));
  endtask

  // case file reading
  function automatic void split_line(string line, ref string tokens[$]);
    string token = "";
    byte   character;

    tokens.delete();
    for (int i = 0; i <= line.len(); i++) begin
      character = (i < line.len()) ? line.getc(i) : " ";
      if (character inside {" ", "\t", "\n", "\r"}) begin
        if (token.len() > 0) tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(character)};
      end
    end
  endfunction

  // Check one token against its field type: d decimal, s signed decimal, h hex.
  function automatic bit field_ok(string token, byte kind);
    int first = 0;

    if (kind == "s" && token.len() > 1 && token.getc(0) == "-") first = 1;
    if (token.len() == first || token.len() - first > (kind == "h" ? 8 : 9)) return 1'b0;
    for (int i = first; i < token.len(); i++) begin
      byte character = token.getc(i);
      if (!(character inside {["0" : "9"]}
            || (kind == "h" && character inside {["a" : "f"], ["A" : "F"]})))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int decimal(string token);
    if (token.getc(0) == "-") return -token.substr(1, token.len() - 1).atoi();
    return token.atoi();
  endfunction

  function automatic bit signed_16(string token);
    int value = decimal(token);

    return value >= -32768 && value <= 32767;
  endfunction

  function automatic logic [31:0] hex(string token);
    return 32'(token.atohex());
  endfunction

  task automatic read_case_file(string path, bit stimulus);
    int    fd;
    int    line_number = 0;
    int    last_cycle = 0;
    int    pending_outcome = -1;
    int    cycle;
    int    a;
    bit    good;
    string line;
    string kind;
    string shape;
    string tokens[$];

    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));

    while ($fgets(line, fd) != 0) begin
      line_number++;
      split_line(line, tokens);
      if (tokens.size() == 0 || tokens[0].getc(0) == "#") continue;

      kind = (tokens.size() > 1) ? tokens[1] : "";
      if (stimulus) begin
        case (kind)
          "BEAT":                      shape = "dh";
          "IMP":                       shape = "ds";
          "TREADY", "RSTN", "PRESETN": shape = "d";
          "PCLK":                      shape = "d";
          "APBW":                      shape = "hh";
          "APBR":                      shape = "hhh";
          "APBR2":                     shape = "hhhh";
          "APBERR", "APBANY", "END":   shape = "";
          default:                     shape = "?";
        endcase
      end else begin
        case (kind)
          "OUT":                    shape = "ddh";
          "READY", "LAT", "FRAME":  shape = "d";
          "NOCHECK":                shape = "d";
          "END":                    shape = "";
          default:                  shape = "?";
        endcase
      end

      good = tokens.size() == shape.len() + 2 && field_ok(tokens[0], "d");
      for (int i = 0; good && i < shape.len(); i++) good = field_ok(tokens[i + 2], shape.getc(i));
      if (!good) fail($sformatf("%s:%0d unparsed line: %s", path, line_number, line));

      cycle = decimal(tokens[0]);
      a = (shape.len() > 0) ? decimal(tokens[2]) : 0;
      if (cycle < last_cycle)
        fail($sformatf("%s:%0d cycle %0d out of order", path, line_number, cycle));
      if (end_cycle >= 0 && cycle > end_cycle)
        fail($sformatf("%s:%0d cycle %0d lies after END", path, line_number, cycle));
      last_cycle = cycle;

      // check ranges, then store the record
      case (kind)
        "BEAT":                                   good = a <= 3;
        "IMP":                                    good = a <= LAST_CHANNEL && signed_16(tokens[3]);
        "TREADY", "RSTN", "PRESETN", "READY":     good = a <= 1;
        "PCLK":                                   good = a <= 1;
        "OUT":                                    good = a <= 1 && decimal(tokens[3]) <= 1;
        "APBW", "APBR", "APBR2":                  good = hex(tokens[2]) <= 32'hfff;
        "NOCHECK":                                good = a >= cycle;
        "APBERR", "APBANY":                       good = pending_outcome < 0;
        "END":                                    good = end_cycle < 0 || end_cycle == cycle;
        default:                                  good = 1'b1;
      endcase
      if (kind == "BEAT" && beat_events.size() > 0 && beat_events[$].cycle == cycle) good = 1'b0;
      if (!good) fail($sformatf("%s:%0d value out of range: %s", path, line_number, line));

      case (kind)
        "BEAT":    beat_events.push_back('{cycle, a, hex(tokens[3])});
        "IMP":     imp_events.push_back('{cycle, a, 16'(decimal(tokens[3]))});
        "TREADY":  tready_events.push_back('{cycle, a});
        "RSTN":    rstn_events.push_back('{cycle, a});
        "PRESETN": presetn_events.push_back('{cycle, a});
        "PCLK":    pclk_events.push_back('{cycle, a});
        "APBERR":  pending_outcome = OUTCOME_ERROR;
        "APBANY":  pending_outcome = OUTCOME_ANY;
        "APBW":    apb_events.push_back('{cycle, APB_WRITE, 0, line_number, 12'(hex(tokens[2])),
                                          hex(tokens[3]), '0, '0});
        "APBR":    apb_events.push_back('{cycle, APB_READ, 0, line_number, 12'(hex(tokens[2])),
                                          hex(tokens[3]), hex(tokens[3]), hex(tokens[4])});
        "APBR2":   apb_events.push_back('{cycle, APB_READ2, 0, line_number, 12'(hex(tokens[2])),
                                          hex(tokens[3]), hex(tokens[4]), hex(tokens[5])});
        "OUT":     out_events.push_back('{cycle, a[0], decimal(tokens[3]) == 1, hex(tokens[4])});
        "READY":   ready_events.push_back('{cycle, a});
        "LAT":     latency_events.push_back('{cycle, a});
        "FRAME":   frame_events.push_back('{cycle, a});
        "NOCHECK": nocheck_windows.push_back('{cycle, a});
        "END":     end_cycle = cycle;
        default: ;
      endcase

      if (kind inside {"APBW", "APBR", "APBR2"}) begin
        apb_events[$].outcome = (pending_outcome < 0) ? OUTCOME_OK : pending_outcome;
        pending_outcome = -1;
      end
    end
    $fclose(fd);

    if (pending_outcome >= 0) fail($sformatf("%s: APBERR or APBANY with no transfer after it", path));
    if (line_number == 0) fail($sformatf("%s is empty", path));
  endtask

  // compute clock edge times
  function automatic longint half_edge_ps(longint index);
    return longint'(index * half_period_ps);
  endfunction

  function automatic longint edge_ps(int cycle);
    return half_edge_ps(2 * longint'(cycle) + 11);
  endfunction

  // load the case
  initial begin
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period_ps = period_ns * 500.0;

    // Release presetn at the first pclk falling edge of cycle 0, as a PRESETN line would.
    presetn_events.push_back('{0, 1});
    read_case_file({"tests/cases/", test_name, "/stim.txt"}, 1'b1);
    read_case_file({"tests/cases/", test_name, "/expect.txt"}, 1'b0);
    if (end_cycle < 0) fail("the case has no END line");
    foreach (presetn_events[i])
      if (i > 0 && presetn_events[i].cycle < presetn_events[i - 1].cycle)
        fail("PRESETN lines out of order");

    $display("test %s: END at cycle %0d, clk period %0.6f ns, %0d beats, %0d impedance words, %0d APB transfers",
             test_name, end_cycle, period_ns, beat_events.size(), imp_events.size(),
             apb_events.size());

    // Assert both resets with a real falling edge, so that registers behind a stopped clock gate
    // are reset too.
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    case_loaded = 1'b1;
  end

  // stop a run that overruns END
  initial begin
    wait (case_loaded);
    #(edge_ps(end_cycle + end_cycle / 20 + 2000) - longint'($time));
    fail($sformatf("watchdog: cycle %0d reached without END at cycle %0d", end_cycle + end_cycle / 20 + 2000,
                   end_cycle));
  end

  // generate clk and pclk
  initial begin
    longint index;
    longint now;

    index = 1;
    now = 0;
    wait (case_loaded);
    forever begin
      #(half_edge_ps(index) - now);
      now = half_edge_ps(index);
      clk = ~clk;
      index++;
    end
  end

  // APB master state
  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;

  int     apb_state = APB_IDLE;
  int     apb_index = 0;
  int     apb_cycles = 0;
  int     apb_done = 0;
  int     presetn_index = 0;
  bit     presetn_seen = 1'b0;
  longint release_ps = 0;
  longint transfer_start_ps = 0;
  logic [31:0] prdata_start = '0;
  bit     apb_held = 1'b0;
  int     restart_edges = 0;

  // clk-side state
  int cycle_now = -6;
  bit [1:0] rst_history = '0;
  int beat_index = 0;
  int imp_index = 0;
  int tready_index = 0;
  int rstn_index = 0;
  int out_index = 0;
  int ready_index = 0;
  int latency_index = 0;
  int frame_index = 0;
  int nocheck_index = 0;

  bit          expect_valid = 1'b0;
  bit          expect_last = 1'b0;
  logic [31:0] expect_data = '0;
  bit          expect_ready = 1'b0;

  // Keep pclk on its grid and leave out the rising edges while a PCLK line stops it.
  bit pclk_running = 1'b1;
  int pclk_index = 0;

  initial begin
    wait (case_loaded);
    #(PCLK_FIRST_RISE_PS);
    forever begin
      bit level;

      level = pclk_running;
      while (pclk_index < pclk_events.size() && edge_ps(pclk_events[pclk_index].cycle) < $time) begin
        level = pclk_events[pclk_index].value[0];
        pclk_index++;
      end
      if (level != pclk_running) begin
        if (level) $display("cycle %0d: pclk runs again", cycle_now);
        else $display("cycle %0d: pclk stopped", cycle_now);
        if (!level && apb_state != APB_IDLE) apb_held = 1'b1;
        restart_edges = 0;
        pclk_running = level;
      end

      if (pclk_running) pclk = 1'b1;
      #(PCLK_PERIOD_PS / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD_PS / 2);
    end
  end

  // drive inputs for the cycle that has just begun
  always @(negedge clk) begin
    bit level;

    if (cycle_now == -1) rst_n = 1'b1;

    if (cycle_now >= 0) begin
      level = rst_n;
      while (rstn_index < rstn_events.size() && rstn_events[rstn_index].cycle <= cycle_now) begin
        level = rstn_events[rstn_index].value[0];
        rstn_index++;
      end
      if (level != rst_n) $display("cycle %0d: rst_n %0d", cycle_now, level);
      rst_n = level;

      while (tready_index < tready_events.size() && tready_events[tready_index].cycle <= cycle_now) begin
        m_axis_tready = tready_events[tready_index].value[0];
        tready_index++;
      end

      if (beat_index < beat_events.size() && beat_events[beat_index].cycle == cycle_now) begin
        fe_bits_valid = 1'b1;
        fe_bits_beat = 2'(beat_events[beat_index].beat);
        fe_bits = beat_events[beat_index].bits;
        beat_index++;
      end else begin
        fe_bits_valid = 1'b0;
        fe_bits_beat = '0;
        fe_bits = '0;
      end

      if (imp_index < imp_events.size() && imp_events[imp_index].cycle <= cycle_now) begin
        fe_imp_valid = 1'b1;
        fe_imp_chan = 7'(imp_events[imp_index].channel);
        fe_imp_data = imp_events[imp_index].data;
      end else begin
        fe_imp_valid = 1'b0;
        fe_imp_chan = '0;
        fe_imp_data = '0;
      end
    end

    rst_history = {rst_history[0], rst_n};
  end

  // pass schedule derived from the beats sent
  typedef struct {
    int start;
    int channel;
  } sample_t;

  sample_t passes[$];
  sample_t sample_queue[$];
  sample_t output_word;
  bit      output_valid = 1'b0;
  int      recent_starts[$];

  bit in_reset = 1'b1;
  int init_end = 0;
  int beat_expected = 0;
  bit have_pass = 1'b0;
  int last_start = 0;
  bit vector_waiting = 1'b0;
  int waiting_start = 0;
  int pass_count = 0;

  int passes_total = 0;
  int beat_errors = 0;
  int early_vectors = 0;
  int vector_drops = 0;
  int sample_drops = 0;
  int samples_sent = 0;

  // latency and frame measurement
  bit      probe_valid = 1'b0;
  sample_t probe;
  int      latency_measured = -1;
  int      latency_samples = 0;
  int      last_tlast_cycle = -1;
  int      frame_cycles = -1;
  int      frames_sent = 0;

  bit          previous_hold = 1'b0;
  logic [31:0] previous_data = '0;
  bit          previous_last = 1'b0;

  task automatic reset_schedule();
    passes.delete();
    sample_queue.delete();
    recent_starts.delete();
    output_valid = 1'b0;
    in_reset = 1'b1;
    beat_expected = 0;
    have_pass = 1'b0;
    vector_waiting = 1'b0;
    pass_count = 0;
    probe_valid = 1'b0;
    last_tlast_cycle = -1;
    previous_hold = 1'b0;
  endtask

  task automatic complete_vector(int edge_number);
    int start;

    // Drop a vector that completes while an early one still waits for its pass.
    if (vector_waiting && edge_number < waiting_start) begin
      vector_drops++;
      return;
    end

    start = edge_number + 1;
    if (have_pass && last_start + PASS_CYCLES > start) start = last_start + PASS_CYCLES;
    vector_waiting = start > edge_number + 1;
    if (vector_waiting) begin
      early_vectors++;
      waiting_start = start;
    end

    have_pass = 1'b1;
    last_start = start;
    passes.push_back('{start, pass_count % 128});
    recent_starts.push_back(start);
    if (recent_starts.size() > 8) void'(recent_starts.pop_front());
    pass_count++;
    passes_total++;
  endtask

  task automatic take_beat(int edge_number);
    if (fe_bits_beat == 2'(beat_expected)) begin
      beat_expected = (beat_expected + 1) % 4;
      if (fe_bits_beat == 2'd3) complete_vector(edge_number);
    end else begin
      beat_errors++;
      beat_expected = (fe_bits_beat == 2'd0) ? 1 : 0;
    end
  endtask

  // advance the schedule over the edge that ends the cycle just checked
  task automatic advance_schedule(int edge_number);
    bit load;
    bit was_valid;
    int queued;

    if (!rst_n) begin
      reset_schedule();
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      init_end = edge_number + T_INIT;
    end

    queued = sample_queue.size();
    was_valid = output_valid;
    load = queued > 0 && (!output_valid || m_axis_tready);
    if (load) begin
      output_word = sample_queue.pop_front();
      output_valid = 1'b1;
    end else if (m_axis_tready) begin
      output_valid = 1'b0;
    end

    // Keep a probe only where tvalid rises with the sample at S + 132.
    if (probe_valid && edge_number == probe.start + QUEUE_CYCLE + 1
        && !(load && !was_valid && output_word.start == probe.start))
      probe_valid = 1'b0;

    if (passes.size() > 0 && passes[0].start + QUEUE_CYCLE == edge_number) begin
      sample_t entry = passes.pop_front();
      if (queued == QUEUE_DEPTH && !load) begin
        sample_drops++;
      end else begin
        sample_queue.push_back(entry);
        if (queued == 0) begin
          probe = entry;
          probe_valid = 1'b1;
        end
      end
    end

    if (edge_number == init_end)
      $display("cycle %0d: initialization over", edge_number);
    if (edge_number >= init_end && fe_bits_valid) take_beat(edge_number);
  endtask

  function automatic bit derived_start(int start);
    foreach (recent_starts[i])
      if (recent_starts[i] == start) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit nocheck(int cycle);
    while (nocheck_index < nocheck_windows.size() && nocheck_windows[nocheck_index].last < cycle)
      nocheck_index++;
    return nocheck_index < nocheck_windows.size() && nocheck_windows[nocheck_index].first <= cycle;
  endfunction

  // check the outputs of one cycle
  task automatic check_cycle(int cycle);
    bit quiet;
    bit settled;
    bit tlast_transfer;
    int channel;
    int latency_here = -1;
    int frame_here = -1;
    int stated_latency;
    int stated_frame;

    if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tdata, fe_imp_ready}))
      fail($sformatf("cycle %0d X or Z on an output: tvalid %b tlast %b tdata %h fe_imp_ready %b",
                     cycle, m_axis_tvalid, m_axis_tlast, m_axis_tdata, fe_imp_ready));

    // update the expected values
    while (out_index < out_events.size() && out_events[out_index].cycle <= cycle) begin
      expect_valid = out_events[out_index].valid;
      expect_last = out_events[out_index].last;
      expect_data = out_events[out_index].data;
      out_index++;
    end
    while (ready_index < ready_events.size() && ready_events[ready_index].cycle <= cycle) begin
      expect_ready = ready_events[ready_index].value[0];
      ready_index++;
    end

    quiet = nocheck(cycle);
    if (!quiet) begin
      if (m_axis_tvalid != expect_valid)
        fail_value(cycle, "m_axis_tvalid", 32'(expect_valid), 32'(m_axis_tvalid), "case");
      if (m_axis_tlast != expect_last)
        fail_value(cycle, "m_axis_tlast", 32'(expect_last), 32'(m_axis_tlast), "case");
      if (expect_valid && m_axis_tdata != expect_data)
        fail_value(cycle, "m_axis_tdata", expect_data, m_axis_tdata, "case");
      if (fe_imp_ready != expect_ready)
        fail_value(cycle, "fe_imp_ready", 32'(expect_ready), 32'(fe_imp_ready), "case");
    end

    settled = (rst_history == 2'b11) && !quiet;
    channel = int'(m_axis_tdata[30:24]);
    tlast_transfer = (rst_history == 2'b11) && m_axis_tvalid && m_axis_tlast && m_axis_tready;
    if (quiet) probe_valid = 1'b0;

    // measure the latency of a sample that found the queue empty
    if (settled && probe_valid && m_axis_tvalid && channel == probe.channel) begin
      latency_here = cycle - probe.start - FIR_CYCLE;
      probe_valid = 1'b0;
      latency_samples++;
      if (latency_here != LATENCY)
        fail($sformatf("cycle %0d latency_cycles %0d for channel %0d (pass start %0d), expected %0d",
                       cycle, latency_here, channel, probe.start, LATENCY));
      latency_measured = latency_here;
    end
    if (settled && probe_valid && cycle >= probe.start + FIR_CYCLE + LATENCY)
      fail($sformatf("cycle %0d latency_cycles above %0d: channel %0d (pass start %0d) not presented",
                     cycle, LATENCY, probe.channel, probe.start));

    // check stream rules and order against the pass schedule
    if (settled) begin
      if (previous_hold && !(m_axis_tvalid && m_axis_tdata == previous_data
                             && m_axis_tlast == previous_last))
        fail($sformatf("cycle %0d tvalid, tdata or tlast changed while tready was 0 (tdata %h to %h)",
                       cycle, previous_data, m_axis_tdata));
      if (m_axis_tvalid && m_axis_tlast != (channel == LAST_CHANNEL))
        fail_value(cycle, "m_axis_tlast", 32'(channel == LAST_CHANNEL), 32'(m_axis_tlast),
                   $sformatf("channel %0d", channel));
      if (m_axis_tvalid != output_valid)
        fail_value(cycle, "m_axis_tvalid", 32'(output_valid), 32'(m_axis_tvalid), "pass schedule");
      if (output_valid && channel != output_word.channel)
        fail_value(cycle, "m_axis_tdata channel", 32'(output_word.channel), 32'(channel),
                   "pass schedule");
    end
    previous_hold = settled && m_axis_tvalid && !m_axis_tready;
    previous_data = m_axis_tdata;
    previous_last = m_axis_tlast;
    if (m_axis_tvalid && m_axis_tready && rst_history == 2'b11) samples_sent++;

    // measure the frame length between tlast transfers
    if (tlast_transfer) begin
      if (last_tlast_cycle >= 0) begin
        frame_here = cycle - last_tlast_cycle;
        frame_cycles = frame_here;
      end
      last_tlast_cycle = cycle;
      frames_sent++;
      $display("cycle %0d: frame %0d sent, frame_cycles %0d, passes %0d, samples %0d, dropped %0d",
               cycle, frames_sent, frame_here, passes_total, samples_sent, sample_drops);
    end

    // compare the LAT and FRAME lines of the case
    stated_latency = -1;
    while (latency_index < latency_events.size() && latency_events[latency_index].cycle <= cycle) begin
      stated_latency = latency_events[latency_index].value;
      latency_index++;
    end
    if (!quiet) begin
      if (latency_here >= 0 && stated_latency < 0)
        fail($sformatf("cycle %0d latency_cycles %0d measured but the case has no LAT line here", cycle,
                       latency_here));
      if (latency_here >= 0 && stated_latency >= 0 && stated_latency != latency_here)
        fail($sformatf("cycle %0d the case gives LAT %0d but the bench measured latency_cycles %0d", cycle,
                       stated_latency, latency_here));
      if (latency_here < 0 && stated_latency >= 0 && !derived_start(cycle - FIR_CYCLE - stated_latency))
        fail($sformatf("cycle %0d LAT %0d implies pass start %0d, which the bench did not derive",
                       cycle, stated_latency, cycle - FIR_CYCLE - stated_latency));
    end

    stated_frame = -1;
    while (frame_index < frame_events.size() && frame_events[frame_index].cycle <= cycle) begin
      stated_frame = frame_events[frame_index].value;
      frame_index++;
    end
    if (!quiet) begin
      if (stated_frame >= 0 && !tlast_transfer)
        fail($sformatf("cycle %0d FRAME line but no tlast transfer", cycle));
      if (frame_here >= 0 && stated_frame < 0)
        fail($sformatf("cycle %0d tlast transfer after %0d cycles but the case has no FRAME line here",
                       cycle, frame_here));
      if (frame_here >= 0 && stated_frame >= 0 && stated_frame != frame_here)
        fail($sformatf("cycle %0d the case gives FRAME %0d but the bench measured frame_cycles %0d", cycle,
                       stated_frame, frame_here));
    end
  endtask

  // report and stop at END
  task automatic finish_run();
    if (apb_index < apb_events.size() || apb_state != APB_IDLE)
      fail($sformatf("cycle %0d END reached with %0d APB transfers not done", end_cycle,
                     apb_events.size() - apb_index));
    if (imp_index < imp_events.size())
      $display("note: %0d impedance words still offered at END", imp_events.size() - imp_index);

    $display("passes %0d, early vectors %0d, vectors dropped %0d, beat errors %0d",
             passes_total, early_vectors, vector_drops, beat_errors);
    $display("samples sent %0d, dropped %0d, frames %0d, latency samples %0d, APB transfers %0d",
             samples_sent, sample_drops, frames_sent, latency_samples, apb_done);
    if (latency_measured >= 0) $display("FIGURE latency_cycles %0d", latency_measured);
    if (frame_cycles >= 0) $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // sample the cycle that ends at this clk edge
  always @(posedge clk) begin
    cycle_now++;

    if (cycle_now >= 1) check_cycle(cycle_now - 1);
    advance_schedule(cycle_now);
    if (cycle_now > 0 && cycle_now % 20000 == 0)
      $display("cycle %0d: passes %0d, samples %0d, APB transfers %0d", cycle_now, passes_total,
               samples_sent, apb_done);

    // take an accepted impedance word off the list
    if (fe_imp_valid && fe_imp_ready) imp_index++;

    if (cycle_now - 1 == end_cycle) finish_run();
  end

  // APB transfers
  function automatic int settle_cycles();
    return (transfer_start_ps - release_ps < 4 * PCLK_PERIOD_PS) ? 3 : 0;
  endfunction

  function automatic int apb_limit(int outcome);
    case (outcome)
      OUTCOME_OK:    return 12 + settle_cycles();
      OUTCOME_ERROR: return 2 + settle_cycles();
      default:       return 16 + settle_cycles();
    endcase
  endfunction

  function automatic string apb_name(apb_event_t transfer);
    string direction = "read";

    if (transfer.kind == APB_WRITE) direction = "write";
    return $sformatf("APB transfer %0d (stim line %0d, cycle %0d, %s 0x%03h)", apb_index + 1,
                     transfer.line, transfer.cycle, direction, transfer.addr);
  endfunction

  task automatic start_transfer();
    apb_event_t transfer;

    if (!presetn || apb_index >= apb_events.size()) return;
    transfer = apb_events[apb_index];
    if (edge_ps(transfer.cycle) >= $time) return;

    psel <= 1'b1;
    penable <= 1'b0;
    paddr <= transfer.addr;
    pwrite <= transfer.kind == APB_WRITE;
    pwdata <= (transfer.kind == APB_WRITE) ? transfer.data : '0;
    apb_state = APB_SETUP;
    apb_cycles = 1;
    transfer_start_ps = $time;
    prdata_start = prdata;
  endtask

  task automatic end_transfer();
    apb_event_t  transfer = apb_events[apb_index];
    logic [31:0] masked = prdata & transfer.mask;
    string       name = apb_name(transfer);
    int          cycle = cycle_now;

    if (transfer.outcome == OUTCOME_ERROR) begin
      if (!pslverr) fail($sformatf("cycle %0d %s pslverr expected 1 actual 0", cycle, name));
    end else if (transfer.outcome == OUTCOME_OK) begin
      if (pslverr) fail($sformatf("cycle %0d %s pslverr expected 0 actual 1", cycle, name));
      if (apb_cycles < 4)
        fail($sformatf("cycle %0d %s ended after %0d pclk cycles, fewer than 4", cycle, name,
                       apb_cycles));
      if (transfer.kind == APB_READ && masked != (transfer.data & transfer.mask))
        fail($sformatf("cycle %0d %s prdata expected 0x%08h actual 0x%08h (mask 0x%08h)", cycle, name,
                       transfer.data & transfer.mask, masked, transfer.mask));
      if (transfer.kind == APB_READ2 && masked != (transfer.data & transfer.mask)
          && masked != (transfer.alternate & transfer.mask))
        fail($sformatf("cycle %0d %s prdata expected 0x%08h or 0x%08h actual 0x%08h (mask 0x%08h)",
                       cycle, name, transfer.data & transfer.mask,
                       transfer.alternate & transfer.mask, masked, transfer.mask));
    end

    if (pslverr && prdata !== prdata_start)
      fail($sformatf("cycle %0d %s ended with pslverr but changed prdata from 0x%08h to 0x%08h", cycle,
                     name, prdata_start, prdata));

    if (apb_held)
      $display("cycle %0d: %s held open while pclk stopped, ended at pclk edge %0d after the restart, pslverr %0d, prdata 0x%08h",
               cycle, name, restart_edges, pslverr, prdata);
    else
      $display("cycle %0d: %s ended in %0d pclk cycles, pslverr %0d, prdata 0x%08h", cycle, name,
               apb_cycles, pslverr, prdata);
    apb_held = 1'b0;
    apb_index++;
    apb_done++;
  endtask

  // run the APB master at pclk rising edges
  always @(posedge pclk) begin
    if (presetn_seen) begin
      if ($isunknown({prdata, pready, pslverr}))
        fail($sformatf("cycle %0d X or Z on APB outputs: prdata %h pready %b pslverr %b", cycle_now,
                       prdata, pready, pslverr));
      if (!(psel && penable) && (pready || pslverr))
        fail($sformatf("cycle %0d pready %0d pslverr %0d outside an access phase", cycle_now, pready,
                       pslverr));
    end

    if (apb_held) restart_edges++;

    if (apb_state == APB_SETUP) begin
      penable <= 1'b1;
      apb_state = APB_ACCESS;
      apb_cycles++;
    end else if (apb_state == APB_ACCESS) begin
      if (pready) begin
        end_transfer();
        apb_state = APB_IDLE;
        psel <= 1'b0;
        penable <= 1'b0;
      end else begin
        apb_cycles++;

        // A transfer held open by a pclk stop must end by the fourth rising edge after the restart.
        if (apb_held && restart_edges >= 4)
          fail($sformatf("cycle %0d %s held open while pclk stopped: pready still 0 at pclk edge %0d after the restart",
                         cycle_now, apb_name(apb_events[apb_index]), restart_edges));
        if (!apb_held && apb_cycles > apb_limit(apb_events[apb_index].outcome))
          fail($sformatf("cycle %0d %s still open after %0d pclk cycles", cycle_now,
                         apb_name(apb_events[apb_index]), apb_cycles));
      end
    end

    if (apb_state == APB_IDLE) start_transfer();
  end

  // apply presetn from the case at pclk falling edges
  always @(negedge pclk) begin
    bit level;

    // Lines that fall on one pclk edge leave only the last level, with no glitch between.
    level = presetn;
    while (presetn_index < presetn_events.size()
           && edge_ps(presetn_events[presetn_index].cycle) < $time) begin
      level = presetn_events[presetn_index].value[0];
      presetn_index++;
    end

    if (level != presetn) begin
      $display("cycle %0d: presetn %0d", cycle_now, level);

      // Abandon an open transfer, because the master shares presetn with the slave.
      if (!level && apb_state != APB_IDLE) begin
        $display("cycle %0d: %s cut by presetn", cycle_now, apb_name(apb_events[apb_index]));
        psel = 1'b0;
        penable = 1'b0;
        apb_state = APB_IDLE;
        apb_index++;
      end

      if (level) begin
        release_ps = $time;
        presetn_seen = 1'b1;
      end
      presetn = level;
    end
  end

endmodule
