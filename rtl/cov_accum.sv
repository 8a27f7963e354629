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

  logic acc_fire;
  logic ref_fire;

  assign acc_fire = acc_valid && acc_ready;
  assign ref_fire = ref_valid && ref_ready;

  // slot sequencer: each command owns the multipliers for four cycles
  logic       slot_active;
  logic [1:0] slot_phase;
  logic       slot_end;
  logic       slot_first;
  logic       run_open;
  logic       slot_active_next;
  logic [1:0] slot_phase_next;
  logic [2:0] reserved;
  logic [2:0] reserved_next;

  always_comb begin
    slot_active_next = slot_active;
    slot_phase_next = slot_phase;
    if (acc_fire) begin
      slot_active_next = 1'b1;
      slot_phase_next = 2'd0;
    end else if (slot_active) begin
      slot_phase_next = slot_phase + 2'd1;
      if (slot_phase == 2'd3) begin
        slot_active_next = 1'b0;
      end
    end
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
      slot_phase <= 2'd0;
      run_open <= 1'b0;
      reserved <= 3'd0;
      acc_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      slot_active <= slot_active_next;
      slot_phase <= slot_phase_next;
      if (acc_fire) begin
        run_open <= !acc_end;
      end
      reserved <= reserved_next;
      acc_ready <= (!slot_active_next || slot_phase_next == 2'd3) && (reserved_next < 3'(QUEUE_DEPTH));
      busy <= (reserved_next != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (acc_fire) begin
      slot_end <= acc_end;
      slot_first <= !run_open;
    end
  end

  // stage control
  logic       sum_valid;
  logic       sum_end;
  logic       sum_first;
  logic [1:0] sum_phase;
  logic       round_valid;
  logic [1:0] round_phase;
  logic       update_valid;
  logic [1:0] update_phase;
  logic       merge_valid;
  logic [1:0] merge_phase;
  logic       read_request;
  logic       write_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      round_valid <= 1'b0;
      update_valid <= 1'b0;
      merge_valid <= 1'b0;
      read_request <= 1'b0;
      write_request <= 1'b0;
    end else begin
      sum_valid <= slot_active;
      round_valid <= sum_valid && sum_end;
      update_valid <= round_valid;
      merge_valid <= update_valid;
      read_request <= slot_active && slot_end && slot_phase == 2'd0;
      write_request <= merge_valid && merge_phase == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    sum_end <= slot_end;
    sum_first <= slot_first;
    sum_phase <= slot_phase;
    round_phase <= sum_phase;
    update_phase <= round_phase;
    merge_phase <= update_phase;
  end

  // arithmetic clock
  logic gclk;
  logic arith_enable;

  assign arith_enable = acc_fire || slot_active || sum_valid || round_valid || update_valid || merge_valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .en(arith_enable),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // residual register
  logic signed [11:0] re [0:3];
  logic signed [11:0] im [0:3];

  always_ff @(posedge gclk) begin
    if (acc_fire && !acc_end) begin
      for (int a = 0; a < 4; a++) begin
        re[a] <= acc_data[24*a +: 12];
        im[a] <= acc_data[24*a + 12 +: 12];
      end
    end
  end

  // operand select: lane j forms field 4*phase + j from two products
  logic [1:0] first_antenna [0:3];
  logic [1:0] second_antenna [0:3];
  logic [3:0] imaginary_lane;

  always_comb begin
    case (slot_phase)
      2'd0: begin
        first_antenna = '{2'd0, 2'd1, 2'd2, 2'd3};
        second_antenna = '{2'd0, 2'd1, 2'd2, 2'd3};
      end
      2'd1: begin
        first_antenna = '{2'd1, 2'd1, 2'd2, 2'd2};
        second_antenna = '{2'd0, 2'd0, 2'd0, 2'd0};
      end
      2'd2: begin
        first_antenna = '{2'd2, 2'd2, 2'd3, 2'd3};
        second_antenna = '{2'd1, 2'd1, 2'd0, 2'd0};
      end
      default: begin
        first_antenna = '{2'd3, 2'd3, 2'd3, 2'd3};
        second_antenna = '{2'd1, 2'd1, 2'd2, 2'd2};
      end
    endcase
    imaginary_lane = (slot_phase == 2'd0) ? 4'b0000 : 4'b1010;
  end

  // Re: re_i*re_j + im_i*im_j ; Im: im_i*re_j - re_i*im_j ; diagonal as Re with i = j
  logic signed [11:0]  mult_a [0:7];
  logic signed [11:0]  mult_b [0:7];
  logic signed [23:0]  product [0:7];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      mult_a[2*j] = imaginary_lane[j] ? im[first_antenna[j]] : re[first_antenna[j]];
      mult_b[2*j] = re[second_antenna[j]];
      mult_a[2*j+1] = imaginary_lane[j] ? re[first_antenna[j]] : im[first_antenna[j]];
      mult_b[2*j+1] = im[second_antenna[j]];
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 8; i++) begin
      product[i] <= mult_a[i] * mult_b[i];
    end
  end

  // run sums
  logic signed [35:0] sums [0:15];
  logic signed [35:0] sum_read [0:3];
  logic signed [24:0] term [0:3];
  logic signed [36:0] sum_total [0:3];
  logic signed [35:0] sum_next [0:3];
  logic               sum_subtract [0:3];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sum_read[j] = sums[4*sum_phase + j];
      sum_subtract[j] = (j % 2 == 1) && (sum_phase != 2'd0);
      if (sum_subtract[j]) begin
        term[j] = 25'(product[2*j]) - 25'(product[2*j+1]);
      end else begin
        term[j] = 25'(product[2*j]) + 25'(product[2*j+1]);
      end
      sum_total[j] = (sum_first ? 37'sd0 : 37'(sum_read[j])) + 37'(term[j]);
      if (sum_total[j] > 37'(SUM_LIMIT)) begin
        sum_next[j] = SUM_LIMIT;
      end else if (sum_total[j] < -37'(SUM_LIMIT)) begin
        sum_next[j] = -SUM_LIMIT;
      end else begin
        sum_next[j] = 36'(sum_total[j]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int f = 0; f < 16; f++) begin
      if (sum_valid && !sum_end && sum_phase == 2'(f / 4)) begin
        sums[f] <= sum_next[f % 4];
      end
    end
  end

  // run end, scaling by 2^-shift: floor shift first, rounding in the next stage
  logic [3:0]          end_shift;
  logic [7:0]          end_group;
  logic                end_flag;
  logic [15:0]         scale_half;
  logic signed [35:0]  scale_floor [0:3];
  logic                scale_round [0:3];
  logic                scale_sticky [0:3];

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

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      scale_floor[j] <= sum_read[j] >>> end_shift;
      scale_round[j] <= |(sum_read[j][15:0] & scale_half);
      scale_sticky[j] <= |(sum_read[j][15:0] & (scale_half - 16'd1));
    end
  end

  logic signed [35:0] scale_rounded [0:3];
  logic signed [19:0] scaled [0:3];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      scale_rounded[j] = scale_floor[j] + 36'(scale_round[j] && (scale_sticky[j] || scale_floor[j][0]));
      if (scale_rounded[j] > 36'(COV_LIMIT)) begin
        scaled[j] = 20'(COV_LIMIT);
      end else if (scale_rounded[j] < -36'(COV_LIMIT)) begin
        scaled[j] = -20'(COV_LIMIT);
      end else begin
        scaled[j] = 20'(scale_rounded[j]);
      end
    end
  end

  logic signed [19:0] update_s [0:3];

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      update_s[j] <= scaled[j];
    end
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

  // estimate register: loaded from the read, updated field by field, written back
  logic [319:0]        estimate;
  logic signed [19:0]  update_r [0:3];
  logic signed [20:0]  update_x [0:3];
  logic [3:0]          update_shift;
  logic [15:0]         update_half;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      update_r[j] = estimate[20*(4*update_phase + j) +: 20];
      update_x[j] = case_forget ? 21'(update_s[j]) - 21'(update_r[j]) : 21'(update_s[j]);
    end
    update_shift = (case_forget || case_slow) ? cfg_k : 4'd0;
    update_half = 16'(17'd1 << update_shift) >> 1;
  end

  logic signed [20:0] merge_floor [0:3];
  logic               merge_round [0:3];
  logic               merge_sticky [0:3];

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      merge_floor[j] <= update_x[j] >>> update_shift;
      merge_round[j] <= |(16'(update_x[j]) & update_half);
      merge_sticky[j] <= |(16'(update_x[j]) & (update_half - 16'd1));
    end
  end

  logic signed [19:0] merge_r [0:3];
  logic signed [21:0] merge_total [0:3];
  logic signed [19:0] merged [0:3];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      merge_r[j] = case_new ? 20'sd0 : estimate[20*(4*merge_phase + j) +: 20];
      merge_total[j] = 22'(merge_r[j]) + 22'(merge_floor[j]) + 22'(merge_round[j] && (merge_sticky[j] || merge_floor[j][0]));
      if (merge_total[j] > COV_LIMIT) begin
        merged[j] = 20'(COV_LIMIT);
      end else if (merge_total[j] < -COV_LIMIT) begin
        merged[j] = -20'(COV_LIMIT);
      end else begin
        merged[j] = 20'(merge_total[j]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (round_valid && round_phase == 2'd0) begin
      estimate <= rd_data;
    end else if (merge_valid) begin
      for (int f = 0; f < 16; f++) begin
        if (f / 4 == int'(merge_phase)) begin
          estimate[20*f +: 20] <= merged[f % 4];
        end
      end
    end
  end

  // covariance port A
  logic [7:0] write_group;

  always_ff @(posedge clk) begin
    if (merge_valid && merge_phase == 2'd3) begin
      write_group <= end_group;
    end
  end

  assign a_en = read_request || write_request;
  assign a_we = write_request;
  assign a_addr = write_request ? write_group : end_group;
  assign a_wdata = estimate;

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
