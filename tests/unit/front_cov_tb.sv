module front_cov_tb;

  localparam int MAX_COMMANDS = 65536;
  localparam int MAX_ENDS = 8192;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         acc_valid = 1'b0;
  logic         acc_ready;
  logic         acc_end = 1'b0;
  logic [95:0]  acc_data = '0;
  logic [7:0]   acc_group = '0;
  logic         acc_flag = 1'b0;
  logic [3:0]   cfg_k = 4'd4;
  logic [3:0]   cfg_m = 4'd5;
  logic         busy;
  logic         a_en;
  logic         a_we;
  logic [7:0]   a_addr;
  logic [319:0] a_wdata;
  logic [319:0] rd_data;
  logic         ref_valid;
  logic         ref_ready = 1'b0;
  logic [7:0]   ref_group;
  logic         b_valid = 1'b0;
  logic         b_ready;
  logic [7:0]   b_addr = '0;

  cov_accum dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .acc_valid(acc_valid),
    .acc_ready(acc_ready),
    .acc_end(acc_end),
    .acc_data(acc_data),
    .acc_group(acc_group),
    .acc_flag(acc_flag),
    .cfg_k(cfg_k),
    .cfg_m(cfg_m),
    .busy(busy),
    .a_en(a_en),
    .a_we(a_we),
    .a_addr(a_addr),
    .a_wdata(a_wdata),
    .rd_data(rd_data),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_group(ref_group)
  );

  cov_store store (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .a_en(a_en),
    .a_we(a_we),
    .a_addr(a_addr),
    .a_wdata(a_wdata),
    .b_valid(b_valid),
    .b_ready(b_ready),
    .b_addr(b_addr),
    .rd_data(rd_data)
  );

  always #5 clk = ~clk;

  logic [119:0] commands [0:MAX_COMMANDS-1];
  logic [327:0] expected [0:MAX_ENDS-1];
  logic [31:0]  counts [0:1];
  int           command_count;
  int           end_count;
  int           errors = 0;
  int           checked = 0;
  int           ends_sent = 0;
  int           ends_per_group [0:255];
  int           checked_per_group [0:255];
  int           cycle = 0;
  int           longest_port_a_wait = 0;
  int           end_cycles [$];
  int           longest_update = 0;
  int           acc_wait = 0;
  string        folder;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/front_cov.cnt.hex"}, counts);
    $readmemh({folder, "/front_cov.cmd.hex"}, commands);
    $readmemh({folder, "/front_cov.exp.hex"}, expected);
    command_count = int'(counts[0]);
    end_count = int'(counts[1]);
    for (int g = 0; g < 256; g++) begin
      ends_per_group[g] = 0;
      checked_per_group[g] = 0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
  end

  // The driver is a clocked process, because the simulator orders a gated clock edge after
  // the updates of an initial process, and the residual register would miss its load.
  int next_command = 0;
  int gap = 0;

  always @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
    end else begin
      int         n;
      logic       is_end;
      logic [3:0] k;
      logic [3:0] m;
      logic [7:0] group;
      logic       present;

      n = next_command;
      if (acc_valid && acc_ready) begin
        acc_valid <= 1'b0;
        if (acc_end) begin
          ends_per_group[acc_group]++;
          ends_sent++;
        end
        n++;
        gap = (($urandom % 8) == 0) ? int'($urandom % 6) : 0;
      end
      next_command <= n;

      if ((!acc_valid || acc_ready) && n < command_count) begin
        is_end = commands[n][116];
        k = commands[n][115:112];
        m = commands[n][111:108];
        group = commands[n][103:96];
        present = (gap == 0);
        if (gap > 0) begin
          gap--;
        end

        // a run end waits for the previous refresh of its group
        if (is_end && checked_per_group[group] != ends_per_group[group]) begin
          present = 1'b0;
        end

        // settings change only while no refresh is queued or in flight
        if (k != cfg_k || m != cfg_m) begin
          present = 1'b0;
          if (!busy && checked == ends_sent) begin
            cfg_k <= k;
            cfg_m <= m;
          end
        end

        if (present) begin
          acc_valid <= 1'b1;
          acc_end <= is_end;
          acc_flag <= commands[n][104];
          acc_group <= group;
          acc_data <= commands[n][95:0];
        end
      end
    end
  end

  // refresh side: take a group, read its estimate through port B and compare
  typedef enum logic [1:0] {TAKE, DELAY, REQUEST, COMPARE} refresh_state_t;

  refresh_state_t refresh_state = TAKE;
  logic [7:0]     refresh_group;
  int             refresh_delay;
  int             grant_wait;

  always @(posedge clk) begin
    if (rst) begin
      refresh_state <= TAKE;
      ref_ready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      case (refresh_state)
        TAKE: begin
          if (ref_valid && ref_ready) begin
            refresh_group <= ref_group;
            refresh_delay <= $urandom % 3;
            ref_ready <= 1'b0;
            refresh_state <= DELAY;
          end else begin
            ref_ready <= ($urandom % 4) != 0;
          end
        end
        DELAY: begin
          if (refresh_delay == 0) begin
            b_valid <= 1'b1;
            b_addr <= refresh_group;
            grant_wait <= 0;
            refresh_state <= REQUEST;
          end else begin
            refresh_delay <= refresh_delay - 1;
          end
        end
        REQUEST: begin
          if (b_ready) begin
            b_valid <= 1'b0;
            refresh_state <= COMPARE;
            if (grant_wait > longest_port_a_wait) begin
              longest_port_a_wait <= grant_wait;
            end
          end else begin
            grant_wait <= grant_wait + 1;
          end
        end
        default: begin
          if (checked >= end_count) begin
            $display("FAIL refresh of group %0d beyond the expected %0d", refresh_group, end_count);
            errors++;
          end else if (refresh_group != expected[checked][327:320] || rd_data !== expected[checked][319:0]) begin
            $display("FAIL refresh %0d: group %0d estimate %h, expected group %0d estimate %h",
                     checked, refresh_group, rd_data, expected[checked][327:320], expected[checked][319:0]);
            errors++;
          end
          checked_per_group[refresh_group]++;
          checked++;
          refresh_state <= TAKE;
        end
      endcase
    end
  end

  // an accepted run end reaches its write, and the refresh queue, within 31 cycles
  always @(posedge clk) begin
    if (!rst) begin
      if (a_en && a_we) begin
        if (end_cycles.size() == 0) begin
          $display("FAIL estimate write with no run end outstanding");
          errors++;
        end else begin
          int taken;
          taken = cycle - end_cycles.pop_front();
          if (taken > longest_update) begin
            longest_update = taken;
          end
          if (taken > 31) begin
            $display("FAIL run end written %0d cycles after it was accepted", taken);
            errors++;
          end
        end
      end
      if (acc_valid && acc_ready && acc_end) begin
        end_cycles.push_back(cycle);
      end
    end
  end

  // port A never holds the SRAMs for more than two cycles in a row
  always @(posedge clk) begin
    if (a_en) begin
      acc_wait <= acc_wait + 1;
      if (acc_wait + 1 > 2) begin
        $display("FAIL port A busy for %0d cycles", acc_wait + 1);
        errors++;
      end
    end else begin
      acc_wait <= 0;
    end
  end

  initial begin
    int limit;
    limit = 20_000_000;
    wait (end_count > 0);
    while (checked < end_count && cycle < limit) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (checked != end_count) begin
      $display("FAIL %0d of %0d refreshes seen after %0d cycles", checked, end_count, cycle);
      errors++;
    end
    if (ref_valid || busy) begin
      $display("FAIL queue not empty at the end (ref_valid %b, busy %b)", ref_valid, busy);
      errors++;
    end
    $display("front_cov_tb: %0d commands, %0d refreshes checked, %0d cycles, longest port B wait %0d, longest update %0d",
             command_count, checked, cycle, longest_port_a_wait, longest_update);
    if (errors == 0) begin
      $display("PASS front_cov_tb");
    end else begin
      $error("front_cov_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
