`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS = 0.9042;
  localparam int  RESET_CYCLES = 16;
  localparam int  RESET_PIPE = 5;
  localparam int  IDLE_CYCLES = 300;
  localparam int  TAIL_CYCLES = 300;
  localparam int  TRAFFIC_LIMIT = 40000;
  localparam int  MAX_LINES = 16384;

  logic         clk = 1'b1;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  wire          m_axis_tlast;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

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

  // clk starts high, so that each rising edge follows a step's inputs
  always #(PERIOD_NS / 2) clk = ~clk;

  // CASE FILES
  logic [131:0] in_lines [MAX_LINES];
  logic [131:0] out_lines [MAX_LINES];
  string        case_dir;
  string        case_name;
  int           in_beats;
  int           out_beats;

  function automatic int count_beats(input logic [131:0] lines [MAX_LINES], input string path);
    for (int i = 0; i < MAX_LINES; i++) begin
      if ($isunknown(lines[i])) $fatal(1, "%s line %0d is not hex", path, i + 2);
      if (lines[i][131]) return i;
    end
    $fatal(1, "%s has no end marker", path);
    return 0;
  endfunction

  // STATE
  int          cycle;
  int          reset_cycle;
  int          settle_left;
  bit          watching;
  int          sent;
  int          received;
  int          unknown_count [3];
  int          stuck_count;
  bit          holding;
  bit          comparing;
  int          wrong_beats;
  logic [31:0] random_state;

  function automatic bit coin(input int percent);
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x % 100 < percent;
  endfunction

  // ONE CYCLE
  // Inputs change at the falling edge, outputs are read a quarter period
  // later. The watch starts at the second cycle with rst_n low: the first
  // only reaches the port register. A beat once offered stays until taken.
  task automatic step(input logic reset_n, input bit offer, input bit ready);
    logic [131:0] line;
    bit           closed;
    @(negedge clk);
    rst_n = reset_n;
    line = in_lines[sent];
    s_axis_tvalid = reset_n && (offer || holding) && sent < in_beats;
    s_axis_tdata = s_axis_tvalid ? line[127:0] : '0;
    s_axis_tuser = s_axis_tvalid && line[129];
    s_axis_tlast = s_axis_tvalid && line[128];
    m_axis_tready = ready;
    #(PERIOD_NS / 4);
    cycle++;

    if (!rst_n) begin
      reset_cycle++;
      closed = reset_cycle >= 2;
      settle_left = RESET_PIPE;
    end else begin
      closed = settle_left > 0;
      if (settle_left > 0) settle_left--;
    end
    if (closed) watching = 1'b1;

    if (watching) begin
      if ($isunknown(s_axis_tready)) unknown_count[0]++;
      if ($isunknown(m_axis_tvalid)) unknown_count[1]++;
      if ($isunknown(m_axis_tlast)) unknown_count[2]++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast}) && unknown_count[0] + unknown_count[1]
          + unknown_count[2] <= 10)
        $display("cycle %0d: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b", cycle, s_axis_tready,
                 m_axis_tvalid, m_axis_tlast);
      if (closed && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        stuck_count++;
        $display("cycle %0d, reset cycle %0d: s_axis_tready %b m_axis_tvalid %b", cycle, reset_cycle, s_axis_tready,
                 m_axis_tvalid);
      end
    end

    holding = s_axis_tvalid && s_axis_tready !== 1'b1;
    if (rst_n && s_axis_tvalid && s_axis_tready === 1'b1) sent++;
    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (comparing && {m_axis_tlast, m_axis_tdata} !== out_lines[received][128:0]) wrong_beats++;
      received++;
    end
  endtask

  task automatic reset_idle();
    reset_cycle = 0;
    repeat (RESET_CYCLES) step(1'b0, 1'b0, 1'b0);
    repeat (IDLE_CYCLES) step(1'b1, 1'b0, 1'b1);
  endtask

  // RUN
  // From the unknown state, a reset of the least length with the inputs
  // idle, then one case's traffic with random gaps and back-pressure, a
  // second reset in the middle of it, and the traffic again to its end,
  // whose output beats must be the case's.
  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) case_name = "alternating";
    random_state = 32'h1234_5679;
    $readmemh({case_dir, "/", case_name, ".in.hex"}, in_lines);
    $readmemh({case_dir, "/", case_name, ".out.hex"}, out_lines);
    in_beats = count_beats(in_lines, {case_name, ".in.hex"});
    out_beats = count_beats(out_lines, {case_name, ".out.hex"});

    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    reset_idle();
    while (received < out_beats / 2 && cycle < TRAFFIC_LIMIT) step(1'b1, coin(80), coin(70));
    $display("first run: %0d of %0d input beats sent, %0d output beats taken", sent, in_beats, received);

    reset_idle();
    sent = 0;
    received = 0;
    comparing = 1'b1;
    while ((sent < in_beats || received < out_beats) && cycle < TRAFFIC_LIMIT) step(1'b1, coin(80), coin(70));
    repeat (TAIL_CYCLES) step(1'b1, 1'b0, 1'b1);
    $display("second run: %0d of %0d input beats sent, %0d of %0d output beats taken, %0d cycles", sent, in_beats,
             received, out_beats, cycle);

    // VERDICT
    $display("unknown cycles: s_axis_tready %0d, m_axis_tvalid %0d, m_axis_tlast %0d", unknown_count[0],
             unknown_count[1], unknown_count[2]);
    $display("handshake outputs not low in reset: %0d cycles", stuck_count);
    $display("output beats unlike the case file: %0d", wrong_beats);
    if (received != out_beats || sent != in_beats || wrong_beats != 0) begin
      $display("reset xcheck bench: FAIL");
      $error("the traffic did not run through");
    end else if (unknown_count[0] + unknown_count[1] + unknown_count[2] + stuck_count != 0) begin
      $display("reset xcheck bench: FAIL");
      $error("a control output was unknown, or not low in reset");
    end else begin
      $display("reset xcheck bench: PASS");
    end
    $finish;
  end

endmodule
