module taveta_irc #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [39:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Output buffer depth: a credit returns 17 cycles after its vector was dispatched,
  // and the lanes take LANES vectors every 4 cycles. Each lane beyond the first adds two
  // rows, so that at two lanes the detector can hold ready low for 4 cycles at a time
  // without losing a dispatch slot; the one-lane block keeps its 5.
  localparam int OutDepth = (17 * LANES + 3) / 4 + 2 * (LANES - 1);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset distribution
  logic             rst_sync;
  logic             rst_early;
  logic             rst_late;
  logic             rst_stream_in;
  logic             rst_packet_decode;
  logic             rst_cov_accum;
  logic             rst_cov_store;
  logic             rst_factorize;
  logic             rst_factor_store;
  logic             rst_factor_fetch;
  logic             rst_dispatch;
  logic [LANES-1:0] rst_lane;
  logic             rst_stream_out;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync(rst_sync)
  );

  // two plain stages make the assertion synchronous too; the ports close from the
  // first, one cycle before any unit register sees the second
  always_ff @(posedge clk) begin
    rst_early <= rst_sync;
    rst_late <= rst_early;
    rst_stream_in <= rst_late;
    rst_packet_decode <= rst_late;
    rst_cov_accum <= rst_late;
    rst_cov_store <= rst_late;
    rst_factorize <= rst_late;
    rst_factor_store <= rst_late;
    rst_factor_fetch <= rst_late;
    rst_dispatch <= rst_late;
    rst_lane <= {LANES{rst_late}};
    rst_stream_out <= rst_late;
  end

  // input stream and decode
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [3:0]   cfg_k;
  logic [3:0]   cfg_m;
  logic [19:0]  cfg_loading;
  logic [2:0]   cfg_floor;
  logic         acc_valid;
  logic         acc_ready;
  logic         acc_end;
  logic [95:0]  acc_data;
  logic [7:0]   acc_group;
  logic         acc_flag;
  logic         clr_valid;
  logic [7:0]   clr_group;
  logic         refresh_busy;
  logic         vec_valid;
  logic         vec_ready;
  logic [95:0]  vec_data;
  logic [31:0]  vec_tag;
  logic         vec_last;
  logic [7:0]   vec_group;
  logic         vector_sent;
  logic         accept;
  logic         accepted_residual;
  logic         queue_room;

  assign vector_sent = vec_valid & vec_ready;

  stream_in #(
    .LANES(LANES)
  ) u_stream_in (
    .clk(clk),
    .rst(rst_stream_in),
    .hold(rst_early),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .vector_sent(vector_sent),
    .accept(accept),
    .accepted_residual(accepted_residual),
    .queue_room(queue_room)
  );

  packet_decode #(
    .LANES(LANES)
  ) u_packet_decode (
    .clk(clk),
    .rst(rst_packet_decode),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .accept(accept),
    .accepted_residual(accepted_residual),
    .queue_room(queue_room),
    .cfg_k(cfg_k),
    .cfg_m(cfg_m),
    .cfg_loading(cfg_loading),
    .cfg_floor(cfg_floor),
    .acc_valid(acc_valid),
    .acc_ready(acc_ready),
    .acc_end(acc_end),
    .acc_data(acc_data),
    .acc_group(acc_group),
    .acc_flag(acc_flag),
    .clr_valid(clr_valid),
    .clr_group(clr_group),
    .refresh_busy(refresh_busy),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .vec_tag(vec_tag),
    .vec_last(vec_last),
    .vec_group(vec_group)
  );

  // covariance and factorization
  logic         accum_busy;
  logic         factorize_busy;
  logic         a_en;
  logic         a_we;
  logic [7:0]   a_addr;
  logic [319:0] a_wdata;
  logic [319:0] cov_rd_data;
  logic         ref_valid;
  logic         ref_ready;
  logic [7:0]   ref_group;
  logic         b_valid;
  logic         b_ready;
  logic [7:0]   b_addr;
  logic         w_valid;
  logic         w_ready;
  logic [7:0]   w_addr;
  logic [255:0] w_data;

  assign refresh_busy = accum_busy | factorize_busy;

  cov_accum u_cov_accum (
    .clk(clk),
    .rst(rst_cov_accum),
    .scan_en(scan_en),
    .acc_valid(acc_valid),
    .acc_ready(acc_ready),
    .acc_end(acc_end),
    .acc_data(acc_data),
    .acc_group(acc_group),
    .acc_flag(acc_flag),
    .cfg_k(cfg_k),
    .cfg_m(cfg_m),
    .busy(accum_busy),
    .a_en(a_en),
    .a_we(a_we),
    .a_addr(a_addr),
    .a_wdata(a_wdata),
    .rd_data(cov_rd_data),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_group(ref_group)
  );

  cov_store u_cov_store (
    .clk(clk),
    .rst(rst_cov_store),
    .scan_en(scan_en),
    .a_en(a_en),
    .a_we(a_we),
    .a_addr(a_addr),
    .a_wdata(a_wdata),
    .b_valid(b_valid),
    .b_ready(b_ready),
    .b_addr(b_addr),
    .rd_data(cov_rd_data)
  );

  factorize u_factorize (
    .clk(clk),
    .rst(rst_factorize),
    .scan_en(scan_en),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_group(ref_group),
    .cfg_loading(cfg_loading),
    .cfg_floor(cfg_floor),
    .b_valid(b_valid),
    .b_ready(b_ready),
    .b_addr(b_addr),
    .rd_data(cov_rd_data),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_addr(w_addr),
    .w_data(w_data),
    .clr_valid(clr_valid),
    .clr_group(clr_group),
    .busy(factorize_busy)
  );

  // factor fetch and dispatch
  logic         r_busy;
  logic         r_en;
  logic         w_fire;
  logic [7:0]   r_addr;
  logic [255:0] r_data;
  logic [255:0] fetch_word;
  logic             credit_return;
  logic [LANES-1:0] ld_valid;
  logic [95:0]      ld_data;
  logic [31:0]      ld_tag;
  logic             ld_last;

  factor_store u_factor_store (
    .clk(clk),
    .rst(rst_factor_store),
    .scan_en(scan_en),
    .r_busy(r_busy),
    .r_en(r_en),
    .r_addr(r_addr),
    .r_data(r_data),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_addr(w_addr),
    .w_data(w_data),
    .w_fire(w_fire)
  );

  factor_fetch u_factor_fetch (
    .clk(clk),
    .rst(rst_factor_fetch),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_group(vec_group),
    .clr_valid(clr_valid),
    .clr_group(clr_group),
    .w_fire(w_fire),
    .r_busy(r_busy),
    .r_en(r_en),
    .r_addr(r_addr),
    .r_data(r_data),
    .word(fetch_word)
  );

  dispatch #(
    .LANES(LANES),
    .OUT_DEPTH(OutDepth)
  ) u_dispatch (
    .clk(clk),
    .rst(rst_dispatch),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .vec_tag(vec_tag),
    .vec_last(vec_last),
    .credit_return(credit_return),
    .ld_valid(ld_valid),
    .ld_data(ld_data),
    .ld_tag(ld_tag),
    .ld_last(ld_last)
  );

  // whitening lanes
  logic [LANES-1:0] lane_valid;
  logic [127:0]     lane_data [LANES];
  logic [39:0]      lane_user [LANES];
  logic [LANES-1:0] lane_last;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    lane u_lane (
      .clk(clk),
      .rst(rst_lane[l]),
      .scan_en(scan_en),
      .ld_valid(ld_valid[l]),
      .ld_word(fetch_word),
      .ld_data(ld_data),
      .ld_tag(ld_tag),
      .ld_last(ld_last),
      .out_valid(lane_valid[l]),
      .out_data(lane_data[l]),
      .out_user(lane_user[l]),
      .out_last(lane_last[l])
    );
  end

  // merge and output stream
  logic         merge_valid;
  logic [127:0] merge_data;
  logic [39:0]  merge_user;
  logic         merge_last;

  merge #(
    .LANES(LANES)
  ) u_merge (
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_user(lane_user),
    .lane_last(lane_last),
    .out_valid(merge_valid),
    .out_data(merge_data),
    .out_user(merge_user),
    .out_last(merge_last)
  );

  stream_out #(
    .DEPTH(OutDepth)
  ) u_stream_out (
    .clk(clk),
    .rst(rst_stream_out),
    .hold(rst_early),
    .scan_en(scan_en),
    .in_valid(merge_valid),
    .in_data(merge_data),
    .in_user(merge_user),
    .in_last(merge_last),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .credit_return(credit_return)
  );

endmodule
