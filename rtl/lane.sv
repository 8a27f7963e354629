module lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ld_valid,
  input  logic [255:0] ld_word,
  input  logic [95:0]  ld_data,
  input  logic [31:0]  ld_tag,
  input  logic         ld_last,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [39:0]  out_user,
  output logic         out_last
);

  // A vector is loaded in cycle 0 and spends lane cycles 1 to 12 here. Its four steps
  // issue their products in cycles 1, 4, 7 and 10 on one shared set of 16 multipliers,
  // so two vectors must never enter 3, 6 or 9 cycles apart. The dispatcher keeps that
  // rule and the spacing of at least 4 cycles, which also leaves at most one vector in
  // each of the multiply, sum and round stages in any cycle.

  logic        gclk;
  logic        lane_busy;
  logic [12:1] stage_valid_q;
  logic [1:0]  load_bank_q;
  logic [1:0]  load_slot_q;
  logic        out_valid_q;

  assign lane_busy = rst | ld_valid | (|stage_valid_q) | out_valid_q;

  clock_gate u_clock_gate (
    .clk(clk),
    .en(lane_busy),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // stage tracking
  // Every vector keeps one of four factor banks until cycle 12 and one of three slots of
  // samples until cycle 10. A vector in the round stage moves on to the multiply stage in
  // the next cycle, so its bank and slot selects follow it round.
  logic [3:0] mul_step;
  logic [3:0] sum_step;
  logic [3:0] round_step;
  logic [3:0] load_bank;
  logic [2:0] load_slot;
  logic       round_again;
  logic [3:0] mul_bank_q;
  logic [3:0] sum_bank_q;
  logic [3:0] round_bank_q;
  logic [2:0] mul_slot_q;
  logic [2:0] sum_slot_q;
  logic [2:0] round_slot_q;

  assign mul_step = {stage_valid_q[10], stage_valid_q[7], stage_valid_q[4], stage_valid_q[1]};
  assign sum_step = {stage_valid_q[11], stage_valid_q[8], stage_valid_q[5], stage_valid_q[2]};
  assign round_step = {stage_valid_q[12], stage_valid_q[9], stage_valid_q[6], stage_valid_q[3]};
  assign round_again = |round_step[2:0];

  for (genvar b = 0; b < 4; b++) begin : gen_load_bank
    assign load_bank[b] = ld_valid && (load_bank_q == 2'(b));
  end

  for (genvar s = 0; s < 3; s++) begin : gen_load_slot
    assign load_slot[s] = ld_valid && (load_slot_q == 2'(s));
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_valid_q <= '0;
      load_bank_q <= '0;
      load_slot_q <= '0;
      out_valid_q <= 1'b0;
      mul_bank_q <= '0;
      sum_bank_q <= '0;
      round_bank_q <= '0;
      mul_slot_q <= '0;
      sum_slot_q <= '0;
      round_slot_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[11:1], ld_valid};
      if (ld_valid) begin
        load_bank_q <= load_bank_q + 2'd1;
        load_slot_q <= (load_slot_q == 2'd2) ? 2'd0 : load_slot_q + 2'd1;
      end
      out_valid_q <= stage_valid_q[12];
      mul_bank_q <= load_bank | (round_again ? round_bank_q : 4'd0);
      sum_bank_q <= mul_bank_q;
      round_bank_q <= sum_bank_q;
      mul_slot_q <= load_slot | (round_again ? round_slot_q : 3'd0);
      sum_slot_q <= mul_slot_q;
      round_slot_q <= sum_slot_q;
    end
  end

  // copies of the step selects, one for each group of multipliers or sums, to keep fanout low
  // multipliers 0 to 7 are idle in step 3
  logic [2:0] mul_low_q [2];
  logic [3:0] mul_high_q [2];
  logic [3:0] mul_select [4];
  logic [3:0] pair_step_q [2:5];
  logic       first_out_q [2];
  logic       round_out_q [8];
  logic [3:0] mul_step_next;

  assign mul_step_next = {stage_valid_q[9], stage_valid_q[6], stage_valid_q[3], ld_valid};

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int g = 0; g < 2; g++) begin
        mul_low_q[g] <= '0;
        mul_high_q[g] <= '0;
      end
      for (int u = 2; u <= 5; u++) begin
        pair_step_q[u] <= '0;
      end
      for (int u = 0; u < 2; u++) begin
        first_out_q[u] <= 1'b0;
      end
      for (int u = 0; u < 8; u++) begin
        round_out_q[u] <= 1'b0;
      end
    end else begin
      for (int g = 0; g < 2; g++) begin
        mul_low_q[g] <= {mul_step_next[3], mul_step_next[1:0]};
        mul_high_q[g] <= mul_step_next;
      end
      for (int u = 2; u <= 5; u++) begin
        pair_step_q[u] <= mul_step;
      end
      for (int u = 0; u < 2; u++) begin
        first_out_q[u] <= mul_step[3];
      end
      for (int u = 0; u < 8; u++) begin
        round_out_q[u] <= sum_step[3];
      end
    end
  end

  assign mul_select[0] = {mul_low_q[0][2], 1'b0, mul_low_q[0][1:0]};
  assign mul_select[1] = {mul_low_q[1][2], 1'b0, mul_low_q[1][1:0]};
  assign mul_select[2] = mul_high_q[0];
  assign mul_select[3] = mul_high_q[1];

  // factor banks, each on its own gated clock
  logic [284:0] bank [4];

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic         bank_clk;
    logic [284:0] bank_q;

    clock_gate u_clock_gate (
      .clk(gclk),
      .en(load_bank[b]),
      .test_en(scan_en),
      .gclk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_q <= {ld_last, ld_tag, ld_word[255:248], ld_word[243:0]};
    end

    assign bank[b] = bank_q;
  end

  // sample slots: z1 is y1, z2 to z4 start as y2 to y4 and are overwritten by steps 1 to 3
  logic [23:0] slot_z1 [3];
  logic [47:0] slot_z2 [3];
  logic [47:0] slot_z3 [3];
  logic [47:0] slot_z4 [3];
  logic [23:0] round_z [6];

  function automatic logic [23:0] widen(input logic [11:0] sample);
    widen = {{12{sample[11]}}, sample};
  endfunction

  for (genvar s = 0; s < 3; s++) begin : gen_slot
    logic z1_clk;
    logic z2_clk;
    logic z3_clk;
    logic z4_clk;
    logic write;
    logic [23:0] z1_q;
    logic [47:0] z2_q;
    logic [47:0] z3_q;
    logic [47:0] z4_q;

    assign write = round_slot_q[s];

    clock_gate u_z1_gate (
      .clk(gclk),
      .en(load_slot[s]),
      .test_en(scan_en),
      .gclk(z1_clk)
    );

    clock_gate u_z2_gate (
      .clk(gclk),
      .en(load_slot[s] || (write && round_step[0])),
      .test_en(scan_en),
      .gclk(z2_clk)
    );

    clock_gate u_z3_gate (
      .clk(gclk),
      .en(load_slot[s] || (write && (round_step[0] || round_step[1]))),
      .test_en(scan_en),
      .gclk(z3_clk)
    );

    clock_gate u_z4_gate (
      .clk(gclk),
      .en(load_slot[s] || (write && round_again)),
      .test_en(scan_en),
      .gclk(z4_clk)
    );

    always_ff @(posedge z1_clk) begin
      z1_q <= ld_data[23:0];
    end

    always_ff @(posedge z2_clk) begin
      z2_q <= load_slot[s] ? {widen(ld_data[47:36]), widen(ld_data[35:24])} : {round_z[1], round_z[0]};
    end

    always_ff @(posedge z3_clk) begin
      z3_q <= load_slot[s] ? {widen(ld_data[71:60]), widen(ld_data[59:48])} : {round_z[3], round_z[2]};
    end

    always_ff @(posedge z4_clk) begin
      z4_q <= load_slot[s] ? {widen(ld_data[95:84]), widen(ld_data[83:72])} : {round_z[5], round_z[4]};
    end

    assign slot_z1[s] = z1_q;
    assign slot_z2[s] = z2_q;
    assign slot_z3[s] = z3_q;
    assign slot_z4[s] = z4_q;
  end

  // stage 1: operand select and multiply
  logic [243:0] mul_word;
  logic [23:0]  mul_z1;
  logic [47:0]  mul_z2;
  logic [47:0]  mul_z3;
  logic [47:0]  mul_z4;

  always_comb begin
    mul_word = '0;
    for (int b = 0; b < 4; b++) begin
      mul_word = mul_word | ({244{mul_bank_q[b]}} & bank[b][243:0]);
    end
  end

  always_comb begin
    mul_z1 = '0;
    mul_z2 = '0;
    mul_z3 = '0;
    mul_z4 = '0;
    for (int s = 0; s < 3; s++) begin
      mul_z1 = mul_z1 | ({24{mul_slot_q[s]}} & slot_z1[s]);
      mul_z2 = mul_z2 | ({48{mul_slot_q[s]}} & slot_z2[s]);
      mul_z3 = mul_z3 | ({48{mul_slot_q[s]}} & slot_z3[s]);
      mul_z4 = mul_z4 | ({48{mul_slot_q[s]}} & slot_z4[s]);
    end
  end

  logic [15:0] coef [12];
  logic [15:0] gain [4];

  for (genvar k = 0; k < 12; k++) begin : gen_coef
    assign coef[k] = {mul_word[15*k+14], mul_word[15*k +: 15]};
  end

  for (genvar j = 0; j < 4; j++) begin : gen_gain
    assign gain[j] = {1'b0, mul_word[180+15*j +: 15]};
  end

  function automatic logic [12:0] whole(input logic [11:0] part);
    whole = {part[11], part};
  endfunction

  function automatic logic [12:0] low_part(input logic [11:0] part);
    low_part = {1'b0, part};
  endfunction

  function automatic logic [15:0] pick_a(input logic [3:0] step, input logic [15:0] a1,
                                         input logic [15:0] a2, input logic [15:0] a3,
                                         input logic [15:0] a4);
    pick_a = ({16{step[0]}} & a1) | ({16{step[1]}} & a2) | ({16{step[2]}} & a3) | ({16{step[3]}} & a4);
  endfunction

  function automatic logic [12:0] pick_b(input logic [3:0] step, input logic [12:0] b1,
                                         input logic [12:0] b2, input logic [12:0] b3,
                                         input logic [12:0] b4);
    pick_b = ({13{step[0]}} & b1) | ({13{step[1]}} & b2) | ({13{step[2]}} & b3) | ({13{step[3]}} & b4);
  endfunction

  logic [11:0] y1_re;
  logic [11:0] y1_im;
  logic [23:0] z1_re;
  logic [23:0] z1_im;
  logic [23:0] z2_re;
  logic [23:0] z2_im;
  logic [23:0] z3_re;
  logic [23:0] z3_im;
  logic [23:0] z4_re;
  logic [23:0] z4_im;
  logic [15:0] zero_a;
  logic [12:0] zero_b;

  assign y1_re = mul_z1[11:0];
  assign y1_im = mul_z1[23:12];
  assign z1_re = widen(y1_re);
  assign z1_im = widen(y1_im);
  assign z2_re = mul_z2[23:0];
  assign z2_im = mul_z2[47:24];
  assign z3_re = mul_z3[23:0];
  assign z3_im = mul_z3[47:24];
  assign z4_re = mul_z4[23:0];
  assign z4_im = mul_z4[47:24];
  assign zero_a = '0;
  assign zero_b = '0;

  // multiplier operands by step: coefficient a, sample part b
  logic [15:0] mul_a [16];
  logic [12:0] mul_b [16];

  assign mul_a[0]  = pick_a(mul_select[0], coef[0], coef[4], zero_a, gain[1]);
  assign mul_b[0]  = pick_b(mul_select[0], whole(y1_re), whole(z2_re[23:12]), zero_b, whole(z2_re[23:12]));
  assign mul_a[1]  = pick_a(mul_select[0], coef[1], coef[5], zero_a, gain[0]);
  assign mul_b[1]  = pick_b(mul_select[0], whole(y1_im), whole(z2_im[23:12]), zero_b, whole(z1_re[23:12]));
  assign mul_a[2]  = pick_a(mul_select[0], coef[2], coef[4], zero_a, gain[1]);
  assign mul_b[2]  = pick_b(mul_select[0], whole(y1_re), low_part(z2_re[11:0]), zero_b, low_part(z2_re[11:0]));
  assign mul_a[3]  = pick_a(mul_select[0], coef[3], coef[5], zero_a, gain[0]);
  assign mul_b[3]  = pick_b(mul_select[0], whole(y1_im), low_part(z2_im[11:0]), zero_b, low_part(z1_re[11:0]));
  assign mul_a[4]  = pick_a(mul_select[1], coef[0], coef[4], zero_a, gain[1]);
  assign mul_b[4]  = pick_b(mul_select[1], whole(y1_im), whole(z2_im[23:12]), zero_b, whole(z2_im[23:12]));
  assign mul_a[5]  = pick_a(mul_select[1], coef[1], coef[5], zero_a, gain[0]);
  assign mul_b[5]  = pick_b(mul_select[1], whole(y1_re), whole(z2_re[23:12]), zero_b, whole(z1_im[23:12]));
  assign mul_a[6]  = pick_a(mul_select[1], coef[2], coef[4], zero_a, gain[1]);
  assign mul_b[6]  = pick_b(mul_select[1], whole(y1_im), low_part(z2_im[11:0]), zero_b, low_part(z2_im[11:0]));
  assign mul_a[7]  = pick_a(mul_select[1], coef[3], coef[5], zero_a, gain[0]);
  assign mul_b[7]  = pick_b(mul_select[1], whole(y1_re), low_part(z2_re[11:0]), zero_b, low_part(z1_im[11:0]));
  assign mul_a[8]  = pick_a(mul_select[2], zero_a, coef[8], coef[10], gain[2]);
  assign mul_b[8]  = pick_b(mul_select[2], zero_b, whole(z2_re[23:12]), whole(z3_re[23:12]), whole(z3_re[23:12]));
  assign mul_a[9]  = pick_a(mul_select[2], zero_a, coef[9], coef[11], gain[3]);
  assign mul_b[9]  = pick_b(mul_select[2], zero_b, whole(z2_im[23:12]), whole(z3_im[23:12]), whole(z4_re[23:12]));
  assign mul_a[10] = pick_a(mul_select[2], coef[6], coef[8], coef[10], gain[2]);
  assign mul_b[10] = pick_b(mul_select[2], whole(y1_re), low_part(z2_re[11:0]), low_part(z3_re[11:0]), low_part(z3_re[11:0]));
  assign mul_a[11] = pick_a(mul_select[2], coef[7], coef[9], coef[11], gain[3]);
  assign mul_b[11] = pick_b(mul_select[2], whole(y1_im), low_part(z2_im[11:0]), low_part(z3_im[11:0]), low_part(z4_re[11:0]));
  assign mul_a[12] = pick_a(mul_select[3], zero_a, coef[8], coef[10], gain[2]);
  assign mul_b[12] = pick_b(mul_select[3], zero_b, whole(z2_im[23:12]), whole(z3_im[23:12]), whole(z3_im[23:12]));
  assign mul_a[13] = pick_a(mul_select[3], zero_a, coef[9], coef[11], gain[3]);
  assign mul_b[13] = pick_b(mul_select[3], zero_b, whole(z2_re[23:12]), whole(z3_re[23:12]), whole(z4_im[23:12]));
  assign mul_a[14] = pick_a(mul_select[3], coef[6], coef[8], coef[10], gain[2]);
  assign mul_b[14] = pick_b(mul_select[3], whole(y1_im), low_part(z2_im[11:0]), low_part(z3_im[11:0]), low_part(z3_im[11:0]));
  assign mul_a[15] = pick_a(mul_select[3], coef[7], coef[9], coef[11], gain[3]);
  assign mul_b[15] = pick_b(mul_select[3], whole(y1_re), low_part(z2_re[11:0]), low_part(z3_re[11:0]), low_part(z4_im[11:0]));

  logic signed [27:0] prod_q [16];
  logic [3:0]         sum_shift_q;

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 16; i++) begin
      prod_q[i] <= 28'($signed(mul_a[i]) * $signed(mul_b[i]));
    end
    sum_shift_q <= mul_step[3] ? 4'd14 : 4'd14 - mul_word[243:240];
  end

  // stage 2: combine products
  logic signed [39:0] sum_next [8];
  logic signed [39:0] sum_q [8];
  logic [13:0]        round_mask_q;
  logic [3:0]         round_shift_q;

  for (genvar u = 0; u < 2; u++) begin : gen_sum_first
    logic signed [29:0] high;
    logic signed [29:0] low;
    logic signed [27:0] pa;
    logic signed [27:0] pb;
    logic signed [27:0] pc;

    assign pa = prod_q[4*u];
    assign pb = prod_q[4*u+1];
    assign pc = prod_q[4*u+3];
    assign high = first_out_q[u] ? 30'(pb) : 30'sd0;
    assign low = first_out_q[u] ? 30'(pc) : (u == 0 ? 30'(pa) - 30'(pb) : 30'(pa) + 30'(pb));
    assign sum_next[u] = (40'(high) <<< 12) + 40'(low);
  end

  for (genvar u = 2; u < 6; u++) begin : gen_sum_pair
    localparam int Base = 4 * (u - 2);
    localparam bit Minus = (u % 2) == 0;
    logic signed [29:0] high;
    logic signed [29:0] low;
    logic signed [27:0] pa;
    logic signed [27:0] pb;
    logic signed [27:0] pc;
    logic signed [27:0] pd;

    assign pa = pair_step_q[u][0] ? 28'sd0 : prod_q[Base];
    assign pb = (pair_step_q[u][1] || pair_step_q[u][2]) ? prod_q[Base+1] : 28'sd0;
    assign pc = prod_q[Base+2];
    assign pd = pair_step_q[u][3] ? 28'sd0 : prod_q[Base+3];
    assign high = Minus ? 30'(pa) - 30'(pb) : 30'(pa) + 30'(pb);
    assign low = Minus ? 30'(pc) - 30'(pd) : 30'(pc) + 30'(pd);
    assign sum_next[u] = (40'(high) <<< 12) + 40'(low);
  end

  assign sum_next[6] = (40'(prod_q[9]) <<< 12) + 40'(prod_q[11]);
  assign sum_next[7] = (40'(prod_q[13]) <<< 12) + 40'(prod_q[15]);

  always_ff @(posedge gclk) begin
    for (int u = 0; u < 8; u++) begin
      sum_q[u] <= sum_next[u];
    end
    round_shift_q <= sum_shift_q;
    round_mask_q <= 14'((15'd1 << sum_shift_q) - 15'd1);
  end

  // stage 3: round, subtract, saturate
  logic [47:0] round_z2;
  logic [47:0] round_z3;
  logic [47:0] round_z4;
  logic [7:0]  round_exp;
  logic [31:0] round_tag;
  logic        round_last;

  always_comb begin
    round_z2 = '0;
    round_z3 = '0;
    round_z4 = '0;
    for (int s = 0; s < 3; s++) begin
      round_z2 = round_z2 | ({48{round_slot_q[s]}} & slot_z2[s]);
      round_z3 = round_z3 | ({48{round_slot_q[s]}} & slot_z3[s]);
      round_z4 = round_z4 | ({48{round_slot_q[s]}} & slot_z4[s]);
    end
  end

  always_comb begin
    round_exp = '0;
    round_tag = '0;
    round_last = 1'b0;
    for (int b = 0; b < 4; b++) begin
      round_exp = round_exp | ({8{round_bank_q[b]}} & bank[b][251:244]);
      round_tag = round_tag | ({32{round_bank_q[b]}} & bank[b][283:252]);
      round_last = round_last | (round_bank_q[b] & bank[b][284]);
    end
  end

  logic [23:0] round_base [8];

  assign round_base[0] = round_z2[23:0];
  assign round_base[1] = round_z2[47:24];
  assign round_base[2] = round_z3[23:0];
  assign round_base[3] = round_z3[47:24];
  assign round_base[4] = round_z4[23:0];
  assign round_base[5] = round_z4[47:24];
  assign round_base[6] = '0;
  assign round_base[7] = '0;

  logic [13:0] half_mask;
  logic [13:0] sticky_mask;
  logic [15:0] round_out [8];

  assign sticky_mask = round_mask_q >> 1;
  assign half_mask = round_mask_q ^ sticky_mask;

  for (genvar u = 0; u < 8; u++) begin : gen_round
    logic signed [39:0] quotient;
    logic               half;
    logic               sticky;
    logic               round_up;
    logic signed [40:0] base;
    logic signed [40:0] result;

    assign quotient = sum_q[u] >>> round_shift_q;
    assign half = |(sum_q[u][13:0] & half_mask);
    assign sticky = |(sum_q[u][13:0] & sticky_mask);
    assign round_up = half & (sticky | quotient[0]);
    assign base = round_out_q[u] ? 41'sd0 : 41'(signed'(round_base[u]));

    // the output step adds the rounded product, the other steps subtract it from z
    assign result = round_out_q[u] ? 41'(quotient) + 41'(round_up) : base + 41'(~quotient) + 41'(!round_up);

    if (u < 6) begin : gen_z
      assign round_z[u] = (result > 41'sd8388607) ? 24'sd8388607 :
                          (result < -41'sd8388607) ? -24'sd8388607 : result[23:0];
    end

    assign round_out[u] = (result > 41'sd32767) ? 16'sd32767 :
                          (result < -41'sd32767) ? -16'sd32767 : result[15:0];
  end

  // output register
  logic [127:0] out_data_q;
  logic [39:0]  out_user_q;
  logic         out_last_q;

  always_ff @(posedge gclk) begin
    for (int u = 0; u < 8; u++) begin
      out_data_q[16*u +: 16] <= round_out[u];
    end
    out_user_q <= {round_tag, round_exp - 8'd14};
    out_last_q <= round_last;
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_user = out_user_q;
  assign out_last = out_last_q;

endmodule
