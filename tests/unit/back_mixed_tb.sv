module back_mixed_tb #(
  parameter int Lanes = 1
);

  localparam int MaxBeats = 32768;
  localparam int LatencyLimit = 24;
  localparam int SetGroups = 8;
  localparam int RunGroup = 40;
  localparam int Context = 10;
  localparam int RefreshBound = 4096;
  localparam int Groups = 137;
  localparam int Windows = 5;
  localparam int NearBeats = 8;
  localparam int NearLeast = 300;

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

  // beats, with a sequence number in the free field
  logic [128:0] beats [MaxBeats];
  int           beat_count = 0;
  int           idle_before [MaxBeats];

  function automatic logic [128:0] beat(input int kind, input int rb, input bit last);
    logic [128:0] value;
    value = {last, 3'(kind), 9'(rb), 7'd0, 13'(beat_count), $urandom, $urandom, $urandom};
    return value;
  endfunction

  function automatic int group_rb(input int group);
    return (group == 136) ? 272 : 2 * group + int'($urandom_range(0, 1));
  endfunction

  task automatic add_residual(input int group, input bit last);
    beats[beat_count] = beat(0, group_rb(group), last);
    beat_count++;
  endtask

  task automatic add_vector(input int group);
    beats[beat_count] = beat(int'($urandom_range(1, 2)), group_rb(group), 1'($urandom));
    beat_count++;
  endtask

  task automatic add_kind(input int kind, input int group);
    beats[beat_count] = beat(kind, group_rb(group), 1'($urandom));
    beat_count++;
  endtask

  task automatic add_discarded_residual();
    beats[beat_count] = beat(0, int'($urandom_range(273, 511)), 1'($urandom));
    beat_count++;
  endtask

  task automatic add_config();
    // address 7 holds no register
    beats[beat_count] = beat(3, 0, 1'b0);
    beats[beat_count][103:96] = 8'h07;
    beat_count++;
  endtask

  function automatic int set_group();
    return int'($urandom_range(0, SetGroups - 1));
  endfunction

  // Run ends and configuration beats outstanding at the ports. A vector is held by an ordering
  // rule when it enters while a run end of its own group or a configuration beat is outstanding,
  // or behind a run end of a group that already had one outstanding. It waits on a rule, and is
  // left out of the latency bound, when it is held or enters while a held vector has not left.
  bit run_open = 1'b0;
  int run_group = 0;
  bit refresh_open [256];
  int refresh_from [256];
  int refresh_cycle [256];
  bit rule2_open [256];
  int rule2_count = 0;
  int refreshes_open = 0;
  bit config_open = 1'b0;
  int config_from = 0;
  int config_cycle = 0;
  int held_in_flight = 0;

  task automatic close_refresh(input int group);
    refresh_open[group] = 1'b0;
    refreshes_open--;
    if (rule2_open[group]) begin
      rule2_open[group] = 1'b0;
      rule2_count--;
    end
  endtask

  // refreshes done by the bound
  task automatic expire_outstanding();
    for (int g = 0; g < 256; g++) begin
      if (refresh_open[g] && cycle - refresh_cycle[g] > RefreshBound) begin
        close_refresh(g);
      end
    end
    if (config_open && cycle - config_cycle > RefreshBound) begin
      config_open = 1'b0;
    end
  endtask

  task automatic end_run(input int index);
    if (run_open) begin
      if (!refresh_open[run_group]) begin
        refreshes_open++;
      end else if (!rule2_open[run_group]) begin
        rule2_open[run_group] = 1'b1;
        rule2_count++;
      end
      refresh_open[run_group] = 1'b1;
      refresh_from[run_group] = index;
      refresh_cycle[run_group] = cycle;
      run_open = 1'b0;
    end
  endtask

  // handshakes and outputs
  int cycle = 0;
  int errors = 0;
  int taken = 0;
  int vectors_in = 0;
  int checked = 0;
  int take_cycle [MaxBeats];
  int vector_beat [MaxBeats];
  int vector_group [MaxBeats];
  bit vector_inside [MaxBeats];
  bit vector_held [MaxBeats];
  int vector_cycle [MaxBeats];
  int inside_count = 0;
  int inside_worst = 0;
  int inside_worst_vector = -1;
  int outside_worst = 0;
  int outside_worst_vector = -1;
  int phase_inside = 0;
  int phase_inside_worst = 0;
  int phase_outside = 0;
  int phase_outside_worst = 0;
  bit in_taken = 1'b0;

  // inside vectors close behind a residual
  int last_residual = -NearBeats - 1;
  bit vector_near [MaxBeats];
  bit vector_behind [MaxBeats];
  int near_inside = 0;
  int behind_inside = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // outputs first: a run end closed at the edge of an input handshake no longer holds that beat
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      int latency;
      int index;
      int group;
      if (checked >= vectors_in) begin
        $error("output beyond the %0d vectors taken", vectors_in);
        errors++;
      end else begin
        index = vector_beat[checked];
        group = vector_group[checked];
        latency = cycle - vector_cycle[checked];
        if (m_axis_tuser[39:8] !== beats[index][127:96] || m_axis_tlast !== beats[index][128]) begin
          $error("vector %0d (beat %0d): tag %h last %b, expected %h %b", checked, index, m_axis_tuser[39:8],
                 m_axis_tlast, beats[index][127:96], beats[index][128]);
          errors++;
        end
        if (vector_inside[checked]) begin
          phase_inside++;
          near_inside += int'(vector_near[checked]);
          behind_inside += int'(vector_behind[checked]);
          if (latency > phase_inside_worst) begin
            phase_inside_worst = latency;
          end
          if (latency > inside_worst) begin
            inside_worst = latency;
            inside_worst_vector = checked;
          end
        end else begin
          phase_outside++;
          if (latency > phase_outside_worst) begin
            phase_outside_worst = latency;
          end
          if (latency > outside_worst) begin
            outside_worst = latency;
            outside_worst_vector = checked;
          end
        end
        if (vector_held[checked]) begin
          held_in_flight--;
        end
        if (refresh_open[group] && index >= refresh_from[group]) begin
          close_refresh(group);
        end
        if (config_open && index > config_from) begin
          config_open = 1'b0;
        end
      end
      checked++;
    end

    in_taken = rst_n && s_axis_tvalid && s_axis_tready;
    if (in_taken) begin
      logic [2:0] kind;
      int         rb;
      int         group;
      kind = s_axis_tdata[127:125];
      rb = int'(s_axis_tdata[124:116]);
      group = rb >> 1;
      take_cycle[taken] = cycle;
      expire_outstanding();
      if (kind == 3'd3) begin
        end_run(taken);
        if (refreshes_open > 0) begin
          config_open = 1'b1;
          config_from = taken;
          config_cycle = cycle;
        end
      end else if (kind < 3'd3 && rb < 273) begin
        if (kind == 3'd0) begin
          if (run_open && group != run_group) begin
            end_run(taken);
          end
          last_residual = taken;
          run_open = 1'b1;
          run_group = group;
          if (s_axis_tlast) begin
            end_run(taken);
          end
        end else begin
          end_run(taken);
          vector_beat[vectors_in] = taken;
          vector_group[vectors_in] = group;
          vector_cycle[vectors_in] = cycle;
          vector_near[vectors_in] = taken - last_residual <= NearBeats;
          vector_behind[vectors_in] = taken - last_residual == 1;
          vector_held[vectors_in] = refresh_open[group] || config_open || rule2_count > 0;
          vector_inside[vectors_in] = !vector_held[vectors_in] && held_in_flight == 0;
          held_in_flight += int'(vector_held[vectors_in]);
          inside_count += int'(vector_inside[vectors_in]);
          vectors_in++;
        end
      end
      taken++;
    end
  end

  // the latency conditions need the ready high after every input handshake
  always @(posedge clk) begin
    if (rst_n && !m_axis_tready) begin
      $error("m_axis_tready low");
      errors++;
    end
  end

  // input driver, a beat held until it is taken
  int gap_percent = 0;
  int idle_cycles = 0;

  always @(negedge clk) begin
    if (!s_axis_tvalid || in_taken) begin
      if (taken < beat_count && idle_cycles >= idle_before[taken] && $urandom_range(0, 99) >= gap_percent) begin
        s_axis_tvalid = 1'b1;
        {s_axis_tlast, s_axis_tdata} = beats[taken];
        idle_cycles = 0;
      end else begin
        s_axis_tvalid = 1'b0;
        idle_cycles++;
      end
    end
  end

  task automatic drain(input string name);
    int start;
    start = cycle;
    while (taken < beat_count || checked < vectors_in) begin
      @(negedge clk);
      if (cycle - start > 200000) begin
        $fatal(1, "back_mixed_tb: no progress in %s, %0d of %0d beats taken, %0d of %0d outputs", name, taken,
               beat_count, checked, vectors_in);
      end
    end
    repeat (100) @(negedge clk);
    $display("back_mixed_tb %0d lanes, %s: %0d vectors inside the latency conditions, largest latency %0d, %0d outside, largest %0d",
             Lanes, name, phase_inside, phase_inside_worst, phase_outside, phase_outside_worst);
    phase_inside = 0;
    phase_inside_worst = 0;
    phase_outside = 0;
    phase_outside_worst = 0;
  endtask

  task automatic show(input string name, input int vector);
    string text;
    int    index;
    int    from;
    if (vector < 0) begin
      return;
    end
    index = vector_beat[vector];
    from = (index >= Context) ? index - Context : 0;
    text = "";
    for (int b = from; b <= index; b++) begin
      string letter;
      int    kind;
      int    rb;
      kind = int'(beats[b][127:125]);
      rb = int'(beats[b][124:116]);
      if (kind == 3) begin
        letter = "K";
      end else if (kind > 3 || rb >= 273) begin
        letter = "D";
      end else begin
        letter = (kind == 0) ? (beats[b][128] ? "R*" : "R") : (kind == 1) ? "V" : "C";
      end
      text = {text, $sformatf(" %s%0d@%0d", letter, rb >> 1, take_cycle[b] - take_cycle[index])};
    end
    $display("back_mixed_tb %0d lanes, %s: vector %0d (beat %0d), %0d cycles, beats before it (kind, group, handshake cycle):%s",
             Lanes, name, vector, index, (vector == inside_worst_vector) ? inside_worst : outside_worst, text);
  endtask

  initial begin
    for (int b = 0; b < MaxBeats; b++) begin
      idle_before[b] = 0;
    end
    for (int g = 0; g < 256; g++) begin
      refresh_open[g] = 1'b0;
      refresh_from[g] = 0;
      refresh_cycle[g] = 0;
      rule2_open[g] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // a DMRS symbol of the vector groups, then one vector of each, which closes every run end
    for (int g = 0; g < SetGroups; g++) begin
      for (int n = 0; n < 24; n++) begin
        add_residual(g, g == SetGroups - 1 && n == 23);
      end
    end
    for (int g = 0; g < SetGroups; g++) begin
      add_vector(g);
    end
    drain("setup");

    // residuals of one group interleaved with vectors and columns of others
    for (int n = 0; n < 24; n++) begin
      int group;
      group = n % SetGroups;
      add_residual(RunGroup, 1'b0);
      add_kind(1, group);
      add_kind(2, group);
    end
    add_vector(RunGroup);
    drain("R,V,C of other groups");

    // the same interleaving within one group
    for (int n = 0; n < 24; n++) begin
      int group;
      group = n % SetGroups;
      add_residual(group, 1'b0);
      add_kind(1, group);
      add_kind(2, group);
    end
    for (int g = 0; g < SetGroups; g++) begin
      add_vector(g);
    end
    drain("R,V,C of one group");

    // discarded residuals in place of the residuals
    for (int n = 0; n < 400; n++) begin
      int group;
      group = set_group();
      add_discarded_residual();
      add_kind(1, group);
      add_kind(2, group);
    end
    drain("discarded R,V,C");

    // vectors just ahead of a run, and behind the vector that ends it
    for (int n = 0; n < 60; n++) begin
      int residuals;
      bit last;
      for (int v = int'($urandom_range(1, 6)); v > 0; v--) begin
        add_vector(set_group());
      end
      residuals = int'($urandom_range(1, 24));
      last = 1'($urandom);
      for (int r = 0; r < residuals; r++) begin
        add_residual(RunGroup + n % 4, last && r == residuals - 1);
      end
      add_vector(RunGroup + n % 4);
      for (int v = int'($urandom_range(0, 40)); v > 0; v--) begin
        add_vector(set_group());
      end
    end
    drain("vectors around runs");

    // random mix, with and without input gaps
    for (int pass = 0; pass < 2; pass++) begin
      gap_percent = 20 * pass;
      for (int n = 0; n < 4000; n++) begin
        int choice;
        choice = int'($urandom_range(0, 99));
        if (choice < 30) begin
          add_residual(RunGroup + int'($urandom_range(0, 3)), $urandom_range(0, 9) == 0);
        end else if (choice < 40) begin
          add_vector(RunGroup + int'($urandom_range(0, 3)));
        end else if (choice < 85) begin
          add_vector(set_group());
        end else if (choice < 98) begin
          add_discarded_residual();
        end else begin
          add_config();
        end
      end
      for (int g = 0; g < 4; g++) begin
        add_vector(RunGroup + g);
      end
      drain(pass == 0 ? "random mix" : "random mix with gaps");
    end

    // Runs of groups that no vector of the phase uses, so that the vectors behind them wait on no
    // rule. Each group ends one run per window, and a window starts past the refresh bound of the
    // one before, which keeps rule 2 away. A group comes back within a window only after a late
    // vector of its own group, and the idle cycles behind that vector let it leave first.
    gap_percent = 0;
    near_inside = 0;
    behind_inside = 0;
    for (int window = 0; window < Windows; window++) begin
      int free_groups [$];
      int used_groups [$];
      free_groups.delete();
      used_groups.delete();
      for (int g = SetGroups; g < Groups; g++) begin
        free_groups.push_back(g);
      end
      free_groups.shuffle();
      idle_before[beat_count] = RefreshBound + 100;
      while (free_groups.size() >= 8) begin
        int choice;
        int group;
        int count;
        bit last;
        choice = int'($urandom_range(0, 99));
        count = int'($urandom_range(3, 8));
        last = 1'($urandom);

        // one run, ended by tlast or by the next beat
        if (choice < 30) begin
          group = free_groups.pop_front();
          count = int'($urandom_range(1, 24));
          for (int r = 0; r < count; r++) begin
            add_residual(group, last && r == count - 1);
          end
          used_groups.push_back(group);

        // single-residual runs back to back
        end else if (choice < 55) begin
          for (int r = 0; r < count; r++) begin
            group = free_groups.pop_front();
            add_residual(group, last && r == count - 1);
            used_groups.push_back(group);
          end

        // each run ended by a vector
        end else if (choice < 85) begin
          for (int r = 0; r < count; r++) begin
            group = free_groups.pop_front();
            add_residual(group, $urandom_range(0, 3) == 0);
            used_groups.push_back(group);
            add_vector(set_group());
          end

        // late vector of an early run
        end else if (used_groups.size() > 30) begin
          group = used_groups.pop_front();
          add_vector(group);
          idle_before[beat_count] = int'($urandom_range(24, 40));
          free_groups.push_back(group);
        end

        for (int v = int'($urandom_range(0, 6)); v > 0; v--) begin
          add_vector(set_group());
        end
      end
      add_vector(set_group());
    end
    if (beat_count > MaxBeats) begin
      $fatal(1, "back_mixed_tb: %0d beats, more than %0d", beat_count, MaxBeats);
    end
    drain("runs of unused groups");
    $display("back_mixed_tb %0d lanes, runs of unused groups: %0d vectors inside within %0d beats of a residual, %0d right behind one",
             Lanes, near_inside, NearBeats, behind_inside);
    if (near_inside < NearLeast) begin
      $error("%0d vectors inside within %0d beats of a residual, fewer than %0d", near_inside, NearBeats, NearLeast);
      errors++;
    end

    if (checked != vectors_in) begin
      $error("%0d outputs for %0d vectors", checked, vectors_in);
      errors++;
    end
    show("largest inside the conditions", inside_worst_vector);
    show("largest outside the conditions", outside_worst_vector);
    if (inside_count == 0) begin
      $error("no vector met the latency conditions");
      errors++;
    end
    if (inside_worst > LatencyLimit) begin
      $display("back_mixed_tb %0d lanes: FAIL, latency %0d cycles inside the conditions, over %0d", Lanes,
               inside_worst, LatencyLimit);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "back_mixed_tb: %0d errors", errors);
    end
    $display("back_mixed_tb %0d lanes: %0d vectors pass, %0d inside the latency conditions, largest latency %0d (limit %0d), %0d outside",
             Lanes, checked, inside_count, inside_worst, LatencyLimit, checked - inside_count);
    $finish;
  end

endmodule
