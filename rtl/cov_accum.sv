module cov_accum (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         acc_valid,
  output logic         acc_ready,
  input  logic         acc_end,
  input  logic [95:0]  acc_data,
  input  logic [7:0]   acc_group,
  input  logic         acc_flag,
  input  logic [3:0]   cfg_k,
  input  logic [3:0]   cfg_m,
  output logic         busy,
  output logic         a_en,
  output logic         a_we,
  output logic [7:0]   a_addr,
  output logic [319:0] a_wdata,
  input  logic [319:0] rd_data,
  output logic         ref_valid,
  input  logic         ref_ready,
  output logic [7:0]   ref_group
);

  localparam int GROUPS = 137;
  localparam int QUEUE_DEPTH = 4;
  localparam logic signed [35:0] SUM_LIMIT = 36'sh7_FFFF_FFFF;
  localparam logic signed [21:0] COV_LIMIT = 22'sh7_FFFF;

  // Run sums leave the rings, and pass the update, in this field order (slot 0 in the low nibble).
  // Slot 4p+j is position p of sum lane j.
  localparam logic [63:0] FIELD_ORDER = 64'hD3BA_72FE_C198_6054;

  logic acc_fire;
  logic ref_fire;

  assign acc_fire = acc_valid && acc_ready;
  assign ref_fire = ref_valid && ref_ready;

  // slot sequencer: a residual holds the multipliers for 4 cycles, a run end the sum rings for 16
  logic       slot_active;
  logic [3:0] slot_count;
  logic       slot_end;
  logic       slot_first;
  logic       slot_last;
  logic       run_open;
  logic       slot_active_next;
  logic [3:0] slot_count_next;
  logic       slot_end_next;
  logic       slot_last_next;
  logic [2:0] reserved;
  logic [2:0] reserved_next;

  assign slot_last = slot_end ? (slot_count == 4'd15) : (slot_count[1:0] == 2'd3);

  always_comb begin
    slot_active_next = slot_active;
    slot_count_next = slot_count;
    slot_end_next = slot_end;
    if (acc_fire) begin
      slot_active_next = 1'b1;
      slot_count_next = 4'd0;
      slot_end_next = acc_end;
    end else if (slot_active) begin
      slot_count_next = slot_count + 4'd1;
      if (slot_last) begin
        slot_active_next = 1'b0;
      end
    end
    slot_last_next = slot_end_next ? (slot_count_next == 4'd15) : (slot_count_next[1:0] == 2'd3);
  end

  // every run end accepted holds a queue place until the refresh is taken
  always_comb begin
    reserved_next = reserved;
    if (acc_fire && acc_end && !ref_fire) begin
      reserved_next = reserved + 3'd1;
    end else if (ref_fire && !(acc_fire && acc_end)) begin
      reserved_next = reserved - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active <= 1'b0;
      slot_count <= 4'd0;
      slot_end <= 1'b0;
      run_open <= 1'b0;
      reserved <= 3'd0;
      acc_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      slot_active <= slot_active_next;
      slot_count <= slot_count_next;
      slot_end <= slot_end_next;
      if (acc_fire) begin
        run_open <= !acc_end;
      end
      reserved <= reserved_next;
      acc_ready <= (!slot_active_next || slot_last_next) && (reserved_next < 3'(QUEUE_DEPTH));
      busy <= (reserved_next != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (acc_fire) begin
      slot_first <= !run_open;
    end
  end

  // stage control
  logic       sum_valid;
  logic       sum_first;
  logic       readout;
  logic [1:0] readout_lane;
  logic       readout_first;
  logic       readout_last;
  logic       update_valid;
  logic       update_last;
  logic       read_request;
  logic       write_request;
  logic       estimate_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      readout <= 1'b0;
      update_valid <= 1'b0;
      read_request <= 1'b0;
      write_request <= 1'b0;
    end else begin
      sum_valid <= slot_active && !slot_end;
      readout <= slot_active && slot_end;
      update_valid <= readout;
      read_request <= acc_fire && acc_end;
      write_request <= update_valid && update_last;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= slot_first;
    readout_lane <= slot_count[1:0];
    readout_first <= (slot_count == 4'd0);
    readout_last <= (slot_count == 4'd15);
    update_last <= readout_last;
  end

  assign estimate_load = readout && readout_first;

  // clocks: datapath stages, sum rings, estimate register
  logic gclk;
  logic sum_clk;
  logic estimate_clk;
  logic arith_enable;
  logic sum_enable;
  logic estimate_enable;

  assign arith_enable = acc_fire || slot_active || sum_valid || readout || update_valid;
  assign sum_enable = sum_valid || (readout && readout_lane == 2'd3);
  assign estimate_enable = estimate_load || update_valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .en(arith_enable),
    .test_en(scan_en),
    .gclk(gclk)
  );

  clock_gate u_sum_gate (
    .clk(clk),
    .en(sum_enable),
    .test_en(scan_en),
    .gclk(sum_clk)
  );

  clock_gate u_estimate_gate (
    .clk(clk),
    .en(estimate_enable),
    .test_en(scan_en),
    .gclk(estimate_clk)
  );

  // residual ring: rotates by one antenna a cycle, so slot phase c sees antenna c in place 0
  logic signed [11:0] ring_re [0:3];
  logic signed [11:0] ring_im [0:3];

  always_ff @(posedge gclk) begin
    if (acc_fire && !acc_end) begin
      for (int a = 0; a < 4; a++) begin
        ring_re[a] <= acc_data[24*a +: 12];
        ring_im[a] <= acc_data[24*a + 12 +: 12];
      end
    end else begin
      for (int a = 0; a < 4; a++) begin
        ring_re[a] <= ring_re[(a + 1) % 4];
        ring_im[a] <= ring_im[(a + 1) % 4];
      end
    end
  end

  // products of antenna c with itself, with c+1 (lanes 0, 1) and with c+2 (lane 3)
  logic               cross_imaginary;
  logic               wrapped_pair;
  logic signed [11:0] cross_first;
  logic signed [11:0] cross_second;
  logic signed [23:0] near_real_first;
  logic signed [23:0] near_real_second;
  logic signed [23:0] near_imag_up;
  logic signed [23:0] near_imag_down;
  logic signed [23:0] near_imag_plus;
  logic signed [23:0] near_imag_minus;
  logic signed [23:0] square_real;
  logic signed [23:0] square_imag;
  logic signed [23:0] cross_product_first;
  logic signed [23:0] cross_product_second;
  logic signed [24:0] term [0:3];

  // Pair (3, 0) is A41 with the antennas in the other order, so its imaginary part is negated.
  // Lane 3 forms the real part of (0, 2) and (1, 3) in phases 0 and 1, and the imaginary part in 2 and 3.
  assign cross_imaginary = slot_count[1];
  assign wrapped_pair = (slot_count[1:0] == 2'd3);

  always_comb begin
    near_real_first = ring_re[0] * ring_re[1];
    near_real_second = ring_im[0] * ring_im[1];
    near_imag_up = ring_im[1] * ring_re[0];
    near_imag_down = ring_re[1] * ring_im[0];
    near_imag_plus = wrapped_pair ? near_imag_down : near_imag_up;
    near_imag_minus = wrapped_pair ? near_imag_up : near_imag_down;
    square_real = ring_re[0] * ring_re[0];
    square_imag = ring_im[0] * ring_im[0];
    cross_first = cross_imaginary ? ring_im[0] : ring_re[0];
    cross_second = cross_imaginary ? ring_re[0] : ring_im[0];
    cross_product_first = cross_first * ring_re[2];
    cross_product_second = cross_second * ring_im[2];
  end

  always_ff @(posedge gclk) begin
    term[0] <= 25'(near_real_first) + 25'(near_real_second);
    term[1] <= 25'(near_imag_plus) - 25'(near_imag_minus);
    term[2] <= 25'(square_real) + 25'(square_imag);
    if (cross_imaginary) begin
      term[3] <= 25'(cross_product_first) - 25'(cross_product_second);
    end else begin
      term[3] <= 25'(cross_product_first) + 25'(cross_product_second);
    end
  end

  // run sums: one ring of four positions per lane, element 4j of lane j at its head
  logic signed [35:0] sums [0:15];
  logic signed [36:0] sum_total [0:3];
  logic signed [35:0] sum_next [0:3];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sum_total[j] = (sum_first ? 37'sd0 : 37'(sums[4*j])) + 37'(term[j]);
      if (sum_total[j] > 37'(SUM_LIMIT)) begin
        sum_next[j] = SUM_LIMIT;
      end else if (sum_total[j] < -37'(SUM_LIMIT)) begin
        sum_next[j] = -SUM_LIMIT;
      end else begin
        sum_next[j] = 36'(sum_total[j]);
      end
    end
  end

  // The rings also turn once for every four readout cycles of a run end, and take in sums that are
  // never read, because the next run starts its lanes from zero.
  // Positions 1 and 3 hold the complement, so that each flop's inverting output drives the next one
  // directly. The library's flops have no true output, and a plain shift would need one inverter a bit.
  always_ff @(posedge sum_clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < 3; p++) begin
        sums[4*j + p] <= ~sums[4*j + p + 1];
      end
      sums[4*j + 3] <= ~sum_next[j];
    end
  end

  // readout and scaling by 2^-shift
  logic signed [35:0] sum_read;
  logic [3:0]         end_shift;
  logic [7:0]         end_group;
  logic               end_flag;
  logic [15:0]        scale_half;
  logic signed [35:0] scale_floor;
  logic               scale_round;
  logic               scale_sticky;
  logic signed [35:0] scale_rounded;
  logic signed [19:0] scaled;
  logic signed [19:0] update_s;

  always_comb begin
    case (readout_lane)
      2'd0: sum_read = sums[0];
      2'd1: sum_read = sums[4];
      2'd2: sum_read = sums[8];
      default: sum_read = sums[12];
    endcase
  end

  always_ff @(posedge clk) begin
    if (acc_fire && acc_end) begin
      end_group <= acc_group;
      end_flag <= acc_flag;
      if (acc_group == 8'(GROUPS - 1)) begin
        end_shift <= (cfg_m == 4'd0) ? 4'd0 : cfg_m - 4'd1;
      end else begin
        end_shift <= cfg_m;
      end
    end
  end

  assign scale_half = 16'(17'd1 << end_shift) >> 1;

  always_comb begin
    scale_floor = sum_read >>> end_shift;
    scale_round = |(sum_read[15:0] & scale_half);
    scale_sticky = |(sum_read[15:0] & (scale_half - 16'd1));
    scale_rounded = scale_floor + 36'(scale_round && (scale_sticky || scale_floor[0]));
    if (scale_rounded > 36'(COV_LIMIT)) begin
      scaled = 20'(COV_LIMIT);
    end else if (scale_rounded < -36'(COV_LIMIT)) begin
      scaled = -20'(COV_LIMIT);
    end else begin
      scaled = 20'(scale_rounded);
    end
  end

  always_ff @(posedge gclk) begin
    update_s <= scaled;
  end

  // valid and fresh bits per group
  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0] group_fresh;
  logic              lookup;
  logic              case_new;
  logic              case_forget;
  logic              case_slow;
  logic [255:0]      valid_by_group;
  logic [255:0]      fresh_by_group;
  logic              end_valid;
  logic              end_fresh;

  assign valid_by_group = 256'(group_valid);
  assign fresh_by_group = 256'(group_fresh);
  assign end_valid = valid_by_group[end_group];
  assign end_fresh = fresh_by_group[end_group];

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup <= 1'b0;
    end else begin
      lookup <= acc_fire && acc_end;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      case_new <= !end_valid;
      case_forget <= end_valid && end_flag;
      case_slow <= end_valid && !end_fresh && !end_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= '0;
      group_fresh <= '0;
    end else if (lookup) begin
      group_valid[end_group] <= 1'b1;
      group_fresh[end_group] <= !end_valid || (end_fresh && !end_flag);
    end
  end

  // estimate register: loaded from the read, then shifted one field a cycle through the update
  // Odd slots hold the complement, for the same reason as the odd positions of the sum rings.
  logic signed [19:0] estimate [0:15];
  logic signed [19:0] estimate_read [0:15];
  logic signed [19:0] estimate_shifted [0:15];
  logic signed [20:0] update_x;
  logic [3:0]         update_shift;
  logic [15:0]        update_half;

  for (genvar t = 0; t < 16; t++) begin : g_field
    localparam int FIELD = int'(FIELD_ORDER[4*t +: 4]);

    if (t % 2 == 1) begin : g_odd
      assign estimate_read[t] = ~rd_data[20*FIELD +: 20];
      assign a_wdata[20*FIELD +: 20] = ~estimate[t];
    end else begin : g_even
      assign estimate_read[t] = rd_data[20*FIELD +: 20];
      assign a_wdata[20*FIELD +: 20] = estimate[t];
    end
  end

  always_comb begin
    update_x = case_forget ? 21'(update_s) - 21'(estimate[0]) : 21'(update_s);
    update_shift = (case_forget || case_slow) ? cfg_k : 4'd0;
    update_half = 16'(17'd1 << update_shift) >> 1;
  end

  logic signed [19:0] merge_r;
  logic signed [20:0] merge_floor;
  logic               merge_round;
  logic               merge_sticky;
  logic signed [21:0] merge_total;
  logic signed [19:0] merged;

  always_comb begin
    merge_r = case_new ? 20'sd0 : estimate[0];
    merge_floor = update_x >>> update_shift;
    merge_round = |(16'(update_x) & update_half);
    merge_sticky = |(16'(update_x) & (update_half - 16'd1));
    merge_total = 22'(merge_r) + 22'(merge_floor) + 22'(merge_round && (merge_sticky || merge_floor[0]));
    if (merge_total > COV_LIMIT) begin
      merged = 20'(COV_LIMIT);
    end else if (merge_total < -COV_LIMIT) begin
      merged = -20'(COV_LIMIT);
    end else begin
      merged = 20'(merge_total);
    end
  end

  always_comb begin
    for (int t = 0; t < 15; t++) begin
      estimate_shifted[t] = ~estimate[t + 1];
    end
    estimate_shifted[15] = ~merged;
  end

  always_ff @(posedge estimate_clk) begin
    for (int t = 0; t < 16; t++) begin
      estimate[t] <= estimate_load ? estimate_read[t] : estimate_shifted[t];
    end
  end

  // covariance port A
  logic [7:0] write_group;

  always_ff @(posedge clk) begin
    if (update_valid && update_last) begin
      write_group <= end_group;
    end
  end

  assign a_en = read_request || write_request;
  assign a_we = write_request;
  assign a_addr = write_request ? write_group : end_group;

  // refresh queue, pushed with the write so that a refresh never reads the old estimate
  logic [7:0] queue [0:QUEUE_DEPTH-1];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;

  always_ff @(posedge clk) begin
    if (write_request) begin
      queue[queue_write] <= write_group;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (write_request) begin
        queue_write <= queue_write + 2'd1;
      end
      if (ref_fire) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(write_request) - 3'(ref_fire);
    end
  end

  assign ref_valid = (queue_count != 3'd0);
  assign ref_group = queue[queue_read];

endmodule
