// Simulation model of the kit's 256x64 macro. The kit's own model ORs a write into the
// old word, so it must not be used. Read data follows a read by one cycle and is unknown
// after a cycle with ce_in low, as in the kit's model.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
