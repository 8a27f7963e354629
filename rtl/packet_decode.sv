module packet_decode #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic         accept,
  input  logic         accepted_residual,
  output logic         queue_room,
  output logic [3:0]   cfg_k,
  output logic [3:0]   cfg_m,
  output logic [19:0]  cfg_loading,
  output logic [2:0]   cfg_floor,
  output logic         acc_valid,
  input  logic         acc_ready,
  output logic         acc_end,
  output logic [95:0]  acc_data,
  output logic [7:0]   acc_group,
  output logic         acc_flag,
  input  logic         clr_valid,
  input  logic [7:0]   clr_group,
  input  logic         refresh_busy,
  output logic         vec_valid,
  input  logic         vec_ready,
  output logic [95:0]  vec_data,
  output logic [31:0]  vec_tag,
  output logic         vec_last,
  output logic [7:0]   vec_group
);

  localparam int GROUPS = 137;

  // beat fields
  logic [2:0]   in_kind;
  logic [8:0]   in_rb;
  logic         in_out_of_range;

  assign in_kind = beat_data[127:125];
  assign in_rb = beat_data[124:116];
  assign in_out_of_range = (in_rb >= 9'd273);

  // beat under decision
  logic         cur_valid;
  logic [127:0] cur_data;
  logic         cur_last;
  logic         cur_residual;
  logic         cur_vector;
  logic         cur_config;
  logic         cur_discard;
  logic [7:0]   cur_group;
  logic         cur_flag;

  assign cur_flag = cur_data[109];

  // run and scoreboard state
  logic               run_active;
  logic [7:0]         run_group;
  logic               run_flag;
  logic               end_due;
  logic [GROUPS-1:0]  pending;
  logic               any_pending;
  logic               end_sent;
  logic [255:0]       pending_by_group;

  assign pending_by_group = 256'(pending);

  // decision
  logic vec_free;
  logic end_needed;
  logic end_go;
  logic residual_go;
  logic vector_go;
  logic config_go;
  logic consume;
  logic cur_load;

  assign vec_free = !vec_valid || vec_ready;

  // any beat other than a residual of the open group, or a tlast, closes the run first
  assign end_needed = run_active && (end_due || (cur_valid && !cur_discard && !(cur_residual && cur_group == run_group)));

  // A run end waits for a vector held in the output register, because that vector
  // has passed its pending check and must fetch the factor from before this run.
  // Residuals and run ends never wait for the command queue: the input admits a beat
  // only while the queue has room for every residual ahead of it and their run ends.
  assign end_go = end_needed && !pending_by_group[run_group] && vec_free;

  assign residual_go = cur_residual;
  assign vector_go = cur_vector && !pending_by_group[cur_group] && vec_free;
  assign config_go = cur_config && !any_pending && !end_sent && !refresh_busy;
  assign consume = cur_valid && !end_needed && (cur_discard || residual_go || vector_go || config_go);

  assign cur_load = !cur_valid || consume;
  assign beat_ready = cur_load && !rst;

  always_ff @(posedge clk) begin
    if (cur_load) begin
      cur_data <= beat_data;
      cur_last <= beat_last;
      cur_residual <= (in_kind == 3'd0) && !in_out_of_range;
      cur_vector <= (in_kind == 3'd1 || in_kind == 3'd2) && !in_out_of_range;
      cur_config <= (in_kind == 3'd3);
      cur_discard <= in_kind[2] || (in_kind != 3'd3 && in_out_of_range);
      cur_group <= in_rb[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (cur_load) begin
      cur_valid <= beat_valid;
    end
  end

  // run detection
  always_ff @(posedge clk) begin
    if (rst) begin
      run_active <= 1'b0;
      end_due <= 1'b0;
    end else if (end_go) begin
      run_active <= 1'b0;
      end_due <= 1'b0;
    end else if (consume && cur_residual) begin
      run_active <= 1'b1;
      end_due <= cur_last;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && cur_residual && !run_active) begin
      run_group <= cur_group;
      run_flag <= cur_flag;
    end
  end

  // pending scoreboard, a set wins over a clear of the same group
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (end_go && run_group == 8'(g)) begin
          pending[g] <= 1'b1;
        end else if (clr_valid && clr_group == 8'(g)) begin
          pending[g] <= 1'b0;
        end
      end
    end
  end

  // any_pending lags the scoreboard by one cycle, and end_sent covers the bit set in that cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      any_pending <= 1'b0;
      end_sent <= 1'b0;
    end else begin
      any_pending <= |pending;
      end_sent <= end_go;
    end
  end

  // covariance command queue
  // Run ends and residuals wait here in stream order for cov_accum, so that a vector
  // behind them goes on to dispatch. A residual keeps its data and a run end its group
  // and flag in queues of their own, in the same order. Every two run ends in the queue
  // have a residual between them, so the run ends number at most one more than the
  // residuals, and room for the residuals' data is room for every command. One lane
  // takes a vector in 4 cycles, so one residual's data is enough there, although the
  // input then closes for a cycle after every beat. With more lanes a second keeps the
  // input open while a residual waits.
  localparam int ResidualSlots = (LANES == 1) ? 1 : 2;
  localparam int CommandSlots = 4 * ResidualSlots;
  localparam int CommandBits = $clog2(CommandSlots);
  localparam int EndSlots = 2 * ResidualSlots;
  localparam int EndBits = $clog2(EndSlots);

  logic        command_push;
  logic        command_pop;
  logic        residual_push;
  logic        residual_pop;
  logic        end_pop;
  logic [CommandBits-1:0] command_write;
  logic [CommandBits-1:0] command_read;
  logic [CommandBits:0]   command_count;
  logic [CommandBits:0]   command_count_next;
  logic        residual_write;
  logic        residual_read;
  logic [1:0]  residual_count;
  logic [1:0]  residual_count_next;
  logic [EndBits-1:0] end_write;
  logic [EndBits-1:0] end_read;
  logic        command_end [0:CommandSlots-1];
  logic [95:0] residual_data [0:ResidualSlots-1];
  logic [7:0]  end_group [0:EndSlots-1];
  logic        end_flag [0:EndSlots-1];

  assign residual_push = consume && cur_residual;
  assign command_push = end_go || residual_push;
  assign command_pop = acc_valid && acc_ready;
  assign residual_pop = command_pop && !acc_end;
  assign end_pop = command_pop && acc_end;
  assign command_count_next = command_count + (CommandBits + 1)'(command_push) - (CommandBits + 1)'(command_pop);
  assign residual_count_next = residual_count + 2'(residual_push) - 2'(residual_pop);

  always_ff @(posedge clk) begin
    if (command_push) begin
      command_end[command_write] <= end_go;
    end
    if (residual_push) begin
      residual_data[residual_write] <= cur_data[95:0];
    end
    if (end_go) begin
      end_group[end_write] <= run_group;
      end_flag[end_write] <= run_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_write <= '0;
      command_read <= '0;
      command_count <= '0;
      residual_write <= 1'b0;
      residual_read <= 1'b0;
      residual_count <= 2'd0;
      end_write <= '0;
      end_read <= '0;
      acc_valid <= 1'b0;
    end else begin
      command_write <= command_write + CommandBits'(command_push);
      command_read <= command_read + CommandBits'(command_pop);
      command_count <= command_count_next;
      residual_write <= (ResidualSlots > 1) && (residual_write ^ residual_push);
      residual_read <= (ResidualSlots > 1) && (residual_read ^ residual_pop);
      residual_count <= residual_count_next;
      end_write <= end_write + EndBits'(end_go);
      end_read <= end_read + EndBits'(end_pop);
      acc_valid <= (command_count_next != '0);
    end
  end

  // a residual's command carries no group or flag, which cov_accum reads at run ends only
  assign acc_end = command_end[command_read];
  assign acc_group = end_group[end_read];
  assign acc_flag = end_flag[end_read];
  assign acc_data = residual_data[residual_read];

  // queue admission
  // Residuals between the input and the queue are counted from the cycle after their
  // handshake, and the beat accepted at this edge counts as a residual whatever its kind.
  // queue_room admits one more beat at the next edge.
  logic [1:0] arriving;
  logic [1:0] arriving_next;
  logic [2:0] residuals_ahead;

  assign arriving_next = arriving + 2'(accepted_residual) - 2'(residual_push);
  assign residuals_ahead = 3'(residual_count_next) + 3'(arriving_next) + 3'(accept);
  assign queue_room = residuals_ahead < 3'(ResidualSlots);

  always_ff @(posedge clk) begin
    if (rst) begin
      arriving <= 2'd0;
    end else begin
      arriving <= arriving_next;
    end
  end

  // vector register
  always_ff @(posedge clk) begin
    if (rst) begin
      vec_valid <= 1'b0;
    end else if (consume && cur_vector) begin
      vec_valid <= 1'b1;
    end else if (vec_ready) begin
      vec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && cur_vector) begin
      vec_data <= cur_data[95:0];
      vec_tag <= cur_data[127:96];
      vec_last <= cur_last;
      vec_group <= cur_group;
    end
  end

  // configuration registers
  logic [7:0]  config_address;
  logic [19:0] config_value;

  assign config_address = cur_data[103:96];
  assign config_value = cur_data[19:0];

  // FLOOR keeps its shift minus 8, saturated to the settings 8 to 12
  logic [2:0] floor_written;

  always_comb begin
    if (config_value[3:0] > 4'd12) begin
      floor_written = 3'd4;
    end else if (config_value[3:0] < 4'd8) begin
      floor_written = 3'd0;
    end else begin
      floor_written = 3'(config_value[3:0] - 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_k <= 4'd4;
      cfg_m <= 4'd7;
      cfg_loading <= 20'd224;
      cfg_floor <= 3'd0;
    end else if (consume && cur_config) begin
      case (config_address)
        8'h00: cfg_k <= config_value[3:0];
        8'h01: cfg_m <= config_value[3:0];
        8'h02: cfg_loading <= (config_value[19:0] == 20'd0) ? 20'd1 : config_value[19:0];
        8'h03: cfg_floor <= floor_written;
        default: ;
      endcase
    end
  end

endmodule
