module stream_out #(
  parameter int DEPTH = 9
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [39:0]  in_user,
  input  logic         in_last,
  output logic [127:0] m_axis_tdata,
  output logic [39:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         credit_return
);

  // The output register holds the head beat and DEPTH - 1 rows hold the rest. The
  // dispatcher never has more than DEPTH beats in flight, so a beat is always taken.
  // m_axis_tready reaches only the head register, the valid flags and the pointers: an
  // arriving beat is written into the row at wr_q whether or not it goes straight to the
  // head. m_axis_tvalid has a flop of its own, so that the port sees one light load.
  localparam int Rows = DEPTH - 1;
  localparam int PointerBits = (Rows > 8) ? 4 : (Rows > 4) ? 3 : 2;

  logic [168:0] row [Rows];
  logic [168:0] head_q;
  logic         valid_q;
  logic         tvalid_q;
  logic [PointerBits-1:0] wr_q;
  logic [PointerBits-1:0] rd_q;
  logic [4:0]   count_q;
  logic         credit_q;
  logic                   pop;
  logic                   load;
  logic                   stored;
  logic [168:0]           head_next;
  logic [4:0]             count_if_load;
  logic [4:0]             count_if_hold;
  logic [PointerBits-1:0] wr_next;
  logic [PointerBits-1:0] rd_next;

  // every next state is formed for both outcomes of m_axis_tready, which then only selects
  assign pop = valid_q & m_axis_tready;
  assign load = !valid_q | pop;
  assign stored = count_q != 5'd0;
  assign head_next = stored ? row[rd_q] : {in_last, in_user, in_data};
  assign count_if_load = stored ? count_q - 5'(!in_valid) : 5'd0;
  assign count_if_hold = count_q + 5'(in_valid);
  assign wr_next = (wr_q == PointerBits'(Rows - 1)) ? '0 : wr_q + 1'b1;
  assign rd_next = (rd_q == PointerBits'(Rows - 1)) ? '0 : rd_q + 1'b1;

  // rows, each on its own gated clock
  for (genvar r = 0; r < Rows; r++) begin : gen_row
    logic         row_clk;
    logic [168:0] row_q;

    clock_gate u_clock_gate (
      .clk(clk),
      .en(in_valid && wr_q == PointerBits'(r)),
      .test_en(scan_en),
      .gclk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= {in_last, in_user, in_data};
    end

    assign row[r] = row_q;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_q <= head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      tvalid_q <= 1'b0;
      wr_q <= '0;
      rd_q <= '0;
      count_q <= '0;
      credit_q <= 1'b0;
    end else begin
      if (hold) begin
        valid_q <= 1'b0;
        tvalid_q <= 1'b0;
      end else if (load) begin
        valid_q <= stored | in_valid;
        tvalid_q <= stored | in_valid;
      end
      if (in_valid && (stored || !load)) begin
        wr_q <= wr_next;
      end
      if (stored && load) begin
        rd_q <= rd_next;
      end
      count_q <= load ? count_if_load : count_if_hold;
      credit_q <= pop;
    end
  end

  assign m_axis_tdata = head_q[127:0];
  assign m_axis_tuser = head_q[167:128];
  assign m_axis_tlast = head_q[168];
  assign m_axis_tvalid = tvalid_q;
  assign credit_return = credit_q;

endmodule
