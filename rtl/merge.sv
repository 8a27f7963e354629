module merge #(
  parameter int LANES = 1
) (
  input  logic [LANES-1:0] lane_valid,
  input  logic [127:0]     lane_data [LANES],
  input  logic [39:0]      lane_user [LANES],
  input  logic [LANES-1:0] lane_last,
  output logic             out_valid,
  output logic [127:0]     out_data,
  output logic [39:0]      out_user,
  output logic             out_last
);

  // lanes finish in dispatch order, one at most in any cycle
  always_comb begin
    out_valid = |lane_valid;
    out_data = '0;
    out_user = '0;
    out_last = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      out_data = out_data | ({128{lane_valid[l]}} & lane_data[l]);
      out_user = out_user | ({40{lane_valid[l]}} & lane_user[l]);
      out_last = out_last | (lane_valid[l] & lane_last[l]);
    end
  end

endmodule
