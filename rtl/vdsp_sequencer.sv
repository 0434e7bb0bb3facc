// Descriptor walker, issue stage and buffer flags of the cluster sequencer.
module vdsp_sequencer
  import vdsp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // configuration
  input  logic                         armed,
  output logic                         take,
  input  logic [2:0]                   desc_last,
  input  logic [7:0]                   repeat_last,
  input  logic [DESCRIPTORS-1:0][21:0] descriptors,

  // address generators
  output logic                         agu_start,
  output logic                         agu_step,
  output logic                         agu_at_load,
  output logic                         agu_slot_end,
  output logic                         agu_antenna_wrap,
  output logic                         agu_ch_read,
  output logic                         agu_smp_read,
  input  logic [7:0]                   ch_addr,
  input  logic [7:0]                   smp_addr,

  // buffer state
  input  logic                         fill_done,
  input  logic                         fill_class,
  output logic [3:0]                   loaded,
  output logic                         ch_wr_ptr,
  output logic                         smp_wr_ptr,

  // SRAM read
  output logic                         rd_request,
  output logic [1:0]                   rd_pair,
  output logic [7:0]                   rd_addr,
  output logic                         rd_issue,
  input  logic                         conflict,

  // output FIFO credits
  input  logic                         credit_return,

  // issue register
  output logic                         op_valid,
  output logic [BC_OP_WIDTH-1:0]       op,
  output logic                         op_read,
  output logic [1:0]                   op_pair,
  output logic                         op_block_last
);

  localparam int KEPT_WIDTH = $clog2(MACS_PER_TILE + 1);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_START,
    WALK_RUN
  } walk_t;

  typedef enum logic [1:0] {
    SLOT_LOAD,
    SLOT_DRAIN,
    SLOT_FLUSH
  } slot_t;

  // WALKER STATE
  walk_t       walk;
  slot_t       slot;
  logic        first_slot;
  logic [3:0]  pass;                 // matched-filter pass
  logic [5:0]  antenna;
  logic [2:0]  cycle;
  logic        half;                 // bank half of the loading slot
  logic        prev_first_antenna;   // previous slot loaded antenna 0
  logic [3:0]  prev_pass;
  logic [21:0] desc;
  logic [2:0]  desc_index;
  logic [7:0]  repeat_index;

  // DESCRIPTOR FIELDS
  logic       desc_mf;
  logic [5:0] desc_antenna_last;
  logic [4:0] desc_shift;
  logic       desc_release_h;
  logic       desc_release_y;
  logic [3:0] desc_pass_last;
  logic       desc_conj_own;
  logic       desc_conj_data;
  logic       desc_swap_data;
  logic       desc_neg;

  assign desc_mf = desc[0];
  assign desc_antenna_last = desc[6:1];
  assign desc_shift = desc[11:7];
  assign desc_release_h = desc[12];
  assign desc_release_y = desc[13];
  assign desc_pass_last = desc[17:14];
  assign desc_conj_own = desc[18];
  assign desc_conj_data = desc[19];
  assign desc_swap_data = desc[20];
  assign desc_neg = desc[21];

  // SLOT DECODE
  logic       gen_valid;
  logic       load_slot;
  logic       compute_slot;
  logic       flush_slot;
  logic       lane_cycle;
  logic [3:0] pass_last;
  logic [2:0] cycle_last;
  logic       slot_end;
  logic       antenna_end;
  logic       pass_end;

  assign gen_valid = walk == WALK_RUN;
  assign load_slot = slot == SLOT_LOAD;
  assign compute_slot = (load_slot && !first_slot) || slot == SLOT_DRAIN;
  assign flush_slot = slot == SLOT_FLUSH;
  assign lane_cycle = !cycle[2];
  assign pass_last = desc_mf ? desc_pass_last : 4'd0;
  assign cycle_last = (load_slot && desc_mf) ? 3'd6 : 3'd3;
  assign slot_end = cycle == cycle_last;
  assign antenna_end = antenna == desc_antenna_last;
  assign pass_end = pass == pass_last;

  // OPERATION OF THE WALKER POSITION
  bc_op_t                            gen_op;
  logic                              gen_class;
  logic [7:0]                        gen_addr;
  logic                              gen_first;
  logic                              gen_last_read;
  logic [TILES-1:0][KEPT_WIDTH-1:0]  gen_kept;

  always_comb begin
    gen_op = '0;
    gen_op.shift = desc_shift;
    gen_op.mac_en = compute_slot && lane_cycle;
    gen_op.acc_sel = cycle[1:0];
    gen_op.rd_half = !half;
    gen_op.clear = (compute_slot && lane_cycle && prev_first_antenna) || flush_slot;
    gen_op.keep = (compute_slot && lane_cycle && prev_first_antenna && prev_pass != 4'd0) || flush_slot;
    gen_op.gram = !desc_mf;
    gen_op.conj_own = desc_conj_own;
    gen_op.conj_data = desc_conj_data;
    gen_op.swap_data = desc_swap_data;
    gen_op.neg = desc_neg;
    gen_op.wr_en = load_slot && (!desc_mf || !lane_cycle);
    gen_op.wr_half = half;
    gen_op.wr_quad = cycle[1:0];
    gen_op.own_cap = load_slot && lane_cycle;
    gen_op.own_grp = cycle[1:0];
    gen_op.own_swap = compute_slot && cycle == 3'd0;
  end

  assign gen_class = !lane_cycle;
  assign gen_addr = gen_class ? smp_addr : ch_addr;
  assign gen_first = first_slot && cycle == 3'd0;
  assign gen_last_read = load_slot && antenna_end && pass_end && slot_end;

  // Values that each tile keeps, by the same rule as the tile. A Gram
  // matrix keeps CMAC 1 only in accumulator 0 of tiles 0 to 7.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      if (!gen_op.keep)
        gen_kept[t] = '0;
      else if (desc_mf || (cycle[1:0] == 2'd0 && t < TILES / 2))
        gen_kept[t] = KEPT_WIDTH'(3);
      else
        gen_kept[t] = KEPT_WIDTH'(2);
    end
  end

  // WALKER STEP
  logic       cand_valid;
  logic       cand_free;
  logic       cissue;
  logic       walker_step;
  logic       desc_end;
  logic       seq_end;
  logic       desc_load;
  logic [2:0] desc_index_next;
  logic       walker_clk;
  logic       desc_clk;

  assign walker_step = gen_valid && cand_free;
  assign desc_end = walker_step && flush_slot && slot_end;
  assign seq_end = desc_end && desc_index == desc_last && repeat_index == repeat_last;
  assign desc_load = walk == WALK_START || (desc_end && !seq_end);
  assign desc_index_next = (walk == WALK_START || desc_index == desc_last) ? 3'd0 : desc_index + 3'd1;
  assign take = walk == WALK_IDLE && armed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      walk <= WALK_IDLE;
    else begin
      case (walk)
        WALK_IDLE:
          if (armed)
            walk <= WALK_START;
        WALK_START:
          walk <= WALK_RUN;
        default:
          if (seq_end)
            walk <= WALK_IDLE;
      endcase
    end
  end

  vdsp_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (!rst_n) begin
      desc <= '0;
      desc_index <= '0;
      repeat_index <= '0;
    end
    else begin
      desc <= descriptors[desc_index_next];
      desc_index <= desc_index_next;
      if (walk == WALK_START)
        repeat_index <= '0;
      else if (desc_index == desc_last)
        repeat_index <= repeat_index + 8'd1;
    end
  end

  vdsp_clock_gate u_walker_gate (
    .clk         (clk),
    .enable      (walker_step || desc_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (walker_clk)
  );

  always_ff @(posedge walker_clk) begin
    if (!rst_n || desc_load) begin
      slot <= SLOT_LOAD;
      first_slot <= 1'b1;
      pass <= '0;
      antenna <= '0;
      cycle <= '0;
      half <= 1'b0;
      prev_first_antenna <= 1'b0;
      prev_pass <= '0;
    end
    else if (slot_end) begin
      cycle <= '0;
      half <= !half;
      first_slot <= 1'b0;
      prev_first_antenna <= antenna == 6'd0;
      prev_pass <= pass;
      case (slot)
        SLOT_LOAD:
          if (!antenna_end)
            antenna <= antenna + 6'd1;
          else begin
            antenna <= '0;
            if (pass_end)
              slot <= SLOT_DRAIN;
            else
              pass <= pass + 4'd1;
          end
        SLOT_DRAIN:
          slot <= SLOT_FLUSH;
        default:
          slot <= SLOT_FLUSH;   // held until the next descriptor loads
      endcase
    end
    else
      cycle <= cycle + 3'd1;
  end

  // ADDRESS STEPS
  assign agu_start = desc_load;
  assign agu_step = walker_step;
  assign agu_at_load = gen_valid && load_slot;
  assign agu_slot_end = slot_end;
  assign agu_antenna_wrap = antenna_end;
  assign agu_ch_read = lane_cycle;
  assign agu_smp_read = !lane_cycle;

  // CANDIDATE REGISTER
  // The walker runs one operation ahead, so the issue decision only reads
  // registers and the candidate's fields are ready at the start of the cycle.
  bc_op_t                           cand_op;
  logic                             cand_read;
  logic                             cand_class;
  logic [7:0]                       cand_addr;
  logic                             cand_first;
  logic                             cand_mf;
  logic                             cand_release_h;
  logic                             cand_release_y;
  logic [TILES-1:0][KEPT_WIDTH-1:0] cand_kept;
  logic                             cand_clk;

  assign cand_free = !cand_valid || cissue;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cand_valid <= 1'b0;
    else if (cand_free)
      cand_valid <= gen_valid;
  end

  vdsp_clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (walker_step),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_op <= gen_op;
    cand_read <= load_slot;
    cand_class <= gen_class;
    cand_addr <= gen_addr;
    cand_first <= gen_first;
    cand_mf <= desc_mf;
    cand_release_h <= gen_last_read && desc_release_h;
    cand_release_y <= gen_last_read && desc_release_y && desc_mf;
    cand_kept <= gen_kept;
  end

  // BUFFER FLAGS AND POINTERS
  logic       ch_rd_ptr;
  logic       smp_rd_ptr;
  logic [3:0] fill_mask;
  logic [3:0] release_mask;
  logic       buffers_ready;
  logic       room_ok;

  always_comb begin
    fill_mask = '0;
    release_mask = '0;
    if (fill_done)
      fill_mask[{fill_class, fill_class ? smp_wr_ptr : ch_wr_ptr}] = 1'b1;
    if (cissue && cand_release_h)
      release_mask[{1'b0, ch_rd_ptr}] = 1'b1;
    if (cissue && cand_release_y)
      release_mask[{1'b1, smp_rd_ptr}] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= '0;
      ch_wr_ptr <= 1'b0;
      smp_wr_ptr <= 1'b0;
      ch_rd_ptr <= 1'b0;
      smp_rd_ptr <= 1'b0;
    end
    else begin
      loaded <= (loaded & ~release_mask) | fill_mask;
      if (fill_done && !fill_class)
        ch_wr_ptr <= !ch_wr_ptr;
      if (fill_done && fill_class)
        smp_wr_ptr <= !smp_wr_ptr;
      if (cissue && cand_release_h)
        ch_rd_ptr <= !ch_rd_ptr;
      if (cissue && cand_release_y)
        smp_rd_ptr <= !smp_rd_ptr;
    end
  end

  // ISSUE
  assign buffers_ready = loaded[{1'b0, ch_rd_ptr}] && (!cand_mf || loaded[{1'b1, smp_rd_ptr}]);
  assign rd_pair = cand_class ? {1'b1, smp_rd_ptr} : {1'b0, ch_rd_ptr};
  assign rd_request = cand_valid && cand_read;
  assign rd_addr = cand_addr;
  assign cissue = cand_valid && (!cand_first || buffers_ready) && !(cand_read && conflict) && room_ok;
  assign rd_issue = cissue && cand_read;

  // READOUT
  logic       ro_issue;
  logic [3:0] ro_west_tile;
  logic [1:0] ro_west_count;
  logic [3:0] ro_east_tile;
  logic [1:0] ro_east_count;
  logic       ro_block_last;

  vdsp_readout #(
    .KEPT_WIDTH (KEPT_WIDTH)
  ) u_readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cand_kept     (cand_kept),
    .cand_keeps    (cand_valid && cand_op.keep),
    .room_ok       (room_ok),
    .keep_issue    (cissue && cand_op.keep),
    .group_push    (cissue && cand_op.keep && cand_op.acc_sel == 2'd0),
    .group_gram    (cand_op.gram),
    .group_last    (!cand_op.mac_en),
    .credit_return (credit_return),
    .ro_issue      (ro_issue),
    .west_tile     (ro_west_tile),
    .west_count    (ro_west_count),
    .east_tile     (ro_east_tile),
    .east_count    (ro_east_count),
    .block_last    (ro_block_last)
  );

  // ISSUE REGISTER
  bc_op_t issue_op;
  logic   op_clk;

  always_comb begin
    issue_op = cand_op;
    issue_op.mac_en = cand_op.mac_en && cissue;
    issue_op.clear = cand_op.clear && cissue;
    issue_op.keep = cand_op.keep && cissue;
    issue_op.wr_en = cand_op.wr_en && cissue;
    issue_op.own_cap = cand_op.own_cap && cissue;
    issue_op.own_swap = cand_op.own_swap && cissue;
    issue_op.ro_west_tile = ro_west_tile;
    issue_op.ro_west_count = ro_issue ? ro_west_count : 2'd0;
    issue_op.ro_east_tile = ro_east_tile;
    issue_op.ro_east_count = ro_issue ? ro_east_count : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_read <= 1'b0;
      op_block_last <= 1'b0;
    end
    else begin
      op_valid <= cissue || ro_issue;
      op_read <= rd_issue;
      op_block_last <= ro_block_last;
    end
  end

  vdsp_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (cissue || ro_issue),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op <= issue_op;
    op_pair <= rd_pair;
  end

endmodule
