// The kit's cell models cover the RVT cells only. The LVT gate has the same function and
// pins, so simulation maps it onto the kit's RVT model.
module ICGx2_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK(GCLK),
    .ENA(ENA),
    .SE(SE),
    .CLK(CLK)
  );

endmodule
