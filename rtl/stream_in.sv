module stream_in #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_last,
  input  logic         vector_sent,
  output logic         accept,
  output logic         accepted_residual,
  input  logic         queue_room
);

  // At most LANES + 1 vectors wait between the input and dispatch, which keeps every lane
  // fed and holds the queueing wait of a vector within the latency budget.
  localparam logic [2:0] VectorLimit = 3'(LANES + 1);

  logic [127:0] entry_data [0:1];
  logic [1:0]   entry_last;
  logic         write_index;
  logic         read_index;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         push;
  logic         pop;

  assign push = s_axis_tvalid & s_axis_tready;
  assign accept = push;
  assign pop = beat_valid & beat_ready;

  // entry load ignores tvalid so that the input data sees no logic ahead of its register
  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      entry_data[write_index] <= s_axis_tdata;
      entry_last[write_index] <= s_axis_tlast;
    end
  end

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // vector admission
  // The kind of a beat is read from its entry in the cycle after its handshake, so a beat
  // taken in this cycle counts as a vector when s_axis_tready is decided for the next.
  logic         pushed;
  logic [127:0] pushed_data;
  logic         pushed_vector;
  logic [2:0]   vectors;
  logic [2:0]   vectors_next;
  logic [2:0]   vectors_ahead;

  assign pushed_data = entry_data[!write_index];
  assign pushed_vector = pushed && (pushed_data[127:125] == 3'd1 || pushed_data[127:125] == 3'd2)
                         && (pushed_data[124:116] < 9'd273);
  assign accepted_residual = pushed && (pushed_data[127:125] == 3'd0) && (pushed_data[124:116] < 9'd273);
  assign vectors_next = vectors + 3'(pushed_vector) - 3'(vector_sent);
  assign vectors_ahead = vectors_next + 3'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      pushed <= 1'b0;
      vectors <= 3'd0;
      s_axis_tready <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_index <= ~write_index;
      end
      if (pop) begin
        read_index <= ~read_index;
      end
      pushed <= push;
      vectors <= vectors_next;
      s_axis_tready <= !hold && (count_next != 2'd2) && (vectors_ahead < VectorLimit) && queue_room;
    end
  end

  assign beat_valid = (count != 2'd0);
  assign beat_data = entry_data[read_index];
  assign beat_last = entry_last[read_index];

endmodule
