module back_latency_tb #(
  parameter int Lanes = 1
);

  localparam int LatencyLimit = 24;
  localparam int MaxBeats = 64;
  localparam int VectorRb = 20;
  localparam int SettleCycles = 300;
  localparam int Timeout = 5000;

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

  // beats of one case, the beat index in the free field
  logic [128:0] beats [MaxBeats];
  int           beat_count = 0;
  int           residuals = 0;

  function automatic logic [95:0] residual_samples(input int n);
    logic [95:0] samples;
    for (int a = 0; a < 4; a++) begin
      samples[24 * a +: 12] = 12'((a == n % 4) ? 800 : 50 * (a + 1));
      samples[24 * a + 12 +: 12] = 12'(30 * (a + 1 + n));
    end
    return samples;
  endfunction

  function automatic logic [95:0] vector_samples();
    logic [95:0] samples;
    for (int a = 0; a < 4; a++) begin
      samples[24 * a +: 12] = 12'(100 * (a + 1));
      samples[24 * a + 12 +: 12] = 12'(-50 * (a + 1));
    end
    return samples;
  endfunction

  task automatic add_residual(input int rb, input bit last);
    beats[beat_count] = {last, 3'd0, 9'(rb), 7'd0, 13'(beat_count), residual_samples(residuals)};
    beat_count++;
    residuals++;
  endtask

  task automatic add_vector();
    beats[beat_count] = {1'b0, 3'd1, 9'(VectorRb), 7'd0, 13'(beat_count), vector_samples()};
    beat_count++;
  endtask

  // handshakes and outputs
  int           cycle = 0;
  int           errors = 0;
  int           taken = 0;
  int           outputs = 0;
  int           expected [2];
  int           in_cycle [MaxBeats];
  int           out_cycle [MaxBeats];
  logic [127:0] out_data [2];
  logic [7:0]   out_exp [2];
  bit           in_taken = 1'b0;
  string        case_name = "";

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      int index;
      index = int'(m_axis_tuser[20:8]);
      if (outputs >= 2) begin
        $error("%s: extra output, tag %h", case_name, m_axis_tuser[39:8]);
        errors++;
      end else if (index != expected[outputs] || m_axis_tuser[39:8] !== beats[index][127:96]
                   || m_axis_tlast !== beats[index][128]) begin
        $error("%s: output %0d has tag %h last %b, expected beat %0d", case_name, outputs, m_axis_tuser[39:8],
               m_axis_tlast, expected[outputs]);
        errors++;
      end else begin
        out_cycle[index] = cycle;
        out_data[outputs] = m_axis_tdata;
        out_exp[outputs] = m_axis_tuser[7:0];
      end
      outputs++;
    end

    in_taken = rst_n && s_axis_tvalid && s_axis_tready;
    if (in_taken) begin
      in_cycle[taken] = cycle;
      taken++;
    end
  end

  // input driver, back to back
  always @(negedge clk) begin
    if (!s_axis_tvalid || in_taken) begin
      if (taken < beat_count) begin
        s_axis_tvalid = 1'b1;
        {s_axis_tlast, s_axis_tdata} = beats[taken];
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  task automatic wait_outputs(input int count);
    int start;
    start = cycle;
    while (outputs < count || taken < beat_count) begin
      @(negedge clk);
      if (cycle - start > Timeout) begin
        $fatal(1, "back_latency_tb %0d lanes, %s: no progress, %0d of %0d beats taken, %0d outputs", Lanes,
               case_name, taken, beat_count, outputs);
      end
    end
  endtask

  // reset, then one run of group 10 and a vector that takes its factor
  task automatic start_case(input string name);
    int start;
    case_name = name;
    @(negedge clk);
    rst_n = 1'b0;
    beat_count = 0;
    residuals = 0;
    taken = 0;
    outputs = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    while (!s_axis_tready) begin
      @(negedge clk);
      if (cycle - start > 100) begin
        $fatal(1, "back_latency_tb %0d lanes, %s: s_axis_tready stays low after reset", Lanes, name);
      end
    end

    for (int n = 0; n < 4; n++) begin
      add_residual(VectorRb, n == 3);
    end
    expected[0] = beat_count;
    add_vector();
    wait_outputs(1);
    repeat (SettleCycles) @(negedge clk);
  endtask

  int largest = 0;
  int cases = 0;

  task automatic finish_case();
    int vector;
    int latency;
    vector = beat_count;
    expected[1] = vector;
    add_vector();
    wait_outputs(2);
    repeat (100) @(negedge clk);
    if (outputs != 2) begin
      $error("%s: %0d outputs for 2 vectors", case_name, outputs);
      errors++;
      return;
    end

    // same samples and factor, so the same output as the vector after the refresh
    if (out_exp[0] == 8'd0 && out_data[0][15:0] == 16'(signed'(beats[expected[0]][11:0]))) begin
      $error("%s: group 10 whitened with the identity factor after its refresh", case_name);
      errors++;
    end
    if (out_data[1] !== out_data[0] || out_exp[1] !== out_exp[0]) begin
      $error("%s: vector gives %h exponent %0d, %h exponent %0d before the case", case_name, out_data[1],
             out_exp[1], out_data[0], out_exp[0]);
      errors++;
    end

    latency = out_cycle[vector] - in_cycle[vector];
    if (latency > largest) begin
      largest = latency;
    end
    cases++;
    if (latency > LatencyLimit) begin
      $display("back_latency_tb %0d lanes, %s: FAIL, latency %0d cycles, over %0d", Lanes, case_name, latency,
               LatencyLimit);
      errors++;
    end else begin
      $display("back_latency_tb %0d lanes, %s: latency %0d cycles", Lanes, case_name, latency);
    end
  endtask

  initial begin
    // case 1: one run of 24 residuals
    start_case("case 1, 24 R of group 50");
    for (int n = 0; n < 24; n++) begin
      add_residual(100, n == 23);
    end
    finish_case();

    // case 2: a full run, then a short one ended by tlast
    for (int count = 1; count <= 4; count++) begin
      start_case($sformatf("case 2, 24 R of group 60 and %0d of group 61", count));
      for (int n = 0; n < 24; n++) begin
        add_residual(120, 1'b0);
      end
      for (int n = 0; n < count; n++) begin
        add_residual(122, n == count - 1);
      end
      finish_case();
    end

    // case 3: one residual in each of k groups
    for (int groups = 2; groups <= 8; groups++) begin
      start_case($sformatf("case 3, 1 R in each of %0d groups", groups));
      for (int g = 0; g < groups; g++) begin
        add_residual(140 + 2 * g, g == groups - 1);
      end
      finish_case();
    end

    if (errors != 0) begin
      $fatal(1, "back_latency_tb: %0d errors", errors);
    end
    $display("back_latency_tb %0d lanes: %0d cases pass, largest latency %0d (limit %0d)", Lanes, cases, largest,
             LatencyLimit);
    $finish;
  end

endmodule
