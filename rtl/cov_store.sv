module cov_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         a_en,
  input  logic         a_we,
  input  logic [7:0]   a_addr,
  input  logic [319:0] a_wdata,
  input  logic         b_valid,
  output logic         b_ready,
  input  logic [7:0]   b_addr,
  output logic [319:0] rd_data
);

  logic       ce;
  logic       we;
  logic [7:0] addr;

  assign b_ready = !a_en && !rst;
  assign ce = a_en || (b_valid && b_ready);
  assign we = a_en && a_we;
  assign addr = a_en ? a_addr : b_addr;

  for (genvar s = 0; s < 5; s++) begin : g_bank
    sram_256x64 u_sram (
      .clk(clk),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(a_wdata[64*s +: 64]),
      .rdata(rd_data[64*s +: 64]),
      .scan_en(scan_en)
    );
  end

endmodule
