module factorize (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [7:0]   ref_group,
  input  logic [19:0]  cfg_loading,
  input  logic [2:0]   cfg_floor,
  output logic         b_valid,
  input  logic         b_ready,
  output logic [7:0]   b_addr,
  input  logic [319:0] rd_data,
  output logic         w_valid,
  input  logic         w_ready,
  output logic [7:0]   w_addr,
  output logic [255:0] w_data,
  output logic         clr_valid,
  output logic [7:0]   clr_group,
  output logic         busy
);

  localparam logic signed [27:0] W_MAX = 28'sd134217727;
  localparam logic signed [29:0] M_MAX = 30'sd536870911;
  localparam logic signed [29:0] MANT_MAX = 30'sd16383;

  // factor entry codes, shared by the M registers and the W operands
  localparam logic [2:0] E21 = 3'd0;
  localparam logic [2:0] E31 = 3'd1;
  localparam logic [2:0] E41 = 3'd2;
  localparam logic [2:0] E32 = 3'd3;
  localparam logic [2:0] E42 = 3'd4;
  localparam logic [2:0] E43 = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    LOAD,
    RUN,
    WRITE,
    CLEAR
  } state_t;

  typedef enum logic [2:0] {
    MUL_NONE,
    MUL_SCALE,
    MUL_REAL,
    MUL_IMAG,
    MUL_PACK
  } mul_op_t;

  typedef enum logic [2:0] {
    NEWTON_NONE,
    NEWTON_NORM,
    NEWTON_B,
    NEWTON_C,
    NEWTON_A,
    NEWTON_LAST_B
  } newton_op_t;

  // one issue slot of the multiplier pair: cterm results go to a diagonal (diag) or to the W entry dest
  typedef struct packed {
    mul_op_t    op;
    logic [2:0] m;
    logic [2:0] w;
    logic [2:0] dest;
    logic       diag;
    logic       to_d;
  } slot_t;

  function automatic slot_t slot(input mul_op_t op, input logic [2:0] m, input logic [2:0] w,
                                 input logic [2:0] dest, input logic diag, input logic to_d);
    slot_t value;
    value.op = op;
    value.m = m;
    value.w = w;
    value.dest = dest;
    value.diag = diag;
    value.to_d = to_d;
    return value;
  endfunction

  // rounding by s <= 26 places: add half_of(s), then shift_even, which clears bit 0 on a tie
  function automatic logic signed [45:0] half_of(input logic [4:0] s);
    return (s == 5'd0) ? 46'sd0 : (46'sd1 <<< (s - 5'd1));
  endfunction

  function automatic logic signed [45:0] shift_even(input logic signed [45:0] sum, input logic [4:0] s);
    logic signed [45:0] shifted;
    logic [45:0] mask;
    mask = (46'd1 << s) - 46'd1;
    shifted = sum >>> s;
    if (s != 5'd0 && (sum & mask) == 46'd0) begin
      shifted[0] = 1'b0;
    end
    return shifted;
  endfunction

  function automatic logic signed [29:0] sat30(input logic signed [45:0] value, input logic narrow);
    logic signed [45:0] limit;
    limit = narrow ? 46'(MANT_MAX) : 46'(M_MAX);
    if (value > limit) begin
      return 30'(limit);
    end
    if (value < -limit) begin
      return 30'(-limit);
    end
    return 30'(value);
  endfunction

  function automatic logic signed [27:0] sat_w(input logic signed [43:0] value);
    if (value > 44'(W_MAX)) begin
      return W_MAX;
    end
    if (value < -44'(W_MAX)) begin
      return -W_MAX;
    end
    return 28'(value);
  endfunction

  // A loaded diagonal is at most 2^19 - 1 + 2^20 - 1 = 1,572,862 LSBs, so the floor of setting 8,
  // the widest, is at most 98,303 in Q.4 and 17 bits hold every floor without a clamp.
  function automatic logic [16:0] pivot_floor(input logic signed [21:0] diag, input logic [2:0] setting);
    logic signed [21:0] shifted;
    shifted = diag >>> (5'd4 + 5'(setting));
    if (shifted < 22'sd16) begin
      return 17'd16;
    end
    return shifted[16:0];
  endfunction

  function automatic logic [28:0] magnitude(input logic signed [29:0] value);
    return value[29] ? 29'(-value) : value[28:0];
  endfunction

  function automatic logic signed [19:0] field(input logic [319:0] word, input int f);
    return word[20 * f +: 20];
  endfunction

  // engine clock

  state_t state;
  logic   engine_clk;
  logic   clock_enable;

  assign busy = state != IDLE && !rst;
  assign clock_enable = rst | ref_valid | busy;

  clock_gate u_clock_gate (
    .clk(clk),
    .en(clock_enable),
    .test_en(scan_en),
    .gclk(engine_clk)
  );

  // sequencing

  logic [7:0] group;
  logic [1:0] column;
  logic [3:0] phase;
  state_t     state_next;
  logic [1:0] column_next;
  logic [3:0] phase_next;
  logic       running;

  always_comb begin
    state_next = state;
    column_next = column;
    phase_next = phase;
    case (state)
      IDLE: begin
        if (ref_valid) begin
          state_next = READ;
        end
      end
      READ: begin
        if (b_ready) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        state_next = RUN;
        column_next = 2'd0;
        phase_next = 4'd0;
      end
      RUN: begin
        if (column == 2'd3 && phase == 4'd6) begin
          state_next = WRITE;
        end
        if (phase == 4'd10) begin
          phase_next = 4'd0;
          column_next = column + 2'd1;
        end else begin
          phase_next = phase + 4'd1;
        end
      end
      WRITE: begin
        if (w_ready) begin
          state_next = CLEAR;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      state <= IDLE;
      column <= 2'd0;
      phase <= 4'd0;
    end else begin
      state <= state_next;
      column <= column_next;
      phase <= phase_next;
    end
  end

  // the group drives the SRAM addresses, so it is reset to keep them known from reset on
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      group <= 8'd0;
    end else if (ref_valid && ref_ready) begin
      group <= ref_group;
    end
  end

  // the handshakes stay low in every cycle of reset, also before the state has returned to idle
  assign running = state == RUN;
  assign ref_ready = state == IDLE && !rst;
  assign b_valid = state == READ && !rst;
  assign b_addr = group;
  assign w_valid = state == WRITE && !rst;
  assign w_addr = group;
  assign clr_valid = state == CLEAR && !rst;
  assign clr_group = group;

  // schedule
  // Each column runs its reciprocal square root on the Newton unit in phases 0 to 6 and hands
  // the multiplier pair its mscale in phase 7 and the next diagonal's last cterm in phase 9.
  // The pair fills the phases in between with the off-critical cterms. Both operation words are
  // decoded from the next step and registered, so that the operand selects start at flops.

  mul_op_t    issue_op;
  logic [2:0] issue_dest;
  logic       issue_diag;
  logic       issue_to_d;
  slot_t      issue_next;
  newton_op_t newton_op;
  newton_op_t newton_next;

  always_comb begin
    issue_next = slot(MUL_NONE, E21, E21, E21, 1'b0, 1'b0);
    if (state_next == RUN) begin
      case ({column_next, phase_next})
        {2'd0, 4'd7}:  issue_next = slot(MUL_SCALE, E21, E21, E21, 1'b0, 1'b0);
        {2'd0, 4'd8}:  issue_next = slot(MUL_SCALE, E21, E31, E31, 1'b0, 1'b0);
        {2'd0, 4'd9}:  issue_next = slot(MUL_REAL,  E21, E21, 3'd0, 1'b1, 1'b1);
        {2'd0, 4'd10}: issue_next = slot(MUL_SCALE, E21, E41, E41, 1'b0, 1'b0);
        {2'd1, 4'd0}:  issue_next = slot(MUL_REAL,  E31, E21, E32, 1'b0, 1'b0);
        {2'd1, 4'd1}:  issue_next = slot(MUL_IMAG,  E31, E21, E32, 1'b0, 1'b0);
        {2'd1, 4'd2}:  issue_next = slot(MUL_REAL,  E41, E21, E42, 1'b0, 1'b0);
        {2'd1, 4'd3}:  issue_next = slot(MUL_IMAG,  E41, E21, E42, 1'b0, 1'b0);
        {2'd1, 4'd4}:  issue_next = slot(MUL_REAL,  E31, E31, 3'd1, 1'b1, 1'b0);
        {2'd1, 4'd5}:  issue_next = slot(MUL_REAL,  E41, E41, 3'd2, 1'b1, 1'b0);
        {2'd1, 4'd7}:  issue_next = slot(MUL_SCALE, E21, E32, E32, 1'b0, 1'b0);
        {2'd1, 4'd8}:  issue_next = slot(MUL_SCALE, E21, E42, E42, 1'b0, 1'b0);
        {2'd1, 4'd9}:  issue_next = slot(MUL_REAL,  E32, E32, 3'd1, 1'b1, 1'b1);
        {2'd2, 4'd0}:  issue_next = slot(MUL_REAL,  E41, E31, E43, 1'b0, 1'b0);
        {2'd2, 4'd1}:  issue_next = slot(MUL_IMAG,  E41, E31, E43, 1'b0, 1'b0);
        {2'd2, 4'd2}:  issue_next = slot(MUL_REAL,  E42, E32, E43, 1'b0, 1'b0);
        {2'd2, 4'd3}:  issue_next = slot(MUL_IMAG,  E42, E32, E43, 1'b0, 1'b0);
        {2'd2, 4'd4}:  issue_next = slot(MUL_REAL,  E42, E42, 3'd2, 1'b1, 1'b0);
        {2'd2, 4'd7}:  issue_next = slot(MUL_SCALE, E21, E43, E43, 1'b0, 1'b0);
        {2'd2, 4'd9}:  issue_next = slot(MUL_REAL,  E43, E43, 3'd2, 1'b1, 1'b1);
        {2'd3, 4'd0}:  issue_next = slot(MUL_PACK,  E21, E21, E21, 1'b0, 1'b0);
        {2'd3, 4'd1}:  issue_next = slot(MUL_PACK,  E31, E21, E31, 1'b0, 1'b0);
        {2'd3, 4'd2}:  issue_next = slot(MUL_PACK,  E41, E21, E41, 1'b0, 1'b0);
        {2'd3, 4'd3}:  issue_next = slot(MUL_PACK,  E32, E21, E32, 1'b0, 1'b0);
        {2'd3, 4'd4}:  issue_next = slot(MUL_PACK,  E42, E21, E42, 1'b0, 1'b0);
        {2'd3, 4'd5}:  issue_next = slot(MUL_PACK,  E43, E21, E43, 1'b0, 1'b0);
        default:       issue_next = slot(MUL_NONE,  E21, E21, E21, 1'b0, 1'b0);
      endcase
    end
  end

  always_comb begin
    newton_next = NEWTON_NONE;
    if (state_next == RUN) begin
      case (phase_next)
        4'd0: newton_next = NEWTON_NORM;
        4'd1: newton_next = NEWTON_B;
        4'd2: newton_next = NEWTON_C;
        4'd3: newton_next = NEWTON_A;
        4'd4: newton_next = NEWTON_LAST_B;
        4'd5: newton_next = NEWTON_C;
        4'd6: newton_next = column_next == 2'd3 ? NEWTON_NONE : NEWTON_A;
        default: newton_next = NEWTON_NONE;
      endcase
    end
  end

  always_ff @(posedge engine_clk) begin
    issue_dest <= issue_next.dest;
    issue_diag <= issue_next.diag;
    issue_to_d <= issue_next.to_d;
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      issue_op <= MUL_NONE;
      newton_op <= NEWTON_NONE;
    end else begin
      issue_op <= issue_next.op;
      newton_op <= newton_next;
    end
  end

  // estimate registers

  logic signed [27:0] d_value;
  logic signed [27:0] diag [3];
  logic signed [19:0] first_re [3];
  logic signed [19:0] first_im [3];
  logic signed [27:0] next_re [3];
  logic signed [27:0] next_im [3];
  logic signed [29:0] m_re [6];
  logic signed [29:0] m_im [6];

  logic signed [21:0] loaded_a11;
  logic signed [21:0] loaded_diag [3];
  logic [16:0]        floor_value [3];
  logic signed [27:0] d_floor;

  assign loaded_a11 = 22'(field(rd_data, 0)) + 22'($signed({1'b0, cfg_loading}));

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      loaded_diag[j] = 22'(field(rd_data, j + 1)) + 22'($signed({1'b0, cfg_loading}));
    end
  end

  // Newton unit

  logic [15:0] xq;
  logic [5:0]  norm_index;
  logic [15:0] y_value;
  logic [15:0] t1_value;
  logic signed [10:0] f_value;
  logic [15:0] y_column [4];
  logic [3:0]  p_column [4];

  logic [3:0]  norm_p;
  logic [27:0] norm_shifted;
  logic [28:0] norm_rounded;
  logic [15:0] norm_xq;
  logic [15:0] table_value;
  logic [15:0] table_square;
  logic [24:0] step_b_round;
  logic [24:0] step_b_sum;
  logic [10:0] step_b_t2;
  logic signed [26:0] step_c_sum;
  logic signed [10:0] step_c_delta;
  logic [30:0] step_a_sum;
  logic [15:0] step_a_t1;

  always_comb begin
    norm_p = 4'd0;
    for (int i = 1; i < 14; i++) begin
      if (d_value[2 * i +: 2] != 2'd0) begin
        norm_p = 4'(i);
      end
    end
  end

  // xq = rne(d << (26 - 2p), 12), which equals d << (14 - 2p) when p <= 7
  assign norm_shifted = 28'(d_value) << (5'd26 - {norm_p, 1'b0});
  assign norm_rounded = {1'b0, norm_shifted} + 29'd2048;

  always_comb begin
    norm_xq = norm_rounded[27:12];
    if (norm_rounded[11:0] == 12'd0) begin
      norm_xq[0] = 1'b0;
    end
    if (norm_rounded[28]) begin
      norm_xq = 16'hffff;
    end
  end

  assign norm_index = norm_xq[15] ? norm_xq[15:10] : {1'b0, norm_xq[13:9]};

  rsqrt_table u_rsqrt_table (
    .idx(norm_index),
    .value(table_value),
    .square(table_square)
  );

  // The Newton values stay within t1 < 2^15, t2 = 32768 + f with |f| < 512 and 16380 <= Y <= 32768
  // for every xq, so t2 is kept as its low 11 bits and Y * t3 is formed as Y * 2^16 - Y * f. Only yy,
  // the t1 after the last step, reaches 32768. The last step adds 16 to t2 with its rounding constant.
  assign step_b_round = newton_op == NEWTON_LAST_B ? 25'd270336 : 25'd8192;
  assign step_b_sum = {9'd0, xq} * {10'd0, t1_value[14:0]} + step_b_round;
  assign step_c_sum = $signed({1'b0, y_value}) * f_value + 27'sd32768;
  assign step_a_sum = y_value * y_value + 31'd16384;

  always_comb begin
    step_b_t2 = step_b_sum[24:14];
    if (step_b_sum[13:0] == 14'd0) begin
      step_b_t2[0] = 1'b0;
    end
    step_c_delta = step_c_sum[26:16];
    if (step_c_sum[15:0] == 16'd0) begin
      step_c_delta[0] = 1'b0;
    end
    step_a_t1 = step_a_sum[30:15];
    if (step_a_sum[14:0] == 15'd0) begin
      step_a_t1[0] = 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    case (newton_op)
      NEWTON_NORM: begin
        p_column[column] <= norm_p;
        xq <= norm_xq;
        y_value <= table_value;
        t1_value <= table_square;
      end
      NEWTON_B, NEWTON_LAST_B: begin
        f_value <= step_b_t2;
      end
      NEWTON_C: begin
        y_value <= y_value - 16'(step_c_delta);
      end
      NEWTON_A: begin
        t1_value <= step_a_t1;
      end
      default: begin
      end
    endcase
  end

  // multiplier pair, operand registers
  // Operands are selected a cycle ahead from the next slot. A value written in that same cycle
  // (yy from the Newton unit, an M from stage 2) is taken from its source to avoid a bubble.

  logic signed [29:0] operand_a0;
  logic signed [29:0] operand_a1;
  logic signed [27:0] operand_b0;
  logic signed [27:0] operand_b1;
  logic signed [29:0] operand_a0_next;
  logic signed [29:0] operand_a1_next;
  logic signed [27:0] operand_b0_next;
  logic signed [27:0] operand_b1_next;
  logic signed [29:0] selected_m_re;
  logic signed [29:0] selected_m_im;
  logic signed [27:0] selected_w_re;
  logic signed [27:0] selected_w_im;
  logic [15:0]        selected_yy;
  logic               forward_m;

  mul_op_t            post_op;
  logic [2:0]         post_dest;
  logic               post_diag;
  logic               post_to_d;
  logic               cterm_imag;
  logic signed [29:0] scaled0;
  logic signed [29:0] scaled1;

  always_comb begin
    selected_m_re = m_re[0];
    selected_m_im = m_im[0];
    for (int i = 1; i < 6; i++) begin
      if (issue_next.m == 3'(i)) begin
        selected_m_re = m_re[i];
        selected_m_im = m_im[i];
      end
    end
  end

  always_comb begin
    case (issue_next.w)
      E31: begin
        selected_w_re = 28'(first_re[1]) <<< 4;
        selected_w_im = 28'(first_im[1]) <<< 4;
      end
      E41: begin
        selected_w_re = 28'(first_re[2]) <<< 4;
        selected_w_im = 28'(first_im[2]) <<< 4;
      end
      E32: begin
        selected_w_re = next_re[0];
        selected_w_im = next_im[0];
      end
      E42: begin
        selected_w_re = next_re[1];
        selected_w_im = next_im[1];
      end
      E43: begin
        selected_w_re = next_re[2];
        selected_w_im = next_im[2];
      end
      default: begin
        selected_w_re = 28'(first_re[0]) <<< 4;
        selected_w_im = 28'(first_im[0]) <<< 4;
      end
    endcase
  end

  assign selected_yy = newton_op == NEWTON_A ? step_a_t1 : t1_value;
  assign forward_m = post_op == MUL_SCALE && post_dest == issue_next.m;

  always_comb begin
    operand_a0_next = selected_m_re;
    operand_a1_next = selected_m_im;
    operand_b0_next = selected_w_re;
    operand_b1_next = selected_w_im;
    case (issue_next.op)
      MUL_SCALE: begin
        operand_a0_next = 30'(selected_yy);
        operand_a1_next = 30'(selected_yy);
      end
      MUL_REAL: begin
        if (forward_m) begin
          operand_a0_next = scaled0;
          operand_a1_next = scaled1;
        end
      end
      MUL_IMAG: begin
        operand_a0_next = forward_m ? scaled1 : selected_m_im;
        operand_a1_next = forward_m ? scaled0 : selected_m_re;
      end
      MUL_PACK: begin
        operand_b0_next = 28'sd1;
        operand_b1_next = 28'sd1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge engine_clk) begin
    operand_a0 <= operand_a0_next;
    operand_a1 <= operand_a1_next;
    operand_b0 <= operand_b0_next;
    operand_b1 <= operand_b1_next;
  end

  // multiplier pair, stage 1
  // Each 30x28 product is taken as two 30x14 halves here and summed in stage 2. The accumulator
  // of a cterm is picked here too. No two cterms in a row share one, so no forwarding is needed.

  logic signed [27:0] accumulator_selected;
  logic signed [27:0] cterm_target;

  always_comb begin
    case ({issue_diag, issue_op == MUL_IMAG, issue_dest})
      {2'b10, 3'd1}: accumulator_selected = diag[1];
      {2'b10, 3'd2}: accumulator_selected = diag[2];
      {2'b00, E32}:  accumulator_selected = next_re[0];
      {2'b00, E42}:  accumulator_selected = next_re[1];
      {2'b00, E43}:  accumulator_selected = next_re[2];
      {2'b01, E32}:  accumulator_selected = next_im[0];
      {2'b01, E42}:  accumulator_selected = next_im[1];
      {2'b01, E43}:  accumulator_selected = next_im[2];
      default:       accumulator_selected = diag[0];
    endcase
  end

  logic signed [44:0] product_lo0;
  logic signed [43:0] product_hi0;
  logic signed [44:0] product_lo1;
  logic signed [43:0] product_hi1;

  always_ff @(posedge engine_clk) begin
    product_lo0 <= operand_a0 * $signed({1'b0, operand_b0[13:0]});
    product_hi0 <= operand_a0 * $signed(operand_b0[27:14]);
    product_lo1 <= operand_a1 * $signed({1'b0, operand_b1[13:0]});
    product_hi1 <= operand_a1 * $signed(operand_b1[27:14]);
    post_dest <= issue_dest;
    post_diag <= issue_diag;
    cterm_imag <= issue_op == MUL_IMAG;
    post_to_d <= issue_to_d;
    cterm_target <= accumulator_selected;
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      post_op <= MUL_NONE;
    end else begin
      post_op <= issue_op;
    end
  end

  // multiplier pair, stage 2
  // Halves, rounding constant and accumulator are summed in one adder per path. A cterm subtracts
  // rne(S, 16) from its accumulator as (acc * 2^16 - S + 2^15 - 1) >> 16, plus one where S ties
  // and the rounded value is odd, which a 17-bit sum of the low bits finds.

  logic [4:0]         scale_shift;
  logic               scale_narrow;
  logic [25:0]        scale_half;
  logic signed [45:0] scale_sum0;
  logic signed [45:0] scale_sum1;
  logic signed [43:0] flipped_hi1;
  logic signed [44:0] flipped_lo1;
  logic [16:0]        cterm_low;
  logic               cterm_correct;
  logic signed [59:0] cterm_total;
  logic signed [43:0] cterm_difference;
  logic signed [27:0] cterm_result;

  assign scale_sum0 = (46'(product_hi0) <<< 15) + (46'(product_lo0) <<< 1) + $signed({20'd0, scale_half});
  assign scale_sum1 = (46'(product_hi1) <<< 15) + (46'(product_lo1) <<< 1) + $signed({20'd0, scale_half});
  assign scaled0 = sat30(shift_even(scale_sum0, scale_shift), scale_narrow);
  assign scaled1 = sat30(shift_even(scale_sum1, scale_shift), scale_narrow);

  // the flipped second product is P1 for an imaginary part and -P1 for a real part
  assign flipped_hi1 = product_hi1 ^ {44{!cterm_imag}};
  assign flipped_lo1 = product_lo1 ^ {45{!cterm_imag}};

  assign cterm_low = 17'(product_lo0) + (17'(product_hi0) << 14) - (17'(flipped_hi1) << 14) - 17'(flipped_lo1)
                     - (cterm_imag ? 17'd0 : 17'd16385);
  assign cterm_correct = cterm_low[15:0] == 16'h8000 && !cterm_low[16];


  assign cterm_total = (60'(cterm_target) <<< 16) - (60'(product_hi0) <<< 14) - 60'(product_lo0)
                       + (60'(flipped_hi1) <<< 14) + 60'(flipped_lo1)
                       + (cterm_imag ? 60'sd32767 : 60'sd49152) + (cterm_correct ? 60'sd65536 : 60'sd0);
  assign cterm_difference = cterm_total[59:16];
  assign cterm_result = sat_w(cterm_difference);

  // estimate and factor registers
  // The captured estimate, the accumulators and the M entries each have a clock gate of their own
  // in place of hold multiplexers. Their enables are low whenever the engine is idle.

  localparam int NEXT_FIELD [3] = '{8, 12, 14};

  logic       load;
  logic       cterm_write;
  logic       scale_write;
  logic       first_clk;
  logic [2:0] diag_clk;
  logic [2:0] next_re_clk;
  logic [2:0] next_im_clk;
  logic [5:0] m_clk;

  assign load = state == LOAD;
  assign cterm_write = post_op == MUL_REAL || post_op == MUL_IMAG;
  assign scale_write = post_op == MUL_SCALE || post_op == MUL_PACK;

  clock_gate u_first_gate (
    .clk(clk),
    .en(load),
    .test_en(scan_en),
    .gclk(first_clk)
  );

  // pivot floors of columns 2 to 4, max(16, a_jj >> k) in Q.4 with k = cfg_floor + 8, for every
  // loaded diagonal up to the field's limit
  always_ff @(posedge first_clk) begin
    for (int k = 0; k < 3; k++) begin
      floor_value[k] <= pivot_floor(loaded_diag[k], cfg_floor);
    end
  end

  always_ff @(posedge first_clk) begin
    first_re[0] <= field(rd_data, 4);
    first_im[0] <= field(rd_data, 5);
    first_re[1] <= field(rd_data, 6);
    first_im[1] <= field(rd_data, 7);
    first_re[2] <= field(rd_data, 10);
    first_im[2] <= field(rd_data, 11);
  end

  for (genvar k = 0; k < 3; k++) begin : accumulator
    clock_gate u_diag_gate (
      .clk(clk),
      .en(load || (cterm_write && post_diag && post_dest == 3'(k))),
      .test_en(scan_en),
      .gclk(diag_clk[k])
    );

    clock_gate u_next_re_gate (
      .clk(clk),
      .en(load || (cterm_write && !post_diag && !cterm_imag && post_dest == 3'(k + 3))),
      .test_en(scan_en),
      .gclk(next_re_clk[k])
    );

    clock_gate u_next_im_gate (
      .clk(clk),
      .en(load || (cterm_write && !post_diag && cterm_imag && post_dest == 3'(k + 3))),
      .test_en(scan_en),
      .gclk(next_im_clk[k])
    );

    logic signed [27:0] diag_value;
    logic signed [27:0] next_re_value;
    logic signed [27:0] next_im_value;

    always_ff @(posedge diag_clk[k]) begin
      diag_value <= load ? 28'(loaded_diag[k]) <<< 4 : cterm_result;
    end

    always_ff @(posedge next_re_clk[k]) begin
      next_re_value <= load ? 28'(field(rd_data, NEXT_FIELD[k])) <<< 4 : cterm_result;
    end

    always_ff @(posedge next_im_clk[k]) begin
      next_im_value <= load ? 28'(field(rd_data, NEXT_FIELD[k] + 1)) <<< 4 : cterm_result;
    end

    assign diag[k] = diag_value;
    assign next_re[k] = next_re_value;
    assign next_im[k] = next_im_value;
  end

  always_comb begin
    case (post_dest)
      3'd1: d_floor = $signed({11'd0, floor_value[1]});
      3'd2: d_floor = $signed({11'd0, floor_value[2]});
      default: d_floor = $signed({11'd0, floor_value[0]});
    endcase
  end

  // a loaded a11 of one LSB or more is at least its own floor
  always_ff @(posedge engine_clk) begin
    if (load) begin
      d_value <= loaded_a11 > 22'sd0 ? {2'b00, loaded_a11[21:0], 4'd0} : 28'sd16;
    end else if (cterm_write && post_to_d) begin
      d_value <= cterm_result > d_floor ? cterm_result : d_floor;
    end
  end

  for (genvar i = 0; i < 6; i++) begin : m_entry
    clock_gate u_gate (
      .clk(clk),
      .en(scale_write && post_dest == 3'(i)),
      .test_en(scan_en),
      .gclk(m_clk[i])
    );

    logic signed [29:0] value_re;
    logic signed [29:0] value_im;

    always_ff @(posedge m_clk[i]) begin
      value_re <= scaled0;
      value_im <= scaled1;
    end

    assign m_re[i] = value_re;
    assign m_im[i] = value_im;
  end

  // packing
  // e_M needs the largest M magnitude, so every mscale result is also kept for one cycle and its
  // magnitude above bit 15 is collected.

  logic signed [29:0] last_re;
  logic signed [29:0] last_im;
  logic               last_valid;
  logic [12:0]        magnitude_high;
  logic [3:0]         e_m;
  logic [3:0]         e_m_next;
  logic [3:0]         p_min;
  logic [3:0]         p_min_next;
  logic [1:0]         u_column;
  logic               u_enable;
  logic [15:0]        u_source;
  logic [15:0]        u_rounded;
  logic [14:0]        u_mantissa;
  logic [3:0]         u_shift;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= post_op == MUL_SCALE;
    end
  end

  always_ff @(posedge engine_clk) begin
    last_re <= scaled0;
    last_im <= scaled1;
  end

  always_comb begin
    e_m_next = 4'd0;
    for (int i = 0; i < 13; i++) begin
      if (magnitude_high[i]) begin
        e_m_next = 4'(i + 1);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (state == LOAD) begin
      magnitude_high <= 13'd0;
      scale_narrow <= 1'b0;
    end else if (last_valid) begin
      magnitude_high <= magnitude_high | magnitude(last_re)[28:16] | magnitude(last_im)[28:16];
    end
    if (newton_op == NEWTON_NORM && column != 2'd3) begin
      scale_shift <= {norm_p, 1'b0};
      scale_half <= 26'(half_of({norm_p, 1'b0}));
    end
    if (running && column == 2'd2 && phase == 4'd10) begin
      e_m <= e_m_next;
      scale_shift <= 5'd3 + 5'(e_m_next);
      scale_half <= 26'(half_of(5'd3 + 5'(e_m_next)));
      scale_narrow <= 1'b1;
    end
  end

  always_comb begin
    u_enable = 1'b0;
    u_column = 2'd3;
    if (running && column == 2'd3) begin
      case (phase)
        4'd2: begin
          u_enable = 1'b1;
          u_column = 2'd0;
        end
        4'd3: begin
          u_enable = 1'b1;
          u_column = 2'd1;
        end
        4'd4: begin
          u_enable = 1'b1;
          u_column = 2'd2;
        end
        4'd6: begin
          u_enable = 1'b1;
          u_column = 2'd3;
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    p_min_next = p_column[0];
    for (int j = 1; j < 4; j++) begin
      if (p_column[j] < p_min_next) begin
        p_min_next = p_column[j];
      end
    end
  end

  // the last column's Y is still in the Newton unit
  assign u_source = u_column == 2'd3 ? y_value : y_column[u_column];
  assign u_shift = p_column[u_column] - p_min;
  assign u_rounded = 16'(shift_even(46'(u_source) + half_of({1'b0, u_shift}), {1'b0, u_shift}));
  // Y is at most 32760 after the biased last step, so the mantissa fits in 15 bits
  assign u_mantissa = u_rounded[14:0];

  always_ff @(posedge engine_clk) begin
    if (running && column == 2'd3 && phase == 4'd1) begin
      p_min <= p_min_next;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (running && phase == 4'd6 && column != 2'd3) begin
      y_column[column] <= y_value;
    end
    if (u_enable) begin
      y_column[u_column] <= {1'b0, u_mantissa};
    end
  end

  // factor word

  assign w_data[14:0]    = m_re[E21][14:0];
  assign w_data[29:15]   = m_im[E21][14:0];
  assign w_data[44:30]   = m_re[E31][14:0];
  assign w_data[59:45]   = m_im[E31][14:0];
  assign w_data[74:60]   = m_re[E32][14:0];
  assign w_data[89:75]   = m_im[E32][14:0];
  assign w_data[104:90]  = m_re[E41][14:0];
  assign w_data[119:105] = m_im[E41][14:0];
  assign w_data[134:120] = m_re[E42][14:0];
  assign w_data[149:135] = m_im[E42][14:0];
  assign w_data[164:150] = m_re[E43][14:0];
  assign w_data[179:165] = m_im[E43][14:0];
  assign w_data[194:180] = y_column[0][14:0];
  assign w_data[209:195] = y_column[1][14:0];
  assign w_data[224:210] = y_column[2][14:0];
  assign w_data[239:225] = y_column[3][14:0];
  assign w_data[247:240] = {4'd0, e_m};
  assign w_data[255:248] = 8'd13 + {4'd0, p_min};

endmodule
