module front_factor_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         r_en = 1'b0;
  logic [7:0]   r_addr = '0;
  logic [255:0] r_data;
  logic         w_valid = 1'b0;
  logic         w_ready;
  logic [7:0]   w_addr = '0;
  logic [255:0] w_data = '0;

  factor_store dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .r_en(r_en),
    .r_addr(r_addr),
    .r_data(r_data),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_addr(w_addr),
    .w_data(w_data)
  );

  always #5 clk = ~clk;

  logic [255:0] memory [0:255];
  logic [255:0] written = '0;
  logic         read_pending = 1'b0;
  logic [7:0]   read_address;
  int           cycle = 0;
  int           errors = 0;
  int           reads = 0;
  int           writes = 0;
  int           write_wait = 0;
  int           longest_write_wait = 0;

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // fetch reads in bursts of up to two, writes held until granted
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      r_en <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      if (r_en) begin
        reads++;
      end
      read_pending <= r_en;
      read_address <= r_addr;
      if (read_pending && written[read_address] && r_data !== memory[read_address]) begin
        $display("FAIL cycle %0d: read of %0d gave %h, expected %h", cycle, read_address, r_data, memory[read_address]);
        errors++;
      end

      if (w_valid && r_en && w_ready) begin
        $display("FAIL cycle %0d: write granted during a read", cycle);
        errors++;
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

      r_en <= ($urandom % 5) < 2 && !(r_en && read_pending);
      r_addr <= 8'($urandom % 16);
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    repeat (20000) @(posedge clk);
    $display("front_factor_tb: %0d reads, %0d writes, longest write wait %0d cycles", reads, writes, longest_write_wait);
    if (errors == 0 && reads > 1000 && writes > 1000) begin
      $display("PASS front_factor_tb");
    end else begin
      $error("front_factor_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
