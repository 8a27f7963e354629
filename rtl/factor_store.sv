module factor_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         r_busy,
  input  logic         r_en,
  input  logic [7:0]   r_addr,
  output logic [255:0] r_data,
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [7:0]   w_addr,
  input  logic [255:0] w_data,
  output logic         w_fire
);

  logic       ce;
  logic       we;
  logic [7:0] addr;

  // no write in a cycle that hands a vector over, also where the word is held and not read
  assign w_ready = !r_busy && !rst;
  assign w_fire = w_valid && w_ready;
  assign ce = r_en || w_fire;
  assign we = w_fire;
  assign addr = r_en ? r_addr : w_addr;

  for (genvar s = 0; s < 4; s++) begin : g_bank
    sram_256x64 u_sram (
      .clk(clk),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(w_data[64*s +: 64]),
      .rdata(r_data[64*s +: 64]),
      .scan_en(scan_en)
    );
  end

endmodule
