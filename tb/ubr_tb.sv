module ubr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WEST_MAX = 1 << 16;
  localparam int SYM_MAX = 1 << 16;
  localparam int RPT_MAX = 1 << 12;
  localparam int ERRORS_SHOWN = 20;
  localparam int RESET_CYCLES = 8;
  // outputs are off once the second edge has sampled rst_n low, which is the third sampled cycle of a reset
  localparam int RESET_LATENCY = 2;
  localparam int FREEZE_CYCLES = 8;
  localparam int SKID_BEATS = 2;
  localparam int IDLE_LIMIT = 3000;
  localparam int DRAIN_CYCLES = 200;
  localparam int READY_LOW_LIMIT = 1024;
  localparam int FULL_FLOW_CYCLES = 24;
  localparam int FULL_FLOW_LIMIT = 2000;
  localparam int NO_ENTRY = -1;
  localparam int EVENT_MAX = SYM_MAX + RPT_MAX;
  localparam int COMPARE_PASSES = 3;
  localparam int START_WINDOW = 24;
  localparam int END_LEAD = 4;
  localparam int RESET_LEAD = 6;
  localparam int QUEUED_AT_RESET = 2;
  localparam int POWER_UP_LIMIT = 200;
  localparam int POWER_UP_IDLE = 40;

  logic clk;
  logic rst_n;
  logic w_valid;
  logic [63:0] w_data;
  logic w_ready;
  logic e_sym_valid;
  logic [15:0] e_sym_data;
  logic e_rpt_valid;
  logic [63:0] e_rpt_data;
  logic e_ready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ubr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .w_valid     (w_valid),
    .w_data      (w_data),
    .w_ready     (w_ready),
    .e_sym_valid (e_sym_valid),
    .e_sym_data  (e_sym_data),
    .e_rpt_valid (e_rpt_valid),
    .e_rpt_data  (e_rpt_data),
    .e_ready     (e_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // case data, one spare bit marks unread words
  logic [64:0] west_beats [WEST_MAX];
  logic [16:0] sym_expected [SYM_MAX];
  logic [64:0] rpt_expected [RPT_MAX];
  logic [32:0] meta [4];

  // symbols sent, word for word with sym_expected, bit 16 marking a checked decision
  logic [17:0] sent_expected [SYM_MAX];

  int beat_total;
  int sym_total;
  int rpt_total;
  int reset_point;

  // per-tag expectation lists
  int sym_next [SYM_MAX];
  int sym_burst_length [SYM_MAX];
  int sym_head [256];
  int done_next [RPT_MAX];
  int done_head [256];
  int error_list [RPT_MAX];
  int error_total;
  int error_index;
  int done_total;
  int burst_total;

  // per-tag progress
  int last_seen [256];
  int done_seen [256];
  int burst_symbols [256];
  logic [7:0] levels_i [256];
  logic [7:0] levels_q [256];

  // checked decisions of the open burst of each tag, and of the run
  int sent_data [256];
  int sent_data_wrong [256];
  int sent_preamble [256];
  int sent_preamble_wrong [256];
  int sent_flagged;
  int sent_decisions;
  int sent_bursts;
  int sent_bursts_wrong;

  // bursts cut by the mid-traffic reset
  logic tag_expected [256];
  logic tag_seen_before [256];
  int ended_before [256];
  int reported_before [256];
  logic cut_tag [256];
  logic cut_checking;

  // per tag since the last reset: descriptors in, bursts and reports out
  int firsts_in [256];
  int descriptors_in [256];
  int bursts_out [256];
  logic burst_open [256];
  int ends_out [256];
  int dones_out [256];
  int errors_out [256];

  // w_ready rise after each reset
  int resets_applied;
  int rises_checked;

  // rst_n at the last two edges, bit 0 the latest
  logic [1:0] low_edges;
  int reset_edge;
  int one_edge_resets;

  // reset stimulus
  int power_up_steps;
  logic ready_at_edge_l;
  logic traffic_saved;
  logic [31:0] traffic_ready_state;
  logic [31:0] traffic_west_state;

  // run settings
  string test;
  string then_test;
  string then_tests [$];
  string case_name;
  string cases_dir;
  real period_ns;
  int seed;
  event clock_start;

  // run state
  longint cycle;
  longint cycle_limit;
  longint last_progress;
  int error_count;
  int wptr;
  int west_stop;
  logic west_enable;
  logic west_first;
  logic west_pending;
  logic rst_drive;
  logic ready_force;
  logic ready_forced_value;
  logic checking;
  logic judging;
  int rst_low_run;
  int since_release;
  int ready_low_run;
  int contract_run;
  int frozen_west;
  int beats_since_reset;
  int first_beat_wait;
  logic sym_pending;
  logic [15:0] sym_pending_data;
  logic rpt_pending;
  logic [63:0] rpt_pending_data;
  logic sym_valid_before;
  logic rpt_valid_before;

  // unstalled pass of the comparison: symbols and done reports chained per tag, error reports in order
  logic [63:0] ref_word [EVENT_MAX];
  logic ref_report [EVENT_MAX];
  logic ref_first [EVENT_MAX];
  int ref_next [EVENT_MAX];
  int ref_time [EVENT_MAX];
  int ref_total;
  int ref_head [256];
  int ref_tail [256];
  logic [63:0] ref_error [RPT_MAX];
  int ref_error_total;
  int ref_report_time [RPT_MAX];
  int ref_report_total;

  // stalled passes against it
  logic recording;
  logic comparing;
  int pass_index;
  int pass_seed;
  logic [31:0] pass_west_state;
  int compare_head [256];
  int compare_events;
  int compare_errors;
  longint last_symbol_cycle [256];

  // e_ready lows that each stalled pass must contain
  int target_time [EVENT_MAX];
  int target_total;
  int target_next;
  int last_fall_advance;
  longint last_low_cycle;
  int start_lows;
  int end_lows;
  logic rpt_held;
  longint held_report_cycle;
  int queued_report_lows;
  int reset_end_lows;

  // counts
  int sym_seen;
  int rpt_seen;
  int done_reports;
  int error_codes [16];
  int discarded_sym;
  int discarded_rpt;
  int bursts_started;
  int ready_low_cycles;
  int ready_falls;
  int ready_single_lows;
  int ready_long_lows;
  int ready_max_low;
  int fall_phase [8];
  int fall_offset [8];
  longint release_cycle;
  int advance_count;
  int west_gap_cycles;
  longint traffic_start;
  longint last_beat_cycle;

  // workload window
  longint window_start;
  longint window_end;
  int window_sym_start;
  int window_sym_end;
  logic window_ready_low;

  // pattern generators
  logic [31:0] ready_state;
  logic [31:0] west_state;
  logic [31:0] junk_state;
  int ready_left;
  int ready_toggle_left;
  logic ready_level;
  int ready_target_phase;
  int west_gap_left;
  longint rate_credit;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic int unsigned ready_random(int unsigned range);
    ready_state = xorshift(ready_state);
    return ready_state % range;
  endfunction

  function automatic int unsigned west_random(int unsigned range);
    west_state = xorshift(west_state);
    return west_state % range;
  endfunction

  function automatic logic [63:0] junk_random();
    logic [63:0] value;
    junk_state = xorshift(junk_state);
    value[63:32] = junk_state;
    junk_state = xorshift(junk_state);
    value[31:0] = junk_state;
    return value;
  endfunction

  // failure reporting
  task automatic summary();
    $display("run %s, case %s: %0d cycles, %0d of %0d beats, %0d of %0d symbols in %0d bursts, %0d of %0d reports",
             test, case_name, cycle, wptr, beat_total, sym_seen, sym_total, bursts_started, rpt_seen, rpt_total);
    if (comparing) begin
      $display("pass %0d, seed %0d: %0d of %0d symbols and done reports, %0d of %0d error reports compared",
               pass_index, pass_seed, compare_events, ref_total, compare_errors, ref_error_total);
    end
  endtask

  // $finish ends the run only after this time step, so the caller is held here
  task automatic finish_fail();
    summary();
    $display("%0d errors", error_count);
    $display("BENCH FAIL");
    $finish;
    forever @(negedge clk);
  endtask

  task automatic fail(string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN) begin
      $display("cycle %0d: %s", cycle, message);
    end
    if (error_count >= ERRORS_SHOWN) begin
      finish_fail();
    end
  endtask

  function automatic string report_fields(logic [63:0] word);
    return $sformatf("%016h (code %0d tag %02h entry %0d t %0d f %0d g %0d peak %0d)", word, word[63:60],
                     word[59:52], word[51:41], word[40:29], $signed(word[28:13]), word[12:5], word[4:1]);
  endfunction

  // settings and case files
  task automatic check_test(string name);
    case (name)
      "workload", "rate655", "stall", "reset", "config", "entry", "errors", "offsets", "acquisition",
      "modulations", "seven", "compare", "reset_one_edge", "reset_frozen": ;
      default: begin
        $display("unknown test %s", name);
        finish_fail();
      end
    endcase
  endtask

  // +then names the tests that follow in the same run, separated by commas
  task automatic split_tests(string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) begin
          then_tests.push_back(list.substr(start, i - 1));
          check_test(then_tests[$]);
        end
        start = i + 1;
      end
    end
  endtask

  function automatic logic reset_test(string name);
    return name == "reset" || name == "reset_one_edge" || name == "reset_frozen";
  endfunction

  // the comparison replays the stall case unless told otherwise
  function automatic string default_case(string name);
    if (reset_test(name)) return "reset";
    return name == "compare" ? "stall" : name;
  endfunction

  task automatic seed_generators(int value);
    ready_state = 32'h9e3779b9 ^ (32'(value) * 32'h85ebca6b);
    west_state = 32'h7f4a7c15 ^ (32'(value) * 32'hc2b2ae35);
    junk_state = 32'h2545f491 ^ (32'(value) * 32'h27d4eb2f);
    if (ready_state == 0 || west_state == 0 || junk_state == 0) begin
      $display("seed %0d gives a zero generator state", value);
      finish_fail();
    end
  endtask

  task automatic read_settings();
    int power_up_edges;
    test = "";
    if (!$value$plusargs("test=%s", test)) begin
      $display("no +test given");
      finish_fail();
    end
    check_test(test);
    then_test = "";
    void'($value$plusargs("then=%s", then_test));
    split_tests(then_test);
    case_name = default_case(test);
    void'($value$plusargs("case=%s", case_name));
    cases_dir = "tests/cases";
    void'($value$plusargs("cases=%s", cases_dir));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 0.9765625;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      $display("bad clock period %f ns", period_ns);
      finish_fail();
    end

    // rst_n is low from time 0, so the first edge already samples it low
    power_up_edges = RESET_CYCLES + 1;
    void'($value$plusargs("power_up_edges=%d", power_up_edges));
    if (power_up_edges < 1) begin
      $display("bad power-up reset of %0d edges", power_up_edges);
      finish_fail();
    end
    power_up_steps = power_up_edges - 1;
  endtask

  task automatic check_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("cannot read %s", path);
      finish_fail();
    end
    $fclose(handle);
  endtask

  task automatic check_length(string name, int count, int limit, logic last_unread, logic next_unread);
    if (count > limit) begin
      $display("%s holds %0d words, the bench takes %0d", name, count, limit);
      finish_fail();
    end
    if ((count > 0 && last_unread) || (count < limit && !next_unread)) begin
      $display("%s does not hold the %0d words that meta.hex gives", name, count);
      finish_fail();
    end
  endtask

  task automatic load_case();
    string folder;
    folder = {cases_dir, "/", case_name};
    check_file({folder, "/meta.hex"});
    check_file({folder, "/west.hex"});
    check_file({folder, "/sym.hex"});
    check_file({folder, "/rpt.hex"});
    check_file({folder, "/sent.hex"});
    for (int i = 0; i < 4; i++) meta[i] = {1'b1, 32'h0};
    for (int i = 0; i < WEST_MAX; i++) west_beats[i] = {1'b1, 64'h0};
    for (int i = 0; i < SYM_MAX; i++) sym_expected[i] = {1'b1, 16'h0};
    for (int i = 0; i < RPT_MAX; i++) rpt_expected[i] = {1'b1, 64'h0};
    for (int i = 0; i < SYM_MAX; i++) sent_expected[i] = {1'b1, 17'h0};
    $readmemh({folder, "/meta.hex"}, meta);
    for (int i = 0; i < 4; i++) begin
      if (meta[i][32]) begin
        $display("meta.hex has fewer than four words");
        finish_fail();
      end
    end
    beat_total = int'(meta[0][31:0]);
    sym_total = int'(meta[1][31:0]);
    rpt_total = int'(meta[2][31:0]);
    reset_point = meta[3][31:0] == 32'hffffffff ? NO_ENTRY : int'(meta[3][31:0]);
    check_length("west.hex", beat_total, WEST_MAX, 1'b0, 1'b1);
    check_length("sym.hex", sym_total, SYM_MAX, 1'b0, 1'b1);
    check_length("rpt.hex", rpt_total, RPT_MAX, 1'b0, 1'b1);
    if (beat_total > 0) $readmemh({folder, "/west.hex"}, west_beats);
    if (sym_total > 0) $readmemh({folder, "/sym.hex"}, sym_expected);
    if (rpt_total > 0) $readmemh({folder, "/rpt.hex"}, rpt_expected);
    if (sym_total > 0) $readmemh({folder, "/sent.hex"}, sent_expected);
    check_length("west.hex", beat_total, WEST_MAX, beat_total > 0 && west_beats[beat_total - 1][64],
                 beat_total == WEST_MAX || west_beats[beat_total][64]);
    check_length("sym.hex", sym_total, SYM_MAX, sym_total > 0 && sym_expected[sym_total - 1][16],
                 sym_total == SYM_MAX || sym_expected[sym_total][16]);
    check_length("rpt.hex", rpt_total, RPT_MAX, rpt_total > 0 && rpt_expected[rpt_total - 1][64],
                 rpt_total == RPT_MAX || rpt_expected[rpt_total][64]);
    check_length("sent.hex", sym_total, SYM_MAX, sym_total > 0 && sent_expected[sym_total - 1][17],
                 sym_total == SYM_MAX || sent_expected[sym_total][17]);
    sent_flagged = 0;
    for (int i = 0; i < sym_total; i++) begin
      if (sent_expected[i][15:6] != sym_expected[i][15:6]) begin
        $display("word %0d of sent.hex gives tag and flags %04h, sym.hex %04h", i + 1, sent_expected[i][15:0],
                 sym_expected[i][15:0]);
        finish_fail();
      end
      if (sent_expected[i][16]) sent_flagged++;
    end
    if (reset_point != NO_ENTRY && reset_point > beat_total) begin
      $display("reset point %0d lies past the %0d beats", reset_point, beat_total);
      finish_fail();
    end
    if (reset_test(test) && reset_point == NO_ENTRY) begin
      $display("the reset case has no reset point");
      finish_fail();
    end
    if (sym_total == 0 && rpt_total == 0) begin
      $display("the case expects no output");
      finish_fail();
    end
  endtask

  // expectation lists
  task automatic build_lists();
    int running [256];
    int open_tags;
    for (int t = 0; t < 256; t++) begin
      sym_head[t] = NO_ENTRY;
      done_head[t] = NO_ENTRY;
      running[t] = 0;
    end
    burst_total = 0;
    for (int i = sym_total - 1; i >= 0; i--) begin
      int tag;
      tag = int'(sym_expected[i][15:8]);
      sym_next[i] = sym_head[tag];
      sym_head[tag] = i;
    end
    for (int i = 0; i < sym_total; i++) begin
      int tag;
      tag = int'(sym_expected[i][15:8]);
      running[tag]++;
      sym_burst_length[i] = 0;
      if (sym_expected[i][6]) begin
        sym_burst_length[i] = running[tag];
        running[tag] = 0;
        burst_total++;
      end
    end
    open_tags = 0;
    for (int t = 0; t < 256; t++) begin
      if (running[t] != 0) open_tags++;
    end
    if (open_tags != 0) begin
      $display("sym.hex: %0d tags end without a last symbol", open_tags);
      finish_fail();
    end
    for (int t = 0; t < 256; t++) tag_expected[t] = 1'b0;
    for (int i = 0; i < sym_total; i++) tag_expected[sym_expected[i][15:8]] = 1'b1;
    for (int i = 0; i < rpt_total; i++) tag_expected[rpt_expected[i][59:52]] = 1'b1;
    error_total = 0;
    done_total = 0;
    for (int i = rpt_total - 1; i >= 0; i--) begin
      if (rpt_expected[i][63:60] == 4'd0) begin
        int tag;
        tag = int'(rpt_expected[i][59:52]);
        done_next[i] = done_head[tag];
        done_head[tag] = i;
        done_total++;
      end
    end
    for (int i = 0; i < rpt_total; i++) begin
      if (rpt_expected[i][63:60] != 4'd0) begin
        error_list[error_total] = i;
        error_total++;
      end
    end
    for (int t = 0; t < 256; t++) begin
      int bursts;
      int reports;
      bursts = 0;
      reports = 0;
      for (int i = sym_head[t]; i != NO_ENTRY; i = sym_next[i]) begin
        if (sym_expected[i][6]) bursts++;
      end
      for (int i = done_head[t]; i != NO_ENTRY; i = done_next[i]) reports++;
      if (bursts != reports) begin
        $display("case: tag %02h has %0d bursts in sym.hex and %0d done reports in rpt.hex", t, bursts, reports);
        finish_fail();
      end
    end
  endtask

  task automatic clear_progress();
    for (int t = 0; t < 256; t++) begin
      last_seen[t] = 0;
      done_seen[t] = 0;
      burst_symbols[t] = 0;
      levels_i[t] = 8'h0;
      levels_q[t] = 8'h0;
      sent_data[t] = 0;
      sent_data_wrong[t] = 0;
      sent_preamble[t] = 0;
      sent_preamble_wrong[t] = 0;
    end
  endtask

  task automatic init_state();
    clk = 1'b0;
    rst_n = 1'b0;
    w_valid = 1'b0;
    w_data = 64'h0;
    e_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    cycle = 0;
    last_progress = 0;
    error_count = 0;
    west_pending = 1'b0;
    rst_drive = 1'b0;
    judging = 1'b0;
    rst_low_run = 0;
    since_release = 0;
    ready_low_run = 0;
    contract_run = 0;
    frozen_west = 0;
    beats_since_reset = 0;
    first_beat_wait = 0;
    sym_pending = 1'b0;
    sym_pending_data = 16'h0;
    rpt_pending = 1'b0;
    rpt_pending_data = 64'h0;
    sym_valid_before = 1'b0;
    rpt_valid_before = 1'b0;
    resets_applied = 0;
    rises_checked = 0;
    low_edges = 2'b01;
    reset_edge = 0;
    one_edge_resets = 0;
    ready_at_edge_l = 1'b0;
    traffic_saved = 1'b0;
    traffic_ready_state = 32'h0;
    traffic_west_state = 32'h0;
    clear_since_reset();
    clear_run();
  endtask

  task automatic clear_since_reset();
    for (int t = 0; t < 256; t++) begin
      firsts_in[t] = 0;
      descriptors_in[t] = 0;
      bursts_out[t] = 0;
      burst_open[t] = 1'b0;
      ends_out[t] = 0;
      dones_out[t] = 0;
      errors_out[t] = 0;
    end
  endtask

  // state of one test, cleared again when a second test follows in the same run
  task automatic clear_run();
    wptr = 0;
    west_stop = 0;
    west_enable = 1'b0;
    west_first = 1'b0;
    ready_force = 1'b0;
    ready_forced_value = 1'b0;
    checking = 1'b0;
    recording = 1'b0;
    comparing = 1'b0;
    pass_index = 0;
    pass_seed = 0;
    pass_west_state = 32'h0;
    ref_total = 0;
    ref_error_total = 0;
    ref_report_total = 0;
    compare_events = 0;
    compare_errors = 0;
    target_total = 0;
    target_next = 0;
    cut_checking = 1'b0;
    for (int t = 0; t < 256; t++) begin
      tag_seen_before[t] = 1'b0;
      ended_before[t] = 0;
      reported_before[t] = 0;
      cut_tag[t] = 1'b0;
    end
    for (int t = 0; t < 256; t++) begin
      ref_head[t] = NO_ENTRY;
      ref_tail[t] = NO_ENTRY;
      compare_head[t] = NO_ENTRY;
      last_symbol_cycle[t] = -1;
    end
    sym_seen = 0;
    rpt_seen = 0;
    done_reports = 0;
    for (int c = 0; c < 16; c++) error_codes[c] = 0;
    discarded_sym = 0;
    discarded_rpt = 0;
    sent_decisions = 0;
    sent_bursts = 0;
    sent_bursts_wrong = 0;
    bursts_started = 0;
    ready_low_cycles = 0;
    ready_falls = 0;
    ready_single_lows = 0;
    ready_long_lows = 0;
    ready_max_low = 0;
    for (int p = 0; p < 8; p++) fall_phase[p] = 0;
    for (int p = 0; p < 8; p++) fall_offset[p] = 0;
    release_cycle = 0;
    advance_count = 0;
    west_gap_cycles = 0;
    traffic_start = 0;
    last_beat_cycle = 0;
    window_start = -1;
    window_end = -1;
    window_sym_start = 0;
    window_sym_end = 0;
    window_ready_low = 1'b0;
    error_index = 0;
    ready_left = 0;
    ready_toggle_left = 0;
    ready_level = 1'b1;
    ready_target_phase = 0;
    west_gap_left = 0;
    rate_credit = 0;
    clear_pass_statistics();
    clear_progress();
  endtask

  task automatic clear_pass_statistics();
    last_fall_advance = -1;
    last_low_cycle = -1;
    start_lows = 0;
    end_lows = 0;
    rpt_held = 1'b0;
    held_report_cycle = -1;
    queued_report_lows = 0;
    reset_end_lows = 0;
  endtask

  // low of random length
  function automatic logic start_low();
    int unsigned draw;
    draw = ready_random(100);
    if (draw < 40) ready_left = 1;
    else if (draw < 65) ready_left = 2 + ready_random(3);
    else if (draw < 85) ready_left = 5 + ready_random(16);
    else if (draw < 95) ready_left = 21 + ready_random(60);
    else ready_left = 150 + ready_random(250);
    ready_target_phase = (ready_target_phase + 3 + 2 * ready_random(4)) % 8;
    ready_level = 1'b0;
    ready_left--;
    return 1'b0;
  endfunction

  // a fall is due once the pipeline has advanced to a target
  function automatic logic target_due();
    logic due;
    due = 1'b0;
    while (target_next < target_total && target_time[target_next] <= advance_count) begin
      target_next++;
      due = 1'b1;
    end
    return due;
  endfunction

  task automatic add_target(int time_value);
    if (target_total < EVENT_MAX) begin
      target_time[target_total] = time_value;
      target_total++;
    end
  endtask

  // falls aimed, in pipeline cycles of the unstalled pass, at burst starts, burst ends and report runs
  task automatic build_targets();
    target_total = 0;
    for (int i = 0; i < ref_total; i++) begin
      if (!ref_report[i] && ref_first[i]) add_target(ref_time[i] - int'(ready_random(START_WINDOW)));
      if (!ref_report[i] && ref_word[i][6]) add_target(ref_time[i] - int'(ready_random(END_LEAD + 1)));
    end
    for (int i = 1; i < ref_report_total; i++) begin
      if (ref_report_time[i] - ref_report_time[i - 1] <= 2) begin
        add_target(ref_report_time[i - 1] - int'(ready_random(START_WINDOW)));
      end
    end
    for (int i = 1; i < target_total; i++) begin
      int value;
      int j;
      value = target_time[i];
      j = i - 1;
      while (j >= 0 && target_time[j] > value) begin
        target_time[j + 1] = target_time[j];
        j--;
      end
      target_time[j + 1] = value;
    end
    target_next = 0;
  endtask

  // e_ready pattern, never reads the outputs of the pass it drives
  function automatic logic ready_pattern();
    logic level;
    case (test)
      "workload", "rate655": level = 1'b1;
      "stall": begin
        if (cycle < traffic_start + 150) begin
          level = 1'b0;
        end else if (ready_toggle_left > 0) begin
          // a decoder that takes about two words in three, low for one or two cycles at a time
          ready_toggle_left--;
          level = ready_random(3) != 0;
        end else if (ready_left > 0) begin
          ready_left--;
          level = ready_level;
        end else if (ready_level == 1'b0) begin
          ready_level = 1'b1;
          ready_left = ready_random(8) == 0 ? 60 + ready_random(200) : ready_random(40);
          if (ready_random(2) == 0) ready_toggle_left = 100 + ready_random(400);
          level = 1'b1;
        end else if (advance_count % 8 != ready_target_phase) begin
          level = 1'b1;
        end else begin
          int unsigned draw;
          draw = ready_random(100);
          if (draw < 40) ready_left = 1;
          else if (draw < 65) ready_left = 2 + ready_random(3);
          else if (draw < 85) ready_left = 5 + ready_random(16);
          else if (draw < 95) ready_left = 21 + ready_random(60);
          else ready_left = 150 + ready_random(250);
          ready_target_phase = (ready_target_phase + 3 + 2 * ready_random(4)) % 8;
          ready_level = 1'b0;
          ready_left--;
          level = 1'b0;
        end
      end
      "compare": begin
        if (pass_index == 0) begin
          level = 1'b1;
        end else if (ready_toggle_left > 0) begin
          ready_toggle_left--;
          if (target_due()) begin
            ready_toggle_left = 0;
            level = start_low();
          end else begin
            level = ready_random(3) != 0;
          end
        end else if (ready_left > 0) begin
          ready_left--;
          level = ready_level;
          if (ready_level && target_due()) level = start_low();
        end else if (ready_level == 1'b0) begin
          ready_level = 1'b1;
          ready_left = ready_random(8) == 0 ? 60 + ready_random(200) : ready_random(40);
          if (ready_random(4) == 0) ready_toggle_left = 50 + ready_random(250);
          level = 1'b1;
        end else if (target_due() || advance_count % 8 == ready_target_phase) begin
          level = start_low();
        end else begin
          level = 1'b1;
        end
      end
      default: begin
        if (ready_left > 0) begin
          ready_left--;
          level = 1'b0;
        end else if (ready_random(64) == 0) begin
          ready_left = ready_random(4) == 0 ? 4 + ready_random(16) : ready_random(3);
          level = 1'b0;
        end else begin
          level = 1'b1;
        end
      end
    endcase
    return level;
  endfunction

  // west gap pattern
  function automatic logic west_pattern();
    logic offer;
    case (test)
      "workload": offer = 1'b1;
      "rate655": begin
        // 655/1024 of one symbol per cycle, as beats of three samples: 1310/3072 beats per cycle
        rate_credit += 1310;
        if (rate_credit > 3072 * 256) rate_credit = 3072 * 256;
        if (west_gap_left > 0) begin
          west_gap_left--;
          offer = 1'b0;
        end else if (west_random(1500) == 0) begin
          west_gap_left = 100 + west_random(200);
          offer = 1'b0;
        end else begin
          offer = rate_credit >= 3072 && west_random(4) != 0;
        end
      end
      "stall", "compare": begin
        if (test == "compare" && !e_ready) begin
          // the comparison draws west gaps only in advancing cycles, so that they meet every pass at the same
          // point of its pipeline schedule and the aimed falls of e_ready land where the unstalled pass had its events
          offer = 1'b0;
        end else if (west_gap_left > 0) begin
          west_gap_left--;
          offer = 1'b0;
        end else if (west_random(300) == 0) begin
          west_gap_left = 10 + west_random(50);
          offer = 1'b0;
        end else begin
          offer = west_random(8) != 0;
        end
      end
      default: begin
        if (west_gap_left > 0) begin
          west_gap_left--;
          offer = 1'b0;
        end else if (west_random(400) == 0) begin
          west_gap_left = 5 + west_random(25);
          offer = 1'b0;
        end else begin
          offer = west_random(16) != 0;
        end
      end
    endcase
    return offer;
  endfunction

  // drive for one cycle
  task automatic drive();
    logic ready_level_now;
    logic offer;
    rst_n = rst_drive;
    ready_level_now = ready_pattern();
    e_ready = ready_force ? ready_forced_value : ready_level_now;
    offer = west_pattern();
    if (!rst_drive) begin
      w_valid = 1'b0;
      w_data = junk_random();
      west_pending = 1'b0;
    end else if (west_pending) begin
      w_valid = 1'b1;
    end else if (west_enable && wptr < west_stop && (offer || west_first)) begin
      w_valid = 1'b1;
      w_data = west_beats[wptr][63:0];
    end else begin
      w_valid = 1'b0;
      w_data = junk_random();
      if (west_enable && wptr < west_stop) west_gap_cycles++;
    end
    west_first = 1'b0;
  endtask

  // decisions against the symbols sent, which show a start more than half a sample from symbol 0
  task automatic check_sent(int tag, logic [15:0] word, logic [15:0] sent);
    if (sent[7]) begin
      sent_preamble[tag]++;
      if (word[5:0] != sent[5:0]) sent_preamble_wrong[tag]++;
    end else begin
      sent_data[tag]++;
      if (word[5:0] != sent[5:0]) sent_data_wrong[tag]++;
    end
  endtask

  task automatic close_sent(int tag);
    if (sent_data[tag] + sent_preamble[tag] > 0) sent_bursts++;
    sent_decisions += sent_data[tag] + sent_preamble[tag];
    if (sent_data_wrong[tag] + sent_preamble_wrong[tag] > 0) begin
      sent_bursts_wrong++;
      fail($sformatf("tag %02h: %0d of %0d data and %0d of %0d preamble decisions checked are not the symbols sent",
                     tag, sent_data_wrong[tag], sent_data[tag], sent_preamble_wrong[tag], sent_preamble[tag]));
    end
    sent_data[tag] = 0;
    sent_data_wrong[tag] = 0;
    sent_preamble[tag] = 0;
    sent_preamble_wrong[tag] = 0;
  endtask

  // symbol and report checks
  task automatic check_symbol(logic [15:0] word);
    int tag;
    int index;
    tag = int'(word[15:8]);
    if (burst_symbols[tag] == 0) begin
      if (last_seen[tag] != done_seen[tag]) begin
        fail($sformatf("tag %02h: symbol %04h of a new burst before the report of the previous burst on this tag",
                       tag, word));
      end
      bursts_started++;
      if (bursts_started == 8) begin
        window_start = cycle;
        window_sym_start = sym_seen + 1;
        window_ready_low = 1'b0;
      end
    end
    index = sym_head[tag];
    if (index == NO_ENTRY) begin
      fail($sformatf("tag %02h: symbol %04h not expected, the tag has no symbols left", tag, word));
    end else begin
      if (sym_expected[index][15:0] != word) begin
        fail($sformatf("tag %02h: symbol %0d of the burst is %04h, expected %04h (sym.hex line %0d)", tag,
                       burst_symbols[tag], word, sym_expected[index][15:0], index + 1));
      end
      if (sent_expected[index][16]) check_sent(tag, word, sent_expected[index][15:0]);
      sym_head[tag] = sym_next[index];
    end
    burst_symbols[tag]++;
    sym_seen++;
    levels_i[tag][word[5:3]] = 1'b1;
    levels_q[tag][word[2:0]] = 1'b1;
    if (word[6]) begin
      if (index != NO_ENTRY && sym_expected[index][6] && burst_symbols[tag] != sym_burst_length[index]) begin
        fail($sformatf("tag %02h: burst ended after %0d symbols, expected %0d", tag, burst_symbols[tag],
                       sym_burst_length[index]));
      end
      close_sent(tag);
      last_seen[tag]++;
      burst_symbols[tag] = 0;
      if (window_end < 0) begin
        window_end = cycle;
        window_sym_end = sym_seen;
      end
    end
  endtask

  task automatic check_report(logic [63:0] word);
    int tag;
    int index;
    tag = int'(word[59:52]);
    rpt_seen++;
    error_codes[word[63:60]]++;
    if (word[63:60] == 4'd0) begin
      if (last_seen[tag] != done_seen[tag] + 1) begin
        fail($sformatf("tag %02h: done report before the last symbol of its burst: %s", tag, report_fields(word)));
      end
      index = done_head[tag];
      if (index == NO_ENTRY) begin
        fail($sformatf("tag %02h: done report not expected: %s", tag, report_fields(word)));
      end else begin
        if (rpt_expected[index][63:0] != word) begin
          fail($sformatf("tag %02h: report %s, expected %s (rpt.hex line %0d)", tag, report_fields(word),
                         report_fields(rpt_expected[index][63:0]), index + 1));
        end
        done_head[tag] = done_next[index];
      end
      done_seen[tag]++;
      done_reports++;
      if (test != "workload") begin
        $display("burst tag %02h done: I indices %08b, Q indices %08b, report %s", tag, levels_i[tag],
                 levels_q[tag], report_fields(word));
      end
      levels_i[tag] = 8'h0;
      levels_q[tag] = 8'h0;
    end else begin
      if (error_index >= error_total) begin
        fail($sformatf("error report not expected: %s", report_fields(word)));
      end else begin
        index = error_list[error_index];
        if (rpt_expected[index][63:0] != word) begin
          fail($sformatf("error report %0d is %s, expected %s (rpt.hex line %0d)", error_index,
                         report_fields(word), report_fields(rpt_expected[index][63:0]), index + 1));
        end
        error_index++;
      end
    end
  endtask

  // words after a reset: a burst's symbols need a first descriptor of their tag accepted after it, a done report
  // a burst of its tag ended after it, and an error report a descriptor of its tag accepted after it
  task automatic check_symbol_origin(logic [15:0] word);
    int tag;
    tag = int'(word[15:8]);
    if (!burst_open[tag] && bursts_out[tag] >= firsts_in[tag]) begin
      fail($sformatf("tag %02h: symbol %04h offered, %0d first descriptors and %0d bursts of the tag since the reset",
                     tag, word, firsts_in[tag], bursts_out[tag]));
    end
  endtask

  task automatic check_report_origin(logic [63:0] word);
    int tag;
    tag = int'(word[59:52]);
    if (word[63:60] == 4'd0 && dones_out[tag] >= ends_out[tag]) begin
      fail($sformatf("tag %02h: report %s offered, %0d bursts of the tag ended and %0d reported since the reset", tag,
                     report_fields(word), ends_out[tag], dones_out[tag]));
    end
    if (word[63:60] != 4'd0 && errors_out[tag] >= descriptors_in[tag]) begin
      fail($sformatf("tag %02h: report %s offered, %0d descriptors and %0d error reports of the tag since the reset",
                     tag, report_fields(word), descriptors_in[tag], errors_out[tag]));
    end
  endtask

  task automatic count_since_reset(logic west_transfer, logic sym_transfer, logic rpt_transfer);
    if (west_transfer && w_data[63:60] == 4'h8) begin
      descriptors_in[w_data[59:52]]++;
      if (w_data[29]) firsts_in[w_data[59:52]]++;
    end
    if (sym_transfer) begin
      if (!burst_open[e_sym_data[15:8]]) bursts_out[e_sym_data[15:8]]++;
      burst_open[e_sym_data[15:8]] = !e_sym_data[6];
      if (e_sym_data[6]) ends_out[e_sym_data[15:8]]++;
    end
    if (rpt_transfer && e_rpt_data[63:60] == 4'd0) dones_out[e_rpt_data[59:52]]++;
    if (rpt_transfer && e_rpt_data[63:60] != 4'd0) errors_out[e_rpt_data[59:52]]++;
  endtask

  // words of a tag cut by the mid-traffic reset, checked against the case's next word of that tag when offered
  task automatic check_cut_symbol(logic [15:0] word);
    int index;
    index = sym_head[word[15:8]];
    if (index == NO_ENTRY) begin
      fail($sformatf("symbol %04h offered after reset, its burst was cut by the reset", word));
    end else if (sym_expected[index][15:0] != word) begin
      fail($sformatf("tag %02h, cut by the reset: symbol %04h offered, the case expects %04h next (sym.hex line %0d)",
                     word[15:8], word, sym_expected[index][15:0], index + 1));
    end
  endtask

  task automatic check_cut_report(logic [63:0] word);
    int index;
    if (word[63:60] == 4'd0) begin
      index = done_head[word[59:52]];
    end else begin
      index = error_index < error_total ? error_list[error_index] : NO_ENTRY;
    end
    if (index == NO_ENTRY) begin
      fail($sformatf("report %s offered after reset, its burst was cut by the reset", report_fields(word)));
    end else if (rpt_expected[index][63:0] != word) begin
      fail($sformatf("tag %02h, cut by the reset: report %s offered, the case expects %s next (rpt.hex line %0d)",
                     word[59:52], report_fields(word), report_fields(rpt_expected[index][63:0]), index + 1));
    end
  endtask

  // record of the unstalled pass
  task automatic record_event(logic is_report, logic [63:0] word);
    int tag;
    int index;
    if (ref_total >= EVENT_MAX || ref_error_total >= RPT_MAX || ref_report_total >= RPT_MAX) begin
      fail("unstalled pass: more output than the bench can record");
      return;
    end
    if (is_report) begin
      ref_report_time[ref_report_total] = advance_count;
      ref_report_total++;
    end
    if (is_report && word[63:60] != 4'd0) begin
      ref_error[ref_error_total] = word;
      ref_error_total++;
      return;
    end
    tag = is_report ? int'(word[59:52]) : int'(word[15:8]);
    index = ref_total;
    ref_word[index] = word;
    ref_report[index] = is_report;
    ref_first[index] = !is_report && (ref_tail[tag] == NO_ENTRY || ref_report[ref_tail[tag]]);
    ref_next[index] = NO_ENTRY;
    ref_time[index] = advance_count;
    if (ref_tail[tag] == NO_ENTRY) ref_head[tag] = index;
    else ref_next[ref_tail[tag]] = index;
    ref_tail[tag] = index;
    ref_total++;
  endtask

  // a stalled pass against the record: per tag in order, error reports in stream order
  task automatic compare_symbol(logic [15:0] word);
    int tag;
    int index;
    tag = int'(word[15:8]);
    index = compare_head[tag];
    sym_seen++;
    if (index == NO_ENTRY) begin
      fail($sformatf("pass %0d: tag %02h: extra symbol %04h", pass_index, tag, word));
      return;
    end
    compare_head[tag] = ref_next[index];
    compare_events++;
    if (ref_report[index]) begin
      fail($sformatf("pass %0d: tag %02h: symbol %04h where the unstalled pass sent the report %s", pass_index, tag,
                     word, report_fields(ref_word[index])));
    end else if (ref_word[index][15:0] != word) begin
      fail($sformatf("pass %0d: tag %02h: symbol %04h, the unstalled pass sent %04h", pass_index, tag, word,
                     ref_word[index][15:0]));
    end
    if (ref_first[index]) begin
      bursts_started++;
      if (last_fall_advance >= 0 && advance_count - last_fall_advance <= START_WINDOW) start_lows++;
    end
  endtask

  task automatic compare_report(logic [63:0] word);
    int tag;
    int index;
    rpt_seen++;
    if (word[63:60] != 4'd0) begin
      if (compare_errors >= ref_error_total) begin
        fail($sformatf("pass %0d: extra error report %s", pass_index, report_fields(word)));
      end else if (ref_error[compare_errors] != word) begin
        fail($sformatf("pass %0d: error report %0d is %s, the unstalled pass sent %s", pass_index, compare_errors,
                       report_fields(word), report_fields(ref_error[compare_errors])));
      end
      compare_errors++;
      return;
    end
    tag = int'(word[59:52]);
    index = compare_head[tag];
    if (index == NO_ENTRY) begin
      fail($sformatf("pass %0d: tag %02h: extra report %s", pass_index, tag, report_fields(word)));
      return;
    end
    compare_head[tag] = ref_next[index];
    compare_events++;
    if (!ref_report[index]) begin
      fail($sformatf("pass %0d: tag %02h: report %s where the unstalled pass sent the symbol %04h", pass_index, tag,
                     report_fields(word), ref_word[index][15:0]));
    end else if (ref_word[index] != word) begin
      fail($sformatf("pass %0d: tag %02h: report %s, the unstalled pass sent %s", pass_index, tag, report_fields(word),
                     report_fields(ref_word[index])));
    end
    if (last_symbol_cycle[tag] >= 0 && last_low_cycle >= last_symbol_cycle[tag] - END_LEAD) end_lows++;
  endtask

  function automatic logic compare_arrived();
    return wptr == beat_total && compare_events == ref_total && compare_errors == ref_error_total;
  endfunction

  task automatic compare_final_checks();
    int missing;
    missing = 0;
    for (int t = 0; t < 256; t++) begin
      for (int i = compare_head[t]; i != NO_ENTRY; i = ref_next[i]) begin
        if (missing < 5) begin
          fail($sformatf("pass %0d: tag %02h: %s of the unstalled pass never arrived", pass_index, t,
                         ref_report[i] ? report_fields(ref_word[i]) : $sformatf("symbol %04h", ref_word[i][15:0])));
        end
        missing++;
      end
    end
    if (compare_errors != ref_error_total) begin
      fail($sformatf("pass %0d: %0d error reports never arrived", pass_index, ref_error_total - compare_errors));
    end
    if (e_sym_valid || e_rpt_valid) fail($sformatf("pass %0d: an output is still offered at the end", pass_index));
    if (wptr != beat_total) fail($sformatf("pass %0d: only %0d of %0d beats accepted", pass_index, wptr, beat_total));
  endtask

  // a word that moves in reset is named, since the block drops it
  task automatic check_reset_edge(logic west_transfer, logic sym_transfer, logic rpt_transfer);
    string place;
    string moved;
    string kind;
    if ({w_ready, e_sym_valid, e_rpt_valid} === 3'b000) return;
    place = $sformatf("reset %0d, edge L + %0d", resets_applied, reset_edge);
    if (rst_n) place = {place, low_edges[0] ? ", which is edge H" : ", which is edge H + 1"};
    moved = "";
    if (west_transfer) moved = {moved, $sformatf(", beat %0d %016h accepted", wptr, w_data)};
    if (sym_transfer) begin
      kind = e_sym_data[6] ? "last symbol" : "symbol";
      moved = {moved, $sformatf(", %s %04h of burst tag %02h taken", kind, e_sym_data, e_sym_data[15:8])};
    end
    if (rpt_transfer) begin
      kind = e_rpt_data[63:60] == 4'd0 ? "done" : "error";
      moved = {moved, $sformatf(", %s report of tag %02h taken: %s", kind, e_rpt_data[59:52],
                                report_fields(e_rpt_data))};
    end
    fail($sformatf("%s: w_ready %b e_sym_valid %b e_rpt_valid %b e_ready %b%s", place, w_ready, e_sym_valid,
                   e_rpt_valid, e_ready, moved));
  endtask

  // sample the outputs late in the cycle: the next rising edge transfers what is seen here
  task automatic sample();
    logic west_transfer;
    logic sym_transfer;
    logic rpt_transfer;

    if (low_edges == 2'b01) reset_edge = 1;
    else reset_edge++;
    if (low_edges == 2'b10 && reset_edge == 2) one_edge_resets++;

    if (!rst_n) begin
      rst_low_run++;
      since_release = 0;
    end else if (since_release < 1000000) begin
      since_release++;
    end
    if (!rst_n && rst_low_run > RESET_LATENCY) judging = 1'b1;
    if (low_edges[0]) judging = 1'b1;
    if (!e_ready) begin
      ready_low_run++;
    end else begin
      ready_low_run = 0;
      frozen_west = 0;
    end

    west_transfer = w_valid && w_ready;
    sym_transfer = e_sym_valid && e_ready;
    rpt_transfer = e_rpt_valid && e_ready;

    if (judging) begin
      if ($isunknown({w_ready, e_sym_valid, e_rpt_valid})) begin
        fail($sformatf("unknown control output: w_ready %b e_sym_valid %b e_rpt_valid %b", w_ready, e_sym_valid,
                       e_rpt_valid));
      end
      if (e_sym_valid && $isunknown(e_sym_data)) fail("unknown e_sym_data while e_sym_valid");
      if (e_rpt_valid && $isunknown(e_rpt_data)) fail("unknown e_rpt_data while e_rpt_valid");

      // nothing offered or accepted from edge L to edge H + 1
      if (low_edges != 2'b00) check_reset_edge(west_transfer, sym_transfer, rpt_transfer);

      // reset: nothing offered or accepted
      if ((!rst_n && rst_low_run > RESET_LATENCY) || (rst_n && since_release <= 2)) begin
        if (w_ready || e_sym_valid || e_rpt_valid) begin
          fail($sformatf("in reset: w_ready %b e_sym_valid %b e_rpt_valid %b", w_ready, e_sym_valid, e_rpt_valid));
        end
      end

      // w_ready rises at edge H + 1, where H is the first edge that samples rst_n high, and is seen here in the
      // third cycle with rst_n high
      if (rst_n && since_release == 3) begin
        rises_checked++;
        if (!w_ready) fail("w_ready still low after edge H + 1 of the reset");
      end

      // offered words hold until taken
      if (rst_n && sym_pending && (!e_sym_valid || e_sym_data != sym_pending_data)) begin
        fail($sformatf("symbol %04h withdrawn or changed before transfer (now valid %b data %04h)", sym_pending_data,
                       e_sym_valid, e_sym_data));
      end
      if (rst_n && rpt_pending && (!e_rpt_valid || e_rpt_data != rpt_pending_data)) begin
        fail($sformatf("report %016h withdrawn or changed before transfer (now valid %b data %016h)",
                       rpt_pending_data, e_rpt_valid, e_rpt_data));
      end

      // nothing out before the first beat in
      if (rst_n && beats_since_reset == 0 && (e_sym_valid || e_rpt_valid)) begin
        fail($sformatf("output offered before any beat was accepted: sym %b %04h rpt %b %016h", e_sym_valid,
                       e_sym_data, e_rpt_valid, e_rpt_data));
      end

      // every word after a reset comes from a descriptor accepted after it
      if (rst_n && e_sym_valid) check_symbol_origin(e_sym_data);
      if (rst_n && e_rpt_valid) check_report_origin(e_rpt_data);

      // a tag cut by the mid-traffic reset gives only the words that the case expects after it, in order
      if (rst_n && cut_checking && e_sym_valid && cut_tag[e_sym_data[15:8]]) check_cut_symbol(e_sym_data);
      if (rst_n && cut_checking && e_rpt_valid && cut_tag[e_rpt_data[59:52]]) check_cut_report(e_rpt_data);

      // frozen block: no new output, at most the west skid fills
      if (rst_n && ready_low_run >= FREEZE_CYCLES) begin
        if ((e_sym_valid && !sym_valid_before) || (e_rpt_valid && !rpt_valid_before)) begin
          fail($sformatf("output rose %0d cycles after e_ready fell: sym %b rpt %b", ready_low_run, e_sym_valid,
                         e_rpt_valid));
        end
        if (west_transfer) begin
          frozen_west++;
          if (frozen_west > SKID_BEATS) begin
            fail($sformatf("beat %0d accepted %0d cycles after e_ready fell, %0d beats while frozen", wptr,
                           ready_low_run, frozen_west));
          end
        end
      end

      // port contract of the bench itself
      if (!e_ready && !e_sym_valid && !e_rpt_valid) begin
        contract_run++;
        if (contract_run >= READY_LOW_LIMIT) fail("bench held e_ready low 1024 cycles with no output offered");
      end else begin
        contract_run = 0;
      end
    end

    if (!rst_n) begin
      frozen_west = 0;
      beats_since_reset = 0;
      clear_since_reset();
    end

    if (west_transfer && beats_since_reset == 0) first_beat_wait = since_release;
    if (west_transfer) begin
      wptr++;
      beats_since_reset++;
      last_progress = cycle;
      last_beat_cycle = cycle;
      if (rate_credit >= 3072) rate_credit -= 3072;
    end
    west_pending = w_valid && !w_ready && rst_n;
    if (rst_n) count_since_reset(west_transfer, sym_transfer, rpt_transfer);

    // bursts before the mid-traffic reset, whose output is not compared
    if (judging && rst_n && !checking && !comparing) begin
      if (e_sym_valid) tag_seen_before[e_sym_data[15:8]] = 1'b1;
      if (e_rpt_valid) tag_seen_before[e_rpt_data[59:52]] = 1'b1;
      if (sym_transfer && e_sym_data[6]) ended_before[e_sym_data[15:8]]++;
      if (rpt_transfer && e_rpt_data[63:60] == 4'd0) reported_before[e_rpt_data[59:52]]++;
    end

    // lows that the stalled passes must contain
    if (comparing && rst_n) begin
      if (since_release >= 1 && since_release <= 3 && !e_ready) reset_end_lows++;
      if (e_rpt_valid && !e_ready) rpt_held = 1'b1;
    end

    if (sym_transfer && judging) begin
      last_progress = cycle;
      if (checking) check_symbol(e_sym_data);
      else if (comparing) compare_symbol(e_sym_data);
      else discarded_sym++;
      if (recording) record_event(1'b0, {48'h0, e_sym_data});
      if (e_sym_data[6]) last_symbol_cycle[e_sym_data[15:8]] = cycle;
    end
    if (rpt_transfer && judging) begin
      last_progress = cycle;
      if ((recording || comparing) && e_rpt_data[63:60] == 4'd0 && last_symbol_cycle[e_rpt_data[59:52]] == cycle) begin
        fail($sformatf("tag %02h: done report in the same cycle as its last symbol", e_rpt_data[59:52]));
      end
      if (checking) check_report(e_rpt_data);
      else if (comparing) compare_report(e_rpt_data);
      else discarded_rpt++;
      if (recording) record_event(1'b1, e_rpt_data);
      if (comparing) begin
        if (held_report_cycle == cycle - 1) queued_report_lows++;
        held_report_cycle = rpt_held ? cycle : -1;
        rpt_held = 1'b0;
      end
    end
    sym_pending = judging && rst_n && e_sym_valid && !e_ready;
    sym_pending_data = e_sym_data;
    rpt_pending = judging && rst_n && e_rpt_valid && !e_ready;
    rpt_pending_data = e_rpt_data;
    sym_valid_before = e_sym_valid;
    rpt_valid_before = e_rpt_valid;
    low_edges = {low_edges[0], !rst_n};

    // e_ready statistics after reset
    if (rst_n && since_release > 0) begin
      if (!e_ready) begin
        ready_low_cycles++;
        last_low_cycle = cycle;
        if (window_start >= 0 && window_end < 0) window_ready_low = 1'b1;
        if (ready_low_run == 1) begin
          ready_falls++;
          last_fall_advance = advance_count;
          fall_phase[advance_count % 8]++;
          fall_offset[int'((cycle - release_cycle) % 8)]++;
        end
      end else begin
        advance_count++;
      end
    end
  endtask

  task automatic ready_statistics_close(logic level_before, int low_run_before);
    if (level_before == 1'b0 && e_ready == 1'b1 && low_run_before > 0) begin
      if (low_run_before == 1) ready_single_lows++;
      if (low_run_before >= 100) ready_long_lows++;
      if (low_run_before > ready_max_low) ready_max_low = low_run_before;
    end
  endtask

  task automatic step();
    logic level_before;
    int low_run_before;
    @(negedge clk);
    cycle++;
    level_before = e_ready;
    low_run_before = ready_low_run;
    drive();
    if (ready_at_edge_l && low_edges == 2'b01) begin
      e_ready = 1'b1;
      ready_at_edge_l = 1'b0;
    end
    ready_statistics_close(level_before, low_run_before);
    #(period_ns / 4.0);
    sample();
    if (cycle > cycle_limit) begin
      $display("cycle %0d: watchdog, the run's limit of %0d cycles is spent", cycle, cycle_limit);
      finish_fail();
    end
    if (cycle - last_progress > IDLE_LIMIT) begin
      $display("cycle %0d: watchdog, no transfer on any port for %0d cycles", cycle, IDLE_LIMIT);
      finish_fail();
    end
  endtask

  task automatic reset_block(int cycles);
    resets_applied++;
    rst_drive = 1'b0;
    rst_low_run = 0;
    repeat (cycles) step();
    rst_drive = 1'b1;
    west_first = 1'b1;
    last_progress = cycle;
    release_cycle = cycle + 1;
    advance_count = 0;
  endtask

  // e_ready held high until a symbol leaves in every one of FULL_FLOW_CYCLES cycles in a row
  task automatic wait_full_flow();
    int run;
    int waited;
    run = 0;
    waited = 0;
    ready_force = 1'b1;
    ready_forced_value = 1'b1;
    while (run < FULL_FLOW_CYCLES) begin
      step();
      waited++;
      run = (e_sym_valid && e_ready) ? run + 1 : 0;
      if (waited >= FULL_FLOW_LIMIT) begin
        $display("cycle %0d: no %0d cycles in a row with a symbol out within %0d cycles of the reset point", cycle,
                 FULL_FLOW_CYCLES, FULL_FLOW_LIMIT);
        finish_fail();
      end
    end
    $display("reset point: symbols left in %0d cycles in a row, %0d cycles after the last beat", run, waited);
  endtask

  // e_ready held high until a burst's last symbol leaves, so that the caller can lower it before the report is taken
  task automatic wait_burst_end();
    int waited;
    waited = 0;
    while (!(e_sym_valid && e_ready && e_sym_data[6])) begin
      step();
      waited++;
      if (waited >= FULL_FLOW_LIMIT) begin
        $display("cycle %0d: no burst ended within %0d cycles of full flow", cycle, FULL_FLOW_LIMIT);
        finish_fail();
      end
    end
    $display("reset point: tag %02h ended %0d cycles after full flow", e_sym_data[15:8], waited);
  endtask

  function automatic logic all_arrived();
    if (wptr != beat_total || error_index != error_total) return 1'b0;
    return sym_seen == sym_total && done_reports == done_total;
  endfunction

  task automatic final_checks();
    int missing_sym;
    int missing_done;
    missing_sym = 0;
    missing_done = 0;
    for (int t = 0; t < 256; t++) begin
      for (int i = sym_head[t]; i != NO_ENTRY; i = sym_next[i]) begin
        if (missing_sym < 5) fail($sformatf("tag %02h: expected symbol %04h never arrived", t, sym_expected[i][15:0]));
        missing_sym++;
      end
      for (int i = done_head[t]; i != NO_ENTRY; i = done_next[i]) begin
        if (missing_done < 5) begin
          fail($sformatf("tag %02h: expected report %s never arrived", t, report_fields(rpt_expected[i][63:0])));
        end
        missing_done++;
      end
      if (burst_symbols[t] != 0) fail($sformatf("tag %02h: burst left open after %0d symbols", t, burst_symbols[t]));
    end
    if (error_index != error_total) fail($sformatf("%0d error reports never arrived", error_total - error_index));
    if (e_sym_valid || e_rpt_valid) fail("an output is still offered at the end");
    if (wptr != beat_total) fail($sformatf("only %0d of %0d beats accepted", wptr, beat_total));
    if (sent_decisions != sent_flagged) begin
      fail($sformatf("%0d decisions checked against the symbols sent, sent.hex marks %0d", sent_decisions,
                     sent_flagged));
    end
    $display("symbols sent: %0d decisions checked in %0d bursts, %0d bursts with a wrong one", sent_decisions,
             sent_bursts, sent_bursts_wrong);
  endtask

  // clock
  initial begin
    real half_ns;
    real start_ns;
    longint edges;
    clk = 1'b0;
    @(clock_start);
    half_ns = period_ns / 2.0;
    start_ns = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(start_ns + edges * half_ns - $realtime);
      clk = ~clk;
    end
  end

  // the reset_one_edge test holds rst_n low for one edge in every reset
  function automatic int reset_steps(int usual);
    return test == "reset_one_edge" ? 1 : usual;
  endfunction

  function automatic longint case_cycles();
    return 10000 + 3 * longint'(beat_total) + 3 * longint'(sym_total) + 100 * longint'(rpt_total);
  endfunction

  // the same west beats with random e_ready, after a reset that e_ready spans
  task automatic compare_pass(int number);
    int hold;
    ready_force = 1'b1;
    ready_forced_value = 1'b0;
    repeat (RESET_LEAD) step();

    pass_index = number;
    pass_seed = 16 * seed + number;
    seed_generators(pass_seed);
    ready_left = 0;
    ready_toggle_left = 0;
    ready_level = 1'b1;
    ready_target_phase = 0;
    ready_low_cycles = 0;
    ready_falls = 0;
    ready_single_lows = 0;
    ready_long_lows = 0;
    ready_max_low = 0;
    for (int p = 0; p < 8; p++) fall_phase[p] = 0;
    clear_pass_statistics();
    bursts_started = 0;
    sym_seen = 0;
    rpt_seen = 0;
    wptr = 0;
    west_enable = 1'b0;
    west_stop = beat_total;
    for (int t = 0; t < 256; t++) begin
      compare_head[t] = ref_head[t];
      last_symbol_cycle[t] = -1;
    end
    compare_events = 0;
    compare_errors = 0;
    build_targets();
    comparing = 1'b1;

    reset_block(RESET_CYCLES);
    west_state = pass_west_state;
    west_enable = 1'b1;
    traffic_start = cycle;
    cycle_limit = cycle + 3 * case_cycles();
    hold = 3 + int'(ready_random(24));
    repeat (hold) step();
    ready_force = 1'b0;

    while (!compare_arrived()) step();
    repeat (DRAIN_CYCLES) step();
    compare_final_checks();

    $display("pass %0d, seed %0d: %0d cycles, %0d symbols and %0d reports as in the unstalled pass", pass_index,
             pass_seed, cycle - traffic_start, sym_seen, rpt_seen);
    $display("pass %0d: e_ready %0d falls, %0d aimed at events, %0d cycles low, %0d single-cycle lows", pass_index,
             ready_falls, target_total, ready_low_cycles, ready_single_lows);
    $display("pass %0d: %0d lows of 100 cycles or more, longest %0d, low for %0d cycles after reset", pass_index,
             ready_long_lows, ready_max_low, hold);
    $display("pass %0d: falls by slot phase %0d %0d %0d %0d %0d %0d %0d %0d", pass_index, fall_phase[0], fall_phase[1],
             fall_phase[2], fall_phase[3], fall_phase[4], fall_phase[5], fall_phase[6], fall_phase[7]);
    $display("pass %0d: of %0d bursts, %0d with a fall in the %0d advancing cycles before the first symbol left",
             pass_index, bursts_started, start_lows, START_WINDOW);
    $display("pass %0d: %0d bursts with e_ready low at their end, %0d held reports with another queued behind",
             pass_index, end_lows, queued_report_lows);
    for (int p = 0; p < 8; p++) begin
      if (fall_phase[p] == 0) fail($sformatf("pass %0d: no fall of e_ready in slot phase %0d", pass_index, p));
    end
    if (ready_single_lows == 0 || ready_long_lows == 0) begin
      fail($sformatf("pass %0d: the e_ready pattern lacks single-cycle or long lows", pass_index));
    end
    if (start_lows == 0) fail($sformatf("pass %0d: no fall of e_ready at a burst start", pass_index));
    if (end_lows == 0) fail($sformatf("pass %0d: no low of e_ready at a burst end", pass_index));
    if (queued_report_lows == 0) fail($sformatf("pass %0d: no low of e_ready while reports were queued", pass_index));
    if (reset_end_lows != 3) fail($sformatf("pass %0d: e_ready was not low through the end of reset", pass_index));
    comparing = 1'b0;
  endtask

  // an unstalled pass against the model, recorded, then stalled passes against the record
  task automatic compare_test();
    west_stop = beat_total;
    checking = 1'b1;
    recording = 1'b1;
    pass_west_state = west_state;
    west_enable = 1'b1;
    traffic_start = cycle;
    while (!all_arrived()) step();
    repeat (DRAIN_CYCLES) step();
    final_checks();
    checking = 1'b0;
    recording = 1'b0;
    $display("pass 0, e_ready high: %0d cycles, %0d symbols and %0d reports recorded", cycle - traffic_start, sym_seen,
             rpt_seen);
    if (error_count != 0) finish_fail();
    for (int number = 1; number <= COMPARE_PASSES; number++) begin
      compare_pass(number);
      if (error_count != 0) finish_fail();
    end
  endtask

  task automatic run_test();
    clear_run();
    seed_generators(seed);
    load_case();
    build_lists();
    cycle_limit = cycle + case_cycles();
    if (test == "stall" || test == "rate655") cycle_limit = cycle + 2 * case_cycles();
    $display("run %s, case %s: %0d beats, %0d symbols in %0d bursts, %0d done and %0d error reports, period %0.4f ns",
             test, case_name, beat_total, sym_total, burst_total, done_total, error_total, period_ns);

    // power-up reset, or the reset between two tests
    reset_block(cycle == 0 ? power_up_steps : reset_steps(RESET_CYCLES));
    if (test == "compare") begin
      compare_test();
    end else begin
      case_test();
    end
    if (rises_checked != resets_applied) begin
      fail($sformatf("w_ready rise checked after %0d of %0d resets", rises_checked, resets_applied));
    end
    if (error_count != 0) finish_fail();
    $display("w_ready rose at edge H + 1 after each of %0d resets", resets_applied);
    $display("%0d of the resets were one edge long", one_edge_resets);
    summary();
  endtask

  // the beat that follows the mid-traffic reset is a continuation with no open tag; offered in the first cycle after
  // power-up it must give the case's first error report and nothing else
  task automatic power_up_beat();
    logic [63:0] beat;
    logic [63:0] expected;
    logic reported;
    int waited;
    beat = west_beats[reset_point][63:0];
    if (beat[63:60] != 4'h8 || beat[29] || error_total == 0) begin
      $display("the reset case does not resume with a continuation descriptor and an error report");
      finish_fail();
    end
    expected = rpt_expected[error_list[0]][63:0];

    wptr = reset_point;
    west_stop = reset_point + 1;
    west_enable = 1'b1;
    reported = 1'b0;
    waited = 0;
    while (waited < POWER_UP_LIMIT && !(reported && waited >= POWER_UP_IDLE)) begin
      step();
      waited++;
      if (e_sym_valid || (e_rpt_valid && reported)) begin
        fail($sformatf("power-up: output offered besides the beat's report: sym %b %04h rpt %b %016h", e_sym_valid,
                       e_sym_data, e_rpt_valid, e_rpt_data));
      end
      if (e_rpt_valid && e_ready && !reported) begin
        reported = 1'b1;
        waited = 0;
        if (e_rpt_data != expected) begin
          fail($sformatf("power-up: report %s, expected %s", report_fields(e_rpt_data), report_fields(expected)));
        end
        $display("power-up: beat %0d, offered in the first cycle after reset, accepted %0d cycles after rst_n rose",
                 reset_point, first_beat_wait);
        $display("power-up: the beat gave the report %s", report_fields(e_rpt_data));
      end
    end
    if (!reported) fail($sformatf("power-up: no report within %0d cycles of reset", POWER_UP_LIMIT));
    west_enable = 1'b0;
    wptr = 0;
    discarded_sym = 0;
    discarded_rpt = 0;
  endtask

  // the reset must meet done reports that are queued behind e_ready, and a last symbol waiting
  task automatic mark_cut_bursts();
    int queued;
    int cut;
    int reused;
    queued = e_sym_valid && e_sym_data[6] ? 1 : 0;
    cut = 0;
    reused = 0;
    for (int t = 0; t < 256; t++) begin
      queued += ended_before[t] - reported_before[t];
      cut_tag[t] = tag_seen_before[t] || descriptors_in[t] > 0;
      if (cut_tag[t]) cut++;
      if (cut_tag[t] && tag_expected[t]) reused++;
    end
    if (!e_rpt_valid || e_rpt_data[63:60] != 4'd0 || !e_sym_valid || !e_sym_data[6] || queued < QUEUED_AT_RESET) begin
      fail($sformatf("reset point: %0d done reports and a last symbol must wait, %0d seen, report %b %016h sym %b %04h",
                     QUEUED_AT_RESET, queued, e_rpt_valid, e_rpt_data, e_sym_valid, e_sym_data));
    end
    if (!cut_tag[e_rpt_data[59:52]] || tag_expected[e_rpt_data[59:52]] || !cut_tag[e_sym_data[15:8]]
        || tag_expected[e_sym_data[15:8]]) begin
      fail("reset point: the case uses the tag of a waiting word again after the reset");
    end
    $display("reset point: reset with at least %0d done reports queued, the report %s and the last symbol %04h waiting",
             queued, report_fields(e_rpt_data), e_sym_data);
    $display("reset point: %0d tags cut by the reset, %0d of them used again by the case after it", cut, reused);
  endtask

  task automatic case_test();
    west_stop = reset_point == NO_ENTRY ? beat_total : reset_point;
    checking = reset_point == NO_ENTRY;

    // a beat in the first cycle after power-up, then reset alone and a beat in the first cycle after it
    if (reset_test(test)) begin
      power_up_beat();
      reset_block(reset_steps(6));
    end

    // the one-edge and frozen tests take the traffic of the reset test, so that their resets meet the same waiting
    // words
    if (test == "reset") begin
      traffic_saved = 1'b1;
      traffic_ready_state = ready_state;
      traffic_west_state = west_state;
    end
    if (test == "reset_one_edge" || test == "reset_frozen") begin
      if (!traffic_saved) begin
        $display("the %s test must follow the reset test in the same run", test);
        finish_fail();
      end
      ready_state = traffic_ready_state;
      west_state = traffic_west_state;
    end

    west_enable = 1'b1;
    traffic_start = cycle;

    // reset in mid-traffic with the block frozen, bursts in the pipeline and a done report queued
    if (reset_point != NO_ENTRY) begin
      while (wptr < reset_point) step();
      west_enable = 1'b0;
      wait_full_flow();
      wait_burst_end();
      ready_forced_value = 1'b0;
      repeat (12) step();
      mark_cut_bursts();

      // e_ready high in the cycle after edge L, so that a port still open gives up the waiting words; the frozen
      // test keeps it low throughout, so that only the internal reset can clear the frozen registers
      ready_at_edge_l = test != "reset_frozen";
      reset_block(reset_steps(RESET_CYCLES));
      cut_checking = 1'b1;
      west_enable = 1'b1;
      west_stop = beat_total;
      clear_progress();
      checking = 1'b1;
      repeat (3) step();
      if (test == "reset_frozen" && ready_low_run < 12 + RESET_CYCLES + 3) begin
        fail($sformatf("reset point: e_ready low for only the last %0d cycles of the frozen reset", ready_low_run));
      end
      ready_force = 1'b0;
      $display("reset at beat %0d: %0d symbols and %0d reports before it were not compared", reset_point,
               discarded_sym, discarded_rpt);
      while (wptr == reset_point) step();
      $display("reset point: beat %0d, offered from the first cycle after reset, accepted %0d cycles after rst_n rose",
               reset_point, first_beat_wait);
    end

    while (!all_arrived()) step();
    repeat (DRAIN_CYCLES) step();
    final_checks();

    // run figures and what was covered
    if (test == "workload") begin
      if (window_start < 0 || window_end <= window_start) begin
        fail($sformatf("no window with eight bursts tracking: eighth burst at cycle %0d, first burst end at %0d",
                       window_start, window_end));
      end else begin
        longint symbols;
        longint cycles;
        symbols = window_sym_end - window_sym_start;
        cycles = window_end - window_start;
        if (window_ready_low) fail("e_ready fell inside the measuring window");
        $display("eight bursts tracking from cycle %0d to %0d: %0d symbols in %0d cycles", window_start,
                 window_end, symbols, cycles);
        $display("FIGURE symbols_per_kcycle %0d", (1000 * symbols + cycles / 2) / cycles);
      end
    end
    if (test == "rate655") begin
      $display("west: %0d beats in %0d cycles, %0d per kcycle (655 Msym/s is 426)", wptr,
               last_beat_cycle - traffic_start, (1000 * longint'(wptr)) / (last_beat_cycle - traffic_start));
    end
    if (test == "stall") begin
      $display("e_ready: %0d falls, %0d cycles low, %0d single-cycle lows, %0d lows of 100 cycles or more, longest %0d",
               ready_falls, ready_low_cycles, ready_single_lows, ready_long_lows, ready_max_low);
      $display("falls by slot phase: %0d %0d %0d %0d %0d %0d %0d %0d", fall_phase[0], fall_phase[1], fall_phase[2],
               fall_phase[3], fall_phase[4], fall_phase[5], fall_phase[6], fall_phase[7]);
      $display("falls by cycle offset from reset modulo 8: %0d %0d %0d %0d %0d %0d %0d %0d", fall_offset[0],
               fall_offset[1], fall_offset[2], fall_offset[3], fall_offset[4], fall_offset[5], fall_offset[6],
               fall_offset[7]);
      for (int p = 0; p < 8; p++) begin
        if (fall_phase[p] == 0) fail($sformatf("no fall of e_ready in slot phase %0d", p));
        if (fall_offset[p] == 0) fail($sformatf("no fall of e_ready at cycle offset %0d modulo 8", p));
      end
      if (ready_single_lows == 0 || ready_long_lows == 0) fail("the e_ready pattern lacks single-cycle or long lows");
    end else begin
      $display("e_ready: %0d falls, %0d cycles low", ready_falls, ready_low_cycles);
    end
    $display("west: %0d gap cycles while beats were waiting", west_gap_cycles);
    $display("reports by code: done %0d, errors 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d", error_codes[0], error_codes[1],
             error_codes[2], error_codes[3], error_codes[4], error_codes[5]);
    if (error_count != 0) finish_fail();
  endtask

  // run
  initial begin
    init_state();
    read_settings();
    #1;
    -> clock_start;
    run_test();
    foreach (then_tests[i]) begin
      test = then_tests[i];
      case_name = default_case(test);
      run_test();
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
