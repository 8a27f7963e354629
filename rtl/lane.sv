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

  // A vector is loaded into bank load_bank_q in cycle 0 and spends lane cycles 1 to 12
  // here. Its four steps issue their products in cycles 1, 4, 7 and 10 on one shared
  // set of 16 multipliers, so two vectors must never enter 3, 6 or 9 cycles apart.
  // The dispatcher keeps that rule and the spacing of at least 4 cycles.

  logic        gclk;
  logic        lane_busy;
  logic [12:1] stage_valid_q;
  logic [1:0]  stage_bank_q [1:12];
  logic [1:0]  load_bank_q;
  logic        out_valid_q;

  assign lane_busy = rst | ld_valid | (|stage_valid_q) | out_valid_q;

  clock_gate u_clock_gate (
    .clk(clk),
    .en(lane_busy),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // step and bank selects
  logic [3:0] mul_step;
  logic [3:0] sum_step;
  logic [3:0] round_step;
  logic [3:0] mul_sel_q;
  logic [3:0] sum_sel_q;
  logic [3:0] round_sel_q;
  logic       mul_next_any;
  logic [1:0] mul_next_bank;

  assign mul_step = {stage_valid_q[10], stage_valid_q[7], stage_valid_q[4], stage_valid_q[1]};
  assign sum_step = {stage_valid_q[11], stage_valid_q[8], stage_valid_q[5], stage_valid_q[2]};
  assign round_step = {stage_valid_q[12], stage_valid_q[9], stage_valid_q[6], stage_valid_q[3]};

  assign mul_next_any = ld_valid | stage_valid_q[3] | stage_valid_q[6] | stage_valid_q[9];

  always_comb begin
    mul_next_bank = load_bank_q;
    if (stage_valid_q[3]) begin
      mul_next_bank = stage_bank_q[3];
    end
    if (stage_valid_q[6]) begin
      mul_next_bank = stage_bank_q[6];
    end
    if (stage_valid_q[9]) begin
      mul_next_bank = stage_bank_q[9];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_valid_q <= '0;
      load_bank_q <= '0;
      out_valid_q <= 1'b0;
      mul_sel_q <= '0;
      sum_sel_q <= '0;
      round_sel_q <= '0;
      for (int k = 1; k <= 12; k++) begin
        stage_bank_q[k] <= '0;
      end
    end else begin
      stage_valid_q <= {stage_valid_q[11:1], ld_valid};
      stage_bank_q[1] <= load_bank_q;
      for (int k = 2; k <= 12; k++) begin
        stage_bank_q[k] <= stage_bank_q[k-1];
      end
      if (ld_valid) begin
        load_bank_q <= load_bank_q + 2'd1;
      end
      out_valid_q <= stage_valid_q[12];
      for (int b = 0; b < 4; b++) begin
        mul_sel_q[b] <= mul_next_any && (mul_next_bank == 2'(b));
      end
      sum_sel_q <= mul_sel_q;
      round_sel_q <= sum_sel_q;
    end
  end

  // factor banks and vector state
  logic [255:0] bank_q [4];
  logic [31:0]  tag_q [4];
  logic         last_q [4];
  logic [23:0]  z1_q [4];
  logic [47:0]  z2_q [4];
  logic [47:0]  z3_q [4];
  logic [47:0]  z4_q [4];
  logic [15:0]  round_out [8];

  function automatic logic [23:0] widen(input logic [11:0] sample);
    widen = {{12{sample[11]}}, sample};
  endfunction

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 4; b++) begin
      if (ld_valid && load_bank_q == 2'(b)) begin
        bank_q[b] <= ld_word;
        tag_q[b] <= ld_tag;
        last_q[b] <= ld_last;
      end
    end
  end

  logic [23:0] round_z [6];

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 4; b++) begin
      if (ld_valid && load_bank_q == 2'(b)) begin
        z1_q[b] <= ld_data[23:0];
        z2_q[b] <= {widen(ld_data[47:36]), widen(ld_data[35:24])};
        z3_q[b] <= {widen(ld_data[71:60]), widen(ld_data[59:48])};
        z4_q[b] <= {widen(ld_data[95:84]), widen(ld_data[83:72])};
      end
      if (round_sel_q[b] && round_step[0]) begin
        z2_q[b] <= {round_z[1], round_z[0]};
      end
      if (round_sel_q[b] && (round_step[0] || round_step[1])) begin
        z3_q[b] <= {round_z[3], round_z[2]};
      end
      if (round_sel_q[b] && (round_step[0] || round_step[1] || round_step[2])) begin
        z4_q[b] <= {round_z[5], round_z[4]};
      end
    end
  end

  // stage 1: operand select and multiply
  logic [247:0] mul_word;
  logic [23:0]  mul_z1;
  logic [47:0]  mul_z2;
  logic [47:0]  mul_z3;
  logic [47:0]  mul_z4;

  always_comb begin
    mul_word = '0;
    mul_z1 = '0;
    mul_z2 = '0;
    mul_z3 = '0;
    mul_z4 = '0;
    for (int b = 0; b < 4; b++) begin
      mul_word = mul_word | ({248{mul_sel_q[b]}} & bank_q[b][247:0]);
      mul_z1 = mul_z1 | ({24{mul_sel_q[b]}} & z1_q[b]);
      mul_z2 = mul_z2 | ({48{mul_sel_q[b]}} & z2_q[b]);
      mul_z3 = mul_z3 | ({48{mul_sel_q[b]}} & z3_q[b]);
      mul_z4 = mul_z4 | ({48{mul_sel_q[b]}} & z4_q[b]);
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

  assign mul_a[0]  = pick_a(mul_step, coef[0], coef[4], zero_a, gain[1]);
  assign mul_b[0]  = pick_b(mul_step, whole(y1_re), whole(z2_re[23:12]), zero_b, whole(z2_re[23:12]));
  assign mul_a[1]  = pick_a(mul_step, coef[1], coef[5], zero_a, gain[0]);
  assign mul_b[1]  = pick_b(mul_step, whole(y1_im), whole(z2_im[23:12]), zero_b, whole(z1_re[23:12]));
  assign mul_a[2]  = pick_a(mul_step, coef[2], coef[4], zero_a, gain[1]);
  assign mul_b[2]  = pick_b(mul_step, whole(y1_re), low_part(z2_re[11:0]), zero_b, low_part(z2_re[11:0]));
  assign mul_a[3]  = pick_a(mul_step, coef[3], coef[5], zero_a, gain[0]);
  assign mul_b[3]  = pick_b(mul_step, whole(y1_im), low_part(z2_im[11:0]), zero_b, low_part(z1_re[11:0]));
  assign mul_a[4]  = pick_a(mul_step, coef[0], coef[4], zero_a, gain[1]);
  assign mul_b[4]  = pick_b(mul_step, whole(y1_im), whole(z2_im[23:12]), zero_b, whole(z2_im[23:12]));
  assign mul_a[5]  = pick_a(mul_step, coef[1], coef[5], zero_a, gain[0]);
  assign mul_b[5]  = pick_b(mul_step, whole(y1_re), whole(z2_re[23:12]), zero_b, whole(z1_im[23:12]));
  assign mul_a[6]  = pick_a(mul_step, coef[2], coef[4], zero_a, gain[1]);
  assign mul_b[6]  = pick_b(mul_step, whole(y1_im), low_part(z2_im[11:0]), zero_b, low_part(z2_im[11:0]));
  assign mul_a[7]  = pick_a(mul_step, coef[3], coef[5], zero_a, gain[0]);
  assign mul_b[7]  = pick_b(mul_step, whole(y1_re), low_part(z2_re[11:0]), zero_b, low_part(z1_im[11:0]));
  assign mul_a[8]  = pick_a(mul_step, zero_a, coef[8], coef[10], gain[2]);
  assign mul_b[8]  = pick_b(mul_step, zero_b, whole(z2_re[23:12]), whole(z3_re[23:12]), whole(z3_re[23:12]));
  assign mul_a[9]  = pick_a(mul_step, zero_a, coef[9], coef[11], gain[3]);
  assign mul_b[9]  = pick_b(mul_step, zero_b, whole(z2_im[23:12]), whole(z3_im[23:12]), whole(z4_re[23:12]));
  assign mul_a[10] = pick_a(mul_step, coef[6], coef[8], coef[10], gain[2]);
  assign mul_b[10] = pick_b(mul_step, whole(y1_re), low_part(z2_re[11:0]), low_part(z3_re[11:0]), low_part(z3_re[11:0]));
  assign mul_a[11] = pick_a(mul_step, coef[7], coef[9], coef[11], gain[3]);
  assign mul_b[11] = pick_b(mul_step, whole(y1_im), low_part(z2_im[11:0]), low_part(z3_im[11:0]), low_part(z4_re[11:0]));
  assign mul_a[12] = pick_a(mul_step, zero_a, coef[8], coef[10], gain[2]);
  assign mul_b[12] = pick_b(mul_step, zero_b, whole(z2_im[23:12]), whole(z3_im[23:12]), whole(z3_im[23:12]));
  assign mul_a[13] = pick_a(mul_step, zero_a, coef[9], coef[11], gain[3]);
  assign mul_b[13] = pick_b(mul_step, zero_b, whole(z2_re[23:12]), whole(z3_re[23:12]), whole(z4_im[23:12]));
  assign mul_a[14] = pick_a(mul_step, coef[6], coef[8], coef[10], gain[2]);
  assign mul_b[14] = pick_b(mul_step, whole(y1_im), low_part(z2_im[11:0]), low_part(z3_im[11:0]), low_part(z3_im[11:0]));
  assign mul_a[15] = pick_a(mul_step, coef[7], coef[9], coef[11], gain[3]);
  assign mul_b[15] = pick_b(mul_step, whole(y1_re), low_part(z2_re[11:0]), low_part(z3_re[11:0]), low_part(z4_im[11:0]));

  logic signed [28:0] prod_q [16];
  logic [3:0]         sum_shift_q;

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 16; i++) begin
      prod_q[i] <= $signed(mul_a[i]) * $signed(mul_b[i]);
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
    logic signed [28:0] pa;
    logic signed [28:0] pb;
    logic signed [28:0] pc;

    assign pa = prod_q[4*u];
    assign pb = prod_q[4*u+1];
    assign pc = prod_q[4*u+3];
    assign high = sum_step[3] ? 30'(pb) : 30'sd0;
    assign low = sum_step[3] ? 30'(pc) : (u == 0 ? 30'(pa) - 30'(pb) : 30'(pa) + 30'(pb));
    assign sum_next[u] = (40'(high) <<< 12) + 40'(low);
  end

  for (genvar u = 2; u < 6; u++) begin : gen_sum_pair
    localparam int Base = 4 * (u - 2);
    localparam bit Minus = (u % 2) == 0;
    logic signed [29:0] high;
    logic signed [29:0] low;
    logic signed [28:0] pa;
    logic signed [28:0] pb;
    logic signed [28:0] pc;
    logic signed [28:0] pd;

    assign pa = sum_step[0] ? 29'sd0 : prod_q[Base];
    assign pb = (sum_step[1] || sum_step[2]) ? prod_q[Base+1] : 29'sd0;
    assign pc = prod_q[Base+2];
    assign pd = sum_step[3] ? 29'sd0 : prod_q[Base+3];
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
    round_exp = '0;
    round_tag = '0;
    round_last = 1'b0;
    for (int b = 0; b < 4; b++) begin
      round_z2 = round_z2 | ({48{round_sel_q[b]}} & z2_q[b]);
      round_z3 = round_z3 | ({48{round_sel_q[b]}} & z3_q[b]);
      round_z4 = round_z4 | ({48{round_sel_q[b]}} & z4_q[b]);
      round_exp = round_exp | ({8{round_sel_q[b]}} & bank_q[b][255:248]);
      round_tag = round_tag | ({32{round_sel_q[b]}} & tag_q[b]);
      round_last = round_last | (round_sel_q[b] & last_q[b]);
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
    assign base = round_step[3] ? 41'sd0 : 41'(signed'(round_base[u]));

    // the output step adds the rounded product; the other steps subtract it from z
    assign result = round_step[3] ? 41'(quotient) + 41'(round_up) : base + 41'(~quotient) + 41'(!round_up);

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
    if (round_step[3]) begin
      for (int u = 0; u < 8; u++) begin
        out_data_q[16*u +: 16] <= round_out[u];
      end
      out_user_q <= {round_tag, round_exp - 8'd14};
      out_last_q <= round_last;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_user = out_user_q;
  assign out_last = out_last_q;

endmodule
