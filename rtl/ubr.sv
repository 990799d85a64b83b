module ubr #(
  parameter int EQ_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        w_valid,
  input  logic [63:0] w_data,
  output logic        w_ready,
  output logic        e_sym_valid,
  output logic [15:0] e_sym_data,
  output logic        e_rpt_valid,
  output logic [63:0] e_rpt_data,
  input  logic        e_ready,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // clock, reset and stall
  logic         rst;
  logic         rst_early;
  logic         advance;

  // port handshakes ahead of the reset gates
  logic         ingress_ready;
  logic         egress_sym_valid;
  logic         egress_rpt_valid;

  // boundary with the track datapath: burst start
  logic         start_valid;
  logic [2:0]   start_ctx;
  logic [7:0]   start_tag;
  logic [11:0]  start_count;
  logic [15:0]  start_pos;
  logic [15:0]  start_theta;
  logic [15:0]  start_freq;
  logic [7:0]   start_gain;
  logic [119:0] start_taps;
  logic [2:0]   start_mod;
  logic [5:0]   start_pre_len;
  logic [2:0]   start_pre_level;
  logic [63:0]  start_pattern;
  logic [3:0]   start_kp;
  logic [3:0]   start_ki;
  logic [3:0]   start_ktp;
  logic [3:0]   start_kti;
  logic [3:0]   start_kg;

  // boundary: rings, context c in bits [12c+11:12c]
  logic [95:0]  ring_written;
  logic [7:0]   ring_closed;
  logic [95:0]  ring_released;

  // boundary: staging read
  logic         rd_valid;
  logic [2:0]   rd_ctx;
  logic [6:0]   rd_addr;
  logic [59:0]  rd_data;

  // boundary: symbols and burst end
  logic         sym_valid;
  logic [2:0]   sym_ctx;
  logic [15:0]  sym_data;
  logic         sym_last;
  logic [11:0]  sym_t_new;
  logic [15:0]  sym_f_new;
  logic [7:0]   sym_g_new;
  logic [7:0]   ctx_done;

  // control internals
  logic         alloc_valid;
  logic [2:0]   alloc_ctx;
  logic [87:0]  ctx_entry;
  logic [7:0]   ctx_closed;
  logic [7:0]   ctx_busy;
  logic [7:0]   ctx_tag_live;
  logic [7:0]   ctx_ended;
  logic [31:0]  ctx_peak;
  logic         pre_idle;
  logic         pre_start;
  logic [2:0]   pre_ctx;
  logic [7:0]   pre_tag;
  logic [11:0]  pre_count;
  logic [2:0]   pre_mod;
  logic [4:0]   pre_len_m1;
  logic [4:0]   pre_window_m1;
  logic [1:0]   pre_level;
  logic [63:0]  pre_pattern;
  logic [19:0]  pre_gains;
  logic         pre_beat_valid;
  logic [59:0]  pre_beat_data;
  logic         pre_end;
  logic         res_valid;
  logic [2:0]   res_ctx;
  logic [7:0]   res_tag;
  logic [11:0]  res_count;
  logic [2:0]   res_mod;
  logic [4:0]   res_len_m1;
  logic [1:0]   res_level;
  logic [63:0]  res_pattern;
  logic [19:0]  res_gains;
  logic [3:0]   res_peak;
  logic [15:0]  res_phase;
  logic [15:0]  res_m_minus;
  logic [15:0]  res_m_peak;
  logic [15:0]  res_m_plus;
  logic         pre_ack;
  logic [3:0]   wr_valid;
  logic [31:0]  wr_addr;
  logic [239:0] wr_data;
  logic [3:0]   wr_done;
  logic         tq_push;
  logic         tq_write;
  logic [10:0]  tq_addr;
  logic [2:0]   tq_ctx;
  logic [155:0] tq_data;
  logic         tq_room;
  logic         tbl_valid;
  logic [2:0]   tbl_ctx;
  logic [155:0] tbl_data;
  logic         tbl_ack;
  logic         err_valid;
  logic [63:0]  err_data;
  logic         err_take;
  logic         wb_valid;
  logic [2:0]   wb_ctx;
  logic [11:0]  wb_t_new;
  logic [15:0]  wb_f_new;
  logic [7:0]   wb_g_new;
  logic         wb_done_valid;
  logic [2:0]   wb_done_ctx;
  logic [7:0]   rpt_left;

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  ubr_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst       (rst),
    .rst_early (rst_early)
  );

  ubr_ingress u_ingress (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .rst_early      (rst_early),
    .advance        (advance),
    .w_valid        (w_valid),
    .w_data         (w_data),
    .w_ready        (ingress_ready),
    .ctx_busy       (ctx_busy),
    .ctx_tag_live   (ctx_tag_live),
    .ctx_ended      (ctx_ended),
    .start_valid    (start_valid & advance),
    .start_ctx      (start_ctx),
    .alloc_valid    (alloc_valid),
    .alloc_ctx      (alloc_ctx),
    .ctx_entry      (ctx_entry),
    .ctx_closed     (ctx_closed),
    .pre_idle       (pre_idle),
    .pre_start      (pre_start),
    .pre_ctx        (pre_ctx),
    .pre_tag        (pre_tag),
    .pre_count      (pre_count),
    .pre_mod        (pre_mod),
    .pre_len_m1     (pre_len_m1),
    .pre_window_m1  (pre_window_m1),
    .pre_level      (pre_level),
    .pre_pattern    (pre_pattern),
    .pre_gains      (pre_gains),
    .pre_beat_valid (pre_beat_valid),
    .pre_beat_data  (pre_beat_data),
    .pre_end        (pre_end),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_done        (wr_done),
    .ring_written   (ring_written),
    .ring_closed    (ring_closed),
    .ring_released  (ring_released),
    .tq_push        (tq_push),
    .tq_write       (tq_write),
    .tq_addr        (tq_addr),
    .tq_ctx         (tq_ctx),
    .tq_data        (tq_data),
    .tq_room        (tq_room),
    .err_valid      (err_valid),
    .err_data       (err_data),
    .err_take       (err_take)
  );

  ubr_preamble u_preamble (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst             (rst),
    .advance         (advance),
    .start           (pre_start),
    .start_ctx       (pre_ctx),
    .start_tag       (pre_tag),
    .start_count     (pre_count),
    .start_mod       (pre_mod),
    .start_len_m1    (pre_len_m1),
    .start_window_m1 (pre_window_m1),
    .start_level     (pre_level),
    .start_pattern   (pre_pattern),
    .start_gains     (pre_gains),
    .beat_valid      (pre_beat_valid),
    .beat_data       (pre_beat_data),
    .seg_end         (pre_end),
    .idle            (pre_idle),
    .res_valid       (res_valid),
    .res_ctx         (res_ctx),
    .res_tag         (res_tag),
    .res_count       (res_count),
    .res_mod         (res_mod),
    .res_len_m1      (res_len_m1),
    .res_level       (res_level),
    .res_pattern     (res_pattern),
    .res_gains       (res_gains),
    .res_peak        (res_peak),
    .res_phase       (res_phase),
    .res_m_minus     (res_m_minus),
    .res_m_peak      (res_m_peak),
    .res_m_plus      (res_m_plus),
    .res_ack         (pre_ack)
  );

  ubr_staging u_staging (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst      (rst),
    .advance  (advance),
    .rd_valid (rd_valid),
    .rd_ctx   (rd_ctx),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data),
    .wr_valid (wr_valid),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .wr_done  (wr_done)
  );

  ubr_modem_table u_modem_table (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (rst),
    .advance       (advance),
    .tq_push       (tq_push),
    .tq_write      (tq_write),
    .tq_addr       (tq_addr),
    .tq_ctx        (tq_ctx),
    .tq_data       (tq_data),
    .tq_room       (tq_room),
    .wb_valid      (wb_valid),
    .wb_ctx        (wb_ctx),
    .wb_t_new      (wb_t_new),
    .wb_f_new      (wb_f_new),
    .wb_g_new      (wb_g_new),
    .ctx_entry     (ctx_entry),
    .res_valid     (tbl_valid),
    .res_ctx       (tbl_ctx),
    .res_data      (tbl_data),
    .res_ack       (tbl_ack),
    .wb_done_valid (wb_done_valid),
    .wb_done_ctx   (wb_done_ctx)
  );

  ubr_context u_context (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst             (rst),
    .advance         (advance),
    .alloc_valid     (alloc_valid),
    .alloc_ctx       (alloc_ctx),
    .ctx_closed      (ctx_closed),
    .ctx_done        (ctx_done),
    .rpt_left        (rpt_left),
    .wb_done_valid   (wb_done_valid),
    .wb_done_ctx     (wb_done_ctx),
    .ctx_busy        (ctx_busy),
    .ctx_tag_live    (ctx_tag_live),
    .ctx_ended       (ctx_ended),
    .ctx_peak        (ctx_peak),
    .pre_valid       (res_valid),
    .pre_ctx         (res_ctx),
    .pre_tag         (res_tag),
    .pre_count       (res_count),
    .pre_mod         (res_mod),
    .pre_len_m1      (res_len_m1),
    .pre_level       (res_level),
    .pre_pattern     (res_pattern),
    .pre_gains       (res_gains),
    .pre_peak        (res_peak),
    .pre_phase       (res_phase),
    .pre_m_minus     (res_m_minus),
    .pre_m_peak      (res_m_peak),
    .pre_m_plus      (res_m_plus),
    .pre_ack         (pre_ack),
    .tbl_valid       (tbl_valid),
    .tbl_ctx         (tbl_ctx),
    .tbl_data        (tbl_data),
    .tbl_ack         (tbl_ack),
    .start_valid     (start_valid),
    .start_ctx       (start_ctx),
    .start_tag       (start_tag),
    .start_count     (start_count),
    .start_pos       (start_pos),
    .start_theta     (start_theta),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .start_taps      (start_taps),
    .start_mod       (start_mod),
    .start_pre_len   (start_pre_len),
    .start_pre_level (start_pre_level),
    .start_pattern   (start_pattern),
    .start_kp        (start_kp),
    .start_ki        (start_ki),
    .start_ktp       (start_ktp),
    .start_kti       (start_kti),
    .start_kg        (start_kg)
  );

  ubr_egress u_egress (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst         (rst),
    .rst_early   (rst_early),
    .e_ready     (e_ready),
    .advance     (advance),
    .e_sym_valid (egress_sym_valid),
    .e_sym_data  (e_sym_data),
    .e_rpt_valid (egress_rpt_valid),
    .e_rpt_data  (e_rpt_data),
    .sym_valid   (sym_valid),
    .sym_ctx     (sym_ctx),
    .sym_data    (sym_data),
    .sym_last    (sym_last),
    .sym_t_new   (sym_t_new),
    .sym_f_new   (sym_f_new),
    .sym_g_new   (sym_g_new),
    .ctx_entry   (ctx_entry),
    .ctx_peak    (ctx_peak),
    .err_valid   (err_valid),
    .err_data    (err_data),
    .err_take    (err_take),
    .wb_valid    (wb_valid),
    .wb_ctx      (wb_ctx),
    .wb_t_new    (wb_t_new),
    .wb_f_new    (wb_f_new),
    .wb_g_new    (wb_g_new),
    .rpt_left    (rpt_left)
  );

  // track datapath
  logic         fetch_issue_valid;
  logic [2:0]   fetch_issue_ctx;
  logic [1:0]   fetch_issue_index;
  logic         fetch_issue_last;
  logic         fetch_valid;
  logic [2:0]   fetch_ctx;
  logic [6:0]   fetch_info;
  logic [99:0]  fetch_samples;
  logic [7:0]   timing_mu;
  logic         timing_adv_valid;
  logic [2:0]   timing_adv_ctx;
  logic [1:0]   timing_adv_step;
  logic         interp_ahead_valid;
  logic [2:0]   interp_ahead_ctx;
  logic         interp_valid;
  logic [2:0]   interp_ctx;
  logic [6:0]   interp_info;
  logic [19:0]  interp_even;
  logic [19:0]  interp_odd;
  logic         eq_ahead_valid;
  logic [2:0]   eq_ahead_ctx;
  logic         eq_valid;
  logic [2:0]   eq_ctx;
  logic [6:0]   eq_info;
  logic [23:0]  eq_data;
  logic         gain_valid;
  logic [2:0]   gain_ctx;
  logic [6:0]   gain_info;
  logic [25:0]  gain_data;
  logic         carrier_det_valid;
  logic [2:0]   carrier_det_ctx;
  logic [6:0]   carrier_det_info;
  logic [23:0]  carrier_det_z;
  logic [7:0]   carrier_det_ref;
  logic         carrier_err_valid;
  logic [2:0]   carrier_err_ctx;
  logic signed [12:0] carrier_err_gain;

  ubr_fetch u_fetch (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .scan_en       (scan_en),
    .start_valid   (start_valid),
    .start_ctx     (start_ctx),
    .start_count   (start_count),
    .start_pos     (start_pos),
    .start_pre_len (start_pre_len),
    .start_pattern (start_pattern),
    .ring_written  (ring_written),
    .ring_closed   (ring_closed),
    .ring_released (ring_released),
    .rd_valid      (rd_valid),
    .rd_ctx        (rd_ctx),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .adv_valid     (timing_adv_valid),
    .adv_ctx       (timing_adv_ctx),
    .adv_step      (timing_adv_step),
    .ctx_done      (ctx_done),
    .issue_valid   (fetch_issue_valid),
    .issue_ctx     (fetch_issue_ctx),
    .issue_index   (fetch_issue_index),
    .issue_last    (fetch_issue_last),
    .x_valid       (fetch_valid),
    .x_ctx         (fetch_ctx),
    .x_info        (fetch_info),
    .x_samples     (fetch_samples)
  );

  ubr_farrow u_farrow (
    .clk         (clk),
    .rst         (rst),
    .advance     (advance),
    .scan_en     (scan_en),
    .x_valid     (fetch_valid),
    .x_ctx       (fetch_ctx),
    .x_info      (fetch_info),
    .x_samples   (fetch_samples),
    .mu          (timing_mu),
    .ahead_valid (interp_ahead_valid),
    .ahead_ctx   (interp_ahead_ctx),
    .u_valid     (interp_valid),
    .u_ctx       (interp_ctx),
    .u_info      (interp_info),
    .u_even      (interp_even),
    .u_odd       (interp_odd)
  );

  ubr_equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) u_equalizer (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .scan_en       (scan_en),
    .start_valid   (start_valid),
    .start_ctx     (start_ctx),
    .start_taps    (start_taps),
    .u_ahead_valid (interp_ahead_valid),
    .u_ahead_ctx   (interp_ahead_ctx),
    .u_valid       (interp_valid),
    .u_ctx         (interp_ctx),
    .u_info        (interp_info),
    .u_even        (interp_even),
    .u_odd         (interp_odd),
    .ahead_valid   (eq_ahead_valid),
    .ahead_ctx     (eq_ahead_ctx),
    .q_valid       (eq_valid),
    .q_ctx         (eq_ctx),
    .q_info        (eq_info),
    .q_data        (eq_data)
  );

  ubr_gain u_gain (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .scan_en       (scan_en),
    .start_valid   (start_valid),
    .start_ctx     (start_ctx),
    .start_gain    (start_gain),
    .start_kg      (start_kg),
    .q_ahead_valid (eq_ahead_valid),
    .q_ahead_ctx   (eq_ahead_ctx),
    .q_valid       (eq_valid),
    .q_ctx         (eq_ctx),
    .q_info        (eq_info),
    .q_data        (eq_data),
    .pre_valid     (carrier_det_valid),
    .pre_ctx       (carrier_det_ctx),
    .err_valid     (carrier_err_valid),
    .err_ctx       (carrier_err_ctx),
    .err_gain      (carrier_err_gain),
    .v_valid       (gain_valid),
    .v_ctx         (gain_ctx),
    .v_info        (gain_info),
    .v_data        (gain_data),
    .sym_g_new     (sym_g_new)
  );

  ubr_carrier u_carrier (
    .clk             (clk),
    .rst             (rst),
    .advance         (advance),
    .scan_en         (scan_en),
    .start_valid     (start_valid),
    .start_ctx       (start_ctx),
    .start_tag       (start_tag),
    .start_theta     (start_theta),
    .start_freq      (start_freq),
    .start_mod       (start_mod),
    .start_pre_level (start_pre_level),
    .start_kp        (start_kp),
    .start_ki        (start_ki),
    .q_ahead_valid   (eq_ahead_valid),
    .q_ahead_ctx     (eq_ahead_ctx),
    .v_valid         (gain_valid),
    .v_ctx           (gain_ctx),
    .v_info          (gain_info),
    .v_data          (gain_data),
    .det_valid       (carrier_det_valid),
    .det_ctx         (carrier_det_ctx),
    .det_info        (carrier_det_info),
    .det_z           (carrier_det_z),
    .det_ref         (carrier_det_ref),
    .err_valid       (carrier_err_valid),
    .err_ctx         (carrier_err_ctx),
    .err_gain        (carrier_err_gain),
    .sym_valid       (sym_valid),
    .sym_ctx         (sym_ctx),
    .sym_data        (sym_data),
    .sym_last        (sym_last),
    .sym_f_new       (sym_f_new)
  );

  ubr_timing_loop u_timing_loop (
    .clk            (clk),
    .rst            (rst),
    .advance        (advance),
    .scan_en        (scan_en),
    .start_valid    (start_valid),
    .start_ctx      (start_ctx),
    .start_fraction (start_pos[11:0]),
    .start_ktp      (start_ktp),
    .start_kti      (start_kti),
    .issue_valid    (fetch_issue_valid),
    .issue_ctx      (fetch_issue_ctx),
    .issue_index    (fetch_issue_index),
    .issue_last     (fetch_issue_last),
    .x_valid        (fetch_valid),
    .x_ctx          (fetch_ctx),
    .mu             (timing_mu),
    .adv_valid      (timing_adv_valid),
    .adv_ctx        (timing_adv_ctx),
    .adv_step       (timing_adv_step),
    .det_valid      (carrier_det_valid),
    .det_ctx        (carrier_det_ctx),
    .det_info       (carrier_det_info),
    .det_z          (carrier_det_z),
    .det_ref        (carrier_det_ref),
    .sym_t_new      (sym_t_new),
    .ctx_done       (ctx_done)
  );

  // no transfer on any port while the west reset register is set, since the
  // skid and the east queues take their reset one edge after it
  assign w_ready = ingress_ready & ~rst_early;
  assign e_sym_valid = egress_sym_valid & ~rst_early;
  assign e_rpt_valid = egress_rpt_valid & ~rst_early;

  // port contract: e_ready never waits for a valid; the counter only feeds the assertion
  logic [10:0] ready_wait_q;

  always_ff @(posedge clk) begin
    if (rst || e_ready || e_sym_valid || e_rpt_valid) begin
      ready_wait_q <= 11'd0;
    end else if (ready_wait_q != 11'd1024) begin
      ready_wait_q <= ready_wait_q + 11'd1;
    end
  end

  e_ready_not_waiting: assert property (@(posedge clk) disable iff (rst) ready_wait_q != 11'd1024);

endmodule
