module factor_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         vec_valid,
  input  logic         vec_ready,
  input  logic [7:0]   vec_group,
  input  logic         clr_valid,
  input  logic [7:0]   clr_group,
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

  assign r_en = vec_valid & vec_ready;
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
      if (r_en) begin
        identity_q <= !(fresh || (vec_group < 8'(Groups) && fvalid_q[vec_group]));
      end
    end
  end

  assign word = identity_q ? Identity : r_data;

endmodule
