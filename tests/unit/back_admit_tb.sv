module back_admit_tb #(
  parameter int Lanes = 1
);

  localparam int OutDepth = (17 * Lanes + 3) / 4;
  localparam int MaxBeats = 8192;
  localparam int LatencyLimit = 24;
  localparam int BurstVectors = 600;
  localparam int RecoveryVectors = 40;
  localparam int RecoveryAllowance = 3;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [39:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;

  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [3:0]   cfg_k;
  logic [3:0]   cfg_m;
  logic [19:0]  cfg_loading;
  logic         acc_valid;
  logic         acc_end;
  logic [95:0]  acc_data;
  logic [7:0]   acc_group;
  logic         acc_flag;
  logic         vec_valid;
  logic         vec_ready;
  logic [95:0]  vec_data;
  logic [31:0]  vec_tag;
  logic         vec_last;
  logic [7:0]   vec_group;
  logic         r_en;
  logic [7:0]   r_addr;
  logic [255:0] r_data;
  logic [255:0] word;
  logic             credit_return;
  logic [Lanes-1:0] ld_valid;
  logic [95:0]      ld_data;
  logic [31:0]      ld_tag;
  logic             ld_last;
  logic [Lanes-1:0] lane_valid;
  logic [127:0]     lane_data [Lanes];
  logic [39:0]      lane_user [Lanes];
  logic [Lanes-1:0] lane_last;
  logic             merge_valid;
  logic [127:0]     merge_data;
  logic [39:0]      merge_user;
  logic             merge_last;

  // the vector path of the top level, with no residuals and so no refresh
  logic accept;
  logic accepted_residual;
  logic queue_room;

  stream_in #(.LANES(Lanes)) u_stream_in (
    .clk(clk),
    .rst(rst),
    .hold(rst),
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

  packet_decode #(.LANES(Lanes)) u_packet_decode (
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
    .acc_valid(acc_valid),
    .acc_ready(1'b1),
    .acc_end(acc_end),
    .acc_data(acc_data),
    .acc_group(acc_group),
    .acc_flag(acc_flag),
    .clr_valid(1'b0),
    .clr_group(8'd0),
    .refresh_busy(1'b0),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .vec_tag(vec_tag),
    .vec_last(vec_last),
    .vec_group(vec_group)
  );

  factor_fetch u_factor_fetch (
    .clk(clk),
    .rst(rst),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_group(vec_group),
    .clr_valid(1'b0),
    .clr_group(8'd0),
    .w_fire(1'b0),
    .r_busy(),
    .r_en(r_en),
    .r_addr(r_addr),
    .r_data(r_data),
    .word(word)
  );

  dispatch #(.LANES(Lanes), .OUT_DEPTH(OutDepth)) u_dispatch (
    .clk(clk),
    .rst(rst),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .vec_tag(vec_tag),
    .vec_last(vec_last),
    .credit_return(credit_return),
    .ld_valid(ld_valid),
    .ld_data(ld_data),
    .ld_tag(ld_tag),
    .ld_last(ld_last)
  );

  for (genvar l = 0; l < Lanes; l++) begin : gen_lane
    lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .ld_valid(ld_valid[l]),
      .ld_word(word),
      .ld_data(ld_data),
      .ld_tag(ld_tag),
      .ld_last(ld_last),
      .out_valid(lane_valid[l]),
      .out_data(lane_data[l]),
      .out_user(lane_user[l]),
      .out_last(lane_last[l])
    );
  end

  merge #(.LANES(Lanes)) u_merge (
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_user(lane_user),
    .lane_last(lane_last),
    .out_valid(merge_valid),
    .out_data(merge_data),
    .out_user(merge_user),
    .out_last(merge_last)
  );

  stream_out #(.DEPTH(OutDepth)) u_stream_out (
    .clk(clk),
    .rst(rst),
    .hold(rst),
    .scan_en(1'b0),
    .in_valid(merge_valid),
    .in_data(merge_data),
    .in_user(merge_user),
    .in_last(merge_last),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .credit_return(credit_return)
  );

  always #5 clk = ~clk;

  // factor SRAM with random words, only the tags are compared here
  always @(posedge clk) begin
    r_data <= {8{$urandom()}};
  end

  // beats and the outputs they must give
  logic [128:0] beats [MaxBeats];
  int           beat_count = 0;
  logic [31:0]  expected_tag [MaxBeats];
  logic         expected_last [MaxBeats];
  int           expected_count = 0;

  function automatic logic [128:0] beat(input int kind, input int rb, input bit last);
    return {last, 3'(kind), 9'(rb), 20'($urandom), $urandom, $urandom, $urandom};
  endfunction

  task automatic add_vector(input int group);
    int rb;
    rb = (group == 136) ? 272 : 2 * group + int'($urandom_range(0, 1));
    beats[beat_count] = beat(int'($urandom_range(1, 2)), rb, 1'($urandom));
    expected_tag[expected_count] = beats[beat_count][127:96];
    expected_last[expected_count] = beats[beat_count][128];
    beat_count++;
    expected_count++;
  endtask

  task automatic add_discard();
    if ($urandom_range(0, 1) == 0) begin
      beats[beat_count] = beat(int'($urandom_range(4, 7)), int'($urandom_range(0, 511)), 1'($urandom));
    end else begin
      beats[beat_count] = beat(int'($urandom_range(1, 2)), int'($urandom_range(273, 511)), 1'($urandom));
    end
    beat_count++;
  endtask

  task automatic add_config();
    // address 3 holds no register
    beats[beat_count] = beat(3, 0, 1'b0);
    beats[beat_count][103:96] = 8'h03;
    beat_count++;
  endtask

  // handshakes
  int cycle = 0;
  int errors = 0;
  int taken = 0;
  int vectors_in = 0;
  int checked = 0;
  int input_cycle [MaxBeats];
  int output_cycle [MaxBeats];
  int take_cycle [MaxBeats];
  int max_latency = 0;
  bit timed = 1'b1;
  bit in_taken = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_taken = !rst && s_axis_tvalid && s_axis_tready;
    if (in_taken) begin
      logic [2:0] kind;
      kind = s_axis_tdata[127:125];
      take_cycle[taken] = cycle;
      if ((kind == 3'd1 || kind == 3'd2) && s_axis_tdata[124:116] < 9'd273) begin
        input_cycle[vectors_in] = cycle;
        vectors_in++;
      end
      taken++;
    end
    if (!rst && m_axis_tvalid && m_axis_tready) begin
      int latency;
      latency = cycle - input_cycle[checked];
      output_cycle[checked] = cycle;
      if (checked >= expected_count || checked >= vectors_in) begin
        $error("output beyond the %0d vectors", expected_count);
        errors++;
      end else if (m_axis_tuser[39:8] !== expected_tag[checked] || m_axis_tlast !== expected_last[checked]) begin
        $error("vector %0d: tag %h last %b, expected %h %b", checked, m_axis_tuser[39:8], m_axis_tlast,
               expected_tag[checked], expected_last[checked]);
        errors++;
      end else if (timed) begin
        if (latency > LatencyLimit) begin
          $error("vector %0d: latency %0d cycles, over %0d", checked, latency, LatencyLimit);
          errors++;
        end
        if (latency > max_latency) begin
          max_latency = latency;
        end
      end
      checked++;
    end
  end

  // input driver, a beat held until it is taken
  int gap_percent = 0;
  int idle_before [MaxBeats];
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

  task automatic drain();
    while (taken < beat_count || checked < expected_count) begin
      @(negedge clk);
      if (cycle > 200000) begin
        $fatal(1, "back_admit_tb: no progress, %0d of %0d beats taken, %0d of %0d outputs", taken, beat_count,
               checked, expected_count);
      end
    end
    repeat (OutDepth * 4 + 40) @(negedge clk);
  endtask

  int burst_first;
  int burst_cycles;
  int discard_first;
  int discard_cycles;
  int latency_burst;
  int recovery_first;
  int recovery_cycles;
  int recovery_limit;
  int recovery_worst = 0;
  int recovery_gap = 0;
  int recovery_lead = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // vectors back to back with a group change on every one
    for (int n = 0; n < BurstVectors; n++) begin
      add_vector((11 * n) % 137);
    end
    drain();
    burst_first = output_cycle[0];
    burst_cycles = output_cycle[BurstVectors - 1] - burst_first;
    if (burst_cycles > (4 * (BurstVectors - 1) + Lanes - 1) / Lanes + 1) begin
      $error("%0d vectors offered back to back left over %0d cycles", BurstVectors, burst_cycles);
      errors++;
    end
    latency_burst = max_latency;

    // discarded beats with no vector waiting pass one a cycle, or one every other cycle at one
    // lane, whose input closes for a cycle after every beat
    discard_first = beat_count;
    for (int n = 0; n < 200; n++) begin
      add_discard();
    end
    drain();
    discard_cycles = take_cycle[discard_first + 199] - take_cycle[discard_first];
    if (discard_cycles != ((Lanes == 1) ? 398 : 199)) begin
      $error("200 discarded beats took %0d cycles", discard_cycles);
      errors++;
    end

    // vectors mixed with discarded and configuration beats, with and without gaps
    for (int pass = 0; pass < 2; pass++) begin
      gap_percent = (pass == 0) ? 0 : 30;
      for (int n = 0; n < 1500; n++) begin
        int choice;
        choice = int'($urandom_range(0, 9));
        if (choice < 7) begin
          add_vector(int'($urandom_range(0, 136)));
        end else if (choice < 9) begin
          add_discard();
        end else begin
          add_config();
        end
      end
      drain();
    end

    // output stalls: no latency bound, but nothing lost or reordered
    gap_percent = 0;
    timed = 1'b0;
    for (int n = 0; n < 1000; n++) begin
      add_vector(int'($urandom_range(0, 136)));
    end
    fork
      drain();
      begin
        while (checked < expected_count || taken < beat_count) begin
          @(negedge clk);
          m_axis_tready = ($urandom_range(0, 9) < 5);
        end
        m_axis_tready = 1'b1;
      end
    join

    // one input gap after a few vectors, then vectors back to back
    m_axis_tready = 1'b1;
    timed = 1'b1;
    recovery_limit = (4 * (RecoveryVectors - 1) + Lanes - 1) / Lanes + RecoveryAllowance;
    for (int lead = 1; lead <= Lanes + 1; lead++) begin
      for (int gap = 1; gap <= 12; gap++) begin
        for (int n = 0; n < lead; n++) begin
          add_vector(int'($urandom_range(0, 136)));
        end
        recovery_first = expected_count;
        idle_before[beat_count] = gap;
        for (int n = 0; n < RecoveryVectors; n++) begin
          add_vector(int'($urandom_range(0, 136)));
        end
        drain();
        recovery_cycles = output_cycle[recovery_first + RecoveryVectors - 1] - output_cycle[recovery_first];
        if (recovery_cycles > recovery_limit) begin
          $error("%0d vectors after a gap of %0d cycles behind %0d left over %0d cycles, limit %0d", RecoveryVectors,
                 gap, lead, recovery_cycles, recovery_limit);
          errors++;
        end
        if (recovery_cycles > recovery_worst) begin
          recovery_worst = recovery_cycles;
          recovery_gap = gap;
          recovery_lead = lead;
        end
      end
    end

    if (checked != expected_count) begin
      $error("%0d outputs for %0d vectors", checked, expected_count);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "back_admit_tb: %0d errors", errors);
    end
    $display("back_admit_tb %0d lanes: %0d vectors pass, largest latency %0d (%0d back to back), %0d back to back in %0d cycles, 200 discarded in %0d cycles, %0d after an input gap in at most %0d cycles (gap %0d behind %0d)",
             Lanes, checked, max_latency, latency_burst, BurstVectors, burst_cycles, discard_cycles, RecoveryVectors,
             recovery_worst, recovery_gap, recovery_lead);
    $finish;
  end

endmodule
