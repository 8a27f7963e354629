module dispatch #(
  parameter int LANES = 1,
  parameter int OUT_DEPTH = 9
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             vec_valid,
  output logic             vec_ready,
  input  logic [95:0]      vec_data,
  input  logic [31:0]      vec_tag,
  input  logic             vec_last,
  input  logic             credit_return,
  output logic [LANES-1:0] ld_valid,
  output logic [95:0]      ld_data,
  output logic [31:0]      ld_tag,
  output logic             ld_last
);

  // A lane shares its multipliers between its four steps, which issue 0, 3, 6 and 9
  // cycles after entry, so entries into one lane must never be 1, 2, 3, 6 or 9 cycles
  // apart. A spacing of 5 is barred too, because it would rule out a spacing of 4 next
  // (5 + 4 = 9) and vectors offered back to back would then keep entering every 5 cycles.
  localparam logic [8:0] Forbidden = 9'b100110111;

  logic             vec_ready_q;
  logic [4:0]       credit_q;
  logic [1:0]       turn_q;
  logic [7:0]       history_q [LANES];
  logic             fire;
  logic [4:0]       credit_next;
  logic [1:0]       turn_next;
  logic [8:0]       history_next [LANES];
  logic [LANES-1:0] open_next;
  logic [1:0]       turn_start;

  assign fire = vec_valid & vec_ready_q;
  assign credit_next = credit_q - 5'(fire) + 5'(credit_return);
  assign turn_start = !fire ? turn_q : (turn_q == 2'(LANES - 1)) ? 2'd0 : turn_q + 2'd1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      history_next[l] = {history_q[l], fire && (turn_q == 2'(l))};
      open_next[l] = (history_next[l] & Forbidden) == '0;
    end
  end

  // next lane
  // The vector goes to the first open lane counted from the one in turn. Lanes finish in
  // load order whichever lane is taken. A strict turn order would hold three lanes at one
  // load every 7 cycles each, once a gap in the input spreads three loads in a row over
  // more than 4 cycles.
  always_comb begin
    turn_next = turn_start;
    for (int step = LANES - 1; step >= 0; step--) begin
      for (int l = 0; l < LANES; l++) begin
        if (open_next[l] && (l == (int'(turn_start) + step) % LANES)) begin
          turn_next = 2'(l);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vec_ready_q <= 1'b0;
      credit_q <= 5'(OUT_DEPTH);
      turn_q <= '0;
      ld_valid <= '0;
      for (int l = 0; l < LANES; l++) begin
        history_q[l] <= '0;
      end
    end else begin
      vec_ready_q <= (credit_next != 5'd0) && (|open_next);
      credit_q <= credit_next;
      turn_q <= turn_next;
      for (int l = 0; l < LANES; l++) begin
        history_q[l] <= history_next[l][7:0];
        ld_valid[l] <= fire && (turn_q == 2'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    ld_data <= vec_data;
    ld_tag <= vec_tag;
    ld_last <= vec_last;
  end

  assign vec_ready = vec_ready_q;

endmodule
