`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MaxCycles = 16384;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [15:0] pattern [MaxCycles];

  taveta_irc dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axis_tdata(128'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tuser(),
    .m_axis_tlast(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  // scan_out is sampled in each cycle before the next pattern word is applied, so the word applied
  // in cycle k is seen in cycle k + L on a chain of L registers
  initial begin
    string patterns;
    string trace;
    int    cycles;
    int    file;

    if (!$value$plusargs("patterns=%s", patterns) || !$value$plusargs("trace=%s", trace)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb needs +patterns=FILE +trace=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MaxCycles) begin
      $fatal(1, "scan_shift_tb: %0d cycles, at most %0d", cycles, MaxCycles);
    end
    $readmemh(patterns, pattern, 0, cycles - 1);
    file = $fopen(trace, "w");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", trace);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(file, "%h\n", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(file);
    $finish;
  end

endmodule
