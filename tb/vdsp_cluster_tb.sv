// Self-checking bench of the vector DSP cluster, one case file a run.
package vdsp_cluster_tb_pkg;
  import vdsp_pkg::*;

  // PROBE VIEWS
  // The probes write these at each falling edge and the bench reads them a
  // quarter period later, then clears the flags and the SRAM counts.
  bit                     issue_seen;
  logic                   issue_valid;
  logic [BC_OP_WIDTH-1:0] issue_op;
  logic [TILES-1:0]       tile_seen;
  logic [TILES-1:0]       tile_valid;
  logic [BC_OP_WIDTH-1:0] tile_op [TILES];
  logic [1:0]             tile_results [TILES];
  int                     sram_notes;
  int                     sram_reads;
  logic [7:0]             read_address;
  bit                     read_split;

  function automatic void note_issue(input logic valid, input logic [BC_OP_WIDTH-1:0] op);
    issue_seen = 1'b1;
    issue_valid = valid;
    issue_op = op;
  endfunction

  function automatic void note_tile(input logic [3:0] id, input logic valid,
                                    input logic [BC_OP_WIDTH-1:0] op, input logic [1:0] results);
    tile_seen[id] = 1'b1;
    tile_valid[id] = valid;
    tile_op[id] = op;
    tile_results[id] = results;
  endfunction

  function automatic void note_sram(input logic enable, input logic write, input logic [7:0] address);
    sram_notes++;
    if (enable === 1'b1 && write === 1'b0) begin
      if (sram_reads > 0 && address !== read_address) read_split = 1'b1;
      sram_reads++;
      read_address = address;
    end
  endfunction

endpackage

module vdsp_cluster_tb_issue_probe
  import vdsp_pkg::*;
(
  input logic                   clk,
  input logic                   op_valid,
  input logic [BC_OP_WIDTH-1:0] op
);

  always @(negedge clk) vdsp_cluster_tb_pkg::note_issue(op_valid, op);

endmodule

module vdsp_cluster_tb_tile_probe
  import vdsp_pkg::*;
(
  input logic                   clk,
  input logic [3:0]             tile_id,
  input logic                   bc_valid,
  input logic [BC_OP_WIDTH-1:0] bc_op,
  input logic [1:0]             res_valid
);

  always @(negedge clk) vdsp_cluster_tb_pkg::note_tile(tile_id, bc_valid, bc_op, res_valid);

endmodule

module vdsp_cluster_tb_sram_probe (
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] addr
);

  always @(negedge clk) vdsp_cluster_tb_pkg::note_sram(ce, we, addr);

endmodule

// PROBES
// Each probe connects to port names only. A netlist tile keeps its ports
// but not its register names, and a name it lacks would be bound as an
// undriven net. A module that a netlist flattens gets no probe.
bind vdsp_sequencer vdsp_cluster_tb_issue_probe issue_probe (
  .clk      (clk),
  .op_valid (op_valid),
  .op       (op)
);

bind vdsp_tile vdsp_cluster_tb_tile_probe tile_probe (
  .clk       (clk),
  .tile_id   (tile_id),
  .bc_valid  (bc_valid),
  .bc_op     (bc_op),
  .res_valid (res_valid)
);

bind vdsp_sram vdsp_cluster_tb_sram_probe sram_probe (
  .clk  (clk),
  .ce   (ce),
  .we   (we),
  .addr (addr)
);

