// Self-checking bench of the vector DSP cluster, one case file a run.
module vdsp_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int MAX_LINES = 16384;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_PIPE = 5;
  localparam int READY_BOUND = 32;
  localparam int TAIL_CYCLES = 500;
  localparam int STALL_LIMIT = 20000;
  localparam int GRAM_LIMIT = 373;
  localparam int MF_ANTENNAS = 42;
  localparam int MF_PASSES = 2;
  localparam int MF_LIMIT = 7 * MF_ANTENNAS * MF_PASSES + 80;

  // RESULT BLOCKS
  localparam int LANES = 4;
  localparam int GRAM_RESULTS = 136;
  localparam int PASS_RESULTS = 192;

  typedef enum int {GAP_NONE, GAP_RANDOM, GAP_SWEEP} gap_style_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_STRETCH} ready_style_t;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  vdsp_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE FILES
  logic [131:0] pre_lines [MAX_LINES];
  logic [131:0] in_lines  [MAX_LINES];
  logic [131:0] out_lines [MAX_LINES];
  int pre_beats;
  int in_beats;
  int out_beats;
  int block_count;

  // RUN SETTINGS
  string        test_name;
  string        case_dir;
  int unsigned  seed;
  bit           seed_given;
  real          period_ns;
  gap_style_t   gap_style;
  ready_style_t ready_style;
  bit           idle_noise;
  bit           reset_case;
  longint       cycle_limit;

  // BENCH STATE
  logic [31:0] random_state;
  longint      cycle;
  longint      last_progress;

  int  feed_stream;
  int  next_stream;
  int  feed_count;
  int  feed_index;
  int  feed_gap;
  bit  feeding;
  bit  main_started;

  bit           checking;
  int           got_beats;
  bit           output_started;
  bit           hold_pending;
  logic [127:0] held_data;
  logic         held_last;

  int  reset_left;
  int  reset_edge;
  int  settle_left;
  bit  reset_acted;
  bit  reset_armed;
  bit  reset_on_output;
  int  reset_target;
  bit  watching_ready;
  int  ready_wait;

  bit     mark_in_seen;
  longint mark_in_cycle;
  bit     mark_span_seen;
  longint mark_span;

  int     sweep_max;
  int     sweep_left;
  int     ready_percent;
  int     ready_left;
  int     stretch_left;
  int     window_left;
  int     stretch_count;
  longint stretch_low_cycles;

  logic         next_rst_n;
  logic         next_valid;
  logic [127:0] next_data;
  logic         next_user;
  logic         next_last;
  logic         next_ready;

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9042;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // TASKS
  function automatic void fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int unsigned random_below(input int unsigned bound);
    logic [31:0] x;
    x = random_word();
    return (bound == 0) ? 0 : x % bound;
  endfunction

  function automatic logic [131:0] case_line(input int which, input int index);
    case (which)
      0: return pre_lines[index];
      1: return in_lines[index];
      default: return out_lines[index];
    endcase
  endfunction

  // Every line up to the end marker must come from the file, so a missing or
  // short file fails here instead of playing cleared lines.
  function automatic int count_beats(input int which, input string path);
    logic [131:0] line;
    for (int i = 0; i < MAX_LINES; i++) begin
      line = case_line(which, i);
      if ($isunknown(line)) fail($sformatf("%s line %0d is not hex", path, i + 2));
      if (line[131]) return i;
      if (which == 2 && line[129]) fail($sformatf("%s line %0d has bit 129 set", path, i + 2));
    end
    fail($sformatf("%s has no end marker (missing, empty or over %0d lines)", path, MAX_LINES));
    return 0;
  endfunction

  task automatic load_cases();
    string path;

    for (int i = 0; i < MAX_LINES; i++) begin
      pre_lines[i] = '0;
      in_lines[i] = '0;
      out_lines[i] = '0;
    end

    pre_beats = 0;
    if (reset_case) begin
      path = {case_dir, "/", test_name, "_pre.in.hex"};
      $readmemh(path, pre_lines);
      pre_beats = count_beats(0, path);
      if (pre_beats == 0) fail({path, " has no beat to interrupt"});
    end

    path = {case_dir, "/", test_name, ".in.hex"};
    $readmemh(path, in_lines);
    in_beats = count_beats(1, path);

    path = {case_dir, "/", test_name, ".out.hex"};
    $readmemh(path, out_lines);
    out_beats = count_beats(2, path);
  endtask

  // A Gram matrix fills a block of 136 results and a matched filter 192 a
  // pass. The tlast beats of the expected stream must cut it into such
  // blocks, since the output compare holds the cluster to them.
  function automatic void plan_blocks();
    int results;

    block_count = 0;
    results = 0;
    for (int i = 0; i < out_beats; i++) begin
      results += LANES;
      if (out_lines[i][128]) begin
        if (results != GRAM_RESULTS && results % PASS_RESULTS != 0)
          fail($sformatf("expected block %0d holds %0d results, neither a Gram matrix nor whole passes",
                         block_count, results));
        block_count++;
        results = 0;
      end
    end
    if (results != 0) fail("expected stream ends inside a result block");
  endfunction

  // STIMULUS CHOICES
  function automatic int choose_gap();
    int unsigned roll;
    case (gap_style)
      GAP_SWEEP: begin
        if (sweep_left == 0) begin
          sweep_max = 1 + random_below(6);
          sweep_left = 8 + random_below(56);
        end
        sweep_left--;
        return random_below(sweep_max + 1);
      end
      GAP_RANDOM: begin
        roll = random_below(100);
        if (roll < 65) return 0;
        if (roll < 97) return 1 + random_below(6);
        return 10 + random_below(90);
      end
      default: return 0;
    endcase
  endfunction

  // Low stretches start only once output has begun and stop with the last
  // expected beat, so every stretch holds back real results.
  function automatic logic choose_ready();
    case (ready_style)
      READY_RANDOM: begin
        if (ready_left == 0) begin
          ready_percent = 30 + random_below(70);
          ready_left = 64 + random_below(256);
        end
        ready_left--;
        return random_below(100) < ready_percent;
      end
      READY_STRETCH: begin
        if (stretch_left > 0) begin
          stretch_left--;
          stretch_low_cycles++;
          return 1'b0;
        end
        if (window_left > 0) begin
          window_left--;
          return random_below(100) < 75;
        end
        if (output_started && got_beats < out_beats) begin
          stretch_left = 149 + random_below(450);
          window_left = 4 + random_below(36);
          stretch_count++;
          stretch_low_cycles++;
          return 1'b0;
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  // INPUT STREAM
  function automatic void plan_idle(input bit noise);
    next_valid = 1'b0;
    if (noise) begin
      next_data = {random_word(), random_word(), random_word(), random_word()};
      next_user = random_below(2) == 1;
      next_last = random_below(2) == 1;
    end else begin
      next_data = '0;
      next_user = 1'b0;
      next_last = 1'b0;
    end
  endfunction

  task automatic start_stream(input int which);
    feed_stream = which;
    feed_count = (which == 0) ? pre_beats : in_beats;
    feed_index = 0;
    feed_gap = (gap_style == GAP_SWEEP) ? random_below(24) : 0;
    feeding = 1'b1;
    checking = (which == 1);
    got_beats = 0;
    output_started = 1'b0;
    hold_pending = 1'b0;
    mark_in_seen = 1'b0;
    if (which == 1) main_started = 1'b1;
    if (which == 0) begin
      next_stream = 1;
      reset_armed = 1'b1;
      reset_on_output = random_below(2) == 1;
      reset_target = pre_beats / 4 + random_below(pre_beats / 2 + 1);
    end
  endtask

  // FIGURES
  function automatic void report_span(input string figure, input int limit, input string what);
    if (!mark_span_seen) fail($sformatf("%s has no marked input and output beat to time", test_name));
    $display("FIGURE %s %0d", figure, mark_span);
    if (mark_span > longint'(limit))
      fail($sformatf("%s took %0d cycles, over the %0d allowed", what, mark_span, limit));
  endfunction

  // ONE CLOCK EDGE
  // Inputs change at the falling edge and both streams are sampled a quarter
  // period later. In Verilator a process woken by the rising edge can change
  // an input before the design's registers take it, so that edge is left alone.
  task automatic tick();
    bit           in_accepted;
    bit           out_accepted;
    bit           presenting;
    bit           settling;
    logic [131:0] line;
    logic [131:0] expected;

    // APPLY
    @(negedge clk);
    rst_n = next_rst_n;
    s_axis_tvalid = next_valid;
    s_axis_tdata = next_data;
    s_axis_tuser = next_user;
    s_axis_tlast = next_last;
    m_axis_tready = next_ready;

    #(period_ns / 4.0);
    cycle++;
    in_accepted = s_axis_tvalid && s_axis_tready === 1'b1;
    out_accepted = m_axis_tvalid === 1'b1 && m_axis_tready;

    // RESET CHECKS
    // The cluster registers rst_n once, so both handshake outputs are judged
    // low from the second edge that sees rst_n low. The tiles leave reset
    // through the port register and a pipe of RESET_PIPE cycles in all, so the
    // check holds on for that many edges after rst_n rises.
    settling = 1'b0;
    if (!rst_n) begin
      reset_edge++;
      settle_left = RESET_PIPE;
    end else if (settle_left > 0) begin
      settling = 1'b1;
      settle_left--;
      if (reset_edge > 0) begin
        if (reset_edge != RESET_CYCLES)
          fail($sformatf("rst_n was low for %0d cycles", reset_edge));
        reset_edge = 0;
        watching_ready = 1'b1;
        ready_wait = 0;
      end
    end
    if (reset_edge >= 2 || settling) begin
      reset_acted = 1'b1;
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b in reset, cycle %0d", s_axis_tready, cycle));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b in reset, cycle %0d", m_axis_tvalid, cycle));
    end

    if (reset_acted && ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready)))
      fail($sformatf("unknown handshake output after reset, cycle %0d", cycle));

    // READY AFTER RESET
    if (watching_ready && rst_n) begin
      if (s_axis_tready === 1'b1) begin
        watching_ready = 1'b0;
        $display("s_axis_tready rose after %0d cycles with a beat offered", ready_wait);
      end else if (s_axis_tvalid) begin
        ready_wait++;
        if (ready_wait > READY_BOUND)
          fail($sformatf("s_axis_tready still low %0d cycles after reset with a beat offered", ready_wait));
      end
    end

    // OUTPUT PROTOCOL
    if (hold_pending && rst_n) begin
      if (m_axis_tvalid !== 1'b1)
        fail($sformatf("m_axis_tvalid fell without a transfer, cycle %0d", cycle));
      if (m_axis_tdata !== held_data || m_axis_tlast !== held_last)
        fail($sformatf("m_axis_tdata or m_axis_tlast changed while not accepted, cycle %0d", cycle));
    end
    hold_pending = reset_acted && rst_n && m_axis_tvalid === 1'b1 && !m_axis_tready;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;

    // OUTPUT COMPARE
    if (checking && m_axis_tvalid === 1'b1) begin
      output_started = 1'b1;
      if (got_beats >= out_beats)
        fail($sformatf("extra output beat %0d at cycle %0d: tlast %b tdata %032h",
                       got_beats, cycle, m_axis_tlast, m_axis_tdata));
      if (out_accepted) begin
        expected = out_lines[got_beats];
        if (m_axis_tdata !== expected[127:0] || m_axis_tlast !== expected[128]) begin
          $display("output beat %0d mismatch at cycle %0d", got_beats, cycle);
          $display("  expected tlast %b tdata %032h", expected[128], expected[127:0]);
          $display("  got      tlast %b tdata %032h", m_axis_tlast, m_axis_tdata);
          fail($sformatf("output beat %0d differs from the case file", got_beats));
        end
        if (expected[130] && mark_in_seen && !mark_span_seen) begin
          mark_span = cycle - mark_in_cycle;
          mark_span_seen = 1'b1;
        end
        got_beats++;
      end
    end

    // INPUT ACCEPT
    if (in_accepted && feeding) begin
      line = case_line(feed_stream, feed_index);
      if (line[130]) begin
        mark_in_seen = 1'b1;
        mark_in_cycle = cycle;
      end
      feed_index++;
      feed_gap = choose_gap();
    end

    // WATCHDOG
    if (in_accepted || out_accepted || !rst_n) last_progress = cycle;
    if (cycle - last_progress > longint'(STALL_LIMIT))
      fail($sformatf("no transfer for %0d cycles: input beat %0d of %0d, output beat %0d of %0d",
                     STALL_LIMIT, feed_index, feed_count, got_beats, out_beats));
    if (cycle > cycle_limit)
      fail($sformatf("run exceeded %0d cycles: input beat %0d of %0d, output beat %0d of %0d",
                     cycle_limit, feed_index, feed_count, got_beats, out_beats));

    // RESET DRIVE
    if (!rst_n) begin
      reset_left--;
      if (reset_left == 0) begin
        next_rst_n = 1'b1;
        start_stream(next_stream);
      end
    end

    // INPUT DRIVE
    presenting = 1'b0;
    if (!rst_n && reset_left > 0) begin
      plan_idle(1'b0);
    end else if (s_axis_tvalid && !in_accepted) begin
      presenting = 1'b1;
    end else if (feed_gap > 0) begin
      feed_gap--;
      plan_idle(idle_noise);
    end else if (feeding && feed_index < feed_count) begin
      line = case_line(feed_stream, feed_index);
      next_valid = 1'b1;
      next_data = line[127:0];
      next_user = line[129];
      next_last = line[128];
      presenting = 1'b1;
    end else begin
      plan_idle(idle_noise);
    end

    // RESET CUT
    // The seed picks whether an input or an output beat is on the bus when
    // rst_n falls. A stream with nothing left to cut is reset once idle.
    if (reset_armed && rst_n && feed_stream == 0 && feed_index >= reset_target) begin
      if (reset_on_output && m_axis_tvalid === 1'b1) begin
        $display("reset at cycle %0d with an output beat on the bus, input beat %0d of %0d",
                 cycle, feed_index, pre_beats);
        reset_armed = 1'b0;
      end else if (!reset_on_output && presenting) begin
        $display("reset at cycle %0d with input beat %0d of %0d on the bus", cycle, feed_index, pre_beats);
        reset_armed = 1'b0;
      end else if (feed_index >= feed_count && cycle - last_progress > 1000) begin
        $display("reset at cycle %0d on an idle cluster, nothing left to cut", cycle);
        reset_armed = 1'b0;
      end
      if (!reset_armed) begin
        next_rst_n = 1'b0;
        reset_left = RESET_CYCLES;
      end
    end

    // OUTPUT READY
    next_ready = choose_ready();
  endtask

  // RUN
  initial begin
    cycle = 0;
    last_progress = 0;
    feed_stream = 1;
    next_stream = 1;
    feed_count = 0;
    feed_index = 0;
    feed_gap = 0;
    feeding = 1'b0;
    main_started = 1'b0;
    checking = 1'b0;
    got_beats = 0;
    output_started = 1'b0;
    hold_pending = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    reset_edge = 0;
    settle_left = 0;
    reset_acted = 1'b0;
    reset_armed = 1'b0;
    reset_on_output = 1'b0;
    reset_target = 0;
    watching_ready = 1'b0;
    ready_wait = 0;
    mark_in_seen = 1'b0;
    mark_in_cycle = 0;
    mark_span_seen = 1'b0;
    mark_span = 0;
    sweep_max = 0;
    sweep_left = 0;
    ready_percent = 100;
    ready_left = 0;
    stretch_left = 0;
    window_left = 0;
    stretch_count = 0;
    stretch_low_cycles = 0;
    block_count = 0;

    // SETTINGS
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9042;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    seed_given = $value$plusargs("seed=%d", seed);
    if (!seed_given) seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 32'h1;
    repeat (8) void'(random_below(1));

    reset_case = (test_name == "reset" || test_name == "after_reset_back_to_back");
    if (reset_case) next_stream = 0;
    if (test_name == "workload") begin
      gap_style = GAP_NONE;
      ready_style = READY_HIGH;
    end else if (test_name == "conflicts") begin
      gap_style = GAP_SWEEP;
      ready_style = seed_given ? READY_RANDOM : READY_HIGH;
    end else if (test_name == "backpressure") begin
      gap_style = seed_given ? GAP_RANDOM : GAP_NONE;
      ready_style = READY_STRETCH;
    end else begin
      gap_style = seed_given ? GAP_RANDOM : GAP_NONE;
      ready_style = seed_given ? READY_RANDOM : READY_HIGH;
    end
    idle_noise = (gap_style != GAP_NONE);

    load_cases();
    plan_blocks();
    cycle_limit = 200000 + 64 * (longint'(pre_beats) + longint'(in_beats) + longint'(out_beats));
    if (ready_style == READY_STRETCH) cycle_limit += 1000 * longint'(out_beats);
    $display("test %s seed %0d period %0.4f ns: %0d input beats, %0d expected beats in %0d blocks%s",
             test_name, seed, period_ns, in_beats, out_beats, block_count,
             reset_case ? $sformatf(", %0d beats before reset", pre_beats) : "");

    // INITIAL RESET
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = (ready_style == READY_HIGH);
    scan_en = 1'b0;
    scan_in = '0;
    next_rst_n = 1'b0;
    next_valid = 1'b0;
    next_data = '0;
    next_user = 1'b0;
    next_last = 1'b0;
    next_ready = m_axis_tready;

    // The clock rises first at half a period, before the first falling edge
    // that a tick samples, so that edge is counted here.
    @(posedge clk);
    cycle = 1;
    reset_edge = 1;
    settle_left = RESET_PIPE;
    reset_left = RESET_CYCLES - 1;

    // PLAY
    while (!(main_started && feed_index >= feed_count && got_beats >= out_beats && rst_n))
      tick();

    // TAIL
    repeat (TAIL_CYCLES) tick();

    // SUMMARY
    $display("%0d input beats sent, %0d output beats checked, %0d cycles", feed_index, got_beats, cycle);
    if (ready_style == READY_STRETCH)
      $display("output held back in %0d stretches, %0d cycles", stretch_count, stretch_low_cycles);

    if (test_name == "workload")
      report_span("gram_cycles", GRAM_LIMIT, "Gram matrix");
    else if (test_name == "mf_rate")
      report_span("mf_cycles", MF_LIMIT, "matched filter");
    else if (mark_span_seen)
      $display("marked span %0d cycles", mark_span);

    $display("BENCH PASS");
    $finish;
  end

endmodule
