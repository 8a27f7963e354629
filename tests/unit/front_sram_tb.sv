module front_sram_tb;

  logic        clk = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;
  logic [63:0] expected [0:255];
  int          errors = 0;

  sram_256x64 dut (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata),
    .scan_en(1'b0)
  );

  always #5 clk = ~clk;

  function automatic logic [63:0] pattern(input int a, input int pass);
    return {32'(a * 32'h9e3779b9 + pass), 32'(a ^ (pass * 32'h85ebca6b))};
  endfunction

  task automatic access(input logic write, input int a, input logic [63:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = 8'(a);
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  initial begin
    // fill, then overwrite: a write must replace the word
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 256; a++) begin
        access(1'b1, a, pattern(a, pass));
        expected[a] = pattern(a, pass);
      end
    end

    // read back with idle cycles between reads
    for (int a = 0; a < 256; a++) begin
      access(1'b0, a, '0);
      if (rdata !== expected[a]) begin
        $display("FAIL read %0d: %h expected %h", a, rdata, expected[a]);
        errors++;
      end
    end

    // back-to-back reads, then a write that returns the old word
    @(negedge clk);
    ce = 1'b1;
    for (int a = 0; a < 8; a++) begin
      addr = 8'(a * 31);
      @(negedge clk);
      if (rdata !== expected[(a * 31) % 256]) begin
        $display("FAIL burst read %0d: %h", a, rdata);
        errors++;
      end
    end
    we = 1'b1;
    addr = 8'd7;
    wdata = 64'h0123_4567_89ab_cdef;
    @(negedge clk);
    if (rdata !== expected[7]) begin
      $display("FAIL read during write: %h expected old %h", rdata, expected[7]);
      errors++;
    end
    we = 1'b0;
    @(negedge clk);
    if (rdata !== 64'h0123_4567_89ab_cdef) begin
      $display("FAIL read after write: %h", rdata);
      errors++;
    end
    ce = 1'b0;

    if (errors == 0) begin
      $display("PASS front_sram_tb");
    end else begin
      $error("front_sram_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
