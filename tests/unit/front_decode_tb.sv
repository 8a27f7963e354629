module front_decode_tb #(
  parameter int Lanes = 1
);

  localparam int MAX_BEATS = 20000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         hold = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [3:0]   cfg_k;
  logic [3:0]   cfg_m;
  logic [19:0]  cfg_loading;
  logic [2:0]   cfg_floor;
  logic         acc_valid;
  logic         acc_ready = 1'b0;
  logic         acc_end;
  logic [95:0]  acc_data;
  logic [7:0]   acc_group;
  logic         acc_flag;
  logic         clr_valid = 1'b0;
  logic [7:0]   clr_group = '0;
  logic         refresh_busy;
  logic         vec_valid;
  logic         vec_ready = 1'b0;
  logic [95:0]  vec_data;
  logic [31:0]  vec_tag;
  logic         vec_last;
  logic [7:0]   vec_group;
  logic         accept;
  logic         accepted_residual;
  logic         queue_room;

  stream_in #(.LANES(Lanes)) u_stream_in (
    .clk(clk),
    .rst(rst),
    .hold(hold),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .vector_sent(vec_valid && vec_ready),
    .accept(accept),
    .accepted_residual(accepted_residual),
    .queue_room(queue_room)
  );

  packet_decode #(.LANES(Lanes)) dut (
    .clk(clk),
    .rst(rst),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .accept(accept),
    .accepted_residual(accepted_residual),
    .queue_room(queue_room),
    .cfg_k(cfg_k),
    .cfg_m(cfg_m),
    .cfg_loading(cfg_loading),
    .cfg_floor(cfg_floor),
    .acc_valid(acc_valid),
    .acc_ready(acc_ready),
    .acc_end(acc_end),
    .acc_data(acc_data),
    .acc_group(acc_group),
    .acc_flag(acc_flag),
    .clr_valid(clr_valid),
    .clr_group(clr_group),
    .refresh_busy(refresh_busy),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .vec_tag(vec_tag),
    .vec_last(vec_last),
    .vec_group(vec_group)
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  // reset values of FORGET, SCALE, LOADING and FLOOR (its setting less 8), written from the model
  logic [19:0] reset_values [4];
  logic [3:0]  reset_k;
  logic [3:0]  reset_m;
  logic [19:0] reset_loading;
  logic [2:0]  reset_floor;

  task automatic read_reset_values();
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/front_decode.reset.hex"}, reset_values);
    if ($isunknown({reset_values[0], reset_values[1], reset_values[2], reset_values[3]})) begin
      $fatal(1, "front_decode_tb: no reset values in %s/front_decode.reset.hex", folder);
    end
    reset_k = 4'(reset_values[0]);
    reset_m = 4'(reset_values[1]);
    reset_loading = reset_values[2];
    reset_floor = 3'(reset_values[3]);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus
  logic [128:0] beats [0:MAX_BEATS-1];
  int           beat_count = 0;

  function automatic logic [31:0] tag(input int kind, input int rb, input int flag, input int free);
    return {3'(kind), 9'(rb), 2'(free >> 13), 4'(free >> 15), 1'(flag), 13'(free)};
  endfunction

  task automatic add(input int kind, input int rb, input int flag, input int last);
    logic [95:0] samples;
    samples = {$urandom, $urandom, $urandom};
    beats[beat_count] = {1'(last), tag(kind, rb, flag, int'($urandom)), samples};
    beat_count++;
  endtask

  task automatic add_config(input int address, input logic [31:0] value, input int last);
    beats[beat_count] = {1'(last), 3'd3, 9'($urandom), 12'($urandom), 8'(address), $urandom, $urandom, value};
    beat_count++;
  endtask

  task automatic add_run(input int rb, input int length, input int flag, input int last);
    for (int i = 0; i < length; i++) begin
      add(0, rb, (i == 0) ? flag : int'($urandom % 2), (last != 0 && i == length - 1) ? 1 : 0);
    end
  endtask

  // expected command and vector streams, worked out from the beat list in stream order
  typedef struct {
    logic        is_end;
    logic [7:0]  group;
    logic        flag;
    logic [95:0] data;
    logic [3:0]  k;
    logic [3:0]  m;
    logic [19:0] loading;
    logic [2:0]  floor;
  } command_t;

  typedef struct {
    logic [128:0] beat;
    logic [7:0]   group;
    int           ends_before;
  } vector_t;

  command_t expected_commands [$];
  vector_t  expected_vectors [$];
  int       ends_in_group [0:255];
  int       expected_configs = 0;

  // FLOOR holds its setting less 8, and a write outside 8 to 12 stores the nearer edge
  function automatic logic [2:0] floor_setting(input logic [31:0] value);
    if (value[3:0] > 4'd12) begin
      return 3'd4;
    end
    if (value[3:0] < 4'd8) begin
      return 3'd0;
    end
    return 3'(value[3:0] - 4'd8);
  endfunction

  task automatic build_expected(input int first, input int last);
    logic        run_active;
    logic [7:0]  run_group;
    logic        run_flag;
    logic [3:0]  k;
    logic [3:0]  m;
    logic [19:0] loading;
    logic [2:0]  floor;
    run_active = 1'b0;
    run_group = '0;
    run_flag = 1'b0;
    k = reset_k;
    m = reset_m;
    loading = reset_loading;
    floor = reset_floor;
    for (int g = 0; g < 256; g++) begin
      ends_in_group[g] = 0;
    end
    for (int n = first; n < last; n++) begin
      logic [2:0]  kind;
      logic [8:0]  rb;
      logic [7:0]  group;
      logic        last;
      command_t    command;
      vector_t     vector;
      kind = beats[n][127:125];
      rb = beats[n][124:116];
      group = rb[8:1];
      last = beats[n][128];
      if (kind >= 3'd4 || (kind != 3'd3 && rb >= 9'd273)) begin
        continue;
      end
      if (run_active && !(kind == 3'd0 && group == run_group)) begin
        command = '{1'b1, run_group, run_flag, '0, k, m, loading, floor};
        expected_commands.push_back(command);
        ends_in_group[run_group]++;
        run_active = 1'b0;
      end
      case (kind)
        3'd0: begin
          if (!run_active) begin
            run_active = 1'b1;
            run_group = group;
            run_flag = beats[n][109];
          end
          command = '{1'b0, group, beats[n][109], beats[n][95:0], k, m, loading, floor};
          expected_commands.push_back(command);
          if (last) begin
            command = '{1'b1, run_group, run_flag, '0, k, m, loading, floor};
            expected_commands.push_back(command);
            ends_in_group[run_group]++;
            run_active = 1'b0;
          end
        end
        3'd3: begin
          expected_configs++;
          case (beats[n][103:96])
            8'h00: k = beats[n][3:0];
            8'h01: m = beats[n][3:0];
            8'h02: loading = (beats[n][19:0] == 20'd0) ? 20'd1 : beats[n][19:0];
            8'h03: floor = floor_setting(beats[n][31:0]);
            default: ;
          endcase
        end
        default: begin
          vector.beat = beats[n];
          vector.group = group;
          vector.ends_before = ends_in_group[group];
          expected_vectors.push_back(vector);
        end
      endcase
    end
  endtask

  // refresh model: one group at a time with a random latency, then a clear pulse
  logic [7:0] refresh_queue [$];
  int         refresh_wait = 0;
  logic       refresh_active = 1'b0;
  logic [7:0] refresh_group = '0;
  int         slow_refresh = 0;
  int         issued_ends [0:255];
  int         cleared_ends [0:255];
  int         issued_total = 0;
  int         cleared_total = 0;

  assign refresh_busy = refresh_active || (refresh_queue.size() != 0);

  always @(posedge clk) begin
    clr_valid <= 1'b0;
    if (rst) begin
      refresh_queue.delete();
      refresh_active <= 1'b0;
    end else if (acc_valid && acc_ready && acc_end) begin
      refresh_queue.push_back(acc_group);
    end
    if (rst) begin
    end else if (!refresh_active && refresh_queue.size() != 0) begin
      refresh_group <= refresh_queue.pop_front();
      refresh_active <= 1'b1;
      refresh_wait <= (slow_refresh != 0) ? 150 : int'($urandom % 40);
    end else if (refresh_active) begin
      if (refresh_wait == 0) begin
        clr_valid <= 1'b1;
        clr_group <= refresh_group;
        refresh_active <= 1'b0;
      end else begin
        refresh_wait <= refresh_wait - 1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < 256; g++) begin
        issued_ends[g] = 0;
        cleared_ends[g] = 0;
      end
      issued_total = 0;
      cleared_total = 0;
    end else if (clr_valid) begin
      cleared_ends[clr_group]++;
      cleared_total++;
    end
  end

  // Downstream ready patterns: the accumulator takes one command every fourth cycle at most, holds
  // for 16 cycles after a run end and takes nothing while four run ends wait for their refresh, as
  // cov_accum does.
  int acc_spacing = 0;
  int ends_taken = 0;

  always @(posedge clk) begin
    if (rst) begin
      ends_taken = 0;
    end else if (acc_valid && acc_ready && acc_end) begin
      ends_taken++;
    end
    if (acc_valid && acc_ready) begin
      acc_spacing <= acc_end ? 15 : 3;
      acc_ready <= 1'b0;
    end else if (acc_spacing != 0) begin
      acc_spacing <= acc_spacing - 1;
      acc_ready <= (acc_spacing == 1) && (($urandom % 4) != 0) && (ends_taken - cleared_total < 4);
    end else begin
      acc_ready <= (($urandom % 4) != 0) && (ends_taken - cleared_total < 4);
    end
    vec_ready <= ($urandom % 3) != 0;
  end

  // input driver
  int next_beat = 0;
  int restart_beat = 0;
  int drive_limit = 0;

  always @(posedge clk) begin
    int n;
    n = next_beat;
    if (rst) begin
      n = restart_beat;
    end else if (s_axis_tvalid && s_axis_tready) begin
      n++;
    end
    next_beat <= n;
    if (n < drive_limit && ($urandom % 5) != 0) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tlast, s_axis_tdata} <= beats[n];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // command monitor, with the checks of rules R2 and R5 at the first cycle a command is shown
  int   commands_seen = 0;
  int   vectors_seen = 0;
  logic acc_shown = 1'b0;
  logic resetting = 1'b0;
  logic vec_shown = 1'b0;
  int   r2_waits = 0;
  int   r4_waits = 0;
  int   r5_waits = 0;

  always @(posedge clk) begin
    acc_shown <= acc_valid && !acc_ready;
    if (rst || resetting) begin
      commands_seen = 0;
    end else if (acc_valid && !acc_shown && acc_end) begin
      if (issued_ends[acc_group] != cleared_ends[acc_group]) begin
        $display("FAIL cycle %0d: run end of group %0d issued while its refresh is pending", cycle, acc_group);
        errors++;
      end
      issued_ends[acc_group]++;
      issued_total++;
    end
    if (!rst && !resetting && acc_valid && acc_ready) begin
      command_t e;
      if (commands_seen >= expected_commands.size()) begin
        $display("FAIL cycle %0d: command beyond the %0d expected", cycle, expected_commands.size());
        errors++;
      end else begin
        e = expected_commands[commands_seen];
        if (acc_end !== e.is_end || (e.is_end && (acc_group !== e.group || acc_flag !== e.flag))
            || (!e.is_end && acc_data !== e.data)) begin
          $display("FAIL cycle %0d: command %0d is end %b group %0d flag %b data %h, expected end %b group %0d flag %b data %h",
                   cycle, commands_seen, acc_end, acc_group, acc_flag, acc_data, e.is_end, e.group, e.flag, e.data);
          errors++;
        end
        if (e.is_end && (cfg_k !== e.k || cfg_m !== e.m || cfg_loading !== e.loading || cfg_floor !== e.floor)) begin
          $display("FAIL cycle %0d: run end %0d sees k %0d m %0d loading %0d floor %0d, expected %0d %0d %0d %0d",
                   cycle, commands_seen, cfg_k, cfg_m, cfg_loading, cfg_floor, e.k, e.m, e.loading, e.floor);
          errors++;
        end
      end
      commands_seen++;
    end
  end

  // vector monitor, with the check of rules R1 and R4
  always @(posedge clk) begin
    vec_shown <= vec_valid && !vec_ready;
    if (rst || resetting) begin
      vectors_seen = 0;
    end else if (vec_valid && !vec_shown) begin
      if (vectors_seen < expected_vectors.size()
          && cleared_ends[vec_group] < expected_vectors[vectors_seen].ends_before) begin
        $display("FAIL cycle %0d: vector %0d of group %0d leaves before the refresh of its group's run",
                 cycle, vectors_seen, vec_group);
        errors++;
      end
    end
    if (!rst && !resetting && vec_valid && vec_ready) begin
      vector_t e;
      if (vectors_seen >= expected_vectors.size()) begin
        $display("FAIL cycle %0d: vector beyond the %0d expected", cycle, expected_vectors.size());
        errors++;
      end else begin
        e = expected_vectors[vectors_seen];
        if (vec_data !== e.beat[95:0] || vec_tag !== e.beat[127:96] || vec_last !== e.beat[128] || vec_group !== e.group) begin
          $display("FAIL cycle %0d: vector %0d is %h %h %b %0d, expected %h %h %b %0d", cycle, vectors_seen,
                   vec_tag, vec_data, vec_last, vec_group, e.beat[127:96], e.beat[95:0], e.beat[128], e.group);
          errors++;
        end
      end
      vectors_seen++;
    end
  end

  // the input admits no residual or run end that the command queue cannot hold
  int queue_peak = 0;

  always @(posedge clk) begin
    // with data for r residuals at most r + 1 run ends lie around them, so 2r + 1 commands at most,
    // whose run ends the queue of 2r groups holds
    if (!rst && (int'(dut.command_count) > 2 * dut.ResidualSlots + 1 || int'(dut.residual_count) > dut.ResidualSlots)) begin
      $display("FAIL cycle %0d: command queue holds %0d commands and %0d residuals, over %0d and %0d",
               cycle, dut.command_count, dut.residual_count, 2 * dut.ResidualSlots + 1, dut.ResidualSlots);
      errors++;
    end
    if (int'(dut.command_count) > queue_peak) begin
      queue_peak = int'(dut.command_count);
    end
  end

  // a configuration write only lands with no refresh pending anywhere
  logic [30:0] cfg_before;

  always @(posedge clk) begin
    cfg_before <= {cfg_k, cfg_m, cfg_loading, cfg_floor};
    if (!rst && cycle > 8 && cfg_before !== {cfg_k, cfg_m, cfg_loading, cfg_floor}) begin
      if (issued_total != cleared_total || refresh_busy) begin
        $display("FAIL cycle %0d: configuration changed with %0d refreshes pending", cycle, issued_total - cleared_total);
        errors++;
      end
    end
  end

  // no port moves while the logic behind it is in reset
  logic rst_before = 1'b1;
  int   handshakes_in_reset = 0;
  int   resets_checked = 0;

  task automatic check_reset_value(input string name, input logic [19:0] value, input logic [19:0] expected);
    if (value !== expected) begin
      $display("FAIL cycle %0d: %s is %0d in the first cycle after reset %0d, expected %0d", cycle, name, value,
               resets_checked + 1, expected);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    rst_before <= rst;
    if (s_axis_tvalid && s_axis_tready && (rst || rst_before)) begin
      $display("FAIL cycle %0d: input beat accepted in reset or in the cycle it ends", cycle);
      errors++;
    end
    if (rst && beat_ready) begin
      $display("FAIL cycle %0d: packet decode ready in reset", cycle);
      errors++;
    end
    if (rst_before && (acc_valid || vec_valid)) begin
      $display("FAIL cycle %0d: command or vector valid after a reset cycle", cycle);
      errors++;
    end
    if (rst_before && !rst) begin
      check_reset_value("FORGET", 20'(cfg_k), 20'(reset_k));
      check_reset_value("SCALE", 20'(cfg_m), 20'(reset_m));
      check_reset_value("LOADING", cfg_loading, reset_loading);
      check_reset_value("FLOOR less 8", 20'(cfg_floor), 20'(reset_floor));
      resets_checked++;
    end
  end

  // wait counters show that each stall rule was exercised
  always @(posedge clk) begin
    if (dut.cur_valid && !dut.end_go && dut.run_active && dut.end_needed && dut.pending[dut.run_group]) begin
      r2_waits++;
    end
    if (dut.cur_valid && !dut.end_needed && dut.cur_vector && dut.pending[dut.cur_group]) begin
      r4_waits++;
    end
    if (dut.cur_valid && !dut.end_needed && dut.cur_config && !dut.config_go) begin
      r5_waits++;
    end
  end

  int first_count;
  int restart;
  logic [31:0] floor_values [10] = '{32'd7, 32'd8, 32'd12, 32'd13, 32'd15, 32'd0, 32'hffff_fff9,
                                     32'h0000_001b, 32'h0000_0010, 32'd10};

  task automatic check_counts(input string when);
    if (commands_seen != expected_commands.size() || vectors_seen != expected_vectors.size()) begin
      $display("FAIL %s: %0d of %0d commands and %0d of %0d vectors seen", when, commands_seen,
               expected_commands.size(), vectors_seen, expected_vectors.size());
      errors++;
    end
    $display("front_decode_tb %s: %0d commands, %0d vectors", when, commands_seen, vectors_seen);
  endtask

  initial begin
    read_reset_values();
    for (int g = 0; g < 256; g++) begin
      issued_ends[g] = 0;
      cleared_ends[g] = 0;
    end

    // run ended by a vector of its own group: the vector waits for the refresh
    add_run(10, 6, 1, 0);
    add(1, 11, 0, 0);
    add(2, 10, 0, 0);

    // run ended by a residual of another group, then a tlast
    add_run(20, 4, 0, 0);
    add_run(40, 3, 1, 1);
    add(1, 41, 0, 0);

    // second run of a group while its refresh is pending stalls at its end
    add_run(50, 2, 1, 1);
    add_run(51, 2, 0, 1);
    add_run(50, 1, 0, 1);
    add(2, 50, 0, 1);

    // discarded beats do not end a run, their tlast included
    add_run(60, 2, 1, 0);
    add(4, 60, 0, 1);
    add(7, 61, 0, 0);
    add(0, 273, 0, 1);
    add(1, 300, 0, 1);
    add(2, 511, 0, 0);
    add_run(60, 2, 0, 0);
    add(0, 272, 0, 0);
    add(1, 272, 0, 1);
    add(1, 273, 0, 0);

    // configuration waits for every refresh; a loading of 0 stores 1
    add_run(70, 3, 1, 0);
    add_config(8'h02, 32'h0, 0);
    add_run(71, 2, 1, 1);
    add_config(8'h00, 32'hffff_fff7, 0);
    add_config(8'h01, 32'h0000_0003, 1);
    add_config(8'h07, 32'h0000_0009, 0);
    add_config(8'h02, 32'hfff1_2345, 0);
    add_run(72, 2, 0, 1);
    add_config(8'h02, 32'h0010_0000, 0);
    add_run(73, 2, 0, 1);

    // FLOOR at both edges of its range, outside it and with upper bits set, each behind a run
    foreach (floor_values[i]) begin
      add_run(74 + 2 * (i % 4), 2, 1, i % 2);
      add_config(8'h03, floor_values[i], 0);
    end
    add_run(82, 2, 0, 1);

    // runs of one residual each, in new groups, fill the command queue behind the accumulator
    for (int i = 0; i < 12; i++) begin
      add_run(100 + 2 * i, 1, 0, 0);
    end
    add(1, 11, 0, 0);

    // random traffic over every kind
    for (int i = 0; i < 3000; i++) begin
      int choice;
      int rb;
      choice = int'($urandom % 20);
      rb = ($urandom % 16 == 0) ? int'($urandom % 512) : int'($urandom % 24);
      if (choice < 8) begin
        add_run(rb, 1 + int'($urandom % 6), int'($urandom % 2), int'($urandom % 2));
      end else if (choice < 17) begin
        add(1 + int'($urandom % 2), rb, 0, int'($urandom % 4 == 0));
      end else if (choice < 18) begin
        add_config(int'($urandom % 4), $urandom, 0);
      end else begin
        add(4 + int'($urandom % 4), rb, 0, int'($urandom % 2));
      end
    end

    // every register leaves its reset value ahead of the reset in traffic, so that the reset shows
    add_run(84, 2, 0, 0);
    add_config(8'h00, 32'(reset_k + 4'd1), 0);
    add_config(8'h01, 32'(reset_m + 4'd1), 0);
    add_config(8'h02, 32'(reset_loading + 20'd1), 0);
    add_config(8'h03, 32'(reset_floor == 3'd0 ? 9 : 8), 0);

    // the last run ends at its tlast with nothing behind it
    add_run(136 * 2, 3, 1, 1);
    first_count = beat_count;

    // after a reset in mid-traffic: a run, a vector of its group and a configuration
    restart = beat_count;
    add_run(30, 5, 1, 0);
    add(1, 30, 0, 0);
    add_config(8'h01, 32'h7, 0);
    add_config(8'h03, 32'hc, 0);
    for (int i = 0; i < 300; i++) begin
      add_run(int'($urandom % 40), 1 + int'($urandom % 4), int'($urandom % 2), int'($urandom % 2));
      add(1 + int'($urandom % 2), int'($urandom % 40), 0, 0);
    end
    add_run(31, 2, 0, 1);

    build_expected(0, first_count);
    drive_limit = first_count;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    hold <= 1'b0;

    while ((commands_seen < expected_commands.size() || vectors_seen < expected_vectors.size()) && cycle < 400000) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    check_counts("before the reset");

    if (cfg_k === reset_k || cfg_m === reset_m || cfg_loading === reset_loading || cfg_floor === reset_floor) begin
      $display("FAIL ahead of the reset in traffic: configuration %0d %0d %0d %0d holds a reset value", cfg_k, cfg_m,
               cfg_loading, cfg_floor);
      errors++;
    end

    // reset while beats keep arriving; the input closes a cycle ahead, as the top level drives it
    // beats taken just ahead of the reset are lost with it, so nothing is compared until it ends
    resetting = 1'b1;
    restart_beat = restart;
    drive_limit = beat_count;
    force s_axis_tvalid = 1'b1;
    repeat (3) @(posedge clk);
    hold <= 1'b1;
    @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    expected_commands.delete();
    expected_vectors.delete();
    expected_configs = 0;
    build_expected(restart, beat_count);
    hold <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    resetting = 1'b0;
    release s_axis_tvalid;

    while ((commands_seen < expected_commands.size() || vectors_seen < expected_vectors.size()) && cycle < 400000) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    check_counts("after the reset");
    if (resets_checked != 2) begin
      $display("FAIL the reset values were checked after %0d resets, expected 2", resets_checked);
      errors++;
    end
    if (r2_waits == 0 || r4_waits == 0 || r5_waits == 0) begin
      $display("FAIL a stall rule was not exercised: R2 %0d, R4 %0d, R5 %0d cycles", r2_waits, r4_waits, r5_waits);
      errors++;
    end
    if (queue_peak < 2 * dut.ResidualSlots) begin
      $display("FAIL the command queue never held more than %0d commands", queue_peak);
      errors++;
    end
    $display("front_decode_tb: %0d lanes, %0d beats, waits R2 %0d R4 %0d R5 %0d, queue peak %0d, %0d cycles", Lanes,
             beat_count, r2_waits, r4_waits, r5_waits, queue_peak, cycle);
    if (errors == 0) begin
      $display("PASS front_decode_tb");
    end else begin
      $error("front_decode_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
