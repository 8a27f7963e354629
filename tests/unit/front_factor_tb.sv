module front_factor_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         r_busy = 1'b0;
  logic         r_en = 1'b0;
  logic [7:0]   r_addr = '0;
  logic [255:0] r_data;
  logic         w_valid = 1'b0;
  logic         w_ready;
  logic [7:0]   w_addr = '0;
  logic [255:0] w_data = '0;
  logic         w_fire;

  factor_store dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .r_busy(r_busy),
    .r_en(r_en),
    .r_addr(r_addr),
    .r_data(r_data),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_addr(w_addr),
    .w_data(w_data),
    .w_fire(w_fire)
  );

  always #5 clk = ~clk;

  logic [255:0] memory [0:255];
  logic [255:0] written = '0;
  logic         read_pending = 1'b0;
  logic         held_pending = 1'b0;
  logic [7:0]   read_address;
  logic         last_valid = 1'b0;
  logic [7:0]   last_address = '0;
  int           cycle = 0;
  int           errors = 0;
  int           reads = 0;
  int           held = 0;
  int           writes = 0;
  int           write_wait = 0;
  int           longest_write_wait = 0;

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Vectors are handed over in bursts of up to two. A hand-over of the group last read, with no
  // write since, may take the held word without a read, as the fetch does. Writes wait until granted.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      r_busy <= 1'b0;
      r_en <= 1'b0;
      w_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      if (r_en) begin
        reads++;
      end
      if (r_busy && !r_en) begin
        held++;
      end
      read_pending <= r_en;
      held_pending <= r_busy && !r_en;
      read_address <= r_addr;
      if ((read_pending || held_pending) && written[read_address] && r_data !== memory[read_address]) begin
        $display("FAIL cycle %0d: %s word of %0d is %h, expected %h", cycle, read_pending ? "read" : "held",
                 read_address, r_data, memory[read_address]);
        errors++;
      end

      if (w_valid && r_busy && w_ready) begin
        $display("FAIL cycle %0d: write granted during a hand-over", cycle);
        errors++;
      end
      if (w_fire !== (w_valid && w_ready)) begin
        $display("FAIL cycle %0d: w_fire %b with w_valid %b and w_ready %b", cycle, w_fire, w_valid, w_ready);
        errors++;
      end
      if (r_en) begin
        last_valid <= 1'b1;
        last_address <= r_addr;
      end else if (w_fire) begin
        last_valid <= 1'b0;
      end
      if (w_valid && w_ready) begin
        memory[w_addr] = w_data;
        written[w_addr] = 1'b1;
        writes++;
        write_wait = 0;
        w_valid <= 1'b0;
      end else if (w_valid) begin
        write_wait++;
        if (write_wait > longest_write_wait) begin
          longest_write_wait = write_wait;
        end
      end
      if ((!w_valid || w_ready) && ($urandom % 3) == 0) begin
        w_valid <= 1'b1;
        w_addr <= 8'($urandom % 16);
        w_data <= random_word();
      end

      begin
        logic busy_next;
        logic hold_next;
        busy_next = ($urandom % 5) < 2 && !(r_busy && (read_pending || held_pending));
        hold_next = busy_next && (r_en ? 1'b1 : last_valid) && !(w_valid && w_ready) && ($urandom % 2) == 0;
        r_busy <= busy_next;
        r_en <= busy_next && !hold_next;
        r_addr <= hold_next ? (r_en ? r_addr : last_address) : 8'($urandom % 16);
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    repeat (20000) @(posedge clk);
    $display("front_factor_tb: %0d reads, %0d held words, %0d writes, longest write wait %0d cycles", reads, held,
             writes, longest_write_wait);
    if (errors == 0 && reads > 1000 && held > 1000 && writes > 1000) begin
      $display("PASS front_factor_tb");
    end else begin
      $error("front_factor_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
