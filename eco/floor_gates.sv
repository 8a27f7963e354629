// Next state of the floor_value registers of factorize for the FLOOR register, as the patched RTL
// computes it at LOAD, synthesized alone for the gate-level patch. Register outputs come inverted,
// because the kit's scan registers give only QN.
module floor_gates (
  input  logic [59:0] diagonal,
  input  logic [19:0] cfg_loading_n,
  input  logic [2:0]  cfg_floor_n,
  output logic [38:0] floor_next
);

  function automatic logic [12:0] pivot_floor(input logic signed [21:0] diag, input logic [2:0] setting);
    logic signed [21:0] shifted;
    shifted = diag >>> (5'd4 + 5'(setting));
    if (shifted < 22'sd16) begin
      return 13'd16;
    end
    if (shifted > 22'sd8191) begin
      return 13'd8191;
    end
    return shifted[12:0];
  endfunction

  logic [19:0] cfg_loading;
  logic [2:0]  cfg_floor;
  logic signed [19:0] field [3];
  logic signed [21:0] loaded_diag [3];

  assign cfg_loading = ~cfg_loading_n;
  assign cfg_floor = ~cfg_floor_n;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      field[k] = diagonal[20 * k +: 20];
      loaded_diag[k] = 22'(field[k]) + 22'($signed({1'b0, cfg_loading}));
      floor_next[13 * k +: 13] = pivot_floor(loaded_diag[k], cfg_floor);
    end
  end

endmodule
