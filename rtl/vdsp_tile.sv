// Hardened tile of the cluster with its operand bank, complex MACs and result buffer.
module vdsp_tile
  import vdsp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             tile_id,
  input  logic                   bc_valid,
  input  logic [BC_OP_WIDTH-1:0] bc_op,
  input  logic [127:0]           bc_data,
  output logic [1:0]             res_valid,
  output logic [63:0]            res_data,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out
);

  localparam int M = MACS_PER_TILE;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // INPUT REGISTER (T)
  logic                   op_valid;
  bc_op_t                 op;
  logic [LANES-1:0][31:0] lane;
  logic                   input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      op_valid <= 1'b0;
    else
      op_valid <= bc_valid;
  end

  vdsp_clock_gate input_gate (
    .clk         (clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    op <= bc_op;
    lane <= bc_data;
  end

  // TILE NUMBER
  // The number is tied at the top. A register at the pin keeps the port's
  // budget off the operand paths that decode it.
  logic [3:0] tile_number;

  always_ff @(posedge clk) begin
    tile_number <= tile_id;
  end

  // READOUT MATCH
  logic       west_named;
  logic       east_named;
  logic [1:0] readout_request;
  logic [1:0] readout_count [1:6];

  assign west_named = op_valid && op.ro_west_tile == tile_number && op.ro_west_count != 2'd0;
  assign east_named = op_valid && op.ro_east_tile == tile_number && op.ro_east_count != 2'd0;

  always_comb begin
    if (west_named)
      readout_request = op.ro_west_count;
    else if (east_named)
      readout_request = op.ro_east_count;
    else
      readout_request = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 6; stage++)
        readout_count[stage] <= 2'd0;
    end
    else begin
      readout_count[1] <= readout_request;
      for (int stage = 2; stage <= 6; stage++)
        readout_count[stage] <= readout_count[stage-1];
    end
  end

  // Each check reads the state 8 cycles after its start, so that a
  // power-up state that reset has not yet reached is never judged.
  one_spine_names_tile: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    ##8 ((west_named && east_named) == 1'b0)
  );

  readout_count_defined: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    ##8 (readout_request != 2'd3)
  );

  // BANK WRITE (T+1)
  logic [1:0][31:0] bank_read;

  vdsp_regbank bank (
    .clk          (clk),
    .scan_en      (scan_en),
    .tile_id      (tile_number),
    .gram         (op.gram),
    .write_enable (op_valid && op.wr_en),
    .write_half   (op.wr_half),
    .write_quad   (op.wr_quad),
    .lane         (lane),
    .read_half    (op.rd_half),
    .read_column  (op.acc_sel),
    .read_data    (bank_read)
  );

  // OWN VALUES (T+1)
  // Own A is user t and own B user t+8. Both sit on lane t mod 4, in the
  // lane groups that differ in their top bit.
  logic [31:0] own_lane;
  logic [31:0] own_a_next;
  logic [31:0] own_b_next;
  logic [31:0] own_a_current;
  logic [31:0] own_b_current;
  logic        own_a_clk;
  logic        own_b_clk;
  logic        own_current_clk;

  assign own_lane = lane[tile_number[1:0]];

  vdsp_clock_gate own_a_gate (
    .clk         (clk),
    .enable      (op_valid && op.own_cap && op.own_grp == tile_number[3:2]),
    .test_enable (scan_en),
    .gated_clk   (own_a_clk)
  );

  vdsp_clock_gate own_b_gate (
    .clk         (clk),
    .enable      (op_valid && op.own_cap && op.own_grp == {~tile_number[3], tile_number[2]}),
    .test_enable (scan_en),
    .gated_clk   (own_b_clk)
  );

  always_ff @(posedge own_a_clk) begin
    own_a_next <= own_lane;
  end

  always_ff @(posedge own_b_clk) begin
    own_b_next <= own_lane;
  end

  vdsp_clock_gate own_current_gate (
    .clk         (clk),
    .enable      (op_valid && op.own_swap),
    .test_enable (scan_en),
    .gated_clk   (own_current_clk)
  );

  always_ff @(posedge own_current_clk) begin
    own_a_current <= own_a_next;
    own_b_current <= own_b_next;
  end

  // OPERAND ROUTING (T)
  // CMACs 0 and 2 multiply own A, CMAC 1 own B. CMACs 0 and 1 share read
  // port 0 and CMAC 2 reads port 1.
  logic               multiply;
  logic [M-1:0]       exchange;
  logic [M-1:0][31:0] own_selected;
  logic [M-1:0][31:0] bank_operand;
  logic [M-1:0][31:0] data_routed;
  logic [M-1:0][31:0] own_routed;
  logic [M-1:0][3:0]  negate;
  logic [4:0]         wrap_low;
  logic [4:0]         wrap_high;

  assign multiply = op_valid && op.mac_en;

  // A Gram pair whose second user wraps past 15 belongs to the value whose
  // row is the bank operand, so that CMAC exchanges the operand roles.
  // CMAC 1 keeps only G[t][t+8], whose row is the bank operand too.
  assign wrap_low = 5'(tile_number) + 5'(op.acc_sel);
  assign wrap_high = wrap_low + 5'd4;
  assign exchange[0] = op.gram && wrap_low[4];
  assign exchange[1] = op.gram;
  assign exchange[2] = op.gram && wrap_high[4];

  assign own_selected[0] = op.own_swap ? own_a_next : own_a_current;
  assign own_selected[1] = op.own_swap ? own_b_next : own_b_current;
  assign own_selected[2] = op.own_swap ? own_a_next : own_a_current;
  assign bank_operand[0] = bank_read[0];
  assign bank_operand[1] = bank_read[0];
  assign bank_operand[2] = bank_read[1];

  // Operand signs go one bit per product in CMAC order: own.I x data.I and
  // own.Q x data.Q (real), own.I x data.Q and own.Q x data.I (imaginary).
  for (genvar m = 0; m < M; m++) begin : route
    logic conj_first;
    logic conj_second;
    logic swap_bank;
    logic swap_own;

    assign conj_first = exchange[m] ? op.conj_data : op.conj_own;
    assign conj_second = exchange[m] ? op.conj_own : op.conj_data;
    assign swap_bank = op.swap_data && !exchange[m];
    assign swap_own = op.swap_data && exchange[m];
    assign negate[m][0] = op.neg;
    assign negate[m][1] = ~(conj_first ^ conj_second) ^ op.neg;
    assign negate[m][2] = conj_second ^ op.neg;
    assign negate[m][3] = conj_first ^ op.neg;
    assign data_routed[m] = swap_bank ? {bank_operand[m][15:0], bank_operand[m][31:16]} : bank_operand[m];
    assign own_routed[m] = swap_own ? {own_selected[m][15:0], own_selected[m][31:16]} : own_selected[m];
  end

  // KEPT PRODUCTS
  // Keep acts only together with clear. A Gram matrix keeps CMAC 1's
  // accumulator 0 on tiles 0 to 7 only, so CMAC 1's other Gram products
  // are never read and its operand and multiply stages hold instead.
  logic [M-1:0] keeps;
  logic [M-1:0] multiply_kept;

  assign keeps[0] = 1'b1;
  assign keeps[1] = !op.gram || (op.acc_sel == 2'd0 && !tile_number[3]);
  assign keeps[2] = 1'b1;
  assign multiply_kept = {M{multiply}} & keeps;

  // MULTIPLIER INPUT REGISTERS (T+1)
  logic [M-1:0][31:0] own_operand;
  logic               operand_clk;
  logic               own_b_operand_clk;

  vdsp_clock_gate operand_gate (
    .clk         (clk),
    .enable      (multiply),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    own_operand[0] <= own_routed[0];
    own_operand[2] <= own_routed[2];
  end

  vdsp_clock_gate own_b_operand_gate (
    .clk         (clk),
    .enable      (multiply_kept[1]),
    .test_enable (scan_en),
    .gated_clk   (own_b_operand_clk)
  );

  always_ff @(posedge own_b_operand_clk) begin
    own_operand[1] <= own_routed[1];
  end

  // CONTROL PIPELINE (T+1 to T+4)
  // The step bits act as valid bits and are reset. Clear and shift follow
  // on gated clocks.
  typedef struct packed {
    logic [M-1:0]            multiply;
    logic [ACCS_PER_MAC-1:0] accumulate;
    logic [M-1:0]            keep;
  } step_t;

  typedef struct packed {
    logic       clear;
    logic [4:0] shift;
  } setting_t;

  step_t    next_step;
  setting_t next_setting;
  step_t    operand_step;
  step_t    partial_step;
  step_t    compress_step;
  step_t    product_step;
  setting_t operand_setting;
  setting_t partial_setting;
  setting_t compress_setting;
  setting_t product_setting;
  logic     operand_setting_clk;
  logic     partial_setting_clk;
  logic     compress_setting_clk;
  logic     product_setting_clk;

  always_comb begin
    next_step.multiply = multiply_kept;
    for (int c = 0; c < ACCS_PER_MAC; c++)
      next_step.accumulate[c] = op_valid && (op.mac_en || op.clear) && op.acc_sel == 2'(c);
    for (int m = 0; m < M; m++)
      next_step.keep[m] = op_valid && op.clear && op.keep && keeps[m];
    next_setting.clear = op.clear;
    next_setting.shift = op.shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_step <= '0;
      partial_step <= '0;
      compress_step <= '0;
      product_step <= '0;
    end
    else begin
      operand_step <= next_step;
      partial_step <= operand_step;
      compress_step <= partial_step;
      product_step <= compress_step;
    end
  end

  vdsp_clock_gate operand_setting_gate (
    .clk         (clk),
    .enable      (|next_step.accumulate),
    .test_enable (scan_en),
    .gated_clk   (operand_setting_clk)
  );

  vdsp_clock_gate partial_setting_gate (
    .clk         (clk),
    .enable      (|operand_step.accumulate),
    .test_enable (scan_en),
    .gated_clk   (partial_setting_clk)
  );

  vdsp_clock_gate compress_setting_gate (
    .clk         (clk),
    .enable      (|partial_step.accumulate),
    .test_enable (scan_en),
    .gated_clk   (compress_setting_clk)
  );

  vdsp_clock_gate product_setting_gate (
    .clk         (clk),
    .enable      (|compress_step.accumulate),
    .test_enable (scan_en),
    .gated_clk   (product_setting_clk)
  );

  always_ff @(posedge operand_setting_clk) begin
    operand_setting <= next_setting;
  end

  always_ff @(posedge partial_setting_clk) begin
    partial_setting <= operand_setting;
  end

  always_ff @(posedge compress_setting_clk) begin
    compress_setting <= partial_setting;
  end

  always_ff @(posedge product_setting_clk) begin
    product_setting <= compress_setting;
  end

  // COMPLEX MACS (T+2 to T+5)
  logic [M-1:0][ACC_WIDTH-1:0] kept_real;
  logic [M-1:0][ACC_WIDTH-1:0] kept_imag;

  for (genvar m = 0; m < M; m++) begin : mac
    vdsp_cmac cmac (
      .clk            (clk),
      .scan_en        (scan_en),
      .multiply       (multiply_kept[m]),
      .data           (data_routed[m]),
      .negate         (negate[m]),
      .own            (own_operand[m]),
      .operand_valid  (operand_step.multiply[m]),
      .partial_valid  (partial_step.multiply[m]),
      .compress_valid (compress_step.multiply[m]),
      .product_valid  (product_step.multiply[m]),
      .accumulate     (product_step.accumulate),
      .clear          (product_setting.clear),
      .keep           (product_step.keep[m]),
      .kept_real      (kept_real[m]),
      .kept_imag      (kept_imag[m])
    );
  end

  // KEPT AND SHIFTED VALID (T+5, T+6)
  logic [M-1:0] kept_valid;
  logic [M-1:0] shifted_valid;
  logic [4:0]   kept_shift;
  logic         kept_shift_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid <= '0;
      shifted_valid <= '0;
    end
    else begin
      kept_valid <= product_step.keep;
      shifted_valid <= kept_valid;
    end
  end

  vdsp_clock_gate kept_shift_gate (
    .clk         (clk),
    .enable      (|product_step.keep),
    .test_enable (scan_en),
    .gated_clk   (kept_shift_clk)
  );

  always_ff @(posedge kept_shift_clk) begin
    kept_shift <= product_setting.shift;
  end

  // ROUND AND SATURATE (T+6, T+7)
  logic [M-1:0][31:0] result;

  for (genvar m = 0; m < M; m++) begin : rounding
    vdsp_round_saturate round (
      .clk        (clk),
      .scan_en    (scan_en),
      .kept_valid (kept_valid[m]),
      .shift      (kept_shift),
      .kept_real  (kept_real[m]),
      .kept_imag  (kept_imag[m]),
      .result     (result[m])
    );
  end

  // GRAM KEEP COUNT
  // A Gram flush keeps three values at accumulator 0 on tiles 0 to 7 and two
  // otherwise, nine or eight a tile in all. They reach the buffer six cycles
  // after the flush leaves the input register.
  gram_flush_kept: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(op_valid && op.gram && op.clear && op.keep && op.mac_en == 1'b0, 6)
      |-> ($countones(shifted_valid) == (($past(op.acc_sel, 6) == 2'd0 && tile_number[3] == 1'b0) ? 3 : 2))
  );

  // RESULT BUFFER (T+7)
  vdsp_result_buffer buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (shifted_valid),
    .push_data  (result),
    .pop_count  (readout_count[6]),
    .res_valid  (res_valid),
    .res_data   (res_data)
  );

endmodule
