// Self-checking bench of one tile driven directly with operation words.
module vdsp_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vdsp_pkg::*;

  // LIMITS
  localparam int RESET_CYCLES = 20;
  localparam int RESULT_LATENCY = 8;
  localparam int TAIL_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int MAX_ANTENNAS = 4;
  localparam int MAX_PASSES = 2;
  localparam int USERS = 16;
  localparam int PASS_VECTORS = 12;

  typedef enum int {DATA_WIDE, DATA_SMALL, DATA_CORNER} data_style_t;

  typedef struct {
    bit          gram;
    int          antennas;
    int          passes;
    int          multiply_shift;
    int          keep_shift;
    bit          conj_own;
    bit          conj_data;
    bit          swap_data;
    bit          neg;
    data_style_t style;
  } descriptor_t;

  // DUT PORTS
  logic                   clk;
  logic                   rst_n;
  logic [3:0]             tile_id;
  logic                   bc_valid;
  logic [BC_OP_WIDTH-1:0] bc_op;
  logic [127:0]           bc_data;
  logic [1:0]             res_valid;
  logic [63:0]            res_data;
  logic                   scan_en;
  logic [1:0]             scan_in;
  logic [1:0]             scan_out;

  vdsp_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tile_id   (tile_id),
    .bc_valid  (bc_valid),
    .bc_op     (bc_op),
    .bc_data   (bc_data),
    .res_valid (res_valid),
    .res_data  (res_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // BENCH STATE
  real         period_ns;
  int unsigned seed;
  logic [31:0] random_state;
  int          cycle;
  int          watchdog;
  bit          checking;
  int          checked_results;
  int          kept_results;
  int          tile;

  logic [31:0] channel [MAX_ANTENNAS][USERS];
  logic [31:0] samples [MAX_PASSES * PASS_VECTORS][MAX_ANTENNAS];

  // Unread values in buffer order
  logic [31:0] unread [$];
  logic [1:0]  expect_valid [int];
  logic [63:0] expect_data [int];

  // Values of the next operation
  logic [31:0] kept [$];
  int          told_apart;

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9042;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // WATCHDOG
  initial watchdog = 0;

  always @(posedge clk) begin
    watchdog <= watchdog + 1;
    if (watchdog > WATCHDOG_CYCLES) fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
  end

  // HELPERS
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

  function automatic int random_below(input int bound);
    return int'(random_word() % 32'(bound));
  endfunction

  function automatic logic [127:0] random_lanes();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [15:0] random_part(input data_style_t style);
    case (style)
      DATA_SMALL: return 16'(random_below(201) - 100);
      DATA_CORNER: begin
        case (random_below(6))
          0: return 16'h8000;
          1: return 16'h7fff;
          2: return 16'h8001;
          3: return 16'h0001;
          4: return 16'hffff;
          default: return 16'(random_word());
        endcase
      end
      default: return 16'(random_word());
    endcase
  endfunction

  // REFERENCE ARITHMETIC
  function automatic longint wrap40(input longint x);
    return longint'($signed(x[39:0]));
  endfunction

  function automatic logic [15:0] round_part(input longint x, input int shift);
    longint r;
    r = (shift == 0) ? x : (x + (longint'(1) << (shift - 1))) >>> shift;
    if (r > 32767) r = 32767;
    if (r < -32768) r = -32768;
    return r[15:0];
  endfunction

  function automatic longint product_real(input logic [31:0] a, input logic [31:0] d, input descriptor_t desc);
    longint a_i, a_q, d_i, d_q, p;
    a_i = longint'($signed(a[15:0]));
    a_q = longint'($signed(a[31:16]));
    d_i = longint'($signed(desc.swap_data ? d[31:16] : d[15:0]));
    d_q = longint'($signed(desc.swap_data ? d[15:0] : d[31:16]));
    if (desc.conj_own) a_q = -a_q;
    if (desc.conj_data) d_q = -d_q;
    p = a_i * d_i - a_q * d_q;
    return desc.neg ? -p : p;
  endfunction

  function automatic longint product_imag(input logic [31:0] a, input logic [31:0] d, input descriptor_t desc);
    longint a_i, a_q, d_i, d_q, p;
    a_i = longint'($signed(a[15:0]));
    a_q = longint'($signed(a[31:16]));
    d_i = longint'($signed(desc.swap_data ? d[31:16] : d[15:0]));
    d_q = longint'($signed(desc.swap_data ? d[15:0] : d[31:16]));
    if (desc.conj_own) a_q = -a_q;
    if (desc.conj_data) d_q = -d_q;
    p = a_i * d_q + a_q * d_i;
    return desc.neg ? -p : p;
  endfunction

  // Kept value and shift contrast
  function automatic void keep_value(input longint sum_real, input longint sum_imag, input descriptor_t desc);
    kept.push_back({round_part(sum_imag, desc.keep_shift), round_part(sum_real, desc.keep_shift)});
    if (round_part(sum_real, desc.keep_shift) != round_part(sum_real, desc.multiply_shift)) told_apart++;
    if (round_part(sum_imag, desc.keep_shift) != round_part(sum_imag, desc.multiply_shift)) told_apart++;
  endfunction

  // G[row][column] over the descriptor's antennas
  function automatic void keep_gram(input int row, input int column, input descriptor_t desc);
    longint sum_real, sum_imag;
    sum_real = 0;
    sum_imag = 0;
    for (int k = 0; k < desc.antennas; k++) begin
      sum_real = wrap40(sum_real + product_real(channel[k][row], channel[k][column], desc));
      sum_imag = wrap40(sum_imag + product_imag(channel[k][row], channel[k][column], desc));
    end
    keep_value(sum_real, sum_imag, desc);
  endfunction

  // A pair whose second user wraps belongs to the value with that user as
  // its row.
  function automatic void keep_gram_pair(input int user, input int second, input descriptor_t desc);
    if (second > 15)
      keep_gram(second - 16, user, desc);
    else
      keep_gram(user, second, desc);
  endfunction

  // z[vector][user] over the descriptor's antennas
  function automatic void keep_filter(input int vector, input int user, input descriptor_t desc);
    longint sum_real, sum_imag;
    sum_real = 0;
    sum_imag = 0;
    for (int k = 0; k < desc.antennas; k++) begin
      sum_real = wrap40(sum_real + product_real(channel[k][user], samples[vector][k], desc));
      sum_imag = wrap40(sum_imag + product_imag(channel[k][user], samples[vector][k], desc));
    end
    keep_value(sum_real, sum_imag, desc);
  endfunction

  // Values kept from accumulator c, in CMAC order
  function automatic void keep_accumulator(input descriptor_t desc, input int pass, input int c);
    int group;
    kept.delete();
    if (desc.gram) begin
      keep_gram_pair(tile, tile + c, desc);
      if (c == 0 && tile < 8) keep_gram(tile, tile + 8, desc);
      keep_gram_pair(tile, tile + 4 + c, desc);
    end
    else begin
      group = (tile < 8) ? 0 : 2;
      keep_filter(PASS_VECTORS * pass + 4 * group + c, tile, desc);
      keep_filter(PASS_VECTORS * pass + 4 * group + c, (tile + 8) % USERS, desc);
      keep_filter(PASS_VECTORS * pass + 4 + c, tile, desc);
    end
  endfunction

  // OUTPUT CHECK
  // A readout shows eight falling edges after it is driven, and a slot
  // with no readout must read zero.
  function automatic void check_outputs();
    logic [1:0]  want_valid;
    logic [63:0] want_data;

    if (!checking) return;
    want_valid = expect_valid.exists(cycle) ? expect_valid[cycle] : 2'b00;
    want_data = expect_data.exists(cycle) ? expect_data[cycle] : 64'd0;
    if (res_valid !== want_valid || res_data !== want_data)
      fail($sformatf("cycle %0d tile %0d: res_valid %b res_data %h, expected %b %h",
                     cycle, tile, res_valid, res_data, want_valid, want_data));
    if (want_valid[0]) checked_results++;
    if (want_valid[1]) checked_results++;
    expect_valid.delete(cycle);
    expect_data.delete(cycle);
  endfunction

  // DRIVE
  // Only place that advances time
  task automatic drive(input logic valid, input bc_op_t op, input logic [127:0] data,
                       input int count, input logic [63:0] words);
    @(negedge clk);
    cycle++;
    check_outputs();
    bc_valid = valid;
    bc_op = op;
    bc_data = data;
    if (count != 0) begin
      expect_valid[cycle + RESULT_LATENCY] = (count == 2) ? 2'b11 : 2'b01;
      expect_data[cycle + RESULT_LATENCY] = words;
    end
  endtask

  task automatic idle();
    drive(1'b0, bc_op_t'(BC_OP_WIDTH'({random_word(), random_word()})), random_lanes(), 0, '0);
  endtask

  // One spine names this tile with a count of up to two unread values. The
  // other names another tile, and a spine with count 0 names any tile.
  task automatic add_readout(inout bc_op_t op, output int count, output logic [63:0] words,
                             input bit must_read);
    logic [3:0] other;
    logic [3:0] named;

    count = (unread.size() >= 2) ? 2 : unread.size();
    if (!must_read && count == 2 && random_below(4) == 0) count = 1;
    if (!must_read && random_below(5) == 0) count = 0;
    words = '0;
    if (count >= 1) words[31:0] = unread.pop_front();
    if (count == 2) words[63:32] = unread.pop_front();

    other = 4'(tile) ^ 4'(1 + random_below(15));
    named = (count == 0) ? 4'(random_word()) : 4'(tile);
    if (random_word() % 2 == 0) begin
      op.ro_west_tile = named;
      op.ro_west_count = 2'(count);
      op.ro_east_tile = other;
      op.ro_east_count = 2'(random_below(3));
    end
    else begin
      op.ro_east_tile = named;
      op.ro_east_count = 2'(count);
      op.ro_west_tile = other;
      op.ro_west_count = 2'(random_below(3));
    end
  endtask

  // Random don't-care fields
  task automatic readout_only();
    bc_op_t       op;
    int           count;
    logic [63:0]  words;

    op = bc_op_t'(BC_OP_WIDTH'({random_word(), random_word()}));
    op.mac_en = 1'b0;
    op.clear = 1'b0;
    op.wr_en = 1'b0;
    op.own_cap = 1'b0;
    op.own_swap = 1'b0;
    add_readout(op, count, words, 1'b1);
    drive(1'b1, op, random_lanes(), count, words);
  endtask

  // An operation that keeps values waits for room in the buffer, and any
  // operation may follow an empty cycle, as after a bank conflict.
  task automatic send(input bc_op_t op, input logic [127:0] data);
    int          count;
    logic [63:0] words;

    while (unread.size() + kept.size() > RESULT_ENTRIES) readout_only();
    if (random_below(8) == 0) idle();
    add_readout(op, count, words, 1'b0);
    drive(1'b1, op, data, count, words);
    kept_results += kept.size();
    foreach (kept[i]) unread.push_back(kept[i]);
    kept.delete();
  endtask

  // Read out every value
  task automatic drain();
    while (unread.size() != 0) readout_only();
    repeat (TAIL_CYCLES) idle();
    if (expect_valid.size() != 0) fail($sformatf("%0d readouts never checked", expect_valid.size()));
  endtask

  task automatic reset_tile(input int number);
    drain();
    rst_n = 1'b0;
    tile_id = 4'(number);
    tile = number;
    repeat (RESET_CYCLES) begin
      idle();
      checking = 1'b1;
    end
    rst_n = 1'b1;
  endtask

  // SCHEDULE
  // The multiplies carry one shift and every keeping operation another.
  task automatic run_descriptor(input descriptor_t desc);
    int     loads;
    int     steps;
    int     antenna;
    int     pass;
    bit     first_keep;
    bc_op_t op;
    logic [127:0] data;

    // Channel and sample data
    for (int k = 0; k < desc.antennas; k++) begin
      for (int u = 0; u < USERS; u++)
        channel[k][u] = {random_part(desc.style), random_part(desc.style)};
      for (int v = 0; v < PASS_VECTORS * desc.passes; v++)
        samples[v][k] = {random_part(desc.style), random_part(desc.style)};
    end

    loads = desc.gram ? desc.antennas : desc.passes * desc.antennas;
    first_keep = 1'b1;
    for (int slot = 0; slot <= loads + 1; slot++) begin
      steps = (slot < loads && !desc.gram) ? 7 : 4;
      antenna = slot % desc.antennas;
      pass = slot / desc.antennas;
      for (int step = 0; step < steps; step++) begin
        op = '0;
        op.shift = 5'(desc.multiply_shift);
        op.acc_sel = 2'(step);
        op.rd_half = 1'((slot + 1) % 2);
        op.gram = desc.gram;
        op.conj_own = desc.conj_own;
        op.conj_data = desc.conj_data;
        op.swap_data = desc.swap_data;
        op.neg = desc.neg;
        op.wr_half = 1'(slot % 2);
        op.wr_quad = 2'(step);
        op.own_grp = 2'(step);
        data = random_lanes();
        kept.delete();

        // Load channel, then samples
        if (slot < loads) begin
          if (step < 4) begin
            for (int j = 0; j < 4; j++) data[32*j +: 32] = channel[antenna][4*step + j];
            op.own_cap = 1'b1;
            op.wr_en = desc.gram;
          end
          else begin
            for (int j = 0; j < 4; j++)
              data[32*j +: 32] = samples[PASS_VECTORS*pass + 4*(step - 4) + j][antenna];
            op.wr_en = 1'b1;
          end
        end

        // Multiply and clear
        if (slot >= 1 && slot <= loads && step < 4) begin
          op.mac_en = 1'b1;
          op.own_swap = (step == 0);
          if ((slot - 1) % desc.antennas == 0) begin
            op.clear = 1'b1;
            if ((slot - 1) / desc.antennas != 0) begin
              op.keep = 1'b1;
              op.shift = 5'(desc.keep_shift);
              keep_accumulator(desc, (slot - 1) / desc.antennas - 1, step);
            end
          end
        end

        // Flush
        if (slot == loads + 1) begin
          op.clear = 1'b1;
          op.keep = 1'b1;
          op.shift = 5'(desc.keep_shift);
          keep_accumulator(desc, desc.gram ? 0 : desc.passes - 1, step);
        end

        // A keep that took the multiplies' shift would go unseen unless some
        // part of the first kept values rounds differently at that shift.
        if (op.keep && first_keep) begin
          if (told_apart == 0)
            fail($sformatf("data of the %s descriptor round alike at shifts %0d and %0d",
                           desc.gram ? "Gram" : "matched-filter", desc.multiply_shift, desc.keep_shift));
          first_keep = 1'b0;
        end
        told_apart = 0;
        send(op, data);
      end
    end
  endtask

  function automatic descriptor_t make_descriptor(input bit gram, input int antennas, input int passes,
                                                  input int multiply_shift, input int keep_shift,
                                                  input data_style_t style);
    descriptor_t desc;
    desc.gram = gram;
    desc.antennas = antennas;
    desc.passes = passes;
    desc.multiply_shift = multiply_shift;
    desc.keep_shift = keep_shift;
    desc.conj_own = 1'(random_word());
    desc.conj_data = 1'(random_word());
    desc.swap_data = 1'(random_word());
    desc.neg = 1'(random_word());
    desc.style = style;
    return desc;
  endfunction

  // MAIN
  initial begin
    int keep_shift;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 32'h1;

    rst_n = 1'b0;
    tile_id = '0;
    bc_valid = 1'b0;
    bc_op = '0;
    bc_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    checking = 1'b0;
    checked_results = 0;
    kept_results = 0;
    told_apart = 0;

    // Tile below 8
    reset_tile(random_below(8));
    run_descriptor(make_descriptor(1'b0, 3, 2, 2 + random_below(6), 15 + random_below(4), DATA_WIDE));
    keep_shift = 1 + random_below(3);
    run_descriptor(make_descriptor(1'b0, 2, 1, keep_shift + 3 + random_below(4), keep_shift, DATA_SMALL));
    run_descriptor(make_descriptor(1'b1, 2, 1, random_below(8), 28 + random_below(4), DATA_CORNER));

    // Tile 8 or above
    reset_tile(8 + random_below(8));
    run_descriptor(make_descriptor(1'b1, 3, 1, 20 + random_below(12), 16 + random_below(4), DATA_WIDE));
    run_descriptor(make_descriptor(1'b0, 2, 1, 0, 15 + random_below(3), DATA_WIDE));

    drain();
    if (checked_results != kept_results)
      fail($sformatf("%0d results checked of %0d kept", checked_results, kept_results));

    $display("%0d results checked in %0d cycles", checked_results, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
