`timescale 1ns / 1ps

module reset_x_tb;

  localparam int MaxBeats = 256;
  localparam int ResetCycles = 12;
  localparam int CheckFrom = 3;
  localparam int DrainCycles = 400;
  localparam int CycleLimit = 4000;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic [127:0] s_axis_tdata = 'x;
  logic         s_axis_tlast = 1'bx;
  logic         s_axis_tvalid = 1'bx;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [39:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'bx;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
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

  always #0.5 clk = ~clk;

  // beats to send
  logic [127:0] beat_data [MaxBeats];
  logic         beat_last [MaxBeats];
  int           beat_count = 0;
  int           expected_outputs = 0;

  function automatic void add_beat(input int kind, input int rb, input int column, input int subcarrier,
                                   input bit flag, input bit last);
    logic [127:0] data;
    for (int part = 0; part < 8; part++) begin
      data[12 * part +: 12] = 12'($urandom);
    end
    data[127:125] = 3'(kind);
    data[124:116] = 9'(rb);
    data[115:114] = 2'(column);
    data[113:110] = 4'(subcarrier);
    data[109] = flag;
    data[108:96] = 13'($urandom);
    beat_data[beat_count] = data;
    beat_last[beat_count] = last;
    beat_count++;
    if ((kind == 1 || kind == 2) && rb < 273) begin
      expected_outputs++;
    end
  endfunction

  function automatic void add_config(input int address, input int value);
    logic [127:0] data = '0;
    data[127:125] = 3'd3;
    data[103:96] = 8'(address);
    data[31:0] = 32'(value);
    beat_data[beat_count] = data;
    beat_last[beat_count] = 1'b0;
    beat_count++;
  endfunction

  function automatic void add_run(input int group, input int residuals, input bit flag, input bit last);
    for (int index = 0; index < residuals; index++) begin
      add_beat(0, 2 * group + index % 2, 0, index % 12, flag, last && index == residuals - 1);
    end
  endfunction

  // a mix of every kind of beat: identity and refreshed factors, group 136, discarded beats
  initial begin
    void'($urandom(7));
    add_config(8'h00, 3);
    add_config(8'h01, 2);
    add_config(8'h02, 0);
    for (int column = 0; column < 4; column++) begin
      add_beat(2, 20, column, 0, 1'b0, 1'b0);
    end
    add_beat(1, 21, 0, 3, 1'b0, 1'b1);
    add_run(5, 8, 1'b1, 1'b1);
    add_beat(1, 10, 0, 1, 1'b0, 1'b0);
    add_beat(2, 11, 2, 0, 1'b0, 1'b1);
    add_beat(4, 10, 0, 0, 1'b0, 1'b1);
    add_beat(1, 300, 0, 0, 1'b0, 1'b0);
    add_beat(0, 400, 0, 0, 1'b1, 1'b1);
    add_run(136, 6, 1'b0, 1'b0);
    add_beat(1, 272, 0, 5, 1'b0, 1'b0);
    add_run(7, 4, 1'b1, 1'b0);
    add_run(8, 4, 1'b1, 1'b1);
    for (int index = 0; index < 24; index++) begin
      add_beat(1 + index % 2, 2 * (index % 10), index % 4, index % 12, 1'b0, index == 23);
    end
    add_config(8'h00, 5);
    add_run(5, 8, 1'b0, 1'b1);
    add_beat(1, 11, 0, 7, 1'b0, 1'b1);
  end

  // findings
  int cycle = 0;
  int checked_cycles = 0;
  int ready_unknown = 0;
  int valid_unknown = 0;
  int last_unknown = 0;
  int user_unknown = 0;
  int outputs = 0;
  int first_ready = -1;
  int next_beat = 0;
  bit taken = 1'b0;
  bit checking = 1'b0;
  bit start_unknown = 1'b0;
  string first_ready_unknown = "";
  string first_valid_unknown = "";
  string first_beat_unknown = "";

  // Ports are sampled on the falling edge, half a cycle after the registers behind them changed.
  // Inputs change there too, and input data is unknown whenever valid is low.
  always @(negedge clk) begin
    if (cycle == 0) begin
      start_unknown = $isunknown(s_axis_tready) && $isunknown(m_axis_tvalid);
    end
    if (checking) begin
      checked_cycles++;
      if ($isunknown(s_axis_tready)) begin
        ready_unknown++;
        if (first_ready_unknown == "") first_ready_unknown = $sformatf("cycle %0d", cycle);
      end else if (s_axis_tready && first_ready < 0) begin
        first_ready = cycle;
      end
      if ($isunknown(m_axis_tvalid)) begin
        valid_unknown++;
        if (first_valid_unknown == "") first_valid_unknown = $sformatf("cycle %0d", cycle);
      end else if (m_axis_tvalid) begin
        if ($isunknown(m_axis_tlast)) last_unknown++;
        if ($isunknown(m_axis_tuser)) begin
          user_unknown++;
          if (first_beat_unknown == "") first_beat_unknown = $sformatf("cycle %0d, tuser %h", cycle, m_axis_tuser);
        end
      end
    end

    // A beat is held until it is taken. s_axis_tready and m_axis_tvalid come from flops, so the
    // values seen here are those that the next rising edge samples.
    if (rst_n === 1'b1) begin
      if (s_axis_tvalid !== 1'b1 || taken) begin
        if (next_beat < beat_count && $urandom % 4 != 0) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = beat_data[next_beat];
          s_axis_tlast = beat_last[next_beat];
        end else begin
          s_axis_tvalid = 1'b0;
          s_axis_tdata = 'x;
          s_axis_tlast = 1'bx;
        end
      end
      taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
      if (taken) next_beat++;
      m_axis_tready = ($urandom % 4 != 0);
      if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) outputs++;
    end
    cycle++;
  end

  // Everything starts unknown, the registers and SRAM contents as well as the inputs. rst_n falls
  // after two cycles and is held low for ResetCycles.
  initial begin
    int failed;

    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    repeat (CheckFrom) @(posedge clk);
    checking = 1'b1;
    repeat (ResetCycles - CheckFrom) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    while (next_beat < beat_count && cycle < CycleLimit) @(posedge clk);
    repeat (DrainCycles) @(posedge clk);
    @(negedge clk);

    failed = 0;
    if (start_unknown) begin
      $display("PASS start: s_axis_tready and m_axis_tvalid are unknown before the reset");
    end else begin
      failed++;
      $display("FAIL start: s_axis_tready or m_axis_tvalid was known before the reset, so the registers did not start unknown");
    end
    if (ready_unknown == 0 && first_ready >= 0) begin
      $display("PASS s_axis_tready: known in all %0d cycles from rising edge %0d of the reset on, first high in cycle %0d",
               checked_cycles, CheckFrom, first_ready);
    end else begin
      failed++;
      $display("FAIL s_axis_tready: unknown in %0d of %0d cycles, first in %s%s", ready_unknown, checked_cycles,
               first_ready_unknown, first_ready < 0 ? "; never high" : "");
    end
    if (valid_unknown == 0) begin
      $display("PASS m_axis_tvalid: known in all %0d cycles", checked_cycles);
    end else begin
      failed++;
      $display("FAIL m_axis_tvalid: unknown in %0d of %0d cycles, first in %s", valid_unknown, checked_cycles,
               first_valid_unknown);
    end
    if (last_unknown == 0) begin
      $display("PASS m_axis_tlast: known in every cycle with m_axis_tvalid high");
    end else begin
      failed++;
      $display("FAIL m_axis_tlast: unknown in %0d cycles with m_axis_tvalid high", last_unknown);
    end
    if (user_unknown == 0) begin
      $display("PASS m_axis_tuser: known in every cycle with m_axis_tvalid high");
    end else begin
      failed++;
      $display("FAIL m_axis_tuser: unknown in %0d cycles with m_axis_tvalid high, first in %s", user_unknown,
               first_beat_unknown);
    end
    if (next_beat == beat_count && outputs == expected_outputs) begin
      $display("PASS traffic: %0d input beats taken, %0d output beats as expected", beat_count, outputs);
    end else begin
      failed++;
      $display("FAIL traffic: %0d of %0d input beats taken, %0d of %0d output beats", next_beat, beat_count,
               outputs, expected_outputs);
    end

    $display("reset_x: %s, 6 items, %0d failed, %0d cycles", failed == 0 ? "PASS" : "FAIL", failed, cycle);
    if (failed != 0) begin
      $fatal(1, "reset_x: an item failed");
    end
    $finish;
  end

endmodule
