module back_pause_tb #(
  parameter int Lanes = 2
);

  localparam int Vectors = 4400;
  localparam int Skip = 200;
  localparam int Jitter = 3;
  localparam int Seeds = 64;
  localparam int SeedPercent = 20;
  localparam int LongestPause = 4;
  localparam int IdealSpan = 4 * (Vectors - 1) / Lanes;

  // checks of one pattern
  localparam int CheckRate = 0;
  localparam int CheckNoLoss = 1;
  localparam int CheckOrder = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [39:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [15:0]  scan_out;

  // the whole block, so that the output buffer depth is the one the top derives
  taveta_irc #(.LANES(Lanes)) dut (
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
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // beats of one pattern, the sequence number in the tag's column, subcarrier, flag and free bits
  logic [128:0] beats [Vectors];
  string        pattern = "";
  int           sent = 0;
  int           checked = 0;
  int           arrived = 0;
  int           out_cycle [Vectors];
  int           arrive_cycle [Vectors];
  int           ready_at [Vectors];
  int           ready_count = 0;
  int           cycle = 0;
  int           errors = 0;
  int           pause_left = 0;
  int           pause_length = 0;
  int           low_percent = 0;
  int           low_cycles = 0;
  int           high_cycles = 0;
  int           phase = 0;
  bit           seeded = 1'b0;
  logic [31:0]  seed_state = 32'd1;
  int           first_in = 0;
  int           last_in = 0;
  int           no_credit = 0;
  int           most_stored = 0;
  int           depth = 0;
  bit           in_taken = 1'b0;
  bit           running = 1'b0;

  function automatic logic [127:0] whitened(input logic [95:0] samples);
    logic [127:0] value;
    for (int part = 0; part < 8; part++) begin
      value[16 * part +: 16] = 16'(signed'(samples[12 * part +: 12]));
    end
    return value;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_taken = rst_n && s_axis_tvalid && s_axis_tready;
    if (in_taken) begin
      if (sent == 0) begin
        first_in = cycle;
      end
      last_in = cycle;
      sent++;
    end
    if (running && dut.merge_valid) begin
      arrive_cycle[arrived] = cycle;
      arrived++;
    end
    if (running && dut.vec_valid && dut.u_dispatch.credit_q == 5'd0) begin
      no_credit++;
    end
    if (int'(dut.u_stream_out.count_q) > most_stored) begin
      most_stored = int'(dut.u_stream_out.count_q);
    end
    if (depth > 0 && int'(dut.u_stream_out.count_q) > depth - 1) begin
      $error("output buffer holds %0d rows with %0d credits", dut.u_stream_out.count_q, depth);
      errors++;
    end
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (checked >= sent) begin
        $error("pattern %s: output beyond the %0d vectors sent", pattern, sent);
        errors++;
      end else if (m_axis_tuser[27:8] !== 20'(checked) || m_axis_tuser[39:28] !== beats[checked][127:116]
                   || m_axis_tuser[7:0] !== 8'd0 || m_axis_tlast !== beats[checked][128]
                   || m_axis_tdata !== whitened(beats[checked][95:0])) begin
        $error("pattern %s: output %0d has sequence %0d, tag %h, last %b", pattern, checked,
               m_axis_tuser[27:8], m_axis_tuser[39:8], m_axis_tlast);
        errors++;
      end
      out_cycle[checked] = cycle;
      ready_at[checked] = ready_count;
      checked++;
      if (pause_length > 0 && checked % 5 == 0) begin
        pause_left = pause_length;
      end
    end
    if (running) begin
      ready_count += int'(m_axis_tready);
    end
  end

  // xorshift, so that a seeded pattern is the same in any simulator
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // detector ready, changed on the falling edge
  always @(negedge clk) begin
    if (pause_left > 0) begin
      m_axis_tready = 1'b0;
      pause_left--;
    end else if (low_cycles > 0) begin
      m_axis_tready = (phase >= low_cycles);
      phase = (phase + 1) % (low_cycles + high_cycles);
    end else if (seeded) begin
      seed_state = next_state(seed_state);
      m_axis_tready = (seed_state % 100 >= 32'(low_percent));
    end else if (low_percent > 0) begin
      m_axis_tready = ($urandom_range(0, 99) >= low_percent);
    end else begin
      m_axis_tready = 1'b1;
    end
  end

  // input driver, valid in every cycle while beats are left
  always @(negedge clk) begin
    if (!s_axis_tvalid || in_taken) begin
      if (running && sent < Vectors) begin
        s_axis_tvalid = 1'b1;
        {s_axis_tlast, s_axis_tdata} = beats[sent];
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  int reference_span = 0;
  int patterns = 0;
  int span = 0;
  int lost = 0;

  task automatic run_pattern(input string name, input int length, input int percent, input int low, input int high,
                             input int seed, input int check);
    int   started;
    int   first;
    int   last;
    int   window;
    int   intervals;
    int   wait_last;
    int   ready_cycles;
    real  rate;
    real  full;
    real  acceptance;
    real  tolerance;
    real  bound;

    for (int n = 0; n < Vectors; n++) begin
      int rb;
      rb = int'($urandom_range(0, 272));
      beats[n] = {1'($urandom), 3'(int'($urandom_range(1, 2))), 9'(rb), 20'(n), $urandom, $urandom, $urandom};
    end
    pattern = name;
    sent = 0;
    checked = 0;
    arrived = 0;
    ready_count = 0;
    no_credit = 0;
    most_stored = 0;
    pause_left = 0;
    pause_length = length;
    low_percent = percent;
    low_cycles = low;
    high_cycles = high;
    phase = 0;
    seeded = (seed != 0);
    seed_state = 32'(seed) * 32'h9e3779b9;
    @(negedge clk);
    running = 1'b1;
    started = cycle;

    while (checked < Vectors) begin
      @(negedge clk);
      if (cycle - started > 100000) begin
        $fatal(1, "back_pause_tb: no progress in pattern %s, %0d of %0d outputs", name, checked, Vectors);
      end
    end
    running = 1'b0;
    pause_length = 0;
    low_percent = 0;
    low_cycles = 0;
    seeded = 1'b0;
    patterns++;

    // idle: every credit back, the buffer empty
    repeat (depth * 4 + 40) @(negedge clk);
    if (dut.u_dispatch.credit_q != 5'(depth) || dut.u_stream_out.count_q != 5'd0 || m_axis_tvalid
        || dut.vec_valid || arrived != Vectors || sent != Vectors) begin
      $error("pattern %s: idle with %0d of %0d credits, %0d rows, valid %b, %0d sent, %0d arrived", name,
             dut.u_dispatch.credit_q, depth, dut.u_stream_out.count_q, m_axis_tvalid, sent, arrived);
      errors++;
    end

    // input span against the lanes' rate and against the run with ready high
    span = last_in - first_in;
    if (reference_span == 0) begin
      reference_span = span;
    end
    lost = span - IdealSpan;

    // Steady state, away from the start and the end of the input. Dispatch at full rate
    // puts the loads of one turn within Jitter cycles of the ideal spacing of 4 / Lanes,
    // and the last measured vector can wait in the buffer, so the window may be longer
    // than the ideal by Jitter plus that wait.
    first = Skip;
    last = Vectors - Skip - 1;
    intervals = last - first;
    window = out_cycle[last] - out_cycle[first];
    wait_last = out_cycle[last] - arrive_cycle[last] - 1;
    ready_cycles = ready_at[last] - ready_at[first];
    rate = real'(intervals) / real'(window);
    full = real'(Lanes) / 4.0;
    acceptance = real'(ready_cycles) / real'(window);
    tolerance = full - real'(intervals) / (4.0 * real'(intervals) / real'(Lanes) + real'(Jitter + wait_last));
    bound = ((acceptance < full) ? acceptance : full) - tolerance;
    if (check == CheckOrder) begin
      $display("back_pause_tb %0d lanes, %s: %0d cycles from first to last input handshake, %.4f vectors a cycle, %0d lost against %0d, %0d against ready high, ready %.4f, %0d cycles without credit, %0d rows used",
               Lanes, name, span, real'(Vectors - 1) / real'(span), lost, IdealSpan, span - reference_span, acceptance,
               no_credit, most_stored);
    end else begin
      $display("back_pause_tb %0d lanes, depth %0d, %-18s rate %.4f vectors a cycle (%0d intervals in %0d cycles), ready %.4f, bound %.4f (tolerance %.4f), input %0d cycles (%0d over ready high), %0d cycles without credit, %0d rows used: %s",
               Lanes, depth, name, rate, intervals, window, acceptance, bound, tolerance, span, span - reference_span,
               no_credit, most_stored, (rate >= bound && (check != CheckNoLoss || span <= reference_span)) ? "pass" : "FAIL");
      if (rate < bound) begin
        errors++;
      end
      if (check == CheckNoLoss && span > reference_span) begin
        $error("pattern %s: input took %0d cycles, %0d more than with ready high", name, span, span - reference_span);
        errors++;
      end
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (!s_axis_tready) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    depth = int'(dut.u_dispatch.credit_q);
    $display("back_pause_tb %0d lanes: output buffer depth %0d, %0d credits at reset, %0d buffer rows",
             Lanes, dut.OutDepth, depth, dut.u_stream_out.Rows);

    run_pattern("ready high", 0, 0, 0, 0, 0, CheckRate);
    run_pattern("3 low after 5", 3, 0, 0, 0, 0, CheckNoLoss);
    run_pattern("4 low after 5", 4, 0, 0, 0, 0, CheckNoLoss);
    run_pattern("random 10% low", 0, 10, 0, 0, 0, CheckRate);
    run_pattern("random 20% low", 0, 20, 0, 0, 0, CheckRate);
    $display("back_pause_tb %0d lanes: %0d cycles from first to last input handshake with ready high, %0d at the lanes' rate",
             Lanes, reference_span, IdealSpan);

    // pauses of up to 4 cycles with at least as many ready cycles after each lose no cycle
    for (int low = 1; low <= LongestPause; low++) begin
      for (int high = low; high <= low + LongestPause; high++) begin
        run_pattern($sformatf("%0d low, %0d high", low, high), 0, 0, low, high, 0, CheckNoLoss);
      end
    end

    // a pause of 5 cycles lies beyond the promise, reported only
    run_pattern("5 low, 6 high", 0, 0, 5, 6, 0, CheckOrder);
    $display("back_pause_tb %0d lanes: 5 low, 6 high, %0d cycles from first to last input handshake, %0d over ready high",
             Lanes, span, span - reference_span);

    // random pauses that string together can lose cycles, reported only
    begin
      int over_reference;
      int over_ideal;
      int largest;
      int largest_seed;
      over_reference = 0;
      over_ideal = 0;
      largest = 0;
      largest_seed = 0;
      for (int seed = 1; seed <= Seeds; seed++) begin
        run_pattern($sformatf("random %0d%% low, seed %0d", SeedPercent, seed), 0, SeedPercent, 0, 0, seed,
                    CheckOrder);
        over_reference += int'(span > reference_span);
        over_ideal += int'(span > IdealSpan);
        if (span - reference_span > largest) begin
          largest = span - reference_span;
          largest_seed = seed;
        end
      end
      $display("back_pause_tb %0d lanes: random %0d%% low over %0d seeds, %0d lose cycles against ready high and %0d against %0d, largest loss %0d cycles against ready high and %0d against %0d (seed %0d, %0d cycles, %.4f vectors a cycle)",
               Lanes, SeedPercent, Seeds, over_reference, over_ideal, IdealSpan, largest, reference_span + largest - IdealSpan,
               IdealSpan, largest_seed, reference_span + largest, real'(Vectors - 1) / real'(reference_span + largest));
    end

    if (errors != 0) begin
      $fatal(1, "back_pause_tb: %0d errors", errors);
    end
    $display("back_pause_tb %0d lanes: %0d patterns of %0d vectors pass", Lanes, patterns, Vectors);
    $finish;
  end

endmodule
