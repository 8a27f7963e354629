module back_path_tb #(
  parameter int Lanes = 2
);

  localparam int OutDepth = (17 * Lanes + 3) / 4;
  localparam int MaxEvents = 4096;
  localparam int Latency = 15;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         vec_valid = 1'b0;
  logic         vec_ready;
  logic [95:0]  vec_data = '0;
  logic [31:0]  vec_tag = '0;
  logic         vec_last = 1'b0;
  logic [7:0]   vec_group = '0;
  logic         clr_valid = 1'b0;
  logic [7:0]   clr_group = '0;
  logic         r_en;
  logic         r_busy;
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
  logic [127:0]     m_axis_tdata;
  logic [39:0]      m_axis_tuser;
  logic             m_axis_tlast;
  logic             m_axis_tvalid;
  logic             m_axis_tready = 1'b1;

  factor_fetch u_factor_fetch (
    .clk(clk),
    .rst(rst),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_group(vec_group),
    .clr_valid(clr_valid),
    .clr_group(clr_group),
    .w_fire(mem_write),
    .r_busy(r_busy),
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

  // Factor SRAM: a read gives the word in the next cycle, and the read ports hold it while the
  // SRAMs are not clocked. A write clocks them and leaves a marker pattern, so a held word used
  // after a write shows in the outputs.
  logic [255:0] memory [137];
  logic         mem_write = 1'b0;
  logic [7:0]   mem_group = '0;
  logic [255:0] mem_word = '0;
  int           reads = 0;
  int           held_words = 0;

  always @(posedge clk) begin
    if (r_en) begin
      r_data <= memory[r_addr];
    end else if (mem_write) begin
      r_data <= {8{32'hdeadbeef}};
    end
    if (mem_write) begin
      memory[mem_group] <= mem_word;
    end
    if (!rst && r_en) begin
      reads++;
    end
    if (!rst && r_busy && !r_en) begin
      held_words++;
    end
  end

  logic [575:0] events [MaxEvents];
  int           event_count = 0;
  int           vector_count = 0;
  int           expected_index [MaxEvents];
  int           fire_cycle [MaxEvents];
  int           cycle = 0;
  int           fired = 0;
  int           checked = 0;
  int           errors = 0;
  int           read_run = 0;
  int           max_latency = 0;
  int           burst_first = -1;
  int           burst_last = -1;
  int           burst_count = 0;
  bit           random_mode = 1'b0;
  bit           stall_mode = 1'b0;
  int           most_stored = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // handshakes, read bursts, outputs
  always @(posedge clk) begin
    if (!rst) begin
      read_run <= r_en ? read_run + 1 : 0;
      if (r_en && read_run + 1 > Lanes) begin
        $error("%0d factor reads in a row", read_run + 1);
        errors++;
      end
      if (vec_valid && vec_ready) begin
        fire_cycle[fired] = cycle;
        fired++;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        logic [575:0] expect_line;
        int           latency;
        expect_line = events[expected_index[checked]];
        latency = cycle - fire_cycle[checked];
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (checked >= vector_count) begin
          $error("output beyond the last vector");
          errors++;
        end else if (m_axis_tdata !== expect_line[127:0] || m_axis_tuser !== expect_line[167:128]
                     || m_axis_tlast !== expect_line[168]) begin
          $error("vector %0d: data %h user %h last %b, expected %h %h %b", checked, m_axis_tdata,
                 m_axis_tuser, m_axis_tlast, expect_line[127:0], expect_line[167:128], expect_line[168]);
          errors++;
        end else if (!random_mode && latency != Latency) begin
          $error("vector %0d: latency %0d cycles", checked, latency);
          errors++;
        end
        if (expect_line[566]) begin
          if (burst_first < 0) begin
            burst_first = cycle;
          end
          burst_last = cycle;
          burst_count++;
        end
        checked++;
      end
    end
  end

  initial begin
    string path;
    string mode;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases file given");
    end
    if ($value$plusargs("mode=%s", mode)) begin
      random_mode = (mode == "random") || (mode == "stall");
      stall_mode = (mode == "stall");
    end
    for (int i = 0; i < MaxEvents; i++) begin
      events[i] = '0;
    end
    for (int g = 0; g < 137; g++) begin
      memory[g] = {8{$urandom()}};
    end
    $readmemh(path, events);
    while (event_count < MaxEvents && events[event_count][565:562] != 4'd0) begin
      if (events[event_count][565:562] == 4'd1) begin
        expected_index[vector_count] = event_count;
        vector_count++;
      end
      event_count++;
    end
    if (vector_count == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end

    // inputs change on the falling edge
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int n = 0; n < event_count; n++) begin
      logic [575:0] line;
      line = events[n];
      if (random_mode && !line[566]) begin
        repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0) @(negedge clk);
      end
      if (line[565:562] == 4'd2) begin
        // factor write, then the clear pulse in the next cycle, as the factorization does
        mem_write = 1'b1;
        mem_group = line[561:554];
        mem_word = line[424:169];
        @(negedge clk);
        mem_write = 1'b0;
        clr_valid = 1'b1;
        clr_group = line[561:554];
        @(negedge clk);
        clr_valid = 1'b0;
      end else begin
        vec_valid = 1'b1;
        vec_group = line[561:554];
        vec_last = line[553];
        vec_tag = line[552:521];
        vec_data = line[520:425];
        while (!vec_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
        vec_valid = 1'b0;
        vec_data = 'x;
        vec_tag = 'x;
        vec_group = 'x;
      end
    end

    repeat (OutDepth * 4 + 40) @(negedge clk);
    if (checked != vector_count) begin
      $error("%0d outputs for %0d vectors", checked, vector_count);
      errors++;
    end
    if (!random_mode && burst_last - burst_first > (4 * (burst_count - 1) + Lanes - 1) / Lanes + 1) begin
      $error("burst of %0d vectors took %0d cycles", burst_count, burst_last - burst_first);
      errors++;
    end
    // the case must take held words, or the fetch's hold is untested
    if (held_words == 0) begin
      $error("no vector took a held factor word");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "back_path_tb: %0d errors", errors);
    end
    $display("back_path_tb %0d lanes, %s: %0d vectors pass, largest latency %0d, burst of %0d in %0d cycles, %0d rows used, %0d factor reads, %0d held words",
             Lanes, mode, checked, max_latency, burst_count, burst_last - burst_first, most_stored, reads, held_words);
    $finish;
  end

  // random output stalls, or long ones that fill the output buffer
  int stall_phase = 0;

  always @(negedge clk) begin
    stall_phase = (stall_phase + 1) % 60;
    if (stall_mode) begin
      m_axis_tready = (stall_phase >= 40) && ($urandom_range(0, 3) != 0);
    end else if (random_mode) begin
      m_axis_tready = ($urandom_range(0, 9) < 6);
    end
  end

  always @(posedge clk) begin
    if (!rst && int'(u_stream_out.count_q) > most_stored) begin
      most_stored = int'(u_stream_out.count_q);
    end
    if (!rst && int'(u_stream_out.count_q) > OutDepth - 1) begin
      $error("output buffer holds %0d rows", u_stream_out.count_q);
      errors++;
    end
  end

endmodule
