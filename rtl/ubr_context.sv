module ubr_context (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,
  input  logic         advance,
  input  logic         alloc_valid,
  input  logic [2:0]   alloc_ctx,
  input  logic [7:0]   ctx_closed,
  input  logic [7:0]   ctx_done,
  input  logic [7:0]   rpt_left,
  input  logic         wb_done_valid,
  input  logic [2:0]   wb_done_ctx,
  output logic [7:0]   ctx_busy,
  output logic [7:0]   ctx_tag_live,
  output logic [7:0]   ctx_ended,
  output logic [31:0]  ctx_peak,
  input  logic         pre_valid,
  input  logic [2:0]   pre_ctx,
  input  logic [7:0]   pre_tag,
  input  logic [11:0]  pre_count,
  input  logic [2:0]   pre_mod,
  input  logic [4:0]   pre_len_m1,
  input  logic [1:0]   pre_level,
  input  logic [63:0]  pre_pattern,
  input  logic [19:0]  pre_gains,
  input  logic [3:0]   pre_peak,
  input  logic [15:0]  pre_phase,
  input  logic [15:0]  pre_m_minus,
  input  logic [15:0]  pre_m_peak,
  input  logic [15:0]  pre_m_plus,
  output logic         pre_ack,
  input  logic         tbl_valid,
  input  logic [2:0]   tbl_ctx,
  input  logic [155:0] tbl_data,
  output logic         tbl_ack,
  output logic         start_valid,
  output logic [2:0]   start_ctx,
  output logic [7:0]   start_tag,
  output logic [11:0]  start_count,
  output logic [15:0]  start_pos,
  output logic [15:0]  start_theta,
  output logic [15:0]  start_freq,
  output logic [7:0]   start_gain,
  output logic [119:0] start_taps,
  output logic [2:0]   start_mod,
  output logic [5:0]   start_pre_len,
  output logic [2:0]   start_pre_level,
  output logic [63:0]  start_pattern,
  output logic [3:0]   start_kp,
  output logic [3:0]   start_ki,
  output logic [3:0]   start_ktp,
  output logic [3:0]   start_kti,
  output logic [3:0]   start_kg
);

  localparam logic [1:0] SEQ_IDLE     = 2'd0;
  localparam logic [1:0] SEQ_MULTIPLY = 2'd1;
  localparam logic [1:0] SEQ_FINAL    = 2'd2;
  localparam logic [1:0] SEQ_ISSUE    = 2'd3;

  logic [7:0]   busy_q;
  logic [7:0]   reported_q;
  logic [7:0]   wb_done_q;
  logic [7:0]   ended_q;
  logic [3:0]   peak_q [8];
  logic [7:0]   release_ctx;
  logic         start_fire;

  logic [1:0]   seq_state_q;
  logic [3:0]   step_q;
  logic [11:0]  t_offset;
  logic signed [15:0] f_offset;
  logic [11:0]  offset_bits_q;
  logic [4:0]   length_bits_q;
  logic signed [30:0] cc_shifted_q;
  logic [16:0]  f_shifted_q;
  logic [15:0]  product_low_q;
  logic [14:0]  product_high_q;
  logic         product_carry_q;
  logic         subtract_q;
  logic [30:0]  addend;
  logic [16:0]  product_low;
  logic signed [30:0] product;
  logic [16:0]  phase_product_q;
  logic signed [16:0] d_q;
  logic signed [17:0] cc;
  logic signed [16:0] d;
  logic signed [16:0] slope;
  logic signed [30:0] d_scaled;
  logic         step_back;
  logic [3:0]   start_index;
  logic [15:0]  phase_rounded;
  logic [15:0]  start_pos_q;
  logic [15:0]  start_theta_q;

  logic         control_gclk;
  logic         multiply_gclk;
  logic         result_gclk;

  ubr_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (advance | rst),
    .scan_en (scan_en),
    .gclk    (control_gclk)
  );

  // context life: taken by ingress, freed once reported, written back and closed
  assign start_fire = advance & (seq_state_q == SEQ_ISSUE);
  assign release_ctx = busy_q & reported_q & wb_done_q & ended_q & ctx_closed;

  always_ff @(posedge control_gclk) begin
    for (int c = 0; c < 8; c++) begin
      if (rst) begin
        busy_q[c] <= 1'b0;
        reported_q[c] <= 1'b0;
        wb_done_q[c] <= 1'b0;
        ended_q[c] <= 1'b0;
      end else if (alloc_valid && alloc_ctx == 3'(c)) begin
        busy_q[c] <= 1'b1;
        reported_q[c] <= 1'b0;
        wb_done_q[c] <= 1'b0;
        ended_q[c] <= 1'b0;
      end else begin
        if (release_ctx[c]) begin
          busy_q[c] <= 1'b0;
        end
        if (rpt_left[c]) begin
          reported_q[c] <= 1'b1;
        end
        if (wb_done_valid && wb_done_ctx == 3'(c)) begin
          wb_done_q[c] <= 1'b1;
        end
        if (ctx_done[c]) begin
          ended_q[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge control_gclk) begin
    for (int c = 0; c < 8; c++) begin
      if (start_fire && pre_ctx == 3'(c)) begin
        peak_q[c] <= pre_peak;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      ctx_peak[c*4 +: 4] = peak_q[c];
    end
  end

  assign ctx_busy = busy_q;
  assign ctx_tag_live = busy_q & ~reported_q;
  assign ctx_ended = ended_q;

  // start sequencer: correlation and table entry of the same burst arrive in stream order
  always_ff @(posedge control_gclk) begin
    if (rst) begin
      seq_state_q <= SEQ_IDLE;
    end else begin
      case (seq_state_q)
        SEQ_IDLE: begin
          if (pre_valid && tbl_valid) begin
            seq_state_q <= SEQ_MULTIPLY;
          end
        end
        SEQ_MULTIPLY: begin
          if (step_q == 4'd12) begin
            seq_state_q <= SEQ_FINAL;
          end
        end
        SEQ_FINAL: begin
          seq_state_q <= SEQ_ISSUE;
        end
        default: begin
          seq_state_q <= SEQ_IDLE;
        end
      endcase
    end
  end

  assign t_offset = tbl_data[131:120];
  assign f_offset = tbl_data[147:132];
  assign cc = 18'(2 * {2'b00, pre_m_peak}) - 18'({2'b00, pre_m_plus}) - 18'({2'b00, pre_m_minus});
  assign slope = 17'({1'b0, pre_m_plus}) - 17'({1'b0, pre_m_minus});

  // the estimate stays within the searched range
  always_comb begin
    d = slope;
    if (pre_peak == 4'd8 && !slope[16]) begin
      d = 17'd0;
    end
    if (pre_peak == 4'd0 && slope[16]) begin
      d = 17'd0;
    end
  end

  // (2t - 4096) * Cc against 4096 * D, halved, one multiplier bit per cycle;
  // f * (Lp - 1) runs alongside on the low five steps, modulo 2^17 as theta needs.
  // The product's sum is split after bit 15, and the high half takes the low half's
  // carry one step later, so a thirteenth step with no multiplier bit adds the last one.
  assign addend = offset_bits_q[0] ? (cc_shifted_q ^ {31{subtract_q}}) : 31'd0;
  assign product_low = 17'(product_low_q) + 17'(addend[15:0]) + 17'(offset_bits_q[0] & subtract_q);
  assign product = {product_high_q, product_low_q};

  ubr_clock_gate u_multiply_gate (
    .clk     (clk),
    .enable  ((advance & ((seq_state_q == SEQ_IDLE) | (seq_state_q == SEQ_MULTIPLY))) | rst),
    .scan_en (scan_en),
    .gclk    (multiply_gclk)
  );

  always_ff @(posedge multiply_gclk) begin
    if (seq_state_q == SEQ_IDLE) begin
      step_q <= 4'd0;
      offset_bits_q <= t_offset ^ 12'h800;
      length_bits_q <= pre_len_m1;
      cc_shifted_q <= 31'(cc);
      f_shifted_q <= 17'(f_offset);
      product_low_q <= 16'd0;
      product_high_q <= 15'd0;
      product_carry_q <= 1'b0;
      subtract_q <= 1'b0;
      phase_product_q <= 17'd0;
      d_q <= d;
    end else begin
      step_q <= step_q + 4'd1;
      offset_bits_q <= {1'b0, offset_bits_q[11:1]};
      length_bits_q <= {1'b0, length_bits_q[4:1]};
      cc_shifted_q <= cc_shifted_q <<< 1;
      f_shifted_q <= f_shifted_q << 1;
      // the offset's top bit weighs -2048, so the last step subtracts
      subtract_q <= step_q == 4'd10;
      product_low_q <= product_low[15:0];
      product_high_q <= product_high_q + addend[30:16] + 15'(product_carry_q);
      product_carry_q <= product_low[16];
      if (length_bits_q[0]) begin
        phase_product_q <= phase_product_q + f_shifted_q;
      end
    end
  end

  // j = -1 when the candidate below is nearer, P_0 and theta_0; below offset 0 the start is sample 0
  assign d_scaled = 31'(d_q) <<< 11;
  assign step_back = product > d_scaled;
  assign start_index = pre_peak - {3'd0, step_back};
  assign phase_rounded = 16'((phase_product_q + 17'd1) >> 1);

  ubr_clock_gate u_result_gate (
    .clk     (clk),
    .enable  ((advance & (seq_state_q == SEQ_FINAL)) | rst),
    .scan_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    start_pos_q <= (pre_peak == 4'd0 && step_back) ? 16'd0 : {start_index, t_offset};
    start_theta_q <= pre_phase - phase_rounded;
  end

  // start bundle
  assign start_valid = seq_state_q == SEQ_ISSUE;
  assign pre_ack = start_fire;
  assign tbl_ack = start_fire;
  assign start_ctx = pre_ctx;
  assign start_tag = pre_tag;
  assign start_count = pre_count;
  assign start_pos = start_pos_q;
  assign start_theta = start_theta_q;
  assign start_freq = f_offset;
  assign start_gain = tbl_data[155:148];
  assign start_taps = tbl_data[119:0];
  assign start_mod = pre_mod;
  assign start_pre_len = {1'b0, pre_len_m1} + 6'd1;
  assign start_pre_level = {pre_level, 1'b1};
  assign start_pattern = pre_pattern;
  assign start_kp = pre_gains[3:0];
  assign start_ki = pre_gains[7:4];
  assign start_ktp = pre_gains[11:8];
  assign start_kti = pre_gains[15:12];
  assign start_kg = pre_gains[19:16];

  // both results belong to the same burst
  result_order: assert property (@(posedge clk) disable iff (rst) (pre_valid && tbl_valid) |-> (pre_ctx == tbl_ctx));

endmodule
