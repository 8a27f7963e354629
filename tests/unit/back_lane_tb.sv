module back_lane_tb;

  localparam int MaxCases = 4096;
  localparam int Latency = 13;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         ld_valid = 1'b0;
  logic [255:0] ld_word = '0;
  logic [95:0]  ld_data = '0;
  logic [31:0]  ld_tag = '0;
  logic         ld_last = 1'b0;
  logic         out_valid;
  logic [127:0] out_data;
  logic [39:0]  out_user;
  logic         out_last;

  logic [575:0] cases [MaxCases];
  int           case_count = 0;
  int           load_cycle [MaxCases];
  bit           loaded [int];
  int           last_load = -100;
  int           cycle = 0;
  int           checked = 0;
  int           errors = 0;

  lane dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .ld_valid(ld_valid),
    .ld_word(ld_word),
    .ld_data(ld_data),
    .ld_tag(ld_tag),
    .ld_last(ld_last),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_user(out_user),
    .out_last(out_last)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // check every output against its case, in order and at the fixed latency
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      logic [127:0] exp_data;
      logic [39:0]  exp_user;
      logic         exp_last;
      exp_data = cases[checked][131:4];
      exp_user = cases[checked][171:132];
      exp_last = cases[checked][172];
      if (checked >= case_count) begin
        $error("output beyond the last case");
        errors++;
      end else if (out_data !== exp_data || out_user !== exp_user || out_last !== exp_last) begin
        $error("case %0d: data %h user %h last %b, expected %h %h %b", checked, out_data, out_user,
               out_last, exp_data, exp_user, exp_last);
        errors++;
      end else if (cycle - load_cycle[checked] != Latency) begin
        $error("case %0d left after %0d cycles", checked, cycle - load_cycle[checked]);
        errors++;
      end
      checked++;
    end
  end

  // lane clock gate
  // The gate must run from the load cycle until the output has left, and stop while the
  // lane holds no vector. An open gate changes no output, so only its clock shows it.
  int lane_edges = 0;
  int edges_seen = 0;
  int idle_cycles = 0;
  bit gate_expected = 1'b1;

  always @(posedge dut.gclk) begin
    lane_edges++;
  end

  always @(posedge clk) begin
    gate_expected <= rst || (cycle - last_load <= Latency);
  end

  always @(negedge clk) begin
    int edges;
    edges = lane_edges - edges_seen;
    edges_seen = lane_edges;
    if (cycle > 1) begin
      if (!gate_expected) begin
        idle_cycles++;
      end
      if (gate_expected && edges != 1) begin
        $error("cycle %0d: lane clock stopped while the lane held a vector", cycle - 1);
        errors++;
      end else if (!gate_expected && edges != 0) begin
        $error("cycle %0d: lane clock ran with no vector in the lane", cycle - 1);
        errors++;
      end
    end
  end

  // copies of the step select
  // A vector loaded in cycle l is in the sum stage in cycles l + 2, 5, 8 and 11, for steps
  // 1 to 4. Every copy must hold that step, also where its own sum ignores a bit (step 3
  // on multipliers 0 to 7, which are idle then).
  always @(negedge clk) begin
    if (!rst && cycle > 1) begin
      logic [3:0] step;
      for (int k = 0; k < 4; k++) begin
        step[k] = loaded.exists(cycle - 3 * k - 2) != 0;
      end
      for (int u = 2; u <= 5; u++) begin
        if (dut.pair_step_q[u] !== step) begin
          $error("cycle %0d: step select copy %0d is %b, expected %b", cycle, u, dut.pair_step_q[u], step);
          errors++;
        end
      end
      for (int u = 0; u < 2; u++) begin
        if (dut.first_out_q[u] !== step[3]) begin
          $error("cycle %0d: step 4 select copy %0d is %b, expected %b", cycle, u, dut.first_out_q[u], step[3]);
          errors++;
        end
      end
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases file given");
    end
    // a gap of zero, or an unread line, ends the list
    for (int i = 0; i < MaxCases; i++) begin
      cases[i] = '0;
    end
    $readmemh(path, cases);
    while (case_count < MaxCases && cases[case_count][571:564] != 8'd0) begin
      case_count++;
    end
    if (case_count == 0) begin
      $fatal(1, "no cases read from %s", path);
    end

    // inputs change on the falling edge, clear of the gated clock
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    for (int n = 0; n < case_count; n++) begin
      int gap;
      gap = int'(cases[n][571:564]);
      repeat (gap - 1) @(negedge clk);
      ld_valid = 1'b1;
      ld_last = cases[n][560];
      ld_tag = cases[n][559:528];
      ld_data = cases[n][527:432];
      ld_word = cases[n][431:176];
      load_cycle[n] = cycle;
      loaded[cycle] = 1'b1;
      last_load = cycle;
      @(negedge clk);
      ld_valid = 1'b0;
      ld_word = 'x;
      ld_data = 'x;
      ld_tag = 'x;
      ld_last = 1'bx;
    end

    repeat (20) @(posedge clk);
    if (checked != case_count) begin
      $error("%0d outputs for %0d cases", checked, case_count);
      errors++;
    end
    if (idle_cycles == 0) begin
      $error("the lane was never idle, so its clock gate went unchecked");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "back_lane_tb: %0d errors", errors);
    end
    $display("back_lane_tb: %0d cases pass, lane clock stopped in %0d idle cycles", checked, idle_cycles);
    $finish;
  end

endmodule
