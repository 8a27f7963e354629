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
  // samples until cycle 9. The operands of a step are loaded in the cycle before it
  // issues, which is the load cycle or the round cycle of the step before. The bank and
  // slot selects follow the vector from its round stage to its next issue. The slot
  // select stays empty for step 4, whose round stage then adds to zero.
  logic [3:0] mul_step;
  logic [2:0] round_step;
  logic [3:0] next_step;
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
  assign round_step = {stage_valid_q[9], stage_valid_q[6], stage_valid_q[3]};
  assign next_step = {stage_valid_q[9], stage_valid_q[6], stage_valid_q[3], ld_valid};
  assign round_again = |round_step;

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
      mul_slot_q <= load_slot | ((round_step[0] || round_step[1]) ? round_slot_q : 3'd0);
      sum_slot_q <= mul_slot_q;
      round_slot_q <= sum_slot_q;
    end
  end

  // copies of the step selects for the sum stage, to keep fanout low
  logic [3:0] pair_step_q [2:5];
  logic       first_out_q [2];

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int u = 2; u <= 5; u++) begin
        pair_step_q[u] <= '0;
      end
      for (int u = 0; u < 2; u++) begin
        first_out_q[u] <= 1'b0;
      end
    end else begin
      for (int u = 2; u <= 5; u++) begin
        pair_step_q[u] <= mul_step;
      end
      for (int u = 0; u < 2; u++) begin
        first_out_q[u] <= mul_step[3];
      end
    end
  end

  // factor banks, each on its own gated clock
  // Step 1 takes its coefficients from the load bus, so a bank keeps M32, M42, M43, the
  // gains, both exponents, the tag and tlast.
  logic [194:0] bank [4];

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic         bank_clk;
    logic [194:0] bank_q;

    clock_gate u_clock_gate (
      .clk(gclk),
      .en(load_bank[b]),
      .test_en(scan_en),
      .gclk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_q <= {ld_last, ld_tag, ld_word[255:248], ld_word[243:120], ld_word[89:60]};
    end

    assign bank[b] = bank_q;
  end

  logic [194:0] kept;

  always_comb begin
    kept = '0;
    for (int b = 0; b < 4; b++) begin
      kept = kept | ({195{round_bank_q[b]}} & bank[b]);
    end
  end

  // sample slots: z1 is y1, z2 to z4 start as y2 to y4 and are overwritten by steps 1 and 2
  logic [23:0] slot_z1 [3];
  logic [47:0] slot_z2 [3];
  logic [47:0] slot_z3 [3];
  logic [47:0] slot_z4 [3];
  logic [23:0] round_z [6];

  function automatic logic [23:0] widen(input logic [11:0] sample);
    widen = {{12{sample[11]}}, sample};
  endfunction

  for (genvar s = 0; s < 3; s++) begin : gen_slot
    logic        z1_clk;
    logic        z2_clk;
    logic        z34_clk;
    logic        write;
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

    clock_gate u_z34_gate (
      .clk(gclk),
      .en(load_slot[s] || (write && (round_step[0] || round_step[1]))),
      .test_en(scan_en),
      .gclk(z34_clk)
    );

    always_ff @(posedge z1_clk) begin
      z1_q <= ld_data[23:0];
    end

    always_ff @(posedge z2_clk) begin
      z2_q <= load_slot[s] ? {widen(ld_data[47:36]), widen(ld_data[35:24])} : {round_z[1], round_z[0]};
    end

    always_ff @(posedge z34_clk) begin
      z3_q <= load_slot[s] ? {widen(ld_data[71:60]), widen(ld_data[59:48])} : {round_z[3], round_z[2]};
      z4_q <= load_slot[s] ? {widen(ld_data[95:84]), widen(ld_data[83:72])} : {round_z[5], round_z[4]};
    end

    assign slot_z1[s] = z1_q;
    assign slot_z2[s] = z2_q;
    assign slot_z3[s] = z3_q;
    assign slot_z4[s] = z4_q;
  end

  logic [23:0] round_z1;
  logic [47:0] round_z2;
  logic [47:0] round_z3;
  logic [47:0] round_z4;

  always_comb begin
    round_z1 = '0;
    round_z2 = '0;
    round_z3 = '0;
    round_z4 = '0;
    for (int s = 0; s < 3; s++) begin
      round_z1 = round_z1 | ({24{round_slot_q[s]}} & slot_z1[s]);
      round_z2 = round_z2 | ({48{round_slot_q[s]}} & slot_z2[s]);
      round_z3 = round_z3 | ({48{round_slot_q[s]}} & slot_z3[s]);
      round_z4 = round_z4 | ({48{round_slot_q[s]}} & slot_z4[s]);
    end
  end

  // operand select for the next issue
  function automatic logic [15:0] coef(input logic [14:0] field);
    coef = -{field[14], field};
  endfunction

  function automatic logic [15:0] gain(input logic [14:0] field);
    gain = {1'b0, field};
  endfunction

  function automatic logic [12:0] whole(input logic [11:0] part);
    whole = {part[11], part};
  endfunction

  function automatic logic [12:0] unsigned_part(input logic [11:0] part);
    unsigned_part = {1'b0, part};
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

  // coefficients: step 1 from the load bus, the others from the bank
  // Steps 1 to 3 multiply by -M, so that their sums arrive negated and the round stage
  // adds the rounded sum to z in every step. Rounding to even is symmetric, so the
  // result is the same.
  logic [15:0] m21_re;
  logic [15:0] m21_im;
  logic [15:0] m31_re;
  logic [15:0] m31_im;
  logic [15:0] m41_re;
  logic [15:0] m41_im;
  logic [15:0] m32_re;
  logic [15:0] m32_im;
  logic [15:0] m42_re;
  logic [15:0] m42_im;
  logic [15:0] m43_re;
  logic [15:0] m43_im;
  logic [15:0] u1;
  logic [15:0] u2;
  logic [15:0] u3;
  logic [15:0] u4;
  logic [15:0] zero_a;

  assign m21_re = coef(ld_word[14:0]);
  assign m21_im = coef(ld_word[29:15]);
  assign m31_re = coef(ld_word[44:30]);
  assign m31_im = coef(ld_word[59:45]);
  assign m41_re = coef(ld_word[104:90]);
  assign m41_im = coef(ld_word[119:105]);
  assign m32_re = coef(kept[14:0]);
  assign m32_im = coef(kept[29:15]);
  assign m42_re = coef(kept[44:30]);
  assign m42_im = coef(kept[59:45]);
  assign m43_re = coef(kept[74:60]);
  assign m43_im = coef(kept[89:75]);
  assign u1 = gain(kept[104:90]);
  assign u2 = gain(kept[119:105]);
  assign u3 = gain(kept[134:120]);
  assign u4 = gain(kept[149:135]);
  assign zero_a = '0;

  // samples: step 1 from the load bus, steps 2 and 3 from the round stage, step 4 from
  // the slot and, for z4, from the round stage
  logic [11:0] y1_re;
  logic [11:0] y1_im;
  logic [23:0] z2_re;
  logic [23:0] z2_im;
  logic [23:0] z3_re;
  logic [23:0] z3_im;
  logic [23:0] z1_re_kept;
  logic [23:0] z1_im_kept;
  logic [23:0] z2_re_kept;
  logic [23:0] z2_im_kept;
  logic [23:0] z3_re_kept;
  logic [23:0] z3_im_kept;
  logic [23:0] z4_re;
  logic [23:0] z4_im;
  logic [12:0] zero_b;

  assign y1_re = ld_data[11:0];
  assign y1_im = ld_data[23:12];
  assign z2_re = round_z[0];
  assign z2_im = round_z[1];
  assign z3_re = round_z[2];
  assign z3_im = round_z[3];
  assign z4_re = round_z[4];
  assign z4_im = round_z[5];
  assign z1_re_kept = widen(round_z1[11:0]);
  assign z1_im_kept = widen(round_z1[23:12]);
  assign z2_re_kept = round_z2[23:0];
  assign z2_im_kept = round_z2[47:24];
  assign z3_re_kept = round_z3[23:0];
  assign z3_im_kept = round_z3[47:24];
  assign zero_b = '0;

  // multipliers 0 to 7 are idle in step 3
  logic [15:0] next_a [16];
  logic [12:0] next_b [16];

  assign next_a[0]  = pick_a(next_step, m21_re, m32_re, zero_a, u2);
  assign next_b[0]  = pick_b(next_step, whole(y1_re), whole(z2_re[23:12]), zero_b, whole(z2_re_kept[23:12]));
  assign next_a[1]  = pick_a(next_step, m21_im, m32_im, zero_a, u1);
  assign next_b[1]  = pick_b(next_step, whole(y1_im), whole(z2_im[23:12]), zero_b, whole(z1_re_kept[23:12]));
  assign next_a[2]  = pick_a(next_step, m31_re, m32_re, zero_a, u2);
  assign next_b[2]  = pick_b(next_step, whole(y1_re), unsigned_part(z2_re[11:0]), zero_b, unsigned_part(z2_re_kept[11:0]));
  assign next_a[3]  = pick_a(next_step, m31_im, m32_im, zero_a, u1);
  assign next_b[3]  = pick_b(next_step, whole(y1_im), unsigned_part(z2_im[11:0]), zero_b, unsigned_part(z1_re_kept[11:0]));
  assign next_a[4]  = pick_a(next_step, m21_re, m32_re, zero_a, u2);
  assign next_b[4]  = pick_b(next_step, whole(y1_im), whole(z2_im[23:12]), zero_b, whole(z2_im_kept[23:12]));
  assign next_a[5]  = pick_a(next_step, m21_im, m32_im, zero_a, u1);
  assign next_b[5]  = pick_b(next_step, whole(y1_re), whole(z2_re[23:12]), zero_b, whole(z1_im_kept[23:12]));
  assign next_a[6]  = pick_a(next_step, m31_re, m32_re, zero_a, u2);
  assign next_b[6]  = pick_b(next_step, whole(y1_im), unsigned_part(z2_im[11:0]), zero_b, unsigned_part(z2_im_kept[11:0]));
  assign next_a[7]  = pick_a(next_step, m31_im, m32_im, zero_a, u1);
  assign next_b[7]  = pick_b(next_step, whole(y1_re), unsigned_part(z2_re[11:0]), zero_b, unsigned_part(z1_im_kept[11:0]));
  assign next_a[8]  = pick_a(next_step, zero_a, m42_re, m43_re, u3);
  assign next_b[8]  = pick_b(next_step, zero_b, whole(z2_re[23:12]), whole(z3_re[23:12]), whole(z3_re_kept[23:12]));
  assign next_a[9]  = pick_a(next_step, zero_a, m42_im, m43_im, u4);
  assign next_b[9]  = pick_b(next_step, zero_b, whole(z2_im[23:12]), whole(z3_im[23:12]), whole(z4_re[23:12]));
  assign next_a[10] = pick_a(next_step, m41_re, m42_re, m43_re, u3);
  assign next_b[10] = pick_b(next_step, whole(y1_re), unsigned_part(z2_re[11:0]), unsigned_part(z3_re[11:0]), unsigned_part(z3_re_kept[11:0]));
  assign next_a[11] = pick_a(next_step, m41_im, m42_im, m43_im, u4);
  assign next_b[11] = pick_b(next_step, whole(y1_im), unsigned_part(z2_im[11:0]), unsigned_part(z3_im[11:0]), unsigned_part(z4_re[11:0]));
  assign next_a[12] = pick_a(next_step, zero_a, m42_re, m43_re, u3);
  assign next_b[12] = pick_b(next_step, zero_b, whole(z2_im[23:12]), whole(z3_im[23:12]), whole(z3_im_kept[23:12]));
  assign next_a[13] = pick_a(next_step, zero_a, m42_im, m43_im, u4);
  assign next_b[13] = pick_b(next_step, zero_b, whole(z2_re[23:12]), whole(z3_re[23:12]), whole(z4_im[23:12]));
  assign next_a[14] = pick_a(next_step, m41_re, m42_re, m43_re, u3);
  assign next_b[14] = pick_b(next_step, whole(y1_im), unsigned_part(z2_im[11:0]), unsigned_part(z3_im[11:0]), unsigned_part(z3_im_kept[11:0]));
  assign next_a[15] = pick_a(next_step, m41_im, m42_im, m43_im, u4);
  assign next_b[15] = pick_b(next_step, whole(y1_re), unsigned_part(z2_re[11:0]), unsigned_part(z3_re[11:0]), unsigned_part(z4_im[11:0]));

  // stage 1: multiply
  logic [15:0]        op_a_q [16];
  logic [12:0]        op_b_q [16];
  logic [3:0]         mul_shift_q;
  logic signed [27:0] prod_q [16];
  logic [3:0]         sum_shift_q;
  logic [3:0]         next_exponent;

  assign next_exponent = ld_valid ? ld_word[243:240] : kept[153:150];

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 16; i++) begin
      op_a_q[i] <= next_a[i];
      op_b_q[i] <= next_b[i];
    end
    mul_shift_q <= next_step[3] ? 4'd14 : 4'd14 - next_exponent;
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 16; i++) begin
      prod_q[i] <= 28'($signed(op_a_q[i]) * $signed(op_b_q[i]));
    end
    sum_shift_q <= mul_shift_q;
  end

  // stage 2: combine products
  logic signed [39:0] sum_next [8];
  logic signed [39:0] sum_q [8];
  logic [13:0]        round_mask_q;
  logic [3:0]         round_shift_q;

  for (genvar u = 0; u < 2; u++) begin : gen_sum_first
    logic signed [27:0] high;
    logic signed [27:0] low;
    logic signed [28:0] middle;

    assign high = first_out_q[u] ? prod_q[4*u+1] : 28'sd0;
    assign low = first_out_q[u] ? prod_q[4*u+3] : prod_q[4*u];
    assign middle = first_out_q[u] ? 29'sd0 : (u == 0 ? -29'(prod_q[4*u+1]) : 29'(prod_q[4*u+1]));
    assign sum_next[u] = (40'(high) <<< 12) + 40'(low) + 40'(middle);
  end

  for (genvar u = 2; u < 6; u++) begin : gen_sum_pair
    localparam int Base = 4 * (u - 2);
    localparam bit Minus = (u % 2) == 0;
    logic signed [27:0] pa;
    logic signed [27:0] pb;
    logic signed [27:0] pc;
    logic signed [27:0] pd;

    assign pa = pair_step_q[u][0] ? 28'sd0 : prod_q[Base];
    assign pb = (pair_step_q[u][1] || pair_step_q[u][2]) ? prod_q[Base+1] : 28'sd0;
    assign pc = prod_q[Base+2];
    assign pd = pair_step_q[u][3] ? 28'sd0 : prod_q[Base+3];

    if (Minus) begin : gen_minus
      assign sum_next[u] = (40'(pa) <<< 12) - (40'(pb) <<< 12) + 40'(pc) - 40'(pd);
    end else begin : gen_plus
      assign sum_next[u] = (40'(pa) <<< 12) + (40'(pb) <<< 12) + 40'(pc) + 40'(pd);
    end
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

  // stage 3: round, add, saturate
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
    assign base = 41'(signed'(round_base[u]));
    assign result = base + 41'(quotient) + 41'(round_up);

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
    out_user_q <= {kept[193:162], kept[161:154] - 8'd14};
    out_last_q <= kept[194];
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_user = out_user_q;
  assign out_last = out_last_q;

endmodule
