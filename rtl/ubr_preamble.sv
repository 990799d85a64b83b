module ubr_preamble (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        advance,
  input  logic        start,
  input  logic [2:0]  start_ctx,
  input  logic [7:0]  start_tag,
  input  logic [11:0] start_count,
  input  logic [2:0]  start_mod,
  input  logic [4:0]  start_len_m1,
  input  logic [4:0]  start_window_m1,
  input  logic [1:0]  start_level,
  input  logic [63:0] start_pattern,
  input  logic [19:0] start_gains,
  input  logic        beat_valid,
  input  logic [59:0] beat_data,
  input  logic        seg_end,
  output logic        idle,
  output logic        res_valid,
  output logic [2:0]  res_ctx,
  output logic [7:0]  res_tag,
  output logic [11:0] res_count,
  output logic [2:0]  res_mod,
  output logic [4:0]  res_len_m1,
  output logic [1:0]  res_level,
  output logic [63:0] res_pattern,
  output logic [19:0] res_gains,
  output logic [3:0]  res_peak,
  output logic [15:0] res_phase,
  output logic [15:0] res_m_minus,
  output logic [15:0] res_m_peak,
  output logic [15:0] res_m_plus,
  input  logic        res_ack
);

  localparam logic [2:0] FE_IDLE   = 3'd0;
  localparam logic [2:0] FE_ACC    = 3'd1;
  localparam logic [2:0] FE_DRAIN  = 3'd2;
  localparam logic [2:0] FE_ABSORB = 3'd3;
  localparam logic [2:0] FE_SCAN   = 3'd4;
  localparam logic [2:0] FE_HAND   = 3'd5;

  localparam logic [1:0] BE_IDLE = 2'd0;
  localparam logic [1:0] BE_RUN  = 2'd1;
  localparam logic [1:0] BE_DONE = 2'd2;

  localparam int SNAPSHOT_WIDTH = 117;

  logic [2:0]  fe_state_q;
  logic [SNAPSHOT_WIDTH-1:0] fe_snapshot_q;
  logic [SNAPSHOT_WIDTH-1:0] start_snapshot;
  logic [4:0]  fe_beats_q;
  logic [4:0]  fe_window_m1_q;
  logic [35:0] sr_valid_q;
  logic [35:0] sr_ineg_q;
  logic [35:0] sr_qneg_q;
  logic [35:0] start_valid_bits;
  logic [35:0] start_ineg_bits;
  logic [35:0] start_qneg_bits;
  logic        in_valid_q;
  logic        absorb_q;
  logic        last_beat;
  logic        finish;
  logic [8:0]  acc_low_re_q [9];
  logic [8:0]  acc_low_im_q [9];
  logic [7:0]  acc_high_re_q [9];
  logic [7:0]  acc_high_im_q [9];
  logic [1:0]  acc_carry_re_q [9];
  logic [1:0]  acc_carry_im_q [9];
  logic [10:0] low_re [9];
  logic [10:0] low_im [9];
  logic [7:0]  high_re [9];
  logic [7:0]  high_im [9];
  logic signed [16:0] acc_re [9];
  logic signed [16:0] acc_im [9];
  logic signed [10:0] beat_u [3];
  logic signed [10:0] beat_w [3];
  logic [2:0]  term_a_pos [9];
  logic [2:0]  term_b_pos [9];
  logic        term_b_on [9];
  logic signed [10:0] in_a_u_q [2];
  logic signed [10:0] in_a_w_q [2];
  logic signed [10:0] in_b_u_q;
  logic signed [10:0] in_b_w_q;
  logic [8:0]  a_on_q;
  logic [8:0]  a_swap_q;
  logic [8:0]  a_neg_re_q;
  logic [8:0]  a_neg_im_q;
  logic [8:0]  b_on_q;
  logic [8:0]  b_swap_q;
  logic [8:0]  b_neg_re_q;
  logic [8:0]  b_neg_im_q;
  logic signed [10:0] a_re [9];
  logic signed [10:0] a_im [9];
  logic signed [10:0] b_re [9];
  logic signed [10:0] b_im [9];
  logic [1:0]  carry_re [9];
  logic [1:0]  carry_im [9];
  logic signed [16:0] scan_re;
  logic signed [16:0] scan_im;
  logic [16:0] flip_re;
  logic [16:0] flip_im;
  logic        pick_valid_q;
  logic [3:0]  pick_index_q;
  logic signed [16:0] pick_re_q;
  logic signed [16:0] pick_im_q;
  logic        abs_valid_q;
  logic [3:0]  abs_index_q;
  logic [15:0] abs_re_q;
  logic [15:0] abs_im_q;
  logic [15:0] larger;
  logic [15:0] smaller;
  logic [15:0] blend;
  logic        mag_valid_q;
  logic [3:0]  mag_index_q;
  logic [15:0] mag_q;
  logic [15:0] previous_q;
  logic [15:0] minus_q;
  logic [15:0] plus_q;
  logic        plus_pending_q;
  logic [3:0]  scan_index_q;
  logic [3:0]  best_index_q;
  logic [15:0] best_value_q;
  logic        hand_over;
  logic [17:0] end_base;
  logic [17:0] end_curve;
  logic [15:0] end_minus;
  logic [15:0] end_plus;
  logic signed [16:0] peak_re;
  logic signed [16:0] peak_im;

  logic [1:0]  be_state_q;
  logic [3:0]  iteration_q;
  logic signed [17:0] cordic_x_q;
  logic signed [17:0] cordic_y_q;
  logic [15:0] cordic_phase_q;
  logic        second_half_q;
  logic signed [17:0] shifted_x_q;
  logic signed [17:0] shifted_y_q;
  logic [15:0] angle;
  logic [SNAPSHOT_WIDTH-1:0] be_snapshot_q;

  logic        control_gclk;
  logic        snapshot_gclk;
  logic        pattern_gclk;
  logic        stage_gclk;
  logic        acc_gclk;
  logic        hand_gclk;
  logic        cordic_gclk;

  // control
  assign idle = fe_state_q == FE_IDLE;
  assign last_beat = beat_valid & (fe_beats_q == fe_window_m1_q);
  assign finish = (fe_state_q == FE_ACC) & (last_beat | seg_end);
  assign hand_over = (fe_state_q == FE_HAND) & (be_state_q == BE_IDLE);

  ubr_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (advance | rst),
    .scan_en (scan_en),
    .gclk    (control_gclk)
  );

  always_ff @(posedge control_gclk) begin
    if (rst) begin
      fe_state_q <= FE_IDLE;
      be_state_q <= BE_IDLE;
      in_valid_q <= 1'b0;
      absorb_q <= 1'b0;
    end else begin
      in_valid_q <= beat_valid & (fe_state_q == FE_ACC);
      absorb_q <= in_valid_q;
      case (fe_state_q)
        FE_IDLE: begin
          if (start) begin
            fe_state_q <= FE_ACC;
          end
        end
        FE_ACC: begin
          if (finish) begin
            fe_state_q <= FE_DRAIN;
          end
        end
        FE_DRAIN: begin
          fe_state_q <= FE_ABSORB;
        end
        FE_ABSORB: begin
          fe_state_q <= FE_SCAN;
        end
        FE_SCAN: begin
          if (scan_index_q == 4'd11) begin
            fe_state_q <= FE_HAND;
          end
        end
        default: begin
          if (hand_over) begin
            fe_state_q <= FE_IDLE;
          end
        end
      endcase
      case (be_state_q)
        BE_IDLE: begin
          if (hand_over) begin
            be_state_q <= BE_RUN;
          end
        end
        BE_RUN: begin
          if (second_half_q && iteration_q == 4'd13) begin
            be_state_q <= BE_DONE;
          end
        end
        default: begin
          if (res_ack) begin
            be_state_q <= BE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge control_gclk) begin
    if (start) begin
      fe_beats_q <= 5'd0;
      fe_window_m1_q <= start_window_m1;
    end else if (beat_valid) begin
      fe_beats_q <= fe_beats_q + 5'd1;
    end
    if (fe_state_q == FE_ABSORB) begin
      scan_index_q <= 4'd0;
    end else begin
      scan_index_q <= scan_index_q + 4'd1;
    end
    if (hand_over) begin
      iteration_q <= 4'd0;
      second_half_q <= 1'b0;
    end else begin
      if (second_half_q) begin
        iteration_q <= iteration_q + 4'd1;
      end
      second_half_q <= ~second_half_q;
    end
  end

  // burst snapshot, carried to the context with the result
  assign start_snapshot = {start_ctx, start_tag, start_count, start_mod, start_len_m1, start_level, start_pattern, start_gains};

  ubr_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (start | rst),
    .scan_en (scan_en),
    .gclk    (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    fe_snapshot_q <= start_snapshot;
  end

  // pattern shift register, position i holds preamble symbol i - 4
  always_comb begin
    for (int i = 0; i < 36; i++) begin
      if (i < 4 || i > 35) begin
        start_valid_bits[i] = 1'b0;
        start_ineg_bits[i] = 1'b0;
        start_qneg_bits[i] = 1'b0;
      end else begin
        start_valid_bits[i] = 5'(i - 4) <= start_len_m1;
        start_ineg_bits[i] = start_pattern[2*(i-4)];
        start_qneg_bits[i] = start_pattern[2*(i-4)+1];
      end
    end
  end

  ubr_clock_gate u_pattern_gate (
    .clk     (clk),
    .enable  (start | beat_valid | rst),
    .scan_en (scan_en),
    .gclk    (pattern_gclk)
  );

  // the window moves by 1.5 symbols per beat: one after an even beat, two after an odd one
  always_ff @(posedge pattern_gclk) begin
    if (start) begin
      sr_valid_q <= start_valid_bits;
      sr_ineg_q <= start_ineg_bits;
      sr_qneg_q <= start_qneg_bits;
    end else if (fe_beats_q[0]) begin
      sr_valid_q <= {2'b00, sr_valid_q[35:2]};
      sr_ineg_q <= {2'b00, sr_ineg_q[35:2]};
      sr_qneg_q <= {2'b00, sr_qneg_q[35:2]};
    end else begin
      sr_valid_q <= {1'b0, sr_valid_q[35:1]};
      sr_ineg_q <= {1'b0, sr_ineg_q[35:1]};
      sr_qneg_q <= {1'b0, sr_qneg_q[35:1]};
    end
  end

  // accumulators: sample j of beat b is x[3b+j] and meets symbol (3b+j-k)/2 at offset k,
  // so each offset takes two samples on one beat parity and one on the other
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      if ((k % 2 == 0) != fe_beats_q[0]) begin
        term_a_pos[k] = 3'((8 - k + 32'(fe_beats_q[0])) / 2);
        term_b_on[k] = 1'b1;
      end else begin
        term_a_pos[k] = 3'((9 - k + 32'(fe_beats_q[0])) / 2);
        term_b_on[k] = 1'b0;
      end
      term_b_pos[k] = 3'((10 - k + 32'(fe_beats_q[0])) / 2);
    end
  end

  // conj(p) x for p = (+-1, +-1) is (u, w), (-u, -w), (-w, u) or (w, -u), where u = xI + xQ and
  // w = xQ - xI; the real part is negated by the Q sign and the imaginary part by the I sign
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      beat_u[j] = 11'(signed'(beat_data[20*j +: 10])) + 11'(signed'(beat_data[20*j+10 +: 10]));
      beat_w[j] = 11'(signed'(beat_data[20*j+10 +: 10])) - 11'(signed'(beat_data[20*j +: 10]));
    end
  end

  // beat stage: the first term of an even offset takes sample 0 after an even beat count and
  // sample 1 after an odd one, an odd offset the other; the second term is always sample 2
  ubr_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (beat_valid | rst),
    .scan_en (scan_en),
    .gclk    (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    in_a_u_q[0] <= fe_beats_q[0] ? beat_u[1] : beat_u[0];
    in_a_w_q[0] <= fe_beats_q[0] ? beat_w[1] : beat_w[0];
    in_a_u_q[1] <= fe_beats_q[0] ? beat_u[0] : beat_u[1];
    in_a_w_q[1] <= fe_beats_q[0] ? beat_w[0] : beat_w[1];
    in_b_u_q <= beat_u[2];
    in_b_w_q <= beat_w[2];
    for (int k = 0; k < 9; k++) begin
      a_on_q[k] <= sr_valid_q[term_a_pos[k]];
      a_swap_q[k] <= sr_ineg_q[term_a_pos[k]] != sr_qneg_q[term_a_pos[k]];
      a_neg_re_q[k] <= sr_valid_q[term_a_pos[k]] & sr_qneg_q[term_a_pos[k]];
      a_neg_im_q[k] <= sr_valid_q[term_a_pos[k]] & sr_ineg_q[term_a_pos[k]];
      b_on_q[k] <= term_b_on[k] & sr_valid_q[term_b_pos[k]];
      b_swap_q[k] <= sr_ineg_q[term_b_pos[k]] != sr_qneg_q[term_b_pos[k]];
      b_neg_re_q[k] <= term_b_on[k] & sr_valid_q[term_b_pos[k]] & sr_qneg_q[term_b_pos[k]];
      b_neg_im_q[k] <= term_b_on[k] & sr_valid_q[term_b_pos[k]] & sr_ineg_q[term_b_pos[k]];
    end
  end

  // accumulate stage terms
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      a_re[k] = {11{a_on_q[k]}} & ((a_swap_q[k] ? in_a_w_q[k % 2] : in_a_u_q[k % 2]) ^ {11{a_neg_re_q[k]}});
      a_im[k] = {11{a_on_q[k]}} & ((a_swap_q[k] ? in_a_u_q[k % 2] : in_a_w_q[k % 2]) ^ {11{a_neg_im_q[k]}});
      b_re[k] = {11{b_on_q[k]}} & ((b_swap_q[k] ? in_b_w_q : in_b_u_q) ^ {11{b_neg_re_q[k]}});
      b_im[k] = {11{b_on_q[k]}} & ((b_swap_q[k] ? in_b_u_q : in_b_w_q) ^ {11{b_neg_im_q[k]}});
      carry_re[k] = {1'b0, a_neg_re_q[k]} + {1'b0, b_neg_re_q[k]};
      carry_im[k] = {1'b0, a_neg_im_q[k]} + {1'b0, b_neg_im_q[k]};
    end
  end

  // each sum is split after bit 8: the high part adds the low part's carry one cycle
  // later, so the last beat's carry lands in FE_ABSORB
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      low_re[k] = 11'(acc_low_re_q[k]) + 11'(a_re[k][8:0]) + 11'(b_re[k][8:0]) + 11'(carry_re[k]);
      low_im[k] = 11'(acc_low_im_q[k]) + 11'(a_im[k][8:0]) + 11'(b_im[k][8:0]) + 11'(carry_im[k]);
      high_re[k] = acc_high_re_q[k] + 8'(acc_carry_re_q[k]);
      high_im[k] = acc_high_im_q[k] + 8'(acc_carry_im_q[k]);
      if (in_valid_q) begin
        high_re[k] = high_re[k] + {{6{a_re[k][10]}}, a_re[k][10:9]} + {{6{b_re[k][10]}}, b_re[k][10:9]};
        high_im[k] = high_im[k] + {{6{a_im[k][10]}}, a_im[k][10:9]} + {{6{b_im[k][10]}}, b_im[k][10:9]};
      end
      acc_re[k] = {acc_high_re_q[k], acc_low_re_q[k]};
      acc_im[k] = {acc_high_im_q[k], acc_low_im_q[k]};
    end
  end

  ubr_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  ((advance & (in_valid_q | absorb_q | start)) | rst),
    .scan_en (scan_en),
    .gclk    (acc_gclk)
  );

  always_ff @(posedge acc_gclk) begin
    for (int k = 0; k < 9; k++) begin
      if (start) begin
        acc_low_re_q[k] <= 9'd0;
        acc_low_im_q[k] <= 9'd0;
        acc_high_re_q[k] <= 8'd0;
        acc_high_im_q[k] <= 8'd0;
        acc_carry_re_q[k] <= 2'd0;
        acc_carry_im_q[k] <= 2'd0;
      end else if (in_valid_q) begin
        acc_low_re_q[k] <= low_re[k][8:0];
        acc_low_im_q[k] <= low_im[k][8:0];
        acc_high_re_q[k] <= high_re[k];
        acc_high_im_q[k] <= high_im[k];
        acc_carry_re_q[k] <= low_re[k][10:9];
        acc_carry_im_q[k] <= low_im[k][10:9];
      end else begin
        acc_high_re_q[k] <= high_re[k];
        acc_high_im_q[k] <= high_im[k];
        acc_carry_re_q[k] <= 2'd0;
        acc_carry_im_q[k] <= 2'd0;
      end
    end
  end

  // peak scan, one offset per cycle: the pick, |Re| and |Im|, the metric, then the compare,
  // lowest offset on a tie; the neighbours of the running peak are kept as the scan passes them
  assign scan_re = acc_re[scan_index_q];
  assign scan_im = acc_im[scan_index_q];

  // |x| = (x ^ s) + s with s the sign, both increments folded into the one sum
  assign flip_re = pick_re_q ^ {17{pick_re_q[16]}};
  assign flip_im = pick_im_q ^ {17{pick_im_q[16]}};

  // max(a, a - a/8 + b/2) keeps within 3% of |C| whatever its phase
  assign larger = (abs_re_q >= abs_im_q) ? abs_re_q : abs_im_q;
  assign smaller = (abs_re_q >= abs_im_q) ? abs_im_q : abs_re_q;
  assign blend = larger - (larger >> 3) + (smaller >> 1);

  always_ff @(posedge control_gclk) begin
    if (rst) begin
      pick_valid_q <= 1'b0;
      abs_valid_q <= 1'b0;
      mag_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= (fe_state_q == FE_SCAN) & (scan_index_q < 4'd9);
      abs_valid_q <= pick_valid_q;
      mag_valid_q <= abs_valid_q;
    end
    if (fe_state_q == FE_SCAN) begin
      pick_index_q <= scan_index_q;
      pick_re_q <= scan_re;
      pick_im_q <= scan_im;
    end
    if (pick_valid_q) begin
      abs_index_q <= pick_index_q;
      abs_re_q <= 16'(flip_re + {16'd0, pick_re_q[16]});
      abs_im_q <= 16'(flip_im + {16'd0, pick_im_q[16]});
    end
    if (abs_valid_q) begin
      mag_index_q <= abs_index_q;
      mag_q <= (blend > larger) ? blend : larger;
    end
    if (mag_valid_q) begin
      previous_q <= mag_q;
      if (mag_index_q == 4'd0 || mag_q > best_value_q) begin
        best_index_q <= mag_index_q;
        best_value_q <= mag_q;
        minus_q <= previous_q;
        plus_pending_q <= 1'b1;
      end else if (plus_pending_q) begin
        plus_q <= mag_q;
        plus_pending_q <= 1'b0;
      end
    end
  end

  // at an end of the range the missing neighbour is 2 M - M_other - 3M/4, from the pulse's curvature
  assign end_curve = (18'(best_value_q) * 18'd3 + 18'd2) >> 2;
  assign end_base = 18'(best_value_q) << 1;
  assign end_minus = 16'(end_base - 18'(plus_q) - end_curve);
  assign end_plus = 16'(end_base - 18'(minus_q) - end_curve);

  // hand-over to the cordic with the half-turn pre-rotation
  assign peak_re = acc_re[best_index_q];
  assign peak_im = acc_im[best_index_q];

  ubr_clock_gate u_hand_gate (
    .clk     (clk),
    .enable  ((advance & hand_over) | rst),
    .scan_en (scan_en),
    .gclk    (hand_gclk)
  );

  always_ff @(posedge hand_gclk) begin
    be_snapshot_q <= fe_snapshot_q;
    res_peak <= best_index_q;
    res_m_minus <= (best_index_q == 4'd0) ? end_minus : minus_q;
    res_m_peak <= best_value_q;
    res_m_plus <= (best_index_q == 4'd8) ? end_plus : plus_q;
  end

  // cordic, one step in two cycles: the shifts, then the sums
  always_comb begin
    case (iteration_q)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      4'd13: angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  ubr_clock_gate u_cordic_gate (
    .clk     (clk),
    .enable  ((advance & (hand_over | (be_state_q == BE_RUN))) | rst),
    .scan_en (scan_en),
    .gclk    (cordic_gclk)
  );

  always_ff @(posedge cordic_gclk) begin
    shifted_x_q <= cordic_x_q >>> iteration_q;
    shifted_y_q <= cordic_y_q >>> iteration_q;
  end

  always_ff @(posedge cordic_gclk) begin
    if (hand_over) begin
      if (peak_re < 0) begin
        cordic_x_q <= -18'(peak_re);
        cordic_y_q <= -18'(peak_im);
        cordic_phase_q <= 16'd32768;
      end else begin
        cordic_x_q <= 18'(peak_re);
        cordic_y_q <= 18'(peak_im);
        cordic_phase_q <= 16'd0;
      end
    end else if (second_half_q) begin
      if (cordic_y_q >= 0) begin
        cordic_x_q <= cordic_x_q + shifted_y_q;
        cordic_y_q <= cordic_y_q - shifted_x_q;
        cordic_phase_q <= cordic_phase_q + angle;
      end else begin
        cordic_x_q <= cordic_x_q - shifted_y_q;
        cordic_y_q <= cordic_y_q + shifted_x_q;
        cordic_phase_q <= cordic_phase_q - angle;
      end
    end
  end

  // result, held until the context takes it
  assign res_valid = be_state_q == BE_DONE;
  assign res_phase = cordic_phase_q;
  assign {res_ctx, res_tag, res_count, res_mod, res_len_m1, res_level, res_pattern, res_gains} = be_snapshot_q;

endmodule
