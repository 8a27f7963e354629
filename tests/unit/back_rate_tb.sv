module back_rate_tb #(
  parameter int Lanes = 1
);

  localparam int Vectors = 400;
  localparam int MaxBeats = 2 * Vectors;
  localparam int RateSpan = 4 * (Vectors - 1) / Lanes;
  localparam int SettleCycles = 600;
  localparam int Timeout = 200000;

  // Vectors use groups 0 to 127 and residuals groups 128 to 136, so no vector ever waits
  // on a run end and every vector is whitened with the identity factor.
  localparam int VectorGroups = 128;
  localparam int ResidualGroup = 136;
  localparam int ResidualGroups = 9;

  // beats inserted between the vectors
  localparam int InsertNone = 0;
  localparam int InsertDiscard = 1;
  localparam int InsertConfig = 2;
  localparam int InsertResidual = 3;
  localparam int InsertResiduals = 4;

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

  // beats of one case and the outputs they must give, the vector's sequence number in its tag
  logic [128:0] beats [MaxBeats];
  int           beat_count = 0;
  logic [128:0] expected [Vectors];
  int           expected_count = 0;

  function automatic logic [127:0] whitened(input logic [95:0] samples);
    logic [127:0] value;
    for (int part = 0; part < 8; part++) begin
      value[16 * part +: 16] = 16'(signed'(samples[12 * part +: 12]));
    end
    return value;
  endfunction

  task automatic add_vector();
    int rb;
    rb = int'($urandom_range(0, 2 * VectorGroups - 1));
    beats[beat_count] = {1'($urandom), 3'(int'($urandom_range(1, 2))), 9'(rb), 20'(expected_count), $urandom,
                         $urandom, $urandom};
    expected[expected_count] = beats[beat_count];
    beat_count++;
    expected_count++;
  endtask

  task automatic add_insert(input int insert, input int index);
    logic [128:0] value;
    value = {1'($urandom), $urandom, $urandom, $urandom, $urandom};
    case (insert)
      InsertDiscard: begin
        value[127:125] = 3'(int'($urandom_range(4, 7)));
      end
      InsertConfig: begin
        value[127:125] = 3'd3;
        value[103:96] = 8'(int'($urandom_range(4, 255)));
      end
      default: begin
        // no tlast, so the next vector ends the run. Group 136 has RB 272 alone.
        int group;
        group = (insert == InsertResidual) ? ResidualGroup : ResidualGroup - index % ResidualGroups;
        value[128] = 1'b0;
        value[127:125] = 3'd0;
        value[124:116] = 9'(2 * group + ((group == ResidualGroup) ? 0 : int'($urandom_range(0, 1))));
        value[109] = 1'b0;
      end
    endcase
    beats[beat_count] = value;
    beat_count++;
  endtask

  // handshakes and outputs
  int cycle = 0;
  int errors = 0;
  int taken = 0;
  int vectors_in = 0;
  int checked = 0;
  int closed = 0;
  int end_held = 0;
  int in_first = 0;
  int in_last = 0;
  int out_first = 0;
  int out_last = 0;
  bit running = 1'b0;
  bit in_taken = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_taken = rst_n && s_axis_tvalid && s_axis_tready;
    if (running && s_axis_tvalid && !s_axis_tready) begin
      closed++;
    end
    if (running && dut.u_packet_decode.end_needed
        && dut.u_packet_decode.pending_by_group[dut.u_packet_decode.run_group]) begin
      end_held++;
    end
    if (in_taken) begin
      if (s_axis_tdata[127:125] == 3'd1 || s_axis_tdata[127:125] == 3'd2) begin
        if (vectors_in == 0) begin
          in_first = cycle;
        end
        in_last = cycle;
        vectors_in++;
      end
      taken++;
    end
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (checked >= expected_count) begin
        $error("output beyond the %0d vectors", expected_count);
        errors++;
      end else if (m_axis_tuser !== {expected[checked][127:96], 8'd0} || m_axis_tlast !== expected[checked][128]
                   || m_axis_tdata !== whitened(expected[checked][95:0])) begin
        $error("vector %0d: tag %h, last %b, expected tag %h, last %b", checked, m_axis_tuser[39:8], m_axis_tlast,
               expected[checked][127:96], expected[checked][128]);
        errors++;
      end
      if (checked == 0) begin
        out_first = cycle;
      end
      out_last = cycle;
      checked++;
    end
  end

  // input driver, valid in every cycle while beats are left
  always @(negedge clk) begin
    if (!s_axis_tvalid || in_taken) begin
      if (running && taken < beat_count) begin
        s_axis_tvalid = 1'b1;
        {s_axis_tlast, s_axis_tdata} = beats[taken];
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  string insert_name [5] = '{"none", "discarded", "configuration", "residual", "residual in turn"};
  int    cases = 0;
  int    spacings [9] = '{1, 2, 3, 4, 5, 6, 7, 16, 64};

  task automatic run_case(input int insert, input int spacing);
    int inserted;
    int start;
    inserted = 0;
    beat_count = 0;
    expected_count = 0;
    for (int n = 0; n < Vectors; n++) begin
      add_vector();
      if (insert != InsertNone && n < Vectors - 1 && (n + 1) % spacing == 0) begin
        add_insert(insert, inserted);
        inserted++;
      end
    end

    taken = 0;
    vectors_in = 0;
    checked = 0;
    closed = 0;
    end_held = 0;
    @(negedge clk);
    running = 1'b1;
    start = cycle;
    while (taken < beat_count || checked < expected_count) begin
      @(negedge clk);
      if (cycle - start > Timeout) begin
        $fatal(1, "back_rate_tb: no progress with %s beats after every %0d, %0d of %0d beats, %0d of %0d outputs",
               insert_name[insert], spacing, taken, beat_count, checked, expected_count);
      end
    end
    running = 1'b0;

    // idle: every output given, every credit back, no refresh left
    repeat (SettleCycles) @(negedge clk);
    if (checked != expected_count || vectors_in != Vectors || m_axis_tvalid || dut.vec_valid
        || dut.u_dispatch.credit_q != 5'(dut.OutDepth) || dut.u_stream_out.count_q != 5'd0
        || dut.u_packet_decode.any_pending) begin
      $error("%s beats after every %0d: idle with %0d of %0d outputs, %0d vectors in, %0d credits, %0d rows",
             insert_name[insert], spacing, checked, expected_count, vectors_in, dut.u_dispatch.credit_q,
             dut.u_stream_out.count_q);
      errors++;
    end

    if (insert == InsertNone) begin
      $display("back_rate_tb %0d lanes, no inserted beats: %0d vectors, %0d cycles from first to last output handshake (%0d at the lanes' rate), input %0d cycles, closed %0d cycles",
               Lanes, Vectors, out_last - out_first, RateSpan, in_last - in_first, closed);
    end else begin
      $display("back_rate_tb %0d lanes, %s after every %0d: %0d vectors and %0d inserted, %0d cycles from first to last output handshake (%0d at the lanes' rate, %0d over), input %0d cycles, closed %0d cycles, run end held %0d cycles",
               Lanes, insert_name[insert], spacing, Vectors, inserted, out_last - out_first, RateSpan,
               out_last - out_first - RateSpan, in_last - in_first, closed, end_held);
    end
    cases++;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (!s_axis_tready) begin
      @(negedge clk);
    end

    // at the longest spacing a refresh fits between the run ends of residuals
    run_case(InsertNone, 0);
    for (int insert = InsertDiscard; insert <= InsertResiduals; insert++) begin
      foreach (spacings[index]) begin
        run_case(insert, spacings[index]);
      end
    end

    if (errors != 0) begin
      $fatal(1, "back_rate_tb: %0d errors", errors);
    end
    $display("back_rate_tb %0d lanes: %0d cases of %0d vectors pass", Lanes, cases, Vectors);
    $finish;
  end

endmodule
