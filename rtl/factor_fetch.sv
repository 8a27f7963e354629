module factor_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         vec_valid,
  input  logic         vec_ready,
  input  logic [7:0]   vec_group,
  input  logic         clr_valid,
  input  logic [7:0]   clr_group,
  input  logic         w_fire,
  output logic         r_busy,
  output logic         r_en,
  output logic [7:0]   r_addr,
  input  logic [255:0] r_data,
  output logic [255:0] word
);

  localparam int Groups = 137;

  // identity factor: zero mantissas, e_M = 0, four gains of 16384, e_u = 14
  localparam logic [255:0] Identity = {8'd14, 8'd0, {4{15'd16384}}, 180'd0};

  logic [Groups-1:0] fvalid_q;
  logic              identity_q;
  logic              fresh;
  logic              take;
  logic              held_q;
  logic [7:0]        held_group_q;

  // The SRAMs' clocks are gated by their enable, so their read ports hold the last word read until
  // they are clocked again. A vector of the group whose factor they hold takes that word without a
  // read. Any write clocks them and ends the hold; the store takes no write in a cycle that hands a
  // vector over (r_busy), so a held word is never replaced under a vector.
  assign take = vec_valid & vec_ready;
  assign r_busy = take;
  assign r_en = take && !(held_q && held_group_q == vec_group);
  assign r_addr = vec_group;

  // a factor written in this very cycle already counts
  assign fresh = clr_valid && (clr_group == vec_group);

  always_ff @(posedge clk) begin
    if (rst) begin
      fvalid_q <= '0;
      identity_q <= 1'b1;
    end else begin
      if (clr_valid && clr_group < 8'(Groups)) begin
        fvalid_q[clr_group] <= 1'b1;
      end
      if (take) begin
        identity_q <= !(fresh || (vec_group < 8'(Groups) && fvalid_q[vec_group]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 1'b0;
      held_group_q <= 8'd0;
    end else if (r_en) begin
      held_q <= 1'b1;
      held_group_q <= vec_group;
    end else if (w_fire) begin
      held_q <= 1'b0;
    end
  end

  assign word = identity_q ? Identity : r_data;

endmodule
