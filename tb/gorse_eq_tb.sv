module gorse_eq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SPECIFICATION FIGURES
  localparam longint LATENCY = 3200;
  localparam longint FRONT_INTERVAL = 1700;
  localparam longint BUFFER_HOLD = 2900;
  localparam int BUFFERS = 4;
  localparam int BURST_SAMPLES = 156;
  localparam int GMSK_BEATS = 29;
  localparam int PSK8_BEATS = 87;
  localparam int FRAME_BITS = 44;
  localparam logic [31:0] ID_VALUE = 32'h47450001;
  localparam logic [31:0] CTRL_DEFAULT = 32'h00000070;
  localparam logic [31:0] CTRL_RUN = 32'h00000071;
  localparam logic [10:0] ADDR_ID = 11'h000;
  localparam logic [10:0] ADDR_CTRL = 11'h001;
  localparam logic [10:0] ADDR_STATUS = 11'h002;
  localparam logic [10:0] ADDR_FLAGS = 11'h003;
  localparam logic [10:0] ADDR_PINV = 11'h400;
  localparam logic [31:0] FLAG_REFUSED = 32'h1;
  localparam logic [31:0] FLAG_WRITTEN = 32'h2;
  localparam real STATUS_PERIOD_CYCLES = 64.0;
  localparam int RESET_ENTRY_EDGES = 4;        // from the edge that first samples rst_n low
  localparam int RESET_EXIT_EDGES = 4;         // from the edge that first samples rst_n high
  localparam int RESET_MIN_CYCLES = 8;
  localparam int RING_RESET_CORE_EDGES = 4;     // core copy of CTRL at its reset value
  localparam int ESTIMATOR_SLOT = 300;

  // BENCH SIZES
  localparam int MAX_WORDS = 8192;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_SET_BURSTS = 256;
  localparam int MAX_ADMITTED = 512;
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_FRAMES = 4096;
  localparam int MAX_REPORTED = 25;
  localparam int FIRST_ACCESS_SLACK = 2;       // edges allowed past the earliest access after a core reset
  localparam int LONG_BURSTS = 260;            // ring run, to take STATUS.bursts past 255

  // RESET CASE SET (model/make_cases.py)
  localparam int RESET_TSC = 4;
  localparam int RESET_WORD = 64 * RESET_TSC + 8;
  localparam logic [31:0] RESET_CHANGE = 32'h2000_2000;
  localparam int RESET_TRUE_WORD = 0;          // first burst, soft_shift 7, with the loaded word
  localparam int RESET_CHANGED_WORD = 1;       // first burst, soft_shift 7, with the changed word
  localparam int RESET_FIRST_SHIFT = 2;        // first burst at soft_shift 0, then 6
  localparam int RESET_SECOND_SHIFT = 4;       // second burst at soft_shift 0, then 6

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_sop = 1'b0;
  logic [31:0] in_data = 32'h0;
  logic        out_ready = 1'b0;
  logic        ring_in_data = 1'b0;
  logic        ring_in_frame = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire         in_ready;
  wire         out_valid;
  wire         out_sop;
  wire         out_last;
  wire         out_mod;
  wire  [7:0]  out_tag;
  wire  [31:0] out_data;
  wire         stat_busy;
  wire         stat_error;
  wire         ring_out_data;
  wire         ring_out_frame;
  wire  [7:0]  scan_out;

  gorse_eq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_sop         (in_sop),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_sop        (out_sop),
    .out_last       (out_last),
    .out_mod        (out_mod),
    .out_tag        (out_tag),
    .out_data       (out_data),
    .stat_busy      (stat_busy),
    .stat_error     (stat_error),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string  test_name = "workload";
  string  cases_dir = "tests/cases";
  real    period_ns = 8.547;
  real    ring_period_ns = 38.462;
  real    ring_phase_ns = 3.1;
  longint watchdog_edges = 200000;
  int     seed = 1;
  logic [31:0] random_state = 32'h1;

  // ERRORS
  int    error_count = 0;
  string first_error = "";
  bit    finished = 1'b0;

  // CLOCK STATE
  longint core_edge = 0;
  longint ring_edge = 0;
  int     ring_release_count = 0;
  bit     checks_armed = 1'b0;
  bit     ring_checks_armed = 1'b0;
  event   core_tick;
  event   ring_tick;

  // CLOCK STOPS
  real    core_phase_ns = 0.0;                 // time of core edge 0, moved on at each restart of clk
  bit     core_stop = 1'b0;
  bit     core_stopped = 1'b0;
  bit     ring_stop = 1'b0;
  bit     ring_stopped = 1'b0;
  real    ring_restart_time = -1.0;            // first ring_clk edge after the last restart

  // CORE RESET AT THE PORTS
  bit     rst_sampled_high = 1'b1;
  longint rst_low_edge = -1;                   // first edge that sampled rst_n low
  longint rst_high_edge = -1;                  // first edge that sampled rst_n high again
  bit     core_reset_taken = 1'b0;
  longint core_reset_edge = -1;
  int     track_count_at_reset = -1;
  longint first_accept_edge = -1;
  longint admission_blocked_from = -1;         // ring reset: no admission from this edge until enable is written
  bit     admission_block_reported = 1'b0;

  // CASE DATA
  logic [35:0] in_mem [MAX_WORDS];
  logic [47:0] out_mem [MAX_BEATS];
  logic [35:0] pinv_mem [513];
  logic [35:0] len_mem [4];
  int          n_words = 0;
  int          n_beats = 0;
  int          n_bursts = 0;
  int          word_expect [MAX_WORDS];
  int          file_malformed = 0;
  int          burst_first_word [MAX_SET_BURSTS];
  logic [2:0]  burst_tsc [MAX_SET_BURSTS];
  logic [7:0]  burst_tag [MAX_SET_BURSTS];
  int          expect_start [MAX_SET_BURSTS];
  int          expect_length [MAX_SET_BURSTS];
  logic        expect_mod [MAX_SET_BURSTS];

  // SOURCE
  logic [32:0] source_word [$];
  int          source_expect [$];
  bit          source_last [$];
  int          source_gap = 0;
  bit          source_gaps = 1'b0;
  bit          source_spread = 1'b0;
  bit          hold_last = 1'b0;
  longint      release_last_edge = -1;
  longint      last_accept_edge = -1;

  // SINK
  bit     ready_random = 1'b0;
  int     ready_low_percent = 0;
  longint ready_low_from = -1;
  longint ready_low_to = -1;

  // INPUT TRACKER
  int          track_count = -1;
  logic [7:0]  track_tag = 8'h0;
  int          track_record = -1;
  int          track_rule_reported = 0;
  longint      malformed_edges [$];
  int          malformed_total = 0;
  int          malformed_since_reset = 0;
  longint      descriptor_edges [$];

  // ADMITTED BURSTS
  longint adm_edge [MAX_ADMITTED];
  int     adm_expect [MAX_ADMITTED];
  bit     adm_dropped [MAX_ADMITTED];
  longint adm_first [MAX_ADMITTED];
  longint adm_last [MAX_ADMITTED];
  bit     adm_delayed [MAX_ADMITTED];
  int     adm_record [MAX_ADMITTED];
  int     adm_count = 0;
  int     adm_reset_base = 0;

  // SECOND EXPECTATION
  // A burst may be given a second expected output, for a u_pinv word that a write may or may not have
  // changed. Each beat must match one of the two, and the run reads which one the whole burst matched.
  int     adm_alternate [MAX_ADMITTED];
  bit     adm_alternate_wrong [MAX_ADMITTED];  // matching the second expectation is an error
  string  adm_alternate_text [MAX_ADMITTED];
  bit     adm_main_differs [MAX_ADMITTED];
  bit     adm_alternate_differs [MAX_ADMITTED];
  int     next_alternate = -1;
  bit     next_alternate_wrong = 1'b0;
  string  next_alternate_text = "";

  // EXPECTATION BY ADMISSION EDGE
  // A burst pushed as choice_before that is admitted at choice_edge or later is expected as choice_after
  int     choice_before = -1;
  int     choice_after = -1;
  longint choice_edge = -1;

  // OUTPUT CHECKER
  int     out_burst = 0;
  int     out_beat = 0;
  longint out_prev_accept = -1;
  longint out_prev_last = -1;
  bit     out_late_reported = 1'b0;
  bit     stall_previous = 1'b0;
  logic [42:0] bundle_previous = '0;
  int     beats_checked = 0;
  int     bursts_completed = 0;
  int     bursts_since_reset = 0;
  int     gmsk_bursts = 0;
  int     psk8_bursts = 0;
  int     mismatch_count = 0;
  bit     strict_timing = 1'b0;
  longint latency_max = -1;
  longint latency_min = -1;
  int     latency_count = 0;
  int     delayed_count = 0;
  int     bursts_at_reset = 0;
  int     beats_at_reset = 0;

  // BUSY RECORDS
  longint record_start [MAX_RECORDS];
  longint record_end [MAX_RECORDS];
  int     record_count = 0;
  int     record_oldest = 0;
  logic   busy_previous = 1'b0;

  // STATUS SOURCES
  real    bursts_change_time = 0.0;
  real    malformed_change_time = 0.0;
  real    busy_change_time = 0.0;
  real    enable_change_time = 0.0;
  real    epoch_time = 0.0;

  // RING MODEL
  logic [31:0] ctrl_model = CTRL_DEFAULT;
  real    enable_clear_time = 0.0;
  int     ctrl_writes = 0;
  int     pinv_writes = 0;
  int     ctrl_writes_since_ring_reset = 0;
  int     pinv_writes_since_ring_reset = 0;

  // RING FRAMES
  logic [43:0] frame_bits [MAX_FRAMES];
  int          frame_length [MAX_FRAMES];
  bit          frame_replace [MAX_FRAMES];
  logic [31:0] frame_expect [MAX_FRAMES];
  bit          frame_capture [MAX_FRAMES];
  logic [31:0] frame_got [MAX_FRAMES];
  bit          frame_done [MAX_FRAMES];
  bit          frame_hit_reset [MAX_FRAMES];
  longint      frame_first_edge [MAX_FRAMES];
  real         frame_address_time [MAX_FRAMES];
  real         frame_end_time [MAX_FRAMES];
  int          frame_gap [MAX_FRAMES];
  int          frame_next = 0;
  int          ring_queue [$];
  int          ring_current = -1;
  int          ring_position = 0;
  int          ring_idle = 0;
  int          drive_id = -1;
  int          drive_position = 0;
  logic        drive_frame = 1'b0;
  logic        drive_data = 1'b0;
  int          previous_id = -1;
  int          previous_position = 0;
  bit          previous_check = 1'b0;
  logic        previous_frame = 1'b0;
  bit          previous_capture = 1'b0;
  logic        previous_expect = 1'b0;

  // UTILITIES
  function automatic void note(input string message);
    if (!finished) $display("INFO %s", message);
  endfunction

  function automatic void fail(input string message);
    if (finished) return;
    error_count = error_count + 1;
    if (error_count == 1) first_error = message;
    if (error_count <= MAX_REPORTED) $display("ERROR core edge %0d ring edge %0d: %s", core_edge, ring_edge, message);
  endfunction

  function automatic logic [31:0] random_next();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic longint max_edge(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic real core_edge_time(input longint e);
    return core_phase_ns + real'(e) * period_ns;
  endfunction

  task automatic wait_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(ring_tick);
  endtask

  // A STATUS field or the core's copy of CTRL.enable is judged only once it has been still for a STATUS period
  // plus the interface's reload bound (20 core and 8 ring cycles) and one ring cycle of capture.
  function automatic real status_bound_ns();
    return (STATUS_PERIOD_CYCLES + 20.0) * period_ns + 9.0 * ring_period_ns;
  endfunction

  // CASE FILES
  task automatic load_cases(input string set);
    string base;
    int state;
    int first;
    int expect_index;
    int beat_index;
    base = {cases_dir, "/", set};
    for (int i = 0; i < MAX_WORDS; i++) in_mem[i] = {36{1'b1}};
    for (int i = 0; i < MAX_BEATS; i++) out_mem[i] = {48{1'b1}};
    for (int i = 0; i < 513; i++) pinv_mem[i] = {36{1'b1}};
    for (int i = 0; i < 4; i++) len_mem[i] = {36{1'b1}};
    $readmemh({base, ".len.hex"}, len_mem);
    $readmemh({base, ".in.hex"}, in_mem);
    $readmemh({base, ".out.hex"}, out_mem);
    $readmemh({cases_dir, "/pinv.hex"}, pinv_mem);
    if (len_mem[0][35:32] != 0 || len_mem[1][35:32] != 0 || len_mem[2][35:32] != 0 || len_mem[3] !== {36{1'b1}}) begin
      fail({"case file ", base, ".len.hex missing or not three lines"});
      finish_run();
    end
    n_words = int'(len_mem[0][31:0]);
    n_beats = int'(len_mem[1][31:0]);
    n_bursts = int'(len_mem[2][31:0]);
    if (n_words < 1 || n_words >= MAX_WORDS || n_beats >= MAX_BEATS || n_bursts >= MAX_SET_BURSTS) begin
      fail($sformatf("case set %s has sizes out of range (%0d words, %0d beats, %0d bursts)", set, n_words, n_beats, n_bursts));
      finish_run();
    end
    for (int i = 0; i < n_words; i++) if (in_mem[i][35:33] != 0) fail($sformatf("%s.in.hex line %0d missing or wider than 33 bits", base, i + 1));
    if (in_mem[n_words] !== {36{1'b1}}) fail($sformatf("%s.in.hex has more than %0d lines", base, n_words));
    for (int i = 0; i < n_beats; i++) if (out_mem[i][47:43] != 0) fail($sformatf("%s.out.hex line %0d missing or wider than 43 bits", base, i + 1));
    if (out_mem[n_beats] !== {48{1'b1}}) fail($sformatf("%s.out.hex has more than %0d lines", base, n_beats));
    for (int i = 0; i < 512; i++) if (pinv_mem[i][35:32] != 0) fail($sformatf("pinv.hex line %0d missing", i + 1));
    if (pinv_mem[512] !== {36{1'b1}}) fail("pinv.hex has more than 512 lines");
    if (error_count != 0) finish_run();

    // bursts by the specification's stream rules
    state = -1;
    first = 0;
    expect_index = 0;
    file_malformed = 0;
    for (int w = 0; w < n_words; w++) begin
      word_expect[w] = -1;
      if (in_mem[w][32]) begin
        if (state >= 0) file_malformed = file_malformed + 1;
        state = 0;
        first = w;
      end else if (state < 0) begin
        file_malformed = file_malformed + 1;
      end else begin
        state = state + 1;
        if (state == BURST_SAMPLES) begin
          word_expect[w] = expect_index;
          burst_first_word[expect_index] = first;
          burst_tsc[expect_index] = in_mem[first][2:0];
          burst_tag[expect_index] = in_mem[first][15:8];
          expect_index = expect_index + 1;
          state = -1;
        end
      end
    end
    if (expect_index != n_bursts) fail($sformatf("%s: %0d complete bursts in the stream, .len.hex says %0d", set, expect_index, n_bursts));

    // expected beats by burst
    beat_index = 0;
    for (int b = 0; b < n_bursts; b++) begin
      int length;
      expect_start[b] = beat_index;
      expect_mod[b] = out_mem[beat_index][40];
      length = expect_mod[b] ? PSK8_BEATS : GMSK_BEATS;
      expect_length[b] = length;
      for (int j = 0; j < length; j++) begin
        logic [47:0] beat;
        beat = out_mem[beat_index + j];
        if (beat[41] != (j == 0) || beat[42] != (j == length - 1) || beat[40] != expect_mod[b] || beat[39:32] != burst_tag[b])
          fail($sformatf("%s.out.hex: burst %0d beat %0d has wrong sop, last, mod or tag", set, b, j));
      end
      beat_index = beat_index + length;
    end
    if (beat_index != n_beats) fail($sformatf("%s.out.hex: bursts need %0d beats, file has %0d", set, beat_index, n_beats));
    if (error_count != 0) finish_run();
    note($sformatf("case set %s: %0d words, %0d bursts, %0d beats, %0d malformed events", set, n_words, n_bursts, n_beats, file_malformed));
  endtask

  // SOURCE QUEUE
  function automatic void push_word(input logic [32:0] word, input int expect_index, input bit last);
    source_word.push_back(word);
    source_expect.push_back(expect_index);
    source_last.push_back(last);
  endfunction

  function automatic void push_burst(input int b);
    for (int i = 0; i <= BURST_SAMPLES; i++) push_word(in_mem[burst_first_word[b] + i][32:0], (i == BURST_SAMPLES) ? b : -1, i == BURST_SAMPLES);
  endfunction

  function automatic void push_set();
    for (int w = 0; w < n_words; w++) push_word(in_mem[w][32:0], word_expect[w], word_expect[w] >= 0);
  endfunction

  function automatic void flush_source();
    source_word.delete();
    source_expect.delete();
    source_last.delete();
    source_gap = 0;
  endfunction

  // BUSY RECORD UPDATES
  function automatic int open_record(input longint e);
    int r;
    r = record_count;
    if (r >= MAX_RECORDS) begin
      fail("bench record table full");
      return 0;
    end
    record_start[r] = e;
    record_end[r] = -1;
    record_count = record_count + 1;
    return r;
  endfunction

  function automatic void close_record(input int r, input longint e);
    if (r >= 0 && record_end[r] < 0) record_end[r] = e;
  endfunction

  // CORE SAMPLE POINT
  // Runs just before each rising edge of clk, so every value read here is what that edge samples.
  function automatic void core_sample();
    longint e;
    int phase;
    e = core_edge + 1;
    follow_core_reset(e);
    phase = core_phase(e);
    if (phase == 1) phase = ({in_ready, out_valid, stat_busy, stat_error} === 4'b0) ? 2 : 0;
    if (phase == 2 && !core_reset_taken) core_reset_entered(e);
    if (!checks_armed) return;

    if (test_mode && rst_n !== 1'b1 && in_ready !== 1'b0) fail("in_ready high at a clk edge while rst_n is low with test_mode high");

    if ($isunknown({in_ready, out_valid, stat_busy, stat_error}))
      fail($sformatf("unknown value on in_ready %b, out_valid %b, stat_busy %b or stat_error %b", in_ready, out_valid, stat_busy, stat_error));
    if (out_valid === 1'b1 && $isunknown({out_sop, out_last, out_mod, out_tag}))
      fail("unknown value on out_sop, out_last, out_mod or out_tag with out_valid high");

    if (phase == 2) begin
      if (in_ready !== 1'b0) fail(reset_message("in_ready high", e));
      if (out_valid !== 1'b0) fail(reset_message("out_valid high", e));
      if (stat_busy !== 1'b0) fail(reset_message("stat_busy high", e));
      if (stat_error !== 1'b0) fail(reset_message("stat_error high", e));
      stall_previous = 1'b0;
      return;
    end

    check_stability();
    check_in_ready(e);
    if (in_valid && in_ready === 1'b1) accept_word(e);
    check_output(e);
    check_stat_error(e);
    check_busy(e);
  endfunction

  // CORE RESET TIMING
  function automatic void follow_core_reset(input longint e);
    if (rst_n !== 1'b1 && rst_sampled_high) begin
      rst_low_edge = e;
      core_reset_taken = 1'b0;
    end
    if (rst_n === 1'b1 && !rst_sampled_high) rst_high_edge = e;
    rst_sampled_high = (rst_n === 1'b1);
  endfunction

  // 0: the core runs, 2: the core is in reset. On edge 1 after the entry count either is allowed, because the
  // fourth edge after rst_n is seen low may be read as the edge that sampled it low plus three or plus four.
  function automatic int core_phase(input longint e);
    if (rst_low_edge < 0) return 0;
    if (rst_high_edge > rst_low_edge) return (e < rst_high_edge + RESET_EXIT_EDGES) ? 2 : 0;
    if (e - rst_low_edge < RESET_ENTRY_EDGES) return 0;
    if (e - rst_low_edge == RESET_ENTRY_EDGES) return 1;
    return 2;
  endfunction

  function automatic string reset_message(input string what, input longint e);
    if (rst_high_edge > rst_low_edge)
      return $sformatf("%s while the core is in reset (rst_n sampled low from edge %0d, high from edge %0d)", what, rst_low_edge, rst_high_edge);
    return $sformatf("%s while the core is in reset (rst_n sampled low from edge %0d, %0d edges before)", what, rst_low_edge, e - rst_low_edge);
  endfunction

  // Every burst in flight is dropped at the edge where the core is seen in reset, not when rst_n falls
  function automatic void core_reset_entered(input longint e);
    core_reset_taken = 1'b1;
    core_reset_edge = e;
    if (checks_armed) note($sformatf("core seen in reset at edge %0d, rst_n first sampled low at edge %0d", e, rst_low_edge));
    for (int k = out_burst; k < adm_count; k++) adm_dropped[k] = 1'b1;
    for (int r = record_oldest; r < record_count; r++) close_record(r, e);
    bursts_at_reset = bursts_completed;
    beats_at_reset = beats_checked;
    out_burst = adm_count;
    out_beat = 0;
    out_prev_last = -1;
    out_late_reported = 1'b0;
    stall_previous = 1'b0;
    track_count_at_reset = track_count;
    track_count = -1;
    track_record = -1;
    malformed_edges.delete();
    adm_reset_base = adm_count;
    bursts_since_reset = 0;
    malformed_since_reset = 0;
    bursts_change_time = $realtime;
    malformed_change_time = $realtime;
    enable_change_time = $realtime;
  endfunction

  function automatic void check_stability();
    logic [42:0] bundle;
    bundle = {out_last, out_sop, out_mod, out_tag, out_data};
    if (stall_previous) begin
      if (out_valid !== 1'b1) fail("out_valid fell before the beat was accepted");
      else if (bundle !== bundle_previous) fail($sformatf("out_* changed while stalled: %011h to %011h", bundle_previous, bundle));
    end
    stall_previous = (out_valid === 1'b1) && (out_ready == 1'b0);
    bundle_previous = bundle;
  endfunction

  function automatic int buffers_held(input longint e);
    int held;
    held = (track_count >= 0) ? 1 : 0;
    for (int k = adm_reset_base; k < adm_count; k++) if (!adm_dropped[k] && e - adm_edge[k] < BUFFER_HOLD) held = held + 1;
    return held;
  endfunction

  function automatic void check_in_ready(input longint e);
    if (track_count >= 0 && track_count < BURST_SAMPLES - 1) begin
      if (in_ready !== 1'b1) fail($sformatf("in_ready low for sample %0d of a burst", track_count + 1));
    end else if (track_count == BURST_SAMPLES - 1) begin
      if (in_ready === 1'b1) begin
        int k;
        k = adm_count;
        if (k - 1 >= adm_reset_base && e - adm_edge[k - 1] < FRONT_INTERVAL && track_rule_reported != 1) begin
          fail($sformatf("in_ready high for the last sample %0d cycles after the previous admission", e - adm_edge[k - 1]));
          track_rule_reported = 1;
        end
        if (k - 2 >= adm_reset_base && !(adm_last[k - 2] >= 0 && adm_last[k - 2] < e) && track_rule_reported != 2) begin
          fail("in_ready high for the last sample before the burst two before had its last beat accepted");
          track_rule_reported = 2;
        end
        if (!ctrl_model[0] && $realtime - enable_clear_time > status_bound_ns() && track_rule_reported != 3) begin
          fail("in_ready high for the last sample while CTRL.enable is clear");
          track_rule_reported = 3;
        end
        if (admission_blocked_from >= 0 && e >= admission_blocked_from && !admission_block_reported) begin
          fail($sformatf("in_ready high for the last sample at edge %0d after a ring reset (first core edge after ring_rst_n fell: %0d) before CTRL.enable was written 1 again",
                         e, admission_blocked_from - RING_RESET_CORE_EDGES + 1));
          admission_block_reported = 1'b1;
        end
      end
    end else if (in_ready === 1'b1 && buffers_held(e) >= BUFFERS) begin
      fail("in_ready high for a descriptor while all four burst buffers are held");
    end
  endfunction

  function automatic void malformed_event(input longint e);
    malformed_edges.push_back(e);
    malformed_total = malformed_total + 1;
    malformed_since_reset = malformed_since_reset + 1;
    malformed_change_time = $realtime;
  endfunction

  function automatic void accept_word(input longint e);
    logic [32:0] word;
    int expect_index;
    if (source_word.size() == 0) begin
      fail("word accepted with no word offered");
      return;
    end
    word = source_word.pop_front();
    expect_index = source_expect.pop_front();
    void'(source_last.pop_front());
    last_accept_edge = e;
    if (first_accept_edge < 0) first_accept_edge = e;
    if (word[32]) begin
      if (track_count >= 0) begin
        malformed_event(e);
        close_record(track_record, e);
      end
      track_count = 0;
      track_tag = word[15:8];
      track_record = open_record(e);
      track_rule_reported = 0;
      descriptor_edges.push_back(e);
    end else if (track_count < 0) begin
      malformed_event(e);
    end else begin
      track_count = track_count + 1;
      if (track_count == BURST_SAMPLES) begin
        int k;
        k = adm_count;
        if (k >= MAX_ADMITTED) begin
          fail("bench admission table full");
          return;
        end
        if (choice_edge >= 0 && expect_index == choice_before) begin
          if (e >= choice_edge) expect_index = choice_after;
          choice_edge = -1;
        end
        adm_edge[k] = e;
        adm_expect[k] = expect_index;
        adm_alternate[k] = next_alternate;
        adm_alternate_wrong[k] = next_alternate_wrong;
        adm_alternate_text[k] = next_alternate_text;
        adm_main_differs[k] = 1'b0;
        adm_alternate_differs[k] = 1'b0;
        next_alternate = -1;
        next_alternate_wrong = 1'b0;
        next_alternate_text = "";
        adm_dropped[k] = 1'b0;
        adm_first[k] = -1;
        adm_last[k] = -1;
        adm_delayed[k] = 1'b0;
        adm_record[k] = track_record;
        adm_count = k + 1;
        if (expect_index < 0) fail("burst admitted that the case file does not complete");
        else if (burst_tag[expect_index] != track_tag) fail("admitted burst tag differs from the case file");
        track_count = -1;
        track_record = -1;
      end
    end
  endfunction

  function automatic void check_output(input longint e);
    longint due;
    int b;
    int alternate;
    logic [42:0] got;
    logic [42:0] want;
    logic [42:0] want_alternate;
    if (out_burst >= adm_count) begin
      if (out_valid === 1'b1) fail("out_valid high with no admitted burst left to send");
      return;
    end
    b = adm_expect[out_burst];
    if (out_beat == 0) begin
      due = adm_edge[out_burst] + LATENCY;
      if (out_prev_last >= 0 && out_prev_last + 1 > due) begin
        due = out_prev_last + 1;
        adm_delayed[out_burst] = 1'b1;
      end
    end else begin
      due = out_prev_accept + 1;
    end

    if (out_valid === 1'b1) begin
      if (e < due) fail($sformatf("burst %0d beat %0d presented at edge %0d, due at %0d", out_burst, out_beat, e, due));
      if (out_beat == 0 && adm_first[out_burst] < 0) begin
        longint latency;
        adm_first[out_burst] = e;
        latency = e - adm_edge[out_burst];
        if (adm_delayed[out_burst]) begin
          delayed_count = delayed_count + 1;
        end else begin
          if (latency_max < latency) latency_max = latency;
          if (latency_min < 0 || latency_min > latency) latency_min = latency;
          latency_count = latency_count + 1;
        end
      end
    end else if (e >= due && !out_late_reported) begin
      fail($sformatf("burst %0d beat %0d not presented at its due edge %0d (admitted at %0d)", out_burst, out_beat, due, adm_edge[out_burst]));
      out_late_reported = 1'b1;
    end

    if (out_valid === 1'b1 && out_ready) begin
      got = {out_last, out_sop, out_mod, out_tag, out_data};
      want = (b >= 0) ? out_mem[expect_start[b] + out_beat][42:0] : '0;
      beats_checked = beats_checked + 1;
      alternate = adm_alternate[out_burst];
      want_alternate = want;
      if (alternate >= 0) begin
        want_alternate = out_mem[expect_start[alternate] + out_beat][42:0];
        if (got !== want) adm_main_differs[out_burst] = 1'b1;
        if (got !== want_alternate) adm_alternate_differs[out_burst] = 1'b1;
      end
      if (got !== want && got !== want_alternate) begin
        mismatch_count = mismatch_count + 1;
        fail($sformatf("burst %0d (case burst %0d) beat %0d at edge %0d: expected %011h, got %011h", out_burst, b, out_beat, e, want, got));
      end
      out_prev_accept = e;
      out_late_reported = 1'b0;
      if (b >= 0 && out_beat == expect_length[b] - 1) begin
        adm_last[out_burst] = e;
        close_record(adm_record[out_burst], e);
        if (strict_timing && !adm_delayed[out_burst]) begin
          if (adm_first[out_burst] != adm_edge[out_burst] + LATENCY)
            fail($sformatf("burst %0d first beat at cycle %0d, expected 3200", out_burst, adm_first[out_burst] - adm_edge[out_burst]));
          if (e != adm_edge[out_burst] + LATENCY + expect_length[b] - 1)
            fail($sformatf("burst %0d last beat at cycle %0d, expected %0d", out_burst, e - adm_edge[out_burst], LATENCY + expect_length[b] - 1));
        end
        if (got[42] !== 1'b1) fail($sformatf("burst %0d: out_last low on its last beat", out_burst));
        if (alternate >= 0) judge_alternate(out_burst);
        if (expect_mod[b]) psk8_bursts = psk8_bursts + 1;
        else gmsk_bursts = gmsk_bursts + 1;
        bursts_completed = bursts_completed + 1;
        bursts_since_reset = bursts_since_reset + 1;
        bursts_change_time = $realtime;
        out_prev_last = e;
        out_burst = out_burst + 1;
        out_beat = 0;
      end else begin
        out_beat = out_beat + 1;
      end
    end
  endfunction

  function automatic void judge_alternate(input int k);
    if (adm_main_differs[k] && adm_alternate_differs[k])
      fail($sformatf("burst %0d matches neither of its two expected outputs over all its beats", k));
    else if (adm_main_differs[k] && adm_alternate_wrong[k])
      fail($sformatf("burst %0d: %s", k, adm_alternate_text[k]));
  endfunction

  // The interface gives no delay for the registered pulse, so one to three edges after the event are accepted
  function automatic void check_stat_error(input longint e);
    if (stat_error === 1'b1) begin
      if (malformed_edges.size() > 0 && e - malformed_edges[0] >= 1 && e - malformed_edges[0] <= 3) void'(malformed_edges.pop_front());
      else fail("stat_error pulse with no malformed input event in the three edges before");
    end
    while (malformed_edges.size() > 0 && e - malformed_edges[0] >= 3) begin
      fail($sformatf("no stat_error pulse for the malformed input event at edge %0d", malformed_edges[0]));
      void'(malformed_edges.pop_front());
    end
  endfunction

  // The interface leaves open whether stat_busy rises one or two edges after the descriptor, so only the
  // cycles on which both readings agree are judged.
  function automatic void check_busy(input longint e);
    bit must;
    bit may;
    must = 1'b0;
    may = 1'b0;
    for (int r = record_oldest; r < record_count; r++) begin
      longint finish;
      finish = (record_end[r] < 0) ? 64'h3FFF_FFFF_FFFF_FFFF : record_end[r];
      if (e >= record_start[r] + 2 && e <= finish) must = 1'b1;
      if (e >= record_start[r] + 1 && e <= finish + 1) may = 1'b1;
    end
    while (record_oldest < record_count && record_end[record_oldest] >= 0 && record_end[record_oldest] + 1 < e) record_oldest = record_oldest + 1;
    if (stat_busy === 1'b1 && !may) fail("stat_busy high with no burst inside");
    if (stat_busy !== 1'b1 && must) fail("stat_busy low while a burst is inside");
    if (stat_busy !== busy_previous) busy_change_time = $realtime;
    busy_previous = stat_busy;
  endfunction

  // CORE DRIVE POINT
  function automatic void core_drive();
    longint next_edge;
    bit offer;
    logic [31:0] r;
    next_edge = core_edge + 1;
    if (last_accept_edge == core_edge && source_gaps) begin
      r = random_next();
      source_gap = (r[2:0] == 3'd0) ? 1 + int'(r[9:8]) : 0;
      if (source_spread && source_word.size() > 0 && source_last[0]) source_gap = int'(r[31:16]) % 2400;
    end
    offer = source_word.size() > 0 && source_gap == 0;
    if (offer && source_last[0] && hold_last && (release_last_edge < 0 || next_edge < release_last_edge)) offer = 1'b0;
    if (in_valid && last_accept_edge != core_edge && source_word.size() > 0) offer = 1'b1;
    if (offer) begin
      in_valid = 1'b1;
      in_sop = source_word[0][32];
      in_data = source_word[0][31:0];
    end else begin
      r = random_next();
      in_valid = 1'b0;
      in_sop = r[31];
      in_data = r;
      if (source_gap > 0) source_gap = source_gap - 1;
    end
    out_ready = 1'b1;
    if (ready_random) begin
      r = random_next();
      out_ready = (r % 100) >= ready_low_percent;
    end
    if (next_edge >= ready_low_from && next_edge < ready_low_to) out_ready = 1'b0;
  endfunction

  // RING SAMPLE POINT
  function automatic void ring_sample();
    bit node_reset;
    node_reset = (ring_rst_n !== 1'b1) || (ring_release_count < 2);

    // output of the previous edge, unless ring_rst_n has fallen since
    if (ring_checks_armed && previous_check && ring_rst_n === 1'b1) begin
      if (ring_out_frame !== previous_frame) begin
        fail($sformatf("ring_out_frame %b, expected %b (frame %0d bit %0d)", ring_out_frame, previous_frame, previous_id, previous_position));
      end else if (previous_capture) begin
        frame_got[previous_id][43 - previous_position] = ring_out_data;
      end else if (ring_out_data !== previous_expect) begin
        fail($sformatf("ring_out_data %b, expected %b (frame %0d bit %0d)", ring_out_data, previous_expect, previous_id, previous_position));
      end
    end
    if (previous_id >= 0 && previous_position == frame_length[previous_id] - 1) frame_done[previous_id] = 1'b1;

    // input of this edge
    previous_id = drive_id;
    previous_position = drive_position;
    previous_frame = drive_frame;
    previous_expect = drive_data;
    previous_capture = 1'b0;
    previous_check = !node_reset;
    if (drive_id >= 0) begin
      if (node_reset) frame_hit_reset[drive_id] = 1'b1;
      if (drive_position == 11) frame_address_time[drive_id] = $realtime;
      if (!frame_hit_reset[drive_id] && frame_replace[drive_id] && drive_position >= 12) begin
        if (frame_capture[drive_id]) previous_capture = 1'b1;
        else previous_expect = frame_expect[drive_id][43 - drive_position];
      end
      if (drive_position == frame_length[drive_id] - 1) begin
        frame_end_time[drive_id] = $realtime;
        if (drive_position == FRAME_BITS - 1 && !frame_hit_reset[drive_id]) apply_write(drive_id);
      end
    end
  endfunction

  // Register model updates, made at the edge that receives the 44th bit
  function automatic void apply_write(input int id);
    logic [10:0] address;
    logic [31:0] data;
    address = frame_bits[id][42:32];
    data = frame_bits[id][31:0];
    if (!frame_bits[id][43]) return;
    if (address == ADDR_CTRL) begin
      if (data[0]) admission_blocked_from = -1;
      if (data[0] != ctrl_model[0]) enable_change_time = $realtime;
      if (!data[0] && ctrl_model[0]) enable_clear_time = $realtime;
      ctrl_model = data;
      ctrl_writes = ctrl_writes + 1;
      ctrl_writes_since_ring_reset = ctrl_writes_since_ring_reset + 1;
    end
    if (address[10:9] == 2'b10) begin
      pinv_writes = pinv_writes + 1;
      pinv_writes_since_ring_reset = pinv_writes_since_ring_reset + 1;
    end
  endfunction

  function automatic void ring_drive();
    logic [31:0] r;
    if (ring_current < 0) begin
      if (ring_idle > 0) ring_idle = ring_idle - 1;
      else if (ring_queue.size() > 0) begin
        ring_current = ring_queue.pop_front();
        ring_position = 0;
        frame_first_edge[ring_current] = ring_edge + 1;
      end
    end
    if (ring_current >= 0) begin
      drive_id = ring_current;
      drive_position = ring_position;
      drive_frame = 1'b1;
      drive_data = frame_bits[ring_current][43 - ring_position];
      ring_position = ring_position + 1;
      if (ring_position == frame_length[ring_current]) begin
        ring_idle = frame_gap[ring_current];
        ring_current = -1;
      end
    end else begin
      r = random_next();
      drive_id = -1;
      drive_position = 0;
      drive_frame = 1'b0;
      drive_data = r[16];
    end
    ring_in_frame = drive_frame;
    ring_in_data = drive_data;
  endfunction

  // CLOCKS
  task automatic run_core_clock();
    forever begin
      if (core_stop) begin
        core_stopped = 1'b1;
        wait (!core_stop);
        core_phase_ns = $realtime + 0.5 * period_ns - real'(core_edge + 1) * period_ns;
        core_stopped = 1'b0;
      end
      wait_until(core_edge_time(core_edge + 1));
      core_sample();
      clk = 1'b1;
      core_edge = core_edge + 1;
      if (core_edge > watchdog_edges) begin
        fail($sformatf("watchdog: run not finished after %0d core cycles", watchdog_edges));
        finish_run();
      end
      wait_until(core_edge_time(core_edge) + 0.25 * period_ns);
      core_drive();
      ->core_tick;
      wait_until(core_edge_time(core_edge) + 0.5 * period_ns);
      clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    forever begin
      if (ring_stop) begin
        ring_stopped = 1'b1;
        wait (!ring_stop);
        ring_phase_ns = $realtime + 0.5 * ring_period_ns - real'(ring_edge + 1) * ring_period_ns;
        ring_restart_time = ring_phase_ns + real'(ring_edge + 1) * ring_period_ns;
        ring_stopped = 1'b0;
      end
      wait_until(ring_phase_ns + real'(ring_edge + 1) * ring_period_ns);
      ring_sample();
      ring_clk = 1'b1;
      ring_edge = ring_edge + 1;
      if (ring_rst_n !== 1'b1) ring_release_count = 0;
      else if (ring_release_count < 1000) ring_release_count = ring_release_count + 1;
      wait_until(ring_phase_ns + real'(ring_edge) * ring_period_ns + 0.25 * ring_period_ns);
      ring_drive();
      ->ring_tick;
      wait_until(ring_phase_ns + real'(ring_edge) * ring_period_ns + 0.5 * ring_period_ns);
      ring_clk = 1'b0;
    end
  endtask

  // RING MASTER
  function automatic int ring_post(input bit write, input logic [10:0] address, input logic [31:0] data, input int length,
                                   input bit replace, input logic [31:0] expect_value, input bit capture);
    int id;
    id = frame_next;
    if (id >= MAX_FRAMES) begin
      fail("bench frame table full");
      finish_run();
    end
    frame_next = id + 1;
    frame_bits[id] = {write, address, data};
    frame_length[id] = length;
    frame_replace[id] = replace;
    frame_expect[id] = expect_value;
    frame_capture[id] = capture;
    frame_got[id] = 32'h0;
    frame_done[id] = 1'b0;
    frame_hit_reset[id] = 1'b0;
    frame_first_edge[id] = -1;
    frame_address_time[id] = 0.0;
    frame_end_time[id] = 0.0;
    frame_gap[id] = 1;
    ring_queue.push_back(id);
    return id;
  endfunction

  task automatic ring_wait_frame(input int id);
    longint limit;
    limit = ring_edge + 4 * FRAME_BITS + 4 * ring_queue.size() * (FRAME_BITS + 4) + 100;
    while (!frame_done[id]) begin
      @(ring_tick);
      if (ring_edge > limit) begin
        fail($sformatf("ring frame %0d never completed", id));
        finish_run();
      end
    end
  endtask

  function automatic bit register_address(input logic [10:0] address);
    return address <= ADDR_FLAGS || address[10:9] == 2'b10;
  endfunction

  function automatic int post_write(input logic [10:0] address, input logic [31:0] data);
    return ring_post(1'b1, address, data, FRAME_BITS, 1'b0, 32'h0, 1'b0);
  endfunction

  task automatic ring_write(input logic [10:0] address, input logic [31:0] data);
    int id;
    id = post_write(address, data);
    ring_wait_frame(id);
  endtask

  task automatic ring_read_check(input logic [10:0] address, input logic [31:0] expect_value, input string what);
    int id;
    logic [31:0] slot;
    slot = random_next();
    id = ring_post(1'b0, address, slot, FRAME_BITS, register_address(address), expect_value, 1'b0);
    ring_wait_frame(id);
    if (error_count == 0) note($sformatf("ring read %s at 0x%03h passed (0x%08h)", what, address, register_address(address) ? expect_value : slot));
  endtask

  task automatic ring_read(input logic [10:0] address, output logic [31:0] value, output real capture_time);
    int id;
    id = ring_post(1'b0, address, random_next(), FRAME_BITS, 1'b1, 32'h0, 1'b1);
    ring_wait_frame(id);
    value = frame_got[id];
    capture_time = frame_address_time[id];
  endtask

  task automatic check_flags(input logic [31:0] expect_value, input string what);
    ring_read_check(ADDR_FLAGS, expect_value, {"FLAGS ", what});
  endtask

  task automatic clear_flags();
    ring_write(ADDR_FLAGS, 32'hFFFF_FFFF);
    check_flags(32'h0, "after clear");
  endtask

  task automatic load_pinv(input int tsc);
    int id;
    id = -1;
    for (int w = 0; w < 64; w++) id = post_write(ADDR_PINV + 11'(64 * tsc + w), pinv_mem[64 * tsc + w][31:0]);
    ring_wait_frame(id);
  endtask

  task automatic check_status(input string what);
    logic [31:0] value;
    real captured;
    real bound;
    int judged;
    ring_read(ADDR_STATUS, value, captured);
    bound = status_bound_ns();
    judged = 0;
    if (value[31:26] != 0) fail($sformatf("STATUS %s: reserved bits set (0x%08h)", what, value));
    if (captured - max_real(bursts_change_time, epoch_time) > bound) begin
      judged = judged + 1;
      if (value[15:0] != 16'(bursts_since_reset)) fail($sformatf("STATUS %s: bursts %0d, expected %0d", what, value[15:0], bursts_since_reset));
    end
    if (captured - max_real(malformed_change_time, epoch_time) > bound) begin
      judged = judged + 1;
      if (value[23:16] != ((malformed_since_reset > 255) ? 8'd255 : 8'(malformed_since_reset)))
        fail($sformatf("STATUS %s: malformed %0d, expected %0d", what, value[23:16], malformed_since_reset));
    end
    if (captured - max_real(busy_change_time, epoch_time) > bound) begin
      judged = judged + 1;
      if (value[24] !== busy_previous) fail($sformatf("STATUS %s: busy %b, stat_busy %b", what, value[24], busy_previous));
    end
    if (captured - max_real(enable_change_time, epoch_time) > bound) begin
      judged = judged + 1;
      if (value[25] !== ctrl_model[0]) fail($sformatf("STATUS %s: enabled %b, CTRL.enable %b", what, value[25], ctrl_model[0]));
    end
    note($sformatf("STATUS %s: 0x%08h, %0d of 4 fields settled and judged", what, value, judged));
  endtask

  function automatic real max_real(input real a, input real b);
    return (a > b) ? a : b;
  endfunction

  // RESETS
  // rst_n falls at the given fraction of a clk period after an edge. With flush set the front end is reset
  // too and drops its word at once; without it the front end carries on and is not told.
  task automatic assert_core_reset(input real fraction, input bit flush);
    @(core_tick);
    wait_until(core_edge_time(core_edge) + fraction * period_ns);
    rst_n = 1'b0;
    core_reset_taken = 1'b0;
    if (flush) begin
      hold_last = 1'b0;
      release_last_edge = -1;
      flush_source();
      in_valid = 1'b0;
    end
  endtask

  // The front end of the reset runs starts again only once the core is in reset, since the core runs on for
  // a few edges after rst_n falls and would take its first words.
  task automatic wait_core_in_reset();
    while (!core_reset_taken) @(core_tick);
  endtask

  // Releases rst_n between edges and returns the first edge that samples it high
  task automatic release_core_reset(input real fraction, output longint high_edge);
    @(core_tick);
    wait_until(core_edge_time(core_edge) + fraction * period_ns);
    if (core_edge + 1 - rst_low_edge < RESET_MIN_CYCLES)
      fail($sformatf("bench error: rst_n held low for %0d clk cycles, the interface asks for %0d", core_edge + 1 - rst_low_edge, RESET_MIN_CYCLES));
    rst_n = 1'b1;
    high_edge = core_edge + 1;
    first_accept_edge = -1;
    epoch_time = $realtime;
    enable_change_time = $realtime;
  endtask

  // The first word offered across a core reset release is taken in the first cycle after the core leaves
  // reset or a little later, and never before.
  task automatic check_first_access(input longint high_edge, input string what);
    longint earliest;
    earliest = high_edge + RESET_EXIT_EDGES;
    while (first_accept_edge < 0 && core_edge < earliest + FIRST_ACCESS_SLACK) @(core_tick);
    if (first_accept_edge < 0)
      fail($sformatf("%s: no word accepted by edge %0d, rst_n first sampled high at edge %0d", what, earliest + FIRST_ACCESS_SLACK, high_edge));
    else if (first_accept_edge < earliest)
      fail($sformatf("%s: word accepted at edge %0d, before the core left reset (rst_n first sampled high at edge %0d)", what, first_accept_edge, high_edge));
    else
      note($sformatf("%s: first word accepted at edge %0d, %0d edges after rst_n was first sampled high", what, first_accept_edge, first_accept_edge - high_edge));
  endtask

  // CLOCK STOPS
  // A clock stops after its next falling edge, and its first edge after a restart comes half a period later
  task automatic stop_core_clock();
    if (rst_n === 1'b1) fail("bench error: clk stopped with rst_n high");
    core_stop = 1'b1;
    wait (core_stopped);
  endtask

  task automatic restart_core_clock();
    core_stop = 1'b0;
    wait (!core_stopped);
  endtask

  task automatic stop_ring_clock();
    if (ring_current >= 0 || ring_queue.size() > 0) fail("bench error: ring_clk stopped during a frame");
    ring_stop = 1'b1;
    wait (ring_stopped);
  endtask

  task automatic restart_ring_clock();
    ring_stop = 1'b0;
    wait (!ring_stopped);
  endtask

  // Ring reset bookkeeping at the moment ring_rst_n falls
  function automatic void ring_reset_now();
    ring_rst_n = 1'b0;
    ctrl_writes_since_ring_reset = 0;
    pinv_writes_since_ring_reset = 0;
    if (ctrl_model[0]) enable_clear_time = $realtime;
    if (ctrl_model[0]) enable_change_time = $realtime;
    ctrl_model = CTRL_DEFAULT;
    admission_blocked_from = core_edge + RING_RESET_CORE_EDGES;
    admission_block_reported = 1'b0;
  endfunction

  task automatic assert_ring_reset();
    @(ring_tick);
    ring_reset_now();
  endtask

  // Releases ring_rst_n; returns once a frame posted now starts in the first ring cycle after the synchronizer
  task automatic release_ring_reset();
    @(ring_tick);
    ring_rst_n = 1'b1;
    epoch_time = $realtime;
    @(ring_tick);
  endtask

  // Ring reset a given number of core cycles after the edge that received a write frame's last bit
  task automatic ring_reset_after_frame(input int id, input real delay_cycles);
    longint limit;
    limit = ring_edge + 4 * FRAME_BITS + 4 * ring_queue.size() * (FRAME_BITS + 4) + 100;
    while (frame_end_time[id] == 0.0) begin
      @(ring_tick);
      if (ring_edge > limit) begin
        fail($sformatf("ring frame %0d never completed", id));
        finish_run();
      end
    end
    wait_until(frame_end_time[id] + delay_cycles * period_ns);
    ring_reset_now();
    ring_wait(3);
    release_ring_reset();
  endtask

  // A ring_rst_n pulse between two clk edges, so that no clk edge samples it low. to_ring_edge places the
  // next ring_clk edge after the pulse starts (inside the pulse when it is shorter than width); a negative
  // value starts the pulse 0.3 ns after a clk edge wherever ring_clk is.
  task automatic ring_reset_pulse(input real width, input real to_ring_edge);
    real start;
    real in_period;
    longint m;
    if (to_ring_edge < 0.0) begin
      start = core_edge_time(core_edge + 2) + 0.3;
    end else begin
      m = ring_edge + 2;
      forever begin
        start = ring_phase_ns + real'(m) * ring_period_ns - to_ring_edge;
        in_period = start - core_phase_ns - $floor((start - core_phase_ns) / period_ns) * period_ns;
        if (in_period >= 0.2 && in_period + width <= period_ns - 0.2 && start > $realtime + 1.0) break;
        m = m + 1;
      end
    end
    // The node stretches a short pulse to at least one ring_clk cycle, so its output is judged only
    // from the fourth ring_clk edge after the pulse, and frames start there
    wait_until(start);
    ring_reset_now();
    ring_release_count = -1;
    previous_check = 1'b0;
    wait_until(start + width);
    ring_rst_n = 1'b1;
    epoch_time = $realtime;
    note($sformatf("ring_rst_n pulse of %0.1f ns, %0.3f ns after a clk edge and %0.3f ns before a ring_clk edge", width,
                   start - core_phase_ns - $floor((start - core_phase_ns) / period_ns) * period_ns,
                   ring_phase_ns + $ceil((start - ring_phase_ns) / ring_period_ns) * ring_period_ns - start));
    ring_wait(4);
  endtask

  // rst_n low from fall_time for the given number of clk cycles
  task automatic core_reset_pulse(input real fall_time, input int cycles);
    if (fall_time < $realtime) begin
      fail("bench timing: rst_n fall planned in the past");
      finish_run();
    end
    wait_until(fall_time);
    rst_n = 1'b0;
    core_reset_taken = 1'b0;
    wait_until(fall_time + real'(cycles) * period_ns);
    rst_n = 1'b1;
    first_accept_edge = -1;
    epoch_time = $realtime;
    enable_change_time = $realtime;
  endtask

  task automatic start_up();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checks_armed = 1'b0;
    core_wait(RESET_ENTRY_EDGES + 2);
    checks_armed = 1'b1;
    ring_checks_armed = 1'b1;
    ring_wait(4);
    release_ring_reset();
    begin
      longint released;
      release_core_reset(0.4, released);
    end
  endtask

  // STREAM CONTROL
  task automatic wait_admissions(input int count, input longint limit_cycles);
    longint limit;
    limit = core_edge + limit_cycles;
    while (adm_count < count) begin
      @(core_tick);
      if (core_edge > limit) begin
        fail($sformatf("burst %0d not admitted within %0d cycles", count - 1, limit_cycles));
        finish_run();
      end
    end
  endtask

  task automatic wait_first_beat(input int k, input longint limit_cycles);
    longint limit;
    limit = core_edge + limit_cycles;
    while (adm_first[k] < 0 || k >= adm_count) begin
      @(core_tick);
      if (core_edge > limit) begin
        fail($sformatf("first beat of burst %0d not seen within %0d cycles", k, limit_cycles));
        finish_run();
      end
    end
  endtask

  task automatic wait_drained(input longint limit_cycles);
    longint limit;
    limit = core_edge + limit_cycles;
    while (source_word.size() > 0 || out_burst < adm_count || track_count >= 0) begin
      @(core_tick);
      if (core_edge > limit) begin
        fail($sformatf("traffic not drained within %0d cycles (%0d words left, burst %0d of %0d in output)",
                       limit_cycles, source_word.size(), out_burst, adm_count));
        finish_run();
      end
    end
    core_wait(400);
  endtask

  function automatic void tsc_set(input int first, input int count, inout bit [7:0] used);
    for (int i = first; i < first + count; i++) used[burst_tsc[i % n_bursts]] = 1'b1;
  endfunction

  task automatic load_tscs(input bit [7:0] used);
    for (int t = 0; t < 8; t++) if (used[t]) load_pinv(t);
    check_flags(FLAG_WRITTEN, "after loading u_pinv");
    clear_flags();
  endtask

  task automatic set_enable();
    ring_write(ADDR_CTRL, CTRL_RUN);
  endtask

  // A CTRL write, then the interface's bound for it to reach the core's copy
  task automatic set_ctrl_settled(input logic [31:0] value);
    ring_write(ADDR_CTRL, value);
    core_wait(20);
    ring_wait(8);
  endtask

  // FINISH
  function automatic void finish_run();
    longint shortest;
    longint longest;
    if (finished) return;
    shortest = -1;
    longest = -1;
    for (int k = 1; k < adm_count; k++) begin
      if (!adm_dropped[k - 1] && !adm_dropped[k]) begin
        if (shortest < 0 || adm_edge[k] - adm_edge[k - 1] < shortest) shortest = adm_edge[k] - adm_edge[k - 1];
        if (adm_edge[k] - adm_edge[k - 1] > longest) longest = adm_edge[k] - adm_edge[k - 1];
      end
    end
    if (shortest >= 0) note($sformatf("admission intervals %0d to %0d cycles", shortest, longest));
    if (latency_count > 0) $display("FIGURE latency_cycles %0d", latency_max);
    note($sformatf("%0d bursts completed (%0d GMSK, %0d 8PSK), %0d beats checked, %0d delayed by backpressure, %0d malformed events, %0d core cycles",
             bursts_completed, gmsk_bursts, psk8_bursts, beats_checked, delayed_count, malformed_total, core_edge));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    finished = 1'b1;
    $finish;
  endfunction

  task automatic final_checks(input int expect_bursts, input int expect_beats);
    if (bursts_completed != expect_bursts) fail($sformatf("%0d bursts completed, expected %0d", bursts_completed, expect_bursts));
    if (beats_checked != expect_beats) fail($sformatf("%0d beats received, expected %0d", beats_checked, expect_beats));
    if (malformed_edges.size() != 0) fail("malformed input events without a stat_error pulse");
    check_status("at the end");
  endtask

  function automatic int beats_of(input int first, input int count);
    int total;
    total = 0;
    for (int i = first; i < first + count; i++) total = total + expect_length[i % n_bursts];
    return total;
  endfunction

  // RUNS
  task automatic run_workload();
    bit [7:0] used;
    real interval;
    load_cases("workload");
    used = 0;
    tsc_set(0, n_bursts, used);
    source_gaps = 1'b1;
    strict_timing = 1'b1;
    start_up();
    push_set();
    load_tscs(used);
    set_enable();
    wait_drained(longint'(n_bursts) * 2000 + 10000);
    final_checks(n_bursts, n_beats);
    if (gmsk_bursts == 0 || psk8_bursts == 0) fail("workload set does not hold both modulations");
    if (adm_count >= 2) begin
      interval = real'(adm_edge[adm_count - 1] - adm_edge[0]) / real'(adm_count - 1);
      $display("FIGURE burst_interval_cycles %0d", longint'($ceil(interval)));
      if (interval > 2000.0) fail($sformatf("mean admission interval %0.1f cycles exceeds 2000", interval));
    end
  endtask

  task automatic run_stream_set(input string set, input bit random_ready, input bit last_set = 1'b1);
    bit [7:0] used;
    load_cases(set);
    used = 0;
    tsc_set(0, n_bursts, used);
    source_gaps = 1'b1;
    source_spread = 1'b1;
    ready_random = random_ready;
    ready_low_percent = 30;
    start_up();
    push_set();
    load_tscs(used);
    set_enable();
    wait_drained(longint'(n_bursts) * 4000 + 10000);
    if (last_set) final_checks(n_bursts, n_beats);
  endtask

  // The malformed set, then a core reset in mid-burst that the front end is not told about
  task automatic run_malformed();
    longint released;
    longint descriptor_edge;
    int strays;
    run_stream_set("malformed", 1'b0, 1'b0);

    source_gaps = 1'b0;
    source_spread = 1'b0;
    push_burst(0);
    push_burst(1);
    while (track_count < 80) begin
      @(core_tick);
      if (source_word.size() == 0) begin
        fail("bench timing: burst passed sample 80 unseen");
        finish_run();
      end
    end
    assert_core_reset(0.57, 1'b0);
    core_wait(RESET_MIN_CYCLES + 4);
    release_core_reset(0.38, released);
    check_first_access(released, "front end carrying on after a core reset");
    strays = BURST_SAMPLES - track_count_at_reset;
    while (descriptor_edges[descriptor_edges.size() - 1] < released) begin
      @(core_tick);
      if (core_edge > released + 1000) begin
        fail("descriptor after the dropped samples not accepted within 1000 cycles of the core reset");
        finish_run();
      end
    end
    descriptor_edge = descriptor_edges[descriptor_edges.size() - 1];
    note($sformatf("%0d samples of the burst arrived after the core reset, next descriptor at edge %0d", strays, descriptor_edge));
    if (malformed_since_reset != strays)
      fail($sformatf("%0d malformed events counted after the core reset, the front end sent %0d samples without a descriptor", malformed_since_reset, strays));
    if (descriptor_edge - first_accept_edge != strays)
      fail($sformatf("%0d samples without a descriptor took %0d cycles after the core reset, in_ready must stay high for them", strays, descriptor_edge - first_accept_edge));
    wait_drained(20000);
    final_checks(n_bursts + 1, n_beats + beats_of(1, 1));
  endtask

  task automatic run_backpressure();
    bit [7:0] used;
    int slow;
    int count;
    load_cases("workload");
    count = 6;
    used = 0;
    tsc_set(0, count, used);
    slow = expect_mod[1] ? 1 : (expect_mod[2] ? 2 : 1);
    start_up();
    for (int i = 0; i < count; i++) push_burst(i % n_bursts);
    load_tscs(used);
    set_enable();

    // out_ready low across the output slot of one burst
    wait_admissions(slow + 1, 20000);
    ready_low_from = adm_edge[slow] + LATENCY - 40;
    ready_low_to = adm_edge[slow] + LATENCY + FRONT_INTERVAL - 50;
    note($sformatf("out_ready low from edge %0d to %0d over burst %0d", ready_low_from, ready_low_to, slow));
    wait_first_beat(slow + 1, 20000);
    if (!adm_delayed[slow + 1]) fail($sformatf("burst %0d was expected to be delayed by backpressure", slow + 1));
    note($sformatf("burst %0d first beat at cycle %0d after admission, previous last beat at edge %0d", slow + 1,
             adm_first[slow + 1] - adm_edge[slow + 1], adm_last[slow]));

    // random stalls for the remaining bursts
    ready_random = 1'b1;
    ready_low_percent = 40;
    wait_drained(40000);
    final_checks(count, beats_of(0, count));
  endtask

  task automatic run_reset_core(input bit odd);
    bit [7:0] used;
    int first_part;
    int second_part;
    longint released;
    int id;
    int corrupt_tsc;
    logic [31:0] word;
    load_cases("workload");
    first_part = 4;
    second_part = 3;
    used = 0;
    tsc_set(0, first_part + second_part, used);
    start_up();
    if (!odd) test_mode_resets();
    for (int i = 0; i < first_part; i++) push_burst(i % n_bursts);
    if (!odd) begin
      release_core_reset(0.66, released);
      check_first_access(released, "after a core reset that began in test mode");
    end
    load_tscs(used);
    if (odd) begin
      ring_write(ADDR_PINV + 11'(64 * burst_tsc[0]), pinv_mem[64 * burst_tsc[0]][31:0]);
      clear_flags();
      set_enable();
    end else begin
      ring_write(ADDR_CTRL, CTRL_DEFAULT);
      set_enable();
    end
    note($sformatf("%0d CTRL writes and %0d u_pinv writes before the core reset", ctrl_writes_since_ring_reset, pinv_writes_since_ring_reset));
    if (ctrl_writes_since_ring_reset % 2 != (odd ? 1 : 0) || pinv_writes_since_ring_reset % 2 != (odd ? 1 : 0))
      fail("register write parity not as planned");

    // core reset while burst 0 is being sent (odd) or burst 1 is in its estimator slot (even)
    if (odd) begin
      wait_first_beat(0, 20000);
      core_wait(10);
    end else begin
      wait_admissions(2, 20000);
      core_wait(150);
    end
    assert_core_reset(odd ? 0.61 : 0.83, 1'b1);
    wait_core_in_reset();
    if (odd) for (int i = first_part; i < first_part + second_part; i++) push_burst(i % n_bursts);
    else push_burst(1);

    // u_pinv write frame while rst_n is low
    corrupt_tsc = int'(burst_tsc[first_part % n_bursts]);
    word = pinv_mem[64 * corrupt_tsc + 3][31:0] ^ 32'h7FFF_7FFF;
    id = post_write(ADDR_PINV + 11'(64 * corrupt_tsc + 3), word);
    ring_wait_frame(id);
    core_wait(30);
    release_core_reset(odd ? 0.44 : 0.71, released);
    check_first_access(released, "after the core reset");
    if (!odd) sweep_estimator_resets(first_part, second_part);

    check_flags(FLAG_REFUSED, "after a u_pinv write during core reset");
    clear_flags();
    check_status("after the core reset");
    wait_drained(30000);
    final_checks(bursts_at_reset + second_part, beats_at_reset + beats_of(first_part, second_part));
  endtask

  // TEST MODE
  // With test_mode high every reset synchronizer is bypassed. A ring_rst_n pulse between ring_clk edges
  // must reset CTRL and FLAGS, and rst_n must hold in_ready low from the first clk edge that samples it
  // (core_sample checks every edge). test_mode returns to 0 while rst_n is still low, and the caller
  // releases rst_n as in functional use.
  task automatic test_mode_resets();
    int tsc;
    tsc = int'(burst_tsc[0]);
    ring_write(ADDR_CTRL, 32'h0000_0A20);
    ring_write(ADDR_PINV + 11'(64 * tsc), pinv_mem[64 * tsc][31:0]);
    check_flags(FLAG_WRITTEN, "before the test mode resets");
    test_mode = 1'b1;
    ring_reset_pulse(2.0, 12.0);
    ring_read_check(ADDR_CTRL, CTRL_DEFAULT, "CTRL after a ring reset pulse in test mode");
    check_flags(32'h0, "after a ring reset pulse in test mode");
    core_wait(10);
    if (in_ready !== 1'b1) fail("in_ready low for a descriptor before the core reset in test mode");
    assert_core_reset(0.4, 1'b1);
    wait_core_in_reset();
    core_wait(RESET_MIN_CYCLES);
    test_mode = 1'b0;
    core_wait(RESET_MIN_CYCLES);
  endtask

  // Core resets while a burst is in its estimator slot, at offsets across the slot. u_pinv is not loaded
  // again, so the bursts after the last reset show whether it kept its contents.
  task automatic sweep_estimator_resets(input int first_part, input int second_part);
    int offsets [8];
    longint released;
    offsets = '{1, 3, 9, 24, 45, 80, 160, 288};
    for (int k = 0; k < 8; k++) begin
      int target;
      longint admitted_edge;
      target = adm_count + 1;
      wait_admissions(target, 3000);
      admitted_edge = adm_edge[target - 1];
      while (core_edge < admitted_edge + offsets[k] - 1) @(core_tick);
      assert_core_reset(0.3 + 0.08 * real'(k), 1'b1);
      wait_core_in_reset();
      if (k < 7) push_burst(1 + k % 2);
      else for (int i = first_part; i < first_part + second_part; i++) push_burst(i % n_bursts);
      core_wait(RESET_MIN_CYCLES + k % 4);
      if (core_reset_edge <= admitted_edge || core_reset_edge - admitted_edge >= ESTIMATOR_SLOT)
        fail($sformatf("bench timing: core reset at cycle %0d of the burst, outside its estimator slot", core_reset_edge - admitted_edge));
      else
        note($sformatf("core reset at cycle %0d of burst %0d, inside its estimator slot", core_reset_edge - admitted_edge, target - 1));
      release_core_reset(0.9 - 0.07 * real'(k), released);
      check_first_access(released, $sformatf("after estimator slot reset %0d", k));
    end
  endtask

  task automatic run_reset_ring();
    bit [7:0] used;
    int count;
    int id;
    int admitted;
    longint held_from;
    load_cases("workload");
    count = 8;
    used = 0;
    tsc_set(0, count, used);
    start_up();
    load_tscs(used);

    // Ring resets a few core cycles after u_pinv writes, enable clear. Each write stores the value the word
    // already holds, so a granted and a refused write both leave it right and anything else shows in the bursts.
    for (int k = 0; k < 12; k++) begin
      int tsc;
      int w;
      tsc = int'(burst_tsc[1 + k % 2]);
      w = 10 + 4 * k;
      id = post_write(ADDR_PINV + 11'(64 * tsc + w), pinv_mem[64 * tsc + w][31:0]);
      ring_reset_after_frame(id, 1.37 + real'(k));
    end
    ring_resets_clock_stopped(1'b1);
    ring_resets_clock_stopped(1'b0);

    // odd number of u_pinv writes, then a ring reset with enable clear, which must not write u_pinv
    ring_write(ADDR_PINV + 11'(64 * burst_tsc[2] + 57), pinv_mem[64 * burst_tsc[2] + 57][31:0]);
    ring_write(ADDR_PINV + 11'(64 * burst_tsc[1] + 58), pinv_mem[64 * burst_tsc[1] + 58][31:0]);
    ring_write(ADDR_PINV + 11'(64 * burst_tsc[1] + 59), pinv_mem[64 * burst_tsc[1] + 59][31:0]);
    check_flags(FLAG_WRITTEN, "after three u_pinv writes");
    if (pinv_writes_since_ring_reset % 2 != 1 || ctrl_model[0]) fail("u_pinv write parity or CTRL.enable not as planned");
    assert_ring_reset();
    ring_wait(3);
    release_ring_reset();
    core_wait(100);
    check_flags(32'h0, "after a ring reset that followed three u_pinv writes");
    ring_read_check(ADDR_CTRL, CTRL_DEFAULT, "CTRL after that ring reset");

    for (int i = 0; i < count; i++) push_burst(i % n_bursts);
    ring_write(ADDR_PINV + 11'(64 * burst_tsc[1] + 62), pinv_mem[64 * burst_tsc[1] + 62][31:0]);
    set_enable();
    note($sformatf("%0d CTRL writes and %0d u_pinv writes before the first ring reset in traffic", ctrl_writes_since_ring_reset, pinv_writes_since_ring_reset));
    if (ctrl_writes_since_ring_reset % 2 != 1 || pinv_writes_since_ring_reset % 2 != 1) fail("register write parity not as planned");

    // first ring reset in the middle of a CTRL write frame, which must have no effect
    wait_admissions(2, 20000);
    core_wait(500);
    id = post_write(ADDR_CTRL, 32'h0000_00F1);
    while (frame_first_edge[id] < 0 || ring_edge < frame_first_edge[id] + 20) @(ring_tick);
    assert_ring_reset();
    ring_wait(3);
    @(ring_tick);
    ring_rst_n = 1'b1;
    epoch_time = $realtime;
    ring_wait_frame(id);
    ring_read_check(ADDR_CTRL, CTRL_DEFAULT, "CTRL after ring reset");
    check_flags(32'h0, "after ring reset");
    admitted = adm_count;
    core_wait(2000);
    if (adm_count != admitted) fail("burst admitted after a ring reset before CTRL.enable was written again");
    ring_write(ADDR_CTRL, CTRL_RUN);
    ring_write(ADDR_CTRL, CTRL_RUN);
    note($sformatf("%0d CTRL writes and %0d u_pinv writes since the first ring reset", ctrl_writes_since_ring_reset, pinv_writes_since_ring_reset));
    if (ctrl_writes_since_ring_reset % 2 != 0 || pinv_writes_since_ring_reset % 2 != 0) fail("register write parity not as planned");

    // Second ring reset, held for 10,000 core cycles in steady traffic. The waiting burst's admission edge
    // is the fourth core edge after ring_rst_n falls, where the core's copy of enable must already be clear.
    wait_admissions(admitted + 2, 20000);
    while (core_edge < adm_edge[adm_count - 1] + FRONT_INTERVAL - RING_RESET_CORE_EDGES - 1) @(core_tick);
    if (track_count != BURST_SAMPLES - 1) fail($sformatf("bench timing: no burst waits at its last sample when the long ring reset starts (%0d)", track_count));
    admitted = adm_count;
    wait_until(core_edge_time(core_edge) + 0.55 * period_ns);
    ring_reset_now();
    held_from = core_edge;
    note($sformatf("long ring reset: first core edge after ring_rst_n fell is %0d, the waiting burst could be admitted at %0d",
                   core_edge + 1, adm_edge[adm_count - 1] + FRONT_INTERVAL));
    while (core_edge < held_from + 10000) @(core_tick);
    if (adm_count != admitted) fail($sformatf("%0d bursts admitted during a ring reset", adm_count - admitted));
    if (track_count != BURST_SAMPLES - 1 || !in_valid || in_ready !== 1'b0)
      fail($sformatf("loading burst not waiting at its last sample at the end of the ring reset (sample %0d, in_valid %b, in_ready %b)", track_count, in_valid, in_ready));
    if (out_burst != adm_count) fail($sformatf("only %0d of the %0d bursts admitted before the ring reset have finished by its end", out_burst, adm_count));
    release_ring_reset();
    ring_read_check(ADDR_CTRL, CTRL_DEFAULT, "CTRL in the first frame after ring reset");
    check_flags(32'h0, "after the second ring reset");
    core_wait(2000);
    if (adm_count != admitted) fail("burst admitted after the second ring reset before CTRL.enable was written again");
    check_status("after the second ring reset");
    set_enable();
    wait_drained(40000);
    final_checks(count + 2, beats_of(0, count) + 2 * beats_of(1, 1));
  endtask

  // Ring resets, one short pulse between ring_clk edges and one held for 6 ring cycles, while rst_n is low
  // and clk is stopped, after an odd or an even number of u_pinv and CTRL writes since the last ring reset.
  // The last u_pinv write before them carries a changed word and is refused, so a request that the core
  // takes for new after the resets would write that word, and burst 1 (8PSK) would show it.
  task automatic ring_resets_clock_stopped(input bit odd);
    int word;
    int admitted;
    longint released;
    string parity;
    parity = odd ? "odd" : "even";
    word = 64 * int'(burst_tsc[1]) + 8;
    if (!expect_mod[1]) fail("bench error: burst 1 of the workload set is not 8PSK");
    if ((pinv_writes_since_ring_reset + 1) % 2 != int'(odd)) begin
      ring_write(ADDR_PINV + 11'(word + 1), pinv_mem[word + 1][31:0]);
      check_flags(FLAG_WRITTEN, "after a u_pinv write with enable clear");
      clear_flags();
    end
    if ((ctrl_writes_since_ring_reset + 2) % 2 != int'(odd)) ring_write(ADDR_CTRL, CTRL_DEFAULT);
    set_ctrl_settled(CTRL_RUN);
    ring_write(ADDR_PINV + 11'(word), pinv_mem[word][31:0] ^ 32'h7FFF_7FFF);
    check_flags(FLAG_REFUSED, "after a u_pinv write with enable set");
    set_ctrl_settled(32'h0000_0A20);
    note($sformatf("%0d CTRL writes and %0d u_pinv writes before the ring resets with clk stopped", ctrl_writes_since_ring_reset,
                   pinv_writes_since_ring_reset));
    if (ctrl_writes_since_ring_reset % 2 != int'(odd) || pinv_writes_since_ring_reset % 2 != int'(odd))
      fail("register write parity not as planned");

    assert_core_reset(0.36, 1'b1);
    wait_core_in_reset();
    core_wait(2);
    stop_core_clock();
    for (int pulse = 0; pulse < 2; pulse++) begin
      string what;
      if (pulse == int'(odd)) begin
        what = "long ring reset";
        assert_ring_reset();
        ring_wait(5);
        release_ring_reset();
      end else begin
        what = "short ring reset pulse";
        ring_reset_pulse(1.0, 4.0);
      end
      ring_read_check(ADDR_CTRL, CTRL_DEFAULT, $sformatf("CTRL after a %s with clk stopped (%s)", what, parity));
      check_flags(32'h0, $sformatf("after a %s with clk stopped (%s)", what, parity));
    end
    ring_wait(20);
    restart_core_clock();

    push_burst(1);
    core_wait(RESET_MIN_CYCLES + 3);
    release_core_reset(0.58, released);
    check_first_access(released, $sformatf("after ring resets with clk stopped (%s)", parity));
    ring_read_check(ADDR_CTRL, CTRL_DEFAULT, $sformatf("CTRL after clk ran again (%s)", parity));
    check_flags(32'h0, $sformatf("after clk ran again (%s)", parity));
    admitted = adm_count;
    core_wait(300);
    if (adm_count != admitted) fail($sformatf("burst admitted after ring resets with clk stopped (%s) before CTRL.enable was written 1", parity));
    set_enable();
    wait_drained(20000);
    ring_write(ADDR_CTRL, CTRL_DEFAULT);
  endtask

  task automatic run_pinv_collision();
    bit [7:0] used;
    int list [4];
    int id_ctrl;
    int id_pinv;
    longint planned;
    real effect_time;
    logic [31:0] flags;
    real captured;
    int tsc;
    load_cases("workload");
    list = '{0, 1, 2, 1};
    used = 0;
    for (int i = 0; i < 4; i++) used[burst_tsc[list[i]]] = 1'b1;
    start_up();
    for (int i = 0; i < 4; i++) push_burst(list[i]);
    hold_last = 1'b1;
    release_last_edge = 0;
    load_tscs(used);
    set_enable();
    wait_admissions(1, 20000);

    // burst 1: CTRL.enable cleared in the cycle of its admission
    release_last_edge = -1;
    while (!(track_count == BURST_SAMPLES - 1 && in_ready === 1'b1 && adm_count == 1 && core_edge > adm_edge[0] + FRONT_INTERVAL + 50)) begin
      @(core_tick);
      if (core_edge > adm_edge[0] + 20000) begin
        fail($sformatf("in_ready never rose for the held last sample of burst 1 (track %0d, admitted %0d, in_ready %b)", track_count, adm_count, in_ready));
        finish_run();
      end
    end
    tsc = int'(burst_tsc[list[1]]);
    id_ctrl = post_write(ADDR_CTRL, CTRL_DEFAULT);
    id_pinv = post_write(ADDR_PINV + 11'(64 * tsc + 3), pinv_mem[64 * tsc + 3][31:0] ^ 32'h7FFF_7FFF);
    while (frame_first_edge[id_ctrl] < 0) @(ring_tick);
    effect_time = ring_phase_ns + real'(frame_first_edge[id_ctrl] + FRAME_BITS - 1) * ring_period_ns;
    planned = longint'($ceil((effect_time - core_phase_ns) / period_ns));
    release_last_edge = planned;
    note($sformatf("CTRL.enable cleared at %0.3f ns, burst 1 last sample offered for core edge %0d", effect_time, planned));
    wait_admissions(2, 2000);
    if (adm_edge[1] != planned) fail($sformatf("burst 1 admitted at edge %0d, planned %0d", adm_edge[1], planned));
    hold_last = 1'b0;
    ring_wait_frame(id_pinv);
    note($sformatf("u_pinv write reached the node %0.0f core cycles after the admission", (frame_end_time[id_pinv] - core_edge_time(adm_edge[1])) / period_ns));
    if ((frame_end_time[id_pinv] - core_edge_time(adm_edge[1])) / period_ns > 280.0) fail("collision write landed outside the estimator slot; bench timing wrong");
    check_flags(FLAG_REFUSED, "after a write in the estimator slot");
    clear_flags();

    // a granted write after the slot, same word, right value
    ring_write(ADDR_PINV + 11'(64 * tsc + 3), pinv_mem[64 * tsc + 3][31:0]);
    check_flags(FLAG_WRITTEN, "after a write with enable clear");
    clear_flags();
    if (adm_count != 2) fail("burst admitted while CTRL.enable was clear");

    // enable set again while a write crosses; either outcome is allowed, both data are right
    id_pinv = post_write(ADDR_PINV + 11'(64 * tsc + 4), pinv_mem[64 * tsc + 4][31:0]);
    id_ctrl = post_write(ADDR_CTRL, CTRL_RUN);
    ring_wait_frame(id_ctrl);
    ring_read(ADDR_FLAGS, flags, captured);
    if (flags != FLAG_REFUSED && flags != FLAG_WRITTEN) fail($sformatf("FLAGS 0x%08h after a write crossing an enable, expected exactly one of refused and written", flags));
    else note($sformatf("write crossing the enable was %s", flags == FLAG_WRITTEN ? "written" : "refused"));
    clear_flags();
    wait_drained(30000);
    final_checks(4, beats_of(list[0], 1) + 2 * beats_of(list[1], 1) + beats_of(list[2], 1));
  endtask

  // The loaded word back in u_pinv, with the core's copy of CTRL.enable clear and the last burst past its
  // estimator slot, so the write must be granted
  task automatic write_true_word();
    if (adm_count > 0) while (core_edge < adm_edge[adm_count - 1] + ESTIMATOR_SLOT + 10) @(core_tick);
    ring_write(ADDR_PINV + 11'(RESET_WORD), pinv_mem[RESET_WORD][31:0]);
    check_flags(FLAG_WRITTEN, "after writing the loaded word back");
    clear_flags();
  endtask

  // Short ring resets, then core resets a swept number of cycles after a u_pinv write. The changed word
  // changes every beat of the first reset burst, so the burst after each reset shows whether u_pinv
  // was written.
  task automatic run_reset_pinv();
    real widths [6];
    real places [6];
    int refusals [6];
    int bursts;
    logic [31:0] changed;
    load_cases("resets");
    changed = pinv_mem[RESET_WORD][31:0] ^ RESET_CHANGE;
    start_up();
    load_pinv(RESET_TSC);
    check_flags(FLAG_WRITTEN, "after loading u_pinv");
    clear_flags();
    bursts = 0;

    // RING RESET PULSES AFTER A REFUSED WRITE
    // Refused writes alternate between one and two so that both parities of writes since the last
    // ring reset meet a pulse. Every other pulse finds FLAGS.refused still set and CTRL with its other
    // fields changed, so that the reset of both registers shows.
    widths = '{1.0, 3.0, 5.0, 1.0, 5.0, 3.0};
    places = '{-1.0, 1.5, -1.0, 1.5, 4.0, 19.0};
    refusals = '{1, 2, 1, 2, 1, 2};
    for (int p = 0; p < 6; p++) begin
      int admitted;
      if (p > 0) begin
        set_ctrl_settled(CTRL_DEFAULT);
        write_true_word();
      end
      set_ctrl_settled(CTRL_RUN);
      for (int r = 0; r < refusals[p]; r++) ring_write(ADDR_PINV + 11'(RESET_WORD), changed);
      check_flags(FLAG_REFUSED, $sformatf("after a u_pinv write with enable set, pulse %0d", p));
      if (p % 2 == 0) begin
        clear_flags();
        set_ctrl_settled(CTRL_DEFAULT);
      end else begin
        set_ctrl_settled(32'h0000_0A20);
      end
      ring_reset_pulse(widths[p], places[p]);
      ring_read_check(ADDR_CTRL, CTRL_DEFAULT, $sformatf("CTRL after ring reset pulse %0d", p));
      check_flags(32'h0, $sformatf("after ring reset pulse %0d", p));
      next_alternate = RESET_CHANGED_WORD;
      next_alternate_wrong = 1'b1;
      next_alternate_text = $sformatf("equalized with the refused u_pinv word after ring reset pulse %0d (%0.1f ns)", p, widths[p]);
      push_burst(RESET_TRUE_WORD);
      admitted = adm_count;
      core_wait(300);
      if (adm_count != admitted) fail($sformatf("burst admitted after ring reset pulse %0d before CTRL.enable was written 1", p));
      set_enable();
      wait_admissions(admitted + 1, 2000);
      bursts = bursts + 1;
    end

    // CORE RESET k CYCLES AFTER A U_PINV WRITE
    // rst_n falls k core cycles after the ring_clk edge that receives the write's 44th bit and stays low
    // for 10 cycles. FLAGS must say written exactly when the next burst shows the changed word.
    set_ctrl_settled(CTRL_DEFAULT);
    write_true_word();
    for (int k = 3; k <= 22; k++) begin
      int id;
      int burst;
      logic [31:0] flags;
      real captured;
      bit shown;
      string outcome;
      while (out_burst < adm_count) @(core_tick);
      id = post_write(ADDR_PINV + 11'(RESET_WORD), changed);
      while (frame_end_time[id] == 0.0) @(ring_tick);
      core_reset_pulse(frame_end_time[id] + real'(k) * period_ns, 10);
      wait_core_in_reset();
      ring_read(ADDR_FLAGS, flags, captured);
      clear_flags();
      next_alternate = RESET_CHANGED_WORD;
      next_alternate_wrong = 1'b0;
      burst = adm_count;
      push_burst(RESET_TRUE_WORD);
      set_enable();
      wait_admissions(burst + 1, 4000);
      bursts = bursts + 1;
      set_ctrl_settled(CTRL_DEFAULT);
      write_true_word();
      while (out_burst <= burst) @(core_tick);
      shown = adm_main_differs[burst] && !adm_alternate_differs[burst];
      if (shown) outcome = "shows the changed word";
      else outcome = "shows the loaded word";
      note($sformatf("rst_n %0d cycles after the u_pinv write: FLAGS 0x%08h, next burst %s", k, flags, outcome));
      if (flags != FLAG_REFUSED && flags != FLAG_WRITTEN)
        fail($sformatf("rst_n %0d cycles after a u_pinv write: FLAGS 0x%08h, expected exactly one of refused and written", k, flags));
      else if (flags == FLAG_REFUSED && shown)
        fail($sformatf("rst_n %0d cycles after a u_pinv write: FLAGS says refused, but the next burst shows the changed word", k));
      else if (flags == FLAG_WRITTEN && !shown)
        fail($sformatf("rst_n %0d cycles after a u_pinv write: FLAGS says written, but the next burst shows the loaded word", k));
    end
    writes_around_release(bursts);
    wait_drained(20000);
    final_checks(bursts, bursts * PSK8_BEATS);
  endtask

  // U_PINV WRITES AROUND A CORE RESET RELEASE
  // CTRL.enable stays set through core resets, so a write is refused at once while the ring sees the core in
  // reset, and by the core once the ring has sent CTRL there again. offset is the time from the rise of
  // rst_n to the ring_clk edge that receives the write's 44th bit, in ring cycles. Every fourth write is
  // followed by a burst that shows whether u_pinv was changed, which any write since the last burst may
  // have done.
  task automatic writes_around_release(inout int bursts);
    logic [31:0] changed;
    bit written;
    string group;
    changed = pinv_mem[RESET_WORD][31:0] ^ RESET_CHANGE;
    set_ctrl_settled(CTRL_RUN);
    written = 1'b0;
    group = "";
    for (int i = 0; i < 19; i++) begin
      real offset;
      real rise;
      real in_period;
      int width;
      int id;
      int burst;
      bit shown;
      logic [31:0] flags;
      real captured;
      offset = -2.2 + 0.7 * real'(i);
      width = RESET_MIN_CYCLES + 2 + i % 4;
      while (out_burst < adm_count) @(core_tick);
      id = post_write(ADDR_PINV + 11'(RESET_WORD), changed);
      while (frame_first_edge[id] < 0) @(ring_tick);
      rise = ring_phase_ns + real'(frame_first_edge[id] + FRAME_BITS - 1) * ring_period_ns - offset * ring_period_ns;
      in_period = rise - core_phase_ns - $floor((rise - core_phase_ns) / period_ns) * period_ns;
      if (in_period < 0.5) rise = rise + 0.5;
      if (in_period > period_ns - 0.5) rise = rise - 0.5;
      core_reset_pulse(rise - real'(width) * period_ns, width);
      ring_wait_frame(id);
      core_wait(12);
      ring_wait(5);
      ring_read(ADDR_FLAGS, flags, captured);
      note($sformatf("u_pinv write with its 44th bit %0.2f ring cycles after rst_n rose: FLAGS 0x%08h", offset, flags));
      if (flags == FLAG_WRITTEN)
        fail($sformatf("u_pinv write with its 44th bit %0.2f ring cycles after rst_n rose: FLAGS says written while CTRL.enable reads 1", offset));
      else if (flags != FLAG_REFUSED)
        fail($sformatf("u_pinv write with its 44th bit %0.2f ring cycles after rst_n rose: FLAGS 0x%08h, expected refused", offset, flags));
      ring_write(ADDR_FLAGS, 32'hFFFF_FFFF);
      if (flags == FLAG_WRITTEN) written = 1'b1;
      group = {group, $sformatf(" %0.2f", offset)};
      if (i % 4 != 3 && i != 18) continue;

      ring_read_check(ADDR_CTRL, CTRL_RUN, "CTRL after u_pinv writes around a core reset release");
      next_alternate = RESET_CHANGED_WORD;
      next_alternate_wrong = !written;
      next_alternate_text = $sformatf("no FLAGS.written after the u_pinv writes at offsets%s, but the next burst shows the changed word", group);
      burst = adm_count;
      push_burst(RESET_TRUE_WORD);
      wait_admissions(burst + 1, 4000);
      bursts = bursts + 1;
      while (out_burst <= burst) @(core_tick);
      shown = adm_main_differs[burst] && !adm_alternate_differs[burst];
      if (written && !shown)
        fail($sformatf("FLAGS.written after a u_pinv write at offsets%s, but the next burst shows the loaded word", group));
      written = 1'b0;
      group = "";
      if (shown) begin
        set_ctrl_settled(CTRL_DEFAULT);
        write_true_word();
        set_ctrl_settled(CTRL_RUN);
      end
    end
    set_ctrl_settled(CTRL_DEFAULT);
  endtask

  // A ring reset around the due admission of a waiting burst. Up to the third core edge after ring_rst_n
  // falls the burst may be admitted with the old copy of CTRL, and after that only once CTRL.enable is
  // written 1 again, with the value then written. Every CTRL value has enable set and soft_shift 0 or 6,
  // so the soft bits show which copy a burst took.
  task automatic run_reset_admit();
    int dues [8];
    int holds [8];
    int shift;
    int count;
    load_cases("resets");
    start_up();
    load_pinv(RESET_TSC);
    check_flags(FLAG_WRITTEN, "after loading u_pinv");
    clear_flags();
    shift = 0;
    ring_write(ADDR_CTRL, 32'h0000_0001);
    push_burst(RESET_SECOND_SHIFT);
    wait_admissions(1, 20000);
    count = 1;

    // due edge counted from the first clk edge that samples ring_rst_n low, and ring cycles held low
    dues = '{5, 5, 4, 3, 2, 1, 6, 8};
    holds = '{2, 4, 3, 2, 3, 4, 2, 3};
    for (int i = 0; i < 8; i++) begin
      int base;
      int next_shift;
      int admitted;
      longint due;
      longint first_low;
      base = (i % 2 == 0) ? RESET_FIRST_SHIFT : RESET_SECOND_SHIFT;
      next_shift = (shift == 0) ? 6 : 0;
      choice_before = base + ((shift == 0) ? 0 : 1);
      choice_after = base + ((next_shift == 0) ? 0 : 1);
      push_burst(choice_before);
      admitted = adm_count;
      due = adm_edge[admitted - 1] + FRONT_INTERVAL;
      while (core_edge < due - dues[i]) @(core_tick);
      if (track_count != BURST_SAMPLES - 1)
        fail($sformatf("bench timing: burst not waiting at its last sample before ring reset %0d (%0d)", i, track_count));
      wait_until(core_edge_time(core_edge) + 0.55 * period_ns);
      first_low = core_edge + 1;
      choice_edge = first_low + 3;
      ring_reset_now();
      ring_wait(holds[i] - 1);
      release_ring_reset();
      ring_read_check(ADDR_CTRL, CTRL_DEFAULT, $sformatf("CTRL after ring reset %0d", i));
      check_flags(32'h0, $sformatf("after ring reset %0d", i));
      if (adm_count > admitted)
        note($sformatf("ring reset %0d: burst admitted at edge %0d counted from the reset, expected with soft_shift %0d", i,
                       adm_edge[admitted] - first_low + 1, (adm_edge[admitted] < first_low + 3) ? shift : next_shift));
      else
        note($sformatf("ring reset %0d: burst due at edge %0d counted from the reset waits for CTRL.enable", i, due - first_low + 1));
      ring_write(ADDR_CTRL, {25'h0, 3'(next_shift), 4'h1});
      wait_admissions(admitted + 1, 2000);
      choice_edge = -1;
      count = count + 1;
      shift = next_shift;
    end
    wait_drained(20000);
    for (int writes = 1; writes <= 2; writes++) begin
      core_reset_ring_stopped(writes);
      count = count + 1;
      wait_drained(20000);
    end
    final_checks(count, count * PSK8_BEATS);
  endtask

  // A core reset while ring_clk is stopped, with CTRL.enable set and soft_shift 6, after one or two CTRL
  // writes. The core's copy of CTRL stays at its reset value until ring_clk runs again and the ring sends
  // CTRL, so the waiting burst must be admitted only then, within the interface's bound, and with soft_shift
  // 6. STATUS, which carried the bursts before the reset, must then show the restarted counters.
  task automatic core_reset_ring_stopped(input int writes);
    longint released;
    int admitted;
    real bound;
    if (writes > 1) ring_write(ADDR_CTRL, 32'h0000_0001);
    set_ctrl_settled(32'h0000_0061);
    note($sformatf("%0d CTRL writes since the last ring reset before the core reset with ring_clk stopped", ctrl_writes_since_ring_reset));
    ring_read_check(ADDR_STATUS, {6'h0, 1'b1, 1'b0, 8'd0, 16'(bursts_since_reset)}, "STATUS before the core reset with ring_clk stopped");
    stop_ring_clock();
    assert_core_reset(0.47, 1'b1);
    wait_core_in_reset();
    push_burst(RESET_FIRST_SHIFT + 1);
    core_wait(RESET_MIN_CYCLES + 2);
    release_core_reset(0.52, released);
    check_first_access(released, "after a core reset with ring_clk stopped");
    admitted = adm_count;
    core_wait(400);
    if (adm_count != admitted)
      fail($sformatf("burst admitted at edge %0d, %0d edges after rst_n was first sampled high, with ring_clk stopped since before the core reset",
                     adm_edge[admitted], adm_edge[admitted] - released));
    else if (track_count != BURST_SAMPLES - 1)
      fail($sformatf("bench timing: burst not waiting at its last sample with ring_clk stopped (%0d)", track_count));

    restart_ring_clock();
    epoch_time = ring_restart_time;
    enable_change_time = ring_restart_time;
    wait_admissions(admitted + 1, 2000);
    bound = ring_restart_time + 8.0 * ring_period_ns + 22.0 * period_ns;
    note($sformatf("burst admitted %0.1f core cycles after ring_clk ran again", (core_edge_time(adm_edge[admitted]) - ring_restart_time) / period_ns));
    if (core_edge_time(adm_edge[admitted]) > bound)
      fail($sformatf("burst admitted at edge %0d, %0.1f ns after ring_clk ran again; CTRL must reach the core's copy within 20 core and 8 ring cycles",
                     adm_edge[admitted], core_edge_time(adm_edge[admitted]) - ring_restart_time));
    wait_until(ring_restart_time + 85.0 * period_ns + 13.0 * ring_period_ns);
    ring_read_check(ADDR_STATUS, {6'h0, 1'b1, 1'b1, 8'd0, 16'd0}, "STATUS after ring_clk ran again");
  endtask

  task automatic run_ring();
    int id;
    load_cases("workload");
    start_up();

    // first frame in the first cycle after ring reset, then every register
    ring_read_check(ADDR_ID, ID_VALUE, "ID in the first frame");
    ring_read_check(ADDR_CTRL, CTRL_DEFAULT, "CTRL reset value");
    ring_read_check(ADDR_STATUS, 32'h0, "STATUS reset value");
    ring_read_check(ADDR_FLAGS, 32'h0, "FLAGS reset value");
    ring_write(ADDR_ID, 32'h1234_5678);
    ring_read_check(ADDR_ID, ID_VALUE, "ID after a write");
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ring_read_check(ADDR_STATUS, 32'h0, "STATUS after a write");
    ring_write(ADDR_CTRL, 32'hC3A5_96F0);
    ring_read_check(ADDR_CTRL, 32'hC3A5_96F0, "CTRL with reserved bits");

    // short frames are discarded
    id = ring_post(1'b1, ADDR_CTRL, 32'h0000_0001, FRAME_BITS - 1, 1'b0, 32'h0, 1'b0);
    ring_wait_frame(id);
    id = ring_post(1'b1, ADDR_CTRL, 32'h0000_0001, 20, 1'b0, 32'h0, 1'b0);
    ring_wait_frame(id);
    id = ring_post(1'b1, ADDR_FLAGS, 32'hFFFF_FFFF, 1, 1'b0, 32'h0, 1'b0);
    ring_wait_frame(id);
    ring_read_check(ADDR_CTRL, 32'hC3A5_96F0, "CTRL after short frames");

    // other addresses pass unchanged, PINV reads return 0
    ring_write(11'h004, 32'hDEAD_BEEF);
    ring_write(11'h3FF, 32'h0000_0001);
    ring_write(11'h600, 32'h0000_0001);
    ring_write(11'h7FF, 32'h0000_0001);
    ring_read_check(11'h004, 32'h0, "other address 0x004");
    ring_read_check(11'h080, 32'h0, "other address 0x080");
    ring_read_check(11'h3FF, 32'h0, "other address 0x3FF");
    ring_read_check(11'h600, 32'h0, "other address 0x600");
    ring_read_check(11'h7FF, 32'h0, "other address 0x7FF");
    ring_read_check(ADDR_CTRL, 32'hC3A5_96F0, "CTRL after writes to other addresses");
    ring_read_check(ADDR_PINV, 32'h0, "PINV 0x400");
    ring_read_check(11'h5FF, 32'h0, "PINV 0x5FF");
    ring_read_check(11'h4A5, 32'h0, "PINV 0x4A5");

    // FLAGS: written, refused, write-1-to-clear
    load_pinv(int'(burst_tsc[0]));
    check_flags(FLAG_WRITTEN, "after loading u_pinv");
    ring_write(ADDR_CTRL, 32'hC3A5_96F1);
    core_wait(100);
    ring_write(ADDR_PINV + 11'(64 * burst_tsc[0] + 5), pinv_mem[64 * burst_tsc[0] + 5][31:0] ^ 32'h0F0F_0F0F);
    check_flags(FLAG_WRITTEN | FLAG_REFUSED, "after a write with enable set");
    ring_write(ADDR_FLAGS, 32'h0);
    check_flags(FLAG_WRITTEN | FLAG_REFUSED, "after writing 0");
    ring_write(ADDR_FLAGS, FLAG_REFUSED);
    check_flags(FLAG_WRITTEN, "after clearing refused");
    ring_write(ADDR_FLAGS, FLAG_WRITTEN);
    check_flags(32'h0, "after clearing written");

    // STATUS after traffic with one malformed word
    push_word(33'h0_0000_1234, -1, 1'b0);
    push_burst(0);
    push_burst(0);
    wait_drained(20000);
    check_status("after two bursts");
    ring_read_check(ADDR_STATUS, {6'h0, 1'b1, 1'b0, 8'd1, 16'd2}, "STATUS fields after two bursts");
    push_burst(0);
    wait_admissions(3, 5000);
    core_wait(600);
    ring_read_check(ADDR_STATUS, {6'h0, 1'b1, 1'b1, 8'd1, 16'd2}, "STATUS busy during a burst");
    wait_drained(10000);
    final_checks(3, 3 * beats_of(0, 1));
    ring_read_check(ADDR_STATUS, {6'h0, 1'b1, 1'b0, 8'd1, 16'd3}, "STATUS after three bursts");

    // STATUS.bursts past 255, one 8PSK burst in four
    for (int i = 3; i < LONG_BURSTS; i++) push_burst((i % 4 == 3) ? 2 : 0);
    while (bursts_completed < 257) begin
      @(core_tick);
      if (core_edge > watchdog_edges - 20000) begin
        fail($sformatf("only %0d bursts completed in the long train", bursts_completed));
        finish_run();
      end
    end
    core_wait(200);
    check_status("after 257 bursts");
    ring_read_check(ADDR_STATUS, {6'h0, 1'b1, 1'b1, 8'd1, 16'd257}, "STATUS bursts after 257 bursts");
    wait_drained(longint'(LONG_BURSTS) * 2000);
    final_checks(LONG_BURSTS, ((LONG_BURSTS + 1) / 4) * beats_of(2, 1) + (LONG_BURSTS - (LONG_BURSTS + 1) / 4) * beats_of(0, 1));
    ring_read_check(ADDR_STATUS, {6'h0, 1'b1, 1'b0, 8'd1, 16'(LONG_BURSTS)}, "STATUS after the long train");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) note($sformatf("no +period_ns, using %0.3f ns", period_ns));
    if (period_ns < 1.0 || period_ns > 100.0) begin
      fail($sformatf("period_ns %0.3f out of range", period_ns));
      finish_run();
    end
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    for (int i = 0; i < test_name.len(); i++) random_state = (random_state ^ 32'(test_name[i])) * 32'h0100_0193;
    if (random_state == 0) random_state = 32'h1;

    // ring clock: nominal in the workload, a little off elsewhere to walk the phase against clk
    ring_period_ns = 38.462;
    ring_phase_ns = 3.1 + 0.37 * real'(test_name.len() % 7);
    if (test_name != "workload") ring_period_ns = 38.462 * (1.0 + 0.0011 * real'((test_name.len() % 5) + 1));
    note($sformatf("test %s, clk %0.3f ns, ring_clk %0.3f ns, ring phase %0.3f ns", test_name, period_ns, ring_period_ns, ring_phase_ns));

    fork
      run_core_clock();
      run_ring_clock();
    join_none

    case (test_name)
      "workload": begin
        watchdog_edges = 120000;
        run_workload();
      end
      "backpressure": begin
        watchdog_edges = 120000;
        run_backpressure();
      end
      "reset_core_odd": begin
        watchdog_edges = 120000;
        run_reset_core(1'b1);
      end
      "reset_core_even": begin
        watchdog_edges = 120000;
        run_reset_core(1'b0);
      end
      "reset_ring": begin
        watchdog_edges = 120000;
        run_reset_ring();
      end
      "pinv_collision": begin
        watchdog_edges = 120000;
        run_pinv_collision();
      end
      "corners": begin
        watchdog_edges = 80000;
        run_stream_set("corners", 1'b1);
      end
      "malformed": begin
        watchdog_edges = 80000;
        run_malformed();
      end
      "interference": begin
        watchdog_edges = 80000;
        run_stream_set("interference", 1'b0);
      end
      "reset_pinv": begin
        watchdog_edges = 200000;
        run_reset_pinv();
      end
      "reset_admit": begin
        watchdog_edges = 80000;
        run_reset_admit();
      end
      "ring": begin
        watchdog_edges = 80000 + longint'(LONG_BURSTS) * FRONT_INTERVAL;
        run_ring();
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end
endmodule
