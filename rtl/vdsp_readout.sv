// Readout walker with the result buffer counts and the output FIFO credits.
module vdsp_readout
  import vdsp_pkg::*;
#(
  parameter int KEPT_WIDTH = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // compute side
  input  logic [TILES-1:0][KEPT_WIDTH-1:0] cand_kept,
  input  logic                             cand_keeps,
  output logic                             room_ok,
  input  logic                             keep_issue,
  input  logic                             group_push,
  input  logic                             group_gram,
  input  logic                             group_last,

  // output FIFO
  input  logic                             credit_return,

  // readout step
  output logic                             ro_issue,
  output logic [3:0]                       west_tile,
  output logic [1:0]                       west_count,
  output logic [3:0]                       east_tile,
  output logic [1:0]                       east_count,
  output logic                             block_last
);

  localparam int SPINE_TILES = TILES / 2;
  localparam int COUNT_WIDTH = $clog2(RESULT_ENTRIES + 1);
  localparam int QUEUE_DEPTH = 2;
  localparam int KEPT_MAX = MACS_PER_TILE;

  // Tiles of each spine in walk order, west (0) and east (1).
  localparam logic [SPINE_TILES-1:0][3:0] WEST_ORDER = {4'd14, 4'd13, 4'd11, 4'd8, 4'd6, 4'd5, 4'd3, 4'd0};
  localparam logic [SPINE_TILES-1:0][3:0] EAST_ORDER = {4'd15, 4'd12, 4'd10, 4'd9, 4'd7, 4'd4, 4'd2, 4'd1};
  localparam logic [1:0][SPINE_TILES-1:0][3:0] WALK_ORDER = {EAST_ORDER, WEST_ORDER};

  typedef struct packed {
    logic gram;
    logic last;
  } group_t;

  // Values of one group in a tile's result buffer.
  function automatic logic [3:0] group_count(input logic gram, input int tile);
    if (!gram)
      return 4'd12;
    else if (tile < TILES / 2)
      return 4'd9;
    else
      return 4'd8;
  endfunction

  // RESULT BUFFER COUNTS
  // Each count keeps registered flags for the checks of the next cycle, so
  // the issue decisions only read flags.
  logic [TILES-1:0][COUNT_WIDTH-1:0] occupancy;
  logic [TILES-1:0][2:1]             has_values;   // at least 1 or 2 values
  logic [TILES-1:0][KEPT_MAX:1]      has_room;     // room for 1 to KEPT_MAX values

  always_comb begin
    room_ok = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      for (int k = 1; k <= KEPT_MAX; k++) begin
        if (int'(cand_kept[t]) == k && !has_room[t][k])
          room_ok = 1'b0;
      end
    end
  end

  // GROUP QUEUE
  group_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0]               queue_count;
  group_t                   pushed;
  logic                     load_group;
  logic                     queue_clk;

  assign pushed.gram = group_gram;
  assign pushed.last = group_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= queue_count + 2'(group_push) - 2'(load_group);
  end

  vdsp_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (group_push || load_group),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (load_group)
      queue[0] <= (group_push && queue_count == 2'd1) ? pushed : queue[1];
    else if (group_push && queue_count == 2'd0)
      queue[0] <= pushed;
    if (group_push && queue_count == (load_group ? 2'd2 : 2'd1))
      queue[1] <= pushed;
  end

  // WALKER
  // Each spine keeps its place one-hot with flags for the current chunk, so
  // the step decision reads registers through one select.
  logic                             active;
  group_t                           group;
  logic [1:0][SPINE_TILES-1:0]      position;   // one-hot place in walk order
  logic [1:0][3:0]                  remain;     // values left in the current tile
  logic [1:0]                       two;        // the chunk holds two values
  logic [1:0]                       tile_end;   // the chunk ends the tile
  logic [1:0]                       done;

  logic [1:0][1:0]                  chunk;
  logic [1:0][3:0]                  tile;
  logic [1:0]                       have;
  logic [1:0]                       last_tile;
  logic [1:0][1:0]                  count;
  logic [1:0][3:0]                  next_count;
  logic [1:0]                       spine_done_after;
  logic [2:0]                       step_count;
  logic                             credit_ok;
  logic                             group_done;
  logic [4:1]                       credit_flags;   // at least 1 to 4 credits
  logic                             walker_clk;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      chunk[s] = two[s] ? 2'd2 : 2'd1;
      tile[s] = '0;
      have[s] = 1'b0;
      last_tile[s] = position[s][SPINE_TILES-1];
      next_count[s] = '0;
      for (int p = 0; p < SPINE_TILES; p++) begin
        if (position[s][p]) begin
          tile[s] = tile[s] | WALK_ORDER[s][p];
          have[s] = have[s] || (two[s] ? has_values[WALK_ORDER[s][p]][2] : has_values[WALK_ORDER[s][p]][1]);
        end
        if (position[s][p] && p < SPINE_TILES - 1)
          next_count[s] = next_count[s] | group_count(group.gram, int'(WALK_ORDER[s][(p+1) % SPINE_TILES]));
      end
      count[s] = done[s] ? 2'd0 : chunk[s];
      spine_done_after[s] = done[s] || (tile_end[s] && last_tile[s]);
    end
  end

  assign step_count = 3'(count[0]) + 3'(count[1]);
  always_comb begin
    credit_ok = 1'b1;
    for (int k = 1; k <= 4; k++) begin
      if (step_count == 3'(k))
        credit_ok = credit_flags[k];
    end
  end

  assign ro_issue = active && (done[0] || have[0]) && (done[1] || have[1]) && credit_ok;
  assign group_done = spine_done_after[0] && spine_done_after[1];
  assign load_group = (!active || (ro_issue && group_done)) && queue_count != 2'd0;
  assign block_last = ro_issue && group.last && group_done;

  assign west_tile = tile[0];
  assign west_count = count[0];
  assign east_tile = tile[1];
  assign east_count = count[1];

  vdsp_clock_gate u_walker_gate (
    .clk         (clk),
    .enable      (ro_issue || load_group || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (walker_clk)
  );

  always_ff @(posedge walker_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      group <= '0;
      position <= '0;
      remain <= '0;
      two <= '0;
      tile_end <= '0;
      done <= '0;
    end
    else if (load_group) begin
      active <= 1'b1;
      group <= queue[0];
      for (int s = 0; s < 2; s++) begin
        logic [3:0] first_count;
        first_count = group_count(queue[0].gram, int'(WALK_ORDER[s][0]));
        position[s] <= SPINE_TILES'(1);
        remain[s] <= first_count;
        two[s] <= first_count >= 4'd2;
        tile_end[s] <= first_count <= 4'd2;
        done[s] <= 1'b0;
      end
    end
    else begin
      if (group_done)
        active <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (!done[s]) begin
          if (!tile_end[s]) begin
            remain[s] <= remain[s] - 4'd2;
            two[s] <= remain[s] >= 4'd4;
            tile_end[s] <= remain[s] <= 4'd4;
          end
          else if (last_tile[s])
            done[s] <= 1'b1;
          else begin
            position[s] <= position[s] << 1;
            remain[s] <= next_count[s];
            two[s] <= next_count[s] >= 4'd2;
            tile_end[s] <= next_count[s] <= 4'd2;
          end
        end
      end
    end
  end

  // COUNT UPDATE
  // All four outcomes are formed ahead and the two issue decisions choose
  // among them last.
  logic [TILES-1:0][1:0]             read;
  logic [TILES-1:0]                  read_match;
  logic [TILES-1:0][COUNT_WIDTH-1:0] occupancy_next;
  logic [TILES-1:0][2:1]             has_values_next;
  logic [TILES-1:0][KEPT_MAX:1]      has_room_next;
  logic                              occupancy_clk;

  always_comb begin
    read = '0;
    read_match = '0;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < SPINE_TILES; p++) begin
        if (position[s][p] && !done[s]) begin
          read[WALK_ORDER[s][p]] = chunk[s];
          read_match[WALK_ORDER[s][p]] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic [3:0][COUNT_WIDTH-1:0] outcome;
      logic [3:0][2:1]             outcome_values;
      logic [3:0][KEPT_MAX:1]      outcome_room;
      logic [1:0]                  choice;
      outcome[0] = occupancy[t];
      outcome[1] = occupancy[t] - COUNT_WIDTH'(read[t]);
      outcome[2] = occupancy[t] + COUNT_WIDTH'(cand_kept[t]);
      outcome[3] = occupancy[t] + COUNT_WIDTH'(cand_kept[t]) - COUNT_WIDTH'(read[t]);
      for (int o = 0; o < 4; o++) begin
        for (int k = 1; k <= 2; k++)
          outcome_values[o][k] = outcome[o] >= COUNT_WIDTH'(k);
        for (int k = 1; k <= KEPT_MAX; k++)
          outcome_room[o][k] = outcome[o] <= COUNT_WIDTH'(RESULT_ENTRIES - k);
      end
      choice = {keep_issue, ro_issue && read_match[t]};
      occupancy_next[t] = outcome[choice];
      has_values_next[t] = outcome_values[choice];
      has_room_next[t] = outcome_room[choice];
    end
  end

  // The gate opens on a keeping candidate or an active walk, both known
  // early; without an issue the choice holds the count.
  vdsp_clock_gate u_occupancy_gate (
    .clk         (clk),
    .enable      (cand_keeps || active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (occupancy_clk)
  );

  always_ff @(posedge occupancy_clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      has_values <= '0;
      has_room <= '1;
    end
    else begin
      occupancy <= occupancy_next;
      has_values <= has_values_next;
      has_room <= has_room_next;
    end
  end

  // OUTPUT FIFO CREDITS
  logic [6:0] credits;
  logic [6:0] credits_next;

  assign credits_next = credits - (ro_issue ? 7'(step_count) : 7'd0) + (credit_return ? 7'd4 : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 7'(OUT_FIFO_RESULTS);
      credit_flags <= '1;
    end
    else begin
      credits <= credits_next;
      for (int k = 1; k <= 4; k++)
        credit_flags[k] <= credits_next >= 7'(k);
    end
  end

  // Each check reads the state 2 cycles after its start, so that a
  // power-up state that reset has not yet reached is never judged.
  queue_bounded: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    ##2 ((group_push && ~load_group && queue_count == 2'(QUEUE_DEPTH)) == 1'b0)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_check
    occupancy_bounded: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      ##2 (occupancy[t] <= COUNT_WIDTH'(RESULT_ENTRIES))
    );
  end

endmodule