module vdsp_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vdsp_pkg::*;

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

  // BROADCAST AND KEPT COUNTS
  localparam int BROADCAST_EDGES = 5;
  localparam int PIN_DELAY = BROADCAST_EDGES - 1;
  localparam int SETTLE_CYCLES = 2 * (RESET_PIPE + BROADCAST_EDGES);
  localparam int HISTORY = 8;
  localparam int SRAMS = 8;
  localparam int PAIR_READS = 2;
  localparam int MAX_BLOCKS = 1024;
  localparam int GRAM_RESULTS = 136;
  localparam int PASS_RESULTS = 192;
  localparam int GRAM_KEPT_LOW = 9;    // tiles 0 to 7
  localparam int GRAM_KEPT_HIGH = 8;   // tiles 8 to 15
  localparam int PASS_KEPT = 12;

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

  bit                     probes_known;
  bit                     issue_bound;
  bit                     tiles_bound;
  bit                     srams_bound;
  longint                 last_low_cycle;
  logic                   issued_valid [HISTORY];
  logic [BC_OP_WIDTH-1:0] issued_op [HISTORY];
  longint                 broadcast_cycles;
  longint                 broadcast_operations;
  longint                 read_cycles;
  int                     block_count;
  int                     block_end [MAX_BLOCKS];
  int                     kept [MAX_BLOCKS][TILES];
  int                     block_now;
  int                     returned_total;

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

  // Block ends in results, from the tlast beats of the expected stream
  function automatic void plan_blocks();
    int results;

    block_count = 0;
    results = 0;
    for (int i = 0; i < out_beats; i++) begin
      results += LANES;
      if (out_lines[i][128]) begin
        if (block_count == MAX_BLOCKS) fail($sformatf("expected stream has over %0d blocks", MAX_BLOCKS));
        block_end[block_count] = results;
        block_count++;
      end
    end
    if (results != ((block_count == 0) ? 0 : block_end[block_count - 1]))
      fail("expected stream ends inside a result block");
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

  // The clock's first step from X to 0 counts as a falling edge, so the
  // views are also cleared before the first edge that a tick samples.
  function automatic void clear_views();
    vdsp_cluster_tb_pkg::issue_seen = 1'b0;
    vdsp_cluster_tb_pkg::tile_seen = '0;
    vdsp_cluster_tb_pkg::sram_notes = 0;
    vdsp_cluster_tb_pkg::sram_reads = 0;
    vdsp_cluster_tb_pkg::read_split = 1'b0;
  endfunction

  // PROBE CHECKS
  // A netlist keeps only the probes of the modules it did not flatten, so
  // each check runs where its probes are bound. Operations in flight when
  // rst_n falls are dropped on the way to the tiles, so cycles close to a
  // reset are left out.
  function automatic void check_probes();
    bit                     settled;
    bit                     loads;
    logic                   issue_valid;
    logic [BC_OP_WIDTH-1:0] issue_op;
    logic [TILES-1:0]       tile_valid;
    logic [BC_OP_WIDTH-1:0] tile_op [TILES];
    logic [1:0]             tile_results [TILES];
    int                     reads;
    bit                     split;
    logic                   then_valid;
    logic [BC_OP_WIDTH-1:0] then_op;
    bc_op_t                 issued;
    longint                 issue_cycle;
    int                     slot;
    int                     returned;

    // BOUND PROBES
    if (!probes_known) begin
      probes_known = 1'b1;
      issue_bound = vdsp_cluster_tb_pkg::issue_seen;
      tiles_bound = vdsp_cluster_tb_pkg::tile_seen != '0;
      srams_bound = vdsp_cluster_tb_pkg::sram_notes > 0;
      if (!(issue_bound && tiles_bound))
        $display("broadcast check not run: no probe on the %s", issue_bound ? "tiles" : "issue register");
      if (!(issue_bound && srams_bound))
        $display("read address check not run: no probe on the %s", issue_bound ? "SRAMs" : "issue register");
      if (!tiles_bound) $display("kept-count check not run: no probe on the tiles");
    end
    if ((issue_bound && !vdsp_cluster_tb_pkg::issue_seen)
        || (tiles_bound && vdsp_cluster_tb_pkg::tile_seen !== '1)
        || (srams_bound && vdsp_cluster_tb_pkg::sram_notes != SRAMS))
      fail($sformatf("probes missing at cycle %0d: issue %b, tiles %b, %0d SRAMs", cycle,
                     vdsp_cluster_tb_pkg::issue_seen, vdsp_cluster_tb_pkg::tile_seen,
                     vdsp_cluster_tb_pkg::sram_notes));

    // TAKE THE VIEWS
    issue_valid = vdsp_cluster_tb_pkg::issue_valid;
    issue_op = vdsp_cluster_tb_pkg::issue_op;
    tile_valid = vdsp_cluster_tb_pkg::tile_valid;
    tile_op = vdsp_cluster_tb_pkg::tile_op;
    tile_results = vdsp_cluster_tb_pkg::tile_results;
    reads = vdsp_cluster_tb_pkg::sram_reads;
    split = vdsp_cluster_tb_pkg::read_split;
    clear_views();

    slot = int'(cycle % longint'(HISTORY));
    issued_valid[slot] = issue_valid;
    issued_op[slot] = issue_op;
    if (!rst_n) last_low_cycle = cycle;
    settled = cycle - last_low_cycle > longint'(SETTLE_CYCLES);
    if (!settled) return;

    // BROADCAST
    // The tiles are watched at their pins, which their input registers take
    // at the next edge, so a word issued at edge 0 is seen there one cycle
    // before edge 5.
    if (issue_bound && tiles_bound) begin
      issue_cycle = cycle - longint'(PIN_DELAY);
      slot = int'(issue_cycle % longint'(HISTORY));
      then_valid = issued_valid[slot];
      then_op = issued_op[slot];
      if ($isunknown(then_valid)) fail($sformatf("issue register valid unknown at cycle %0d", issue_cycle));
      for (int t = 0; t < TILES; t++) begin
        if (tile_valid[t] !== then_valid || (then_valid && tile_op[t] !== then_op)) begin
          $display("issued at cycle %0d: valid %b op %09h", issue_cycle, then_valid, then_op);
          $display("tile %0d input at cycle %0d: valid %b op %09h", t, cycle + 1, tile_valid[t], tile_op[t]);
          fail($sformatf("tile %0d does not take the word issued %0d edges earlier", t, BROADCAST_EDGES));
        end
      end
      broadcast_cycles++;
      if (then_valid) broadcast_operations++;
    end

    // READ ADDRESS
    // A loading operation reads one pair, both of its SRAMs at one address,
    // and the address leaves the issue stage with the operation.
    if (issue_bound && srams_bound) begin
      issued = bc_op_t'(issue_op);
      loads = issue_valid === 1'b1 && (issued.wr_en || issued.own_cap);
      if (reads != (loads ? PAIR_READS : 0) || split) begin
        $display("cycle %0d: issue valid %b wr_en %b own_cap %b, %0d SRAMs reading%s", cycle, issue_valid,
                 issued.wr_en, issued.own_cap, reads, split ? " at different addresses" : "");
        fail($sformatf("SRAM read at cycle %0d does not match the operation in the issue register", cycle));
      end
      if (loads) read_cycles++;
    end

    // KEPT COUNTS
    if (!tiles_bound || !checking) return;
    returned = 0;
    for (int t = 0; t < TILES; t++) begin
      if ($isunknown(tile_results[t])) fail($sformatf("tile %0d res_valid unknown at cycle %0d", t, cycle));
      returned += $countones(tile_results[t]);
    end
    if (returned == 0) return;
    if (block_now >= block_count)
      fail($sformatf("tiles returned results beyond the %0d the case expects, cycle %0d", returned_total, cycle));
    if (returned_total + returned > block_end[block_now])
      fail($sformatf("cycle %0d returned results of block %0d and the next together", cycle, block_now));
    for (int t = 0; t < TILES; t++)
      kept[block_now][t] += $countones(tile_results[t]);
    returned_total += returned;
    if (returned_total == block_end[block_now]) block_now++;
  endfunction

  // Tiles 0 to 7 return nine values of a Gram matrix and 8 to 15 return
  // eight. Every tile returns twelve values of each matched-filter pass.
  function automatic void report_probes();
    int    size;
    int    passes;
    int    expected;
    bit    wrong;
    string kind;
    string counts;

    if (issue_bound && tiles_bound) begin
      $display("broadcast matched in %0d cycles, %0d of them with an operation", broadcast_cycles,
               broadcast_operations);
      if (broadcast_operations == 0) fail("no operation reached the broadcast check");
    end
    if (issue_bound && srams_bound) begin
      $display("read address matched in %0d loading operations", read_cycles);
      if (read_cycles == 0) fail("no loading operation reached the read address check");
    end
    if (!tiles_bound) return;

    if (block_now != block_count || returned_total != ((block_count == 0) ? 0 : block_end[block_count - 1]))
      fail($sformatf("tiles returned %0d results in %0d whole blocks, the case expects %0d blocks",
                     returned_total, block_now, block_count));
    for (int b = 0; b < block_count; b++) begin
      size = block_end[b] - ((b == 0) ? 0 : block_end[b - 1]);
      passes = size / PASS_RESULTS;
      if (size == GRAM_RESULTS)
        kind = "Gram";
      else if (size % PASS_RESULTS == 0)
        kind = $sformatf("matched filter, P = %0d", passes);
      else
        fail($sformatf("block %0d holds %0d results, neither a Gram matrix nor whole passes", b, size));

      wrong = 1'b0;
      counts = "";
      for (int t = 0; t < TILES; t++) begin
        if (size == GRAM_RESULTS)
          expected = (t < 8) ? GRAM_KEPT_LOW : GRAM_KEPT_HIGH;
        else
          expected = PASS_KEPT * passes;
        if (kept[b][t] != expected) wrong = 1'b1;
        counts = {counts, $sformatf(" %0d", kept[b][t])};
      end
      $display("kept counts of block %0d (%s), tiles 0 to 15:%s", b, kind, counts);
      if (wrong) fail($sformatf("block %0d: a tile returned a count other than the values it keeps", b));
    end
  endfunction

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

    // INTERNAL CHECKS
    check_probes();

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
    probes_known = 1'b0;
    issue_bound = 1'b0;
    tiles_bound = 1'b0;
    srams_bound = 1'b0;
    last_low_cycle = 0;
    broadcast_cycles = 0;
    broadcast_operations = 0;
    read_cycles = 0;
    block_now = 0;
    returned_total = 0;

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
    $display("test %s seed %0d period %0.4f ns: %0d input beats, %0d expected beats%s",
             test_name, seed, period_ns, in_beats, out_beats,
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
    clear_views();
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

    report_probes();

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
