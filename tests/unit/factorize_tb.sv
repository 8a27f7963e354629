`timescale 1ns / 1ps

module factorize_tb;

  localparam int MAX_CASES = 8192;
  localparam int LATENCY_LIMIT = 48;
  localparam int TIMEOUT = 400;

  // case line: group, loading, stall flags, FLOOR setting less 8, estimate, expected factor word
  localparam int CASE_BITS = 8 + 20 + 4 + 4 + 320 + 256;

  logic [CASE_BITS-1:0] cases [MAX_CASES];
  logic [31:0]          case_count [1];

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         ref_valid = 1'b0;
  logic         ref_ready;
  logic [7:0]   ref_group = '0;
  logic [19:0]  cfg_loading = 20'd1;
  logic [2:0]   cfg_floor = 3'd4;
  logic         b_valid;
  logic         b_ready = 1'b0;
  logic [7:0]   b_addr;
  logic [319:0] rd_data = '0;
  logic         w_valid;
  logic         w_ready = 1'b0;
  logic [7:0]   w_addr;
  logic [255:0] w_data;
  logic         clr_valid;
  logic [7:0]   clr_group;
  logic         busy;

  factorize dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_group(ref_group),
    .cfg_loading(cfg_loading),
    .cfg_floor(cfg_floor),
    .b_valid(b_valid),
    .b_ready(b_ready),
    .b_addr(b_addr),
    .rd_data(rd_data),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_addr(w_addr),
    .w_data(w_data),
    .clr_valid(clr_valid),
    .clr_group(clr_group),
    .busy(busy)
  );

  always #5 clk = ~clk;

  function automatic logic [7:0] case_group(input int n);
    return cases[n][CASE_BITS-1 -: 8];
  endfunction

  function automatic logic [19:0] case_loading(input int n);
    return cases[n][CASE_BITS-9 -: 20];
  endfunction

  function automatic logic [3:0] case_flags(input int n);
    return cases[n][CASE_BITS-29 -: 4];
  endfunction

  function automatic logic [2:0] case_floor(input int n);
    return cases[n][CASE_BITS-34 -: 3];
  endfunction

  function automatic logic [319:0] case_estimate(input int n);
    return cases[n][CASE_BITS-37 -: 320];
  endfunction

  function automatic logic [255:0] case_expected(input int n);
    return cases[n][255:0];
  endfunction

  // xorshift for stalls and junk read data, so that runs repeat exactly
  logic [31:0] noise = 32'h1234_5678;

  function automatic logic [31:0] next_noise(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  int   total;
  int   errors = 0;
  int   cycle = 0;
  int   issued = 0;
  int   active = -1;
  int   finished = 0;
  int   start_cycle = 0;
  int   write_cycle = -10;
  int   last_progress = 0;
  int   gap = 0;
  int   latency_max = 0;
  int   latency_min = 1 << 30;
  int   stalled_cases = 0;
  int   back_to_back = 0;
  int   previous_clear = -10;
  bit   read_granted = 1'b0;
  bit   case_stalled = 1'b0;
  bit   data_cycle = 1'b0;
  bit   accepted = 1'b0;
  int   reset_cycles = 4;
  int   reset_case = -1;
  int   aborted = 0;
  bit   first_after_reset = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("factorize_tb: cycle %0d case %0d: %s", cycle, active, message);
    end
  endtask

  initial begin
    string vectors;
    string count_file;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "factorize_vectors.hex";
    end
    if (!$value$plusargs("count=%s", count_file)) begin
      count_file = "factorize_count.hex";
    end
    $readmemh(count_file, case_count);
    $readmemh(vectors, cases);
    total = int'(case_count[0]);
    if (total < 1 || total > MAX_CASES) begin
      $fatal(1, "factorize_tb: bad case count %0d", total);
    end
    reset_case = total > 100 ? total / 2 : -1;
  end

  // drivers change on the falling edge, checks sample on the rising edge

  always @(negedge clk) begin
    logic [3:0] flags;
    noise = next_noise(noise);

    // a second reset lands in the middle of one group, and a request follows in its first free cycle
    if (active == reset_case && active >= 0 && cycle - start_cycle == 20) begin
      reset_cycles = 3;
    end
    if (reset_cycles > 0) begin
      reset_cycles--;
      rst = 1'b1;
      ref_valid = 1'b0;
      accepted = 1'b0;
    end else begin
      first_after_reset = rst;
      rst = 1'b0;
    end

    if (accepted) begin
      accepted = 1'b0;
      ref_valid = 1'b0;
      cfg_loading = case_loading(active);
      cfg_floor = case_floor(active);
    end

    if (!rst && !ref_valid && issued < total) begin
      if (gap > 0) begin
        if (active < 0) begin
          gap--;
        end
      end else begin
        ref_valid = 1'b1;
        ref_group = case_group(issued);
      end
    end

    flags = active >= 0 ? case_flags(active) : 4'd0;
    b_ready = flags[0] ? noise[3:2] != 2'd0 : 1'b1;
    w_ready = flags[1] ? noise[5:4] != 2'd0 : 1'b1;

    if (data_cycle) begin
      rd_data = case_estimate(active);
    end else begin
      rd_data = {10{noise ^ 32'(cycle)}};
    end
  end

  always @(posedge clk) begin
    cycle++;
    data_cycle = 1'b0;

    if (rst) begin
      if (ref_ready || b_valid || w_valid || clr_valid || busy) begin
        fail("handshake or busy high in reset");
      end
      if (active >= 0) begin
        active = -1;
        aborted++;
        finished++;
      end
      write_cycle = -10;
      last_progress = cycle;
    end else begin
      if ($isunknown({ref_ready, b_valid, b_addr, w_valid, w_addr, clr_valid, clr_group, busy})) begin
        fail("control output unknown");
      end
      if (w_valid && $isunknown(w_data)) begin
        fail("factor word unknown");
      end
      if (first_after_reset && ref_valid && !ref_ready) begin
        fail("request refused in the first cycle after reset");
      end
      if (active >= 0 && !busy) begin
        fail("busy low while a group is in flight");
      end
      if (active < 0 && busy) begin
        fail("busy high with no group in flight");
      end

      if (ref_valid && ref_ready) begin
        if (active >= 0) begin
          fail("request accepted while a group is in flight");
        end
        active = issued;
        issued++;
        accepted = 1'b1;
        start_cycle = cycle;
        read_granted = 1'b0;
        case_stalled = 1'b0;
        if (case_flags(active)[2]) begin
          gap = 1 + int'(noise[9:6]);
        end
        if (previous_clear == cycle - 1) begin
          back_to_back++;
        end
        last_progress = cycle;
      end

      if (b_valid) begin
        if (active < 0 || read_granted) begin
          fail("read request outside a group's read");
        end else if (b_addr != case_group(active)) begin
          fail($sformatf("read address %0d, expected %0d", b_addr, case_group(active)));
        end
        if (b_ready) begin
          read_granted = 1'b1;
          data_cycle = 1'b1;
        end else begin
          case_stalled = 1'b1;
        end
      end

      if (w_valid) begin
        if (active < 0 || !read_granted) begin
          fail("write before the estimate was read");
        end
        if (w_ready) begin
          if (w_addr != case_group(active)) begin
            fail($sformatf("write address %0d, expected %0d", w_addr, case_group(active)));
          end
          if (w_data !== case_expected(active)) begin
            fail($sformatf("factor word\n  got      %064h\n  expected %064h", w_data, case_expected(active)));
          end
          write_cycle = cycle;
        end else begin
          case_stalled = 1'b1;
        end
      end

      if (clr_valid) begin
        if (write_cycle != cycle - 1) begin
          fail("clear pulse not in the cycle after the write");
        end else if (clr_group != case_group(active)) begin
          fail($sformatf("clear group %0d, expected %0d", clr_group, case_group(active)));
        end else begin
          if (case_stalled) begin
            stalled_cases++;
          end else begin
            if (cycle - start_cycle > latency_max) begin
              latency_max = cycle - start_cycle;
            end
            if (cycle - start_cycle < latency_min) begin
              latency_min = cycle - start_cycle;
            end
          end
          finished++;
          previous_clear = cycle;
          last_progress = cycle;
          active = -1;
        end
      end else if (write_cycle == cycle - 1) begin
        fail("no clear pulse after the write");
      end

      if (cycle - last_progress > TIMEOUT) begin
        $fatal(1, "factorize_tb: no progress for %0d cycles at case %0d", TIMEOUT, active);
      end

      if (finished == total) begin
        if (latency_max > LATENCY_LIMIT) begin
          fail($sformatf("latency %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT));
        end
        $display("factorize_tb: %0d cases, %0d with stalls, %0d back to back, %0d cut by reset", total, stalled_cases, back_to_back, aborted);
        $display("factorize_tb: latency without stalls %0d to %0d cycles (request to clear)", latency_min, latency_max);
        if (errors > 0) begin
          $fatal(1, "factorize_tb: FAIL, %0d errors", errors);
        end
        $display("factorize_tb: PASS");
        $finish;
      end
    end
  end

  // the engine clock must stop while the unit is idle and no request waits
  always @(posedge dut.engine_clk) begin
    if (!rst && !dut.clock_enable) begin
      fail("engine clock running while idle");
    end
  end

endmodule
