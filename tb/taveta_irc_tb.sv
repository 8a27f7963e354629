module taveta_irc_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_SEGMENTS = 3;
  localparam int GROUPS = 137;
  localparam int RB_LIMIT = 273;
  localparam int FLIGHT_SLOTS = 4096;
  localparam int RESET_CYCLES = 12;
  localparam int OPEN_EDGE = 6;
  localparam int QUIET_CYCLES = 64;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int RUN_LIMIT = 400000;
  localparam int MAX_ERRORS = 8;
  localparam int LANE_CYCLES = 4;
  localparam int VECTORS_PER_RE = 5;
  localparam int RE_PER_SYMBOL = 3276;
  localparam int DATA_SYMBOLS = 13;
  localparam int SLOT_CYCLES = 500000;
  localparam int STRETCH_VECTORS = 36;
  localparam int IDLE_GAP = 20;
  localparam int REFRESH_BOUND = 4096;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [39:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  taveta_irc dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real clock_period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    forever #(clock_period_ns / 2.0) clk = ~clk;
  end

  // run settings
  string test = "workload";
  int    seed = 1;
  real   period_ns = 1.0;
  int    segments;
  bit    reset_before [0:MAX_SEGMENTS];
  int    gap_percent [0:MAX_SEGMENTS];
  int    stall_percent [0:MAX_SEGMENTS];
  int    hold_low_at_start [0:MAX_SEGMENTS];
  int    case_number [0:MAX_SEGMENTS];
  bit    gapped [0:MAX_SEGMENTS];
  bit    interrupt_first;
  int    reset_length;
  int    lanes = 0;
  string case_folder = "tests/cases";
  string rtl_folder = "rtl";

  // case data of the current segment
  logic [131:0] in_beats [0:MAX_BEATS-1];
  logic [171:0] out_beats [0:MAX_BEATS-1];
  logic [31:0]  counts [0:1];
  string        case_name;
  int           segment = 0;
  int           in_count = 0;
  int           out_count = 0;
  int           in_next = 0;
  int           out_next = 0;
  int           gap_before [0:MAX_BEATS-1];
  int           stretch_of [0:MAX_BEATS-1];
  int           gap_left = 0;

  // port state
  bit     in_taken = 0;
  logic [131:0] in_taken_beat = '0;
  bit     out_taken = 0;
  logic [168:0] out_taken_beat = '0;
  int     switch_to = 0;
  bit     checking = 0;
  bit     closed = 0;
  bit     opening = 0;
  int     open_wait = 0;
  bit     out_held = 0;
  logic [168:0] out_held_beat = '0;
  int     hold_low_left = 0;
  int     stall_left = 0;
  longint cycle = 0;
  longint idle_cycles = 0;
  longint ready_low_cycles = 0;
  int     errors = 0;
  int     misses = 0;
  string  first_miss;

  // random streams, one for valid gaps and one for ready stalls
  logic [31:0] gap_state;
  logic [31:0] stall_state;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // vectors in flight, in input order
  longint flight_cycle [0:FLIGHT_SLOTS-1];
  int     flight_group [0:FLIGHT_SLOTS-1];
  longint flight_sequence [0:FLIGHT_SLOTS-1];
  bit     flight_unloaded [0:FLIGHT_SLOTS-1];
  bit     flight_held [0:FLIGHT_SLOTS-1];
  longint flight_ready_low [0:FLIGHT_SLOTS-1];
  int     flight_stretch [0:FLIGHT_SLOTS-1];
  int     flight_head = 0;
  int     flight_tail = 0;
  longint accepted = 0;

  // The stream's own view of runs and refreshes, for the latency condition. A run end marks
  // its group until a vector of that group sent after it has left, or until the refresh bound
  // has passed since its handshake, either of which proves the refresh done. A configuration
  // beat that enters while a run end is marked is marked the same way, until a later vector has
  // left or the bound has passed. A vector waits on an ordering rule, and is covered by the
  // refresh bound instead of the latency bound, when it is held by a rule, that is, it enters
  // while its own group is marked (rule 4), while a configuration beat is marked (rule 5) or
  // behind a run end of a group that was already marked (rule 2), or when it enters while a
  // vector held by a rule has not left. Every other vector that sees m_axis_tready high until
  // it leaves counts for latency_cycles.
  bit     run_open = 0;
  int     run_group = 0;
  bit     refresh_open [0:GROUPS-1];
  longint refresh_sequence [0:GROUPS-1];
  longint refresh_cycle [0:GROUPS-1];
  bit     rule2_open [0:GROUPS-1];
  int     rule2_count = 0;
  int     refreshes_open = 0;
  bit     config_open = 0;
  longint config_sequence = 0;
  longint config_cycle = 0;
  int     held_in_flight = 0;

  // figures
  int     latency_max = 0;
  int     latency_samples = 0;
  int     unloaded_latency = 0;
  longint residual_first_cycle = 0;
  longint residual_last_cycle = 0;
  int     residuals_seen = 0;
  bit     behind_set = 0;
  longint behind_sequence = 0;
  longint behind_residual_cycle = 0;
  int     refresh_cycles = 0;
  bit     refresh_measured = 0;
  bit     rate_window = 0;
  int     rate_outputs = 0;
  longint rate_first_cycle = 0;
  longint rate_last_cycle = 0;
  realtime data_start = 0.0;
  realtime data_end = 0.0;
  int     stretch_now = 0;
  int     stretch_outputs = 0;
  longint stretch_first_cycle = 0;
  longint stretch_last_cycle = 0;
  int     stretches = 0;
  int     slow_stretches = 0;
  longint stretch_excess = 0;
  int     worst_outputs = 0;
  longint worst_span = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s", test, reason);
    $finish;
    forever begin
      @(posedge clk);
    end
  endtask

  task automatic error(input string reason);
    $display("error: %s", reason);
    errors++;
    if (errors >= MAX_ERRORS) begin
      fail($sformatf("%0d errors, the first ones above", errors));
    end
  endtask

  // a figure over its limit, reported once every figure is printed
  task automatic miss(input string reason);
    $display("error: %s", reason);
    if (misses == 0) begin
      first_miss = reason;
    end
    misses++;
  endtask

  // LANES is read as the top's default from its source, because the bench may not look
  // inside the design and a netlist keeps no parameters.
  task automatic read_lanes();
    int file;
    int value;
    string line;
    file = $fopen({rtl_folder, "/taveta_irc.sv"}, "r");
    if (file == 0) begin
      fail($sformatf("%s/taveta_irc.sv can't be read for LANES", rtl_folder));
    end
    while (lanes == 0 && $fgets(line, file) != 0) begin
      if ($sscanf(line, " parameter int LANES = %d", value) == 1) begin
        lanes = value;
      end
    end
    $fclose(file);
    if (lanes < 1 || lanes > 3) begin
      fail($sformatf("LANES is %0d in %s/taveta_irc.sv, expected 1 to 3", lanes, rtl_folder));
    end
  endtask

  // longest span of this many outputs, one vector every LANE_CYCLES in each lane
  function automatic longint longest_span(input int outputs);
    return (longint'(LANE_CYCLES) * (outputs - 1) + lanes - 1) / lanes;
  endfunction

  // Each episode sends one to three lone vectors and then a stretch of vectors back to back.
  // The gap ahead of the stretch steps through 1 to 6 cycles, so that the stretch starts 2 to
  // 7 cycles behind a lone vector, and the first lone vector either follows the last stretch
  // at once or finds the lanes idle.
  task automatic plan_gaps();
    int beat;
    int lone;
    beat = 0;
    for (int episode = 0; beat < in_count; episode++) begin
      lone = 1 + (episode / 12) % 3;
      gap_before[beat] = ((episode / 6) % 2 == 1) ? IDLE_GAP : 0;
      for (int v = 1; v < lone && beat + v < in_count; v++) begin
        gap_state = xorshift(gap_state);
        gap_before[beat + v] = 1 + int'(gap_state % 6);
      end
      beat += lone;
      if (beat < in_count) begin
        gap_before[beat] = 1 + episode % 6;
      end
      for (int v = 0; v < STRETCH_VECTORS && beat < in_count; v++) begin
        stretch_of[beat] = episode + 1;
        beat++;
      end
    end
  endtask

  task automatic load_segment(input int number);
    segment = number;
    case_name = $sformatf("%s_%0d", test, case_number[number]);
    // the top bits of every line are zero, so a line that the file lacks shows as ones
    for (int i = 0; i < MAX_BEATS; i++) begin
      in_beats[i] = '1;
      out_beats[i] = '1;
    end
    counts[0] = 'x;
    counts[1] = 'x;
    $readmemh($sformatf("%s/%s.cnt.hex", case_folder, case_name), counts);
    if ($isunknown(counts[0]) || $isunknown(counts[1]) || counts[0] == 0 || counts[0] > MAX_BEATS
        || counts[1] > MAX_BEATS) begin
      fail($sformatf("%s/%s.cnt.hex is missing or unreadable", case_folder, case_name));
    end
    in_count = counts[0];
    out_count = counts[1];
    $readmemh($sformatf("%s/%s.in.hex", case_folder, case_name), in_beats);
    if (out_count > 0) begin
      $readmemh($sformatf("%s/%s.out.hex", case_folder, case_name), out_beats);
    end
    if (in_beats[in_count - 1][131:129] !== 3'b000 || (out_count > 0 && out_beats[out_count - 1][171:169] !== 3'b000)) begin
      fail($sformatf("the case files of %s are shorter than their counts", case_name));
    end
    in_next = 0;
    out_next = 0;
    rate_window = (test == "workload") || (test == "groupchange" && number == 2);
    hold_low_left = hold_low_at_start[number];
    stall_left = 0;

    for (int i = 0; i < MAX_BEATS; i++) begin
      gap_before[i] = 0;
      stretch_of[i] = 0;
    end
    if (gapped[number]) begin
      plan_gaps();
    end
    gap_left = gap_before[0];
  endtask

  task automatic forget_flight();
    flight_head = 0;
    flight_tail = 0;
    run_open = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      refresh_open[g] = 1'b0;
      rule2_open[g] = 1'b0;
    end
    rule2_count = 0;
    refreshes_open = 0;
    config_open = 1'b0;
    held_in_flight = 0;
  endtask

  task automatic close_mark(input int group);
    refresh_open[group] = 1'b0;
    refreshes_open--;
    if (rule2_open[group]) begin
      rule2_open[group] = 1'b0;
      rule2_count--;
    end
  endtask

  // marks whose refresh is done by the bound
  task automatic expire_marks();
    for (int g = 0; g < GROUPS; g++) begin
      if (refresh_open[g] && cycle - refresh_cycle[g] > REFRESH_BOUND) begin
        close_mark(g);
      end
    end
    if (config_open && cycle - config_cycle > REFRESH_BOUND) begin
      config_open = 1'b0;
    end
  endtask

  task automatic end_run();
    if (run_open) begin
      if (!refresh_open[run_group]) begin
        refreshes_open++;
      end else if (!rule2_open[run_group]) begin
        rule2_open[run_group] = 1'b1;
        rule2_count++;
      end
      refresh_open[run_group] = 1'b1;
      refresh_sequence[run_group] = accepted;
      refresh_cycle[run_group] = cycle;
      run_open = 1'b0;
    end
  endtask

  // input beat taken by the DUT
  task automatic take_input(input logic [131:0] beat);
    logic [2:0] kind;
    int rb;
    int group;
    kind = beat[127:125];
    rb = int'(beat[124:116]);
    group = rb >> 1;
    accepted++;
    expire_marks();

    if (kind > 3 || (kind != 3 && rb >= RB_LIMIT)) begin
      return;
    end

    if (kind == 0) begin
      if (run_open && run_group != group) begin
        end_run();
      end
      run_open = 1'b1;
      run_group = group;
      if (residuals_seen == 0) begin
        residual_first_cycle = cycle;
      end
      residuals_seen++;
      residual_last_cycle = cycle;
      if (beat[128]) begin
        end_run();
      end
      return;
    end

    end_run();
    if (kind == 3) begin
      if (refreshes_open > 0) begin
        config_open = 1'b1;
        config_sequence = accepted;
        config_cycle = cycle;
      end
      return;
    end

    if (flight_tail - flight_head >= FLIGHT_SLOTS) begin
      fail("more vectors in flight than the testbench can track");
    end
    flight_cycle[flight_tail % FLIGHT_SLOTS] = cycle;
    flight_group[flight_tail % FLIGHT_SLOTS] = group;
    flight_sequence[flight_tail % FLIGHT_SLOTS] = accepted;
    flight_held[flight_tail % FLIGHT_SLOTS] = refresh_open[group] || config_open || rule2_count > 0;
    flight_unloaded[flight_tail % FLIGHT_SLOTS] = !flight_held[flight_tail % FLIGHT_SLOTS] && held_in_flight == 0;
    if (flight_held[flight_tail % FLIGHT_SLOTS]) begin
      held_in_flight++;
    end
    flight_ready_low[flight_tail % FLIGHT_SLOTS] = ready_low_cycles;
    flight_stretch[flight_tail % FLIGHT_SLOTS] = stretch_of[in_next];
    flight_tail++;

    if (test == "refresh" && segment == 2 && !behind_set && residuals_seen > 0) begin
      behind_set = 1'b1;
      behind_sequence = accepted;
      behind_residual_cycle = residual_last_cycle;
    end
    if (test == "workload" && data_start == 0) begin
      data_start = $realtime;
    end
  endtask

  // A vector is loaded at most 2 cycles after it could first be dispatched. Behind a gap the
  // first vector of each lane may wait that long for the lane's loads from before the gap.
  // The first vector's wait comes before the stretch's first output, so a stretch may take
  // 2 x (LANES - 1) cycles more than the lanes' rate, none at one lane.
  function automatic longint stretch_allowance();
    return 2 * (lanes - 1);
  endfunction

  // outputs of one back-to-back stretch
  task automatic end_stretch();
    longint span;
    if (stretch_now != 0 && stretch_outputs >= 2) begin
      span = stretch_last_cycle - stretch_first_cycle;
      stretches++;
      if (stretches == 1 || span - longest_span(stretch_outputs) > stretch_excess) begin
        stretch_excess = span - longest_span(stretch_outputs);
        worst_outputs = stretch_outputs;
        worst_span = span;
      end
      if (span > longest_span(stretch_outputs) + stretch_allowance()) begin
        slow_stretches++;
      end
    end
    stretch_now = 0;
    stretch_outputs = 0;
  endtask

  // output beat given by the DUT
  task automatic take_output(input logic [168:0] beat);
    int slot;
    int latency;
    int group;

    if (out_next >= out_count || flight_head == flight_tail) begin
      error($sformatf("%s: output beat %0d is one more than the %0d expected, tag %h", case_name, out_next,
                      out_count, beat[167:136]));
      out_next++;
      return;
    end
    if (beat !== out_beats[out_next][168:0]) begin
      error($sformatf("mismatch in %s at output beat %0d: expected tlast %b tuser %h tdata %h, got tlast %b tuser %h tdata %h",
                      case_name, out_next, out_beats[out_next][168], out_beats[out_next][167:128],
                      out_beats[out_next][127:0], beat[168], beat[167:128], beat[127:0]));
    end
    out_next++;

    slot = flight_head % FLIGHT_SLOTS;
    flight_head++;
    latency = int'(cycle - flight_cycle[slot]);
    group = flight_group[slot];
    if (flight_unloaded[slot] && flight_ready_low[slot] == ready_low_cycles) begin
      latency_samples++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    if (flight_held[slot]) begin
      held_in_flight--;
    end
    if (refresh_open[group] && flight_sequence[slot] >= refresh_sequence[group]) begin
      close_mark(group);
    end
    if (config_open && flight_sequence[slot] > config_sequence) begin
      config_open = 1'b0;
    end

    if (test == "refresh" && segment == 1) begin
      unloaded_latency = latency;
    end
    if (behind_set && flight_sequence[slot] == behind_sequence) begin
      refresh_cycles = int'(cycle - behind_residual_cycle) - unloaded_latency;
      refresh_measured = 1'b1;
    end
    if (flight_stretch[slot] != stretch_now) begin
      end_stretch();
      stretch_now = flight_stretch[slot];
      stretch_first_cycle = cycle;
    end
    if (stretch_now != 0) begin
      stretch_outputs++;
      stretch_last_cycle = cycle;
    end

    if (rate_window) begin
      if (rate_outputs == 0) begin
        rate_first_cycle = cycle;
      end
      rate_outputs++;
      rate_last_cycle = cycle;
      data_end = $realtime;
    end
  endtask

  // One cycle. Inputs change only at the falling edge, and the outputs read there are the
  // ones that the next rising edge takes, so the transfers of that edge are known here and
  // handled one cycle later, whatever the simulator's event order.
  task automatic tick();
    logic ready_now;
    logic out_valid_now;
    logic [168:0] out_beat_now;
    logic [31:0] draw;

    @(negedge clk);
    cycle++;
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: %0d cycles in the run", cycle));
    end
    ready_now = s_axis_tready;
    out_valid_now = m_axis_tvalid;
    out_beat_now = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (checking && ($isunknown(ready_now) || $isunknown(out_valid_now))) begin
      fail($sformatf("%s: s_axis_tready %b or m_axis_tvalid %b unknown out of reset", case_name, ready_now,
                     out_valid_now));
    end

    // ports closed in reset, s_axis_tready high after the sixth edge with rst_n high
    if (opening) begin
      open_wait++;
      if (open_wait == OPEN_EDGE) begin
        closed = 1'b0;
        if (ready_now !== 1'b1) begin
          fail($sformatf("%s: s_axis_tready is %b after the rising edge %0d of clk with rst_n high, expected 1",
                         case_name, ready_now, OPEN_EDGE));
        end
      end
    end
    if (closed) begin
      if (ready_now !== 1'b0) begin
        fail($sformatf("%s: s_axis_tready is %b in reset, after %0d rising edges with rst_n high", case_name,
                       ready_now, open_wait));
      end
      if (out_valid_now !== 1'b0) begin
        fail($sformatf("%s: m_axis_tvalid is %b in reset, after %0d rising edges with rst_n high", case_name,
                       out_valid_now, open_wait));
      end
    end

    // output rules: valid held until ready, beat stable meanwhile
    if (checking && rst_n && out_held) begin
      if (out_valid_now !== 1'b1) begin
        fail($sformatf("%s: m_axis_tvalid fell before m_axis_tready, after output beat %0d", case_name, out_next));
      end
      if (out_beat_now !== out_held_beat) begin
        fail($sformatf("%s: the output beat changed while m_axis_tvalid was high and m_axis_tready low, beat %0d",
                       case_name, out_next));
      end
    end

    // transfers of the last rising edge
    if (in_taken || out_taken) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (opening && in_taken && !closed) begin
      opening = 1'b0;
    end
    if (out_taken) begin
      take_output(out_taken_beat);
    end
    if (in_taken) begin
      take_input(in_taken_beat);
      in_next++;
      if (in_next < in_count) begin
        gap_left = gap_before[in_next];
      end
    end

    if (switch_to != 0) begin
      forget_flight();
      load_segment(switch_to);
      switch_to = 0;
      s_axis_tvalid = 1'b0;
    end

    // input drive: a new beat only after the last one was taken
    if (!s_axis_tvalid || in_taken) begin
      gap_state = xorshift(gap_state);
      if (in_next < in_count && gap_left == 0 && ((gap_state % 100) >= gap_percent[segment] || closed || opening)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = in_beats[in_next][127:0];
        s_axis_tlast = in_beats[in_next][128];
      end else begin
        if (gap_left > 0) begin
          gap_left--;
        end
        s_axis_tvalid = 1'b0;
        s_axis_tdata = {4{gap_state}};
        s_axis_tlast = gap_state[0];
      end
    end

    // output ready: held low at a segment's start, or random stalls of 1 to 16 cycles
    if (closed || opening) begin
      m_axis_tready = 1'b1;
    end else if (hold_low_left > 0) begin
      hold_low_left--;
      m_axis_tready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
    end else begin
      stall_state = xorshift(stall_state);
      draw = stall_state;
      if ((draw % 100) < stall_percent[segment]) begin
        stall_left = int'((draw >> 8) % 16);
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = 1'b1;
      end
    end
    if (!m_axis_tready) begin
      ready_low_cycles++;
    end

    // Transfers that the next rising edge will make. Before the first reset has acted the
    // block may still hand out a beat of its random start state, which is not judged.
    in_taken = checking && s_axis_tvalid && (ready_now === 1'b1);
    in_taken_beat = {3'b000, s_axis_tlast, s_axis_tdata};
    out_taken = checking && (out_valid_now === 1'b1) && m_axis_tready;
    out_taken_beat = out_beat_now;
    out_held = checking && rst_n && (out_valid_now === 1'b1) && !m_axis_tready;
    out_held_beat = out_beat_now;
  endtask

  // Reset of the given length in cycles, with the ports watched. Transfers may still take
  // place on the first two rising edges after rst_n falls. From then on both ports stay
  // closed up to the fifth rising edge with rst_n high, and s_axis_tready is high after the
  // sixth, so the next segment's first beat, waiting at the input, is taken on the seventh.
  task automatic apply_reset(input int next_segment, input int length);
    rst_n = 1'b0;
    open_wait = 0;
    out_held = 1'b0;
    tick();
    case_name = $sformatf("%s_%0d", test, case_number[next_segment]);
    checking = 1'b1;
    stall_left = 0;
    hold_low_left = 0;
    switch_to = next_segment;
    closed = 1'b1;
    repeat (length - 1) begin
      tick();
    end
    rst_n = 1'b1;
    opening = 1'b1;
    open_wait = 0;
  endtask

  // the whole segment, or only its first beats when stop_after is not negative
  task automatic run_segment(input int stop_after);
    idle_cycles = 0;
    while (switch_to != 0 || (stop_after >= 0 ? in_next < stop_after : in_next < in_count || out_next < out_count)) begin
      tick();
      if (idle_cycles > PROGRESS_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d cycles in %s, input beat %0d of %0d, output beat %0d of %0d",
                       PROGRESS_LIMIT, case_name, in_next, in_count, out_next, out_count));
      end
    end
    if (stop_after < 0) begin
      repeat (QUIET_CYCLES) begin
        tick();
      end
      if (out_next != out_count) begin
        error($sformatf("%s: %0d output beats, expected %0d", case_name, out_next, out_count));
      end
      if (errors > 0) begin
        fail($sformatf("%0d errors up to the end of %s", errors, case_name));
      end
    end
  endtask

  task automatic set_up_test();
    segments = 1;
    interrupt_first = 1'b0;
    reset_length = RESET_CYCLES;
    for (int s = 0; s <= MAX_SEGMENTS; s++) begin
      reset_before[s] = (s == 1);
      gap_percent[s] = 0;
      stall_percent[s] = 0;
      hold_low_at_start[s] = 0;
      case_number[s] = s;
      gapped[s] = 1'b0;
    end
    case (test)
      "workload", "framing", "faults": begin
      end
      // config_2 goes on from the state that config_1 leaves, and config_3 follows a reset
      "config": begin
        segments = 3;
        reset_before[3] = 1'b1;
      end
      "extremes": begin
        segments = 2;
        reset_before[2] = 1'b1;
      end
      "stalls": begin
        gap_percent[1] = 30;
        stall_percent[1] = 25;
      end
      "refresh": begin
        segments = 2;
      end
      // The burst is sent again with input gaps. It holds only vectors and columns, which
      // change no state, so its outputs repeat.
      "groupchange": begin
        segments = 3;
        case_number[3] = 2;
        gapped[3] = 1'b1;
      end
      // reset_3 follows a reset of one cycle as well, with the residuals of a symbol ahead of
      // the configuration writes
      "reset": begin
        segments = 3;
        reset_before[2] = 1'b1;
        reset_before[3] = 1'b1;
        interrupt_first = 1'b1;
        reset_length = 1;
        gap_percent[1] = 20;
        stall_percent[1] = 20;
        gap_percent[2] = 10;
        stall_percent[2] = 10;
        gap_percent[3] = 10;
        stall_percent[3] = 10;
      end
      // dmrs3_3 has four DMRS symbols in every slot
      "dmrs3": begin
        segments = 3;
        reset_before[2] = 1'b1;
        reset_before[3] = 1'b1;
      end
      // In the third segment ready stays low well past a refresh of one group, so a run end
      // that went ahead of the vector waiting for dispatch would reach that vector's fetch.
      "race": begin
        segments = 3;
        hold_low_at_start[2] = 300;
        hold_low_at_start[3] = 200;
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
  endtask

  task automatic report();
    real    re_per_us;
    longint span;
    longint residual_cycles;
    longint data_symbol_cycles;
    longint residual_limit;

    if (latency_samples > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max > 24) begin
        miss($sformatf("a vector took %0d cycles under the latency conditions, over the specification's 24", latency_max));
      end
    end

    if (test == "workload") begin
      if (rate_outputs < 2) begin
        fail("too few outputs for the throughput figure");
      end
      span = rate_last_cycle - rate_first_cycle;
      re_per_us = (real'(rate_outputs - 1) / real'(VECTORS_PER_RE)) / (real'(span) * period_ns / 1000.0);
      $display("FIGURE re_per_us %0.3f", re_per_us);
      $display("FIGURE data_start_ns %0.1f", data_start);
      $display("FIGURE data_end_ns %0.1f", data_end);
      if (span > longest_span(rate_outputs)) begin
        miss($sformatf("%0d outputs took %0d cycles, over the %0d allowed at LANES = %0d (re_per_us %0.3f)", rate_outputs,
                       span, longest_span(rate_outputs), lanes, re_per_us));
      end
    end

    if (test == "refresh") begin
      if (!refresh_measured) begin
        fail("the vector behind the last residual was not seen");
      end
      $display("FIGURE unloaded_latency_cycles %0d", unloaded_latency);
      $display("FIGURE refresh_cycles %0d", refresh_cycles);
      if (refresh_cycles > 4096) begin
        miss($sformatf("refresh_cycles %0d is over the specification's 4,096", refresh_cycles));
      end

      // slot budget: one DMRS symbol and 13 data symbols
      residual_cycles = residual_last_cycle - residual_first_cycle + 1;
      $display("FIGURE residual_cycles %0d", residual_cycles);
      data_symbol_cycles = longint'(RE_PER_SYMBOL) * VECTORS_PER_RE * LANE_CYCLES / lanes;
      residual_limit = SLOT_CYCLES - DATA_SYMBOLS * data_symbol_cycles;
      // When the lanes can't whiten 14 symbols of a whole carrier in a slot, the block carries
      // only the share that they can, and that share's DMRS symbol must keep pace with a data symbol.
      if (residual_limit < data_symbol_cycles) begin
        residual_limit = data_symbol_cycles;
      end
      if (residual_cycles > residual_limit) begin
        miss($sformatf("the residuals of one DMRS symbol took %0d cycles, over the %0d that the slot leaves beside 13 data symbols at LANES = %0d",
                       residual_cycles, residual_limit, lanes));
      end
    end

    if (test == "groupchange") begin
      if (rate_outputs < 2) begin
        fail("too few outputs for the rate check");
      end
      span = rate_last_cycle - rate_first_cycle;
      $display("FIGURE groupchange_cycles %0d", span);
      if (span > longest_span(rate_outputs)) begin
        miss($sformatf("%0d outputs with a group change between every two took %0d cycles, over the %0d allowed at LANES = %0d",
                       rate_outputs, span, longest_span(rate_outputs), lanes));
      end

      end_stretch();
      if (stretches == 0) begin
        fail("no stretch of vectors behind an input gap was seen");
      end
      $display("%0d stretches behind input gaps, the slowest %0d outputs in %0d cycles", stretches, worst_outputs,
               worst_span);
      $display("FIGURE stretch_excess_cycles %0d", stretch_excess);
      if (slow_stretches > 0) begin
        miss($sformatf("%0d of %0d stretches behind input gaps came slower than one vector every %0d cycles in each lane, the slowest %0d outputs in %0d cycles, over the %0d allowed at LANES = %0d",
                       slow_stretches, stretches, LANE_CYCLES, worst_outputs, worst_span,
                       longest_span(worst_outputs) + stretch_allowance(), lanes));
      end
    end

    if (misses > 1) begin
      fail($sformatf("%s, and %0d more above", first_miss, misses - 1));
    end else if (misses == 1) begin
      fail(first_miss);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("rtl=%s", rtl_folder));
    gap_state = 32'h9e3779b9 ^ seed;
    stall_state = 32'h85ebca6b ^ (seed * 7919);
    if (gap_state == 0) begin
      gap_state = 1;
    end
    if (stall_state == 0) begin
      stall_state = 1;
    end
    read_lanes();
    set_up_test();
    $display("test %s seed %0d period %0.3f ns lanes %0d", test, seed, period_ns, lanes);

    repeat (3) begin
      @(negedge clk);
    end
    for (int number = 1; number <= segments; number++) begin
      if (reset_before[number]) begin
        apply_reset(number, number == 1 ? RESET_CYCLES : reset_length);
      end else begin
        load_segment(number);
      end
      if (interrupt_first && number == 1) begin
        gap_state = xorshift(gap_state);
        run_segment(in_count * 35 / 100 + int'(gap_state % (in_count * 30 / 100)));
      end else begin
        run_segment(-1);
      end
    end

    report();
    $display("BENCH PASS");
    $finish;
  end

endmodule
