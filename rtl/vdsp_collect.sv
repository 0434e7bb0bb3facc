// Result collector with the output FIFO and the output stream register.
module vdsp_collect
  import vdsp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic             out_enable,

  // merged results, west (0) and east (1)
  input  logic [1:0][1:0]  spine_res_valid,
  input  logic [1:0][63:0] spine_res_data,

  // block end, from the issue register
  input  logic             op_block_last,

  // output FIFO credits
  output logic             credit_return,

  // output stream
  output logic [127:0]     m_axis_tdata,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             m_axis_tlast
);

  // Issue register to spine merge register: four broadcast stages, the tile
  // input register, seven tile stages, row and spine merge.
  localparam int READOUT_LATENCY = 14;
  localparam int FIFO_ROWS = OUT_FIFO_RESULTS / LANES;
  localparam int ROW_BITS = $clog2(FIFO_ROWS);
  localparam int PTR_BITS = $clog2(OUT_FIFO_RESULTS) + 1;

  // BLOCK END DELAY
  logic [READOUT_LATENCY-1:0] last_delay;
  logic                       block_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_delay <= '0;
    else
      last_delay <= {last_delay[READOUT_LATENCY-2:0], op_block_last};
  end

  assign block_last = last_delay[READOUT_LATENCY-1];

  // PACKING
  // A tile returns its first result alone or both, so each spine brings 0, 1
  // or 2 results from its first slot on. Relative to the write pointer, lane
  // offsets 0 to 3 take west first, west second, east first, east second,
  // with the east pair moved down over the missing west results.
  logic [1:0]                      west_valid;
  logic [1:0]                      east_valid;
  logic [31:0]                     west_first;
  logic [31:0]                     west_second;
  logic [31:0]                     east_first;
  logic [31:0]                     east_second;
  logic [PTR_BITS-1:0]             wr_ptr;
  logic [2:0]                      in_count;
  logic [3:0]                      offset_we;
  logic [3:0][31:0]                offset_data;
  logic [LANES-1:0]                lane_we;
  logic [LANES-1:0][31:0]          lane_data;
  logic [LANES-1:0][FIFO_ROWS-1:0] lane_rows;

  assign west_valid = spine_res_valid[0];
  assign east_valid = spine_res_valid[1];
  assign west_first = spine_res_data[0][31:0];
  assign west_second = spine_res_data[0][63:32];
  assign east_first = spine_res_data[1][31:0];
  assign east_second = spine_res_data[1][63:32];
  assign in_count = 3'(west_valid[0]) + 3'(west_valid[1]) + 3'(east_valid[0]) + 3'(east_valid[1]);

  always_comb begin
    offset_we[0] = west_valid[0] || east_valid[0];
    offset_we[1] = west_valid[1] || (west_valid[0] && east_valid[0]) || (!west_valid[0] && east_valid[1]);
    offset_we[2] = (west_valid[1] && east_valid[0]) || (!west_valid[1] && west_valid[0] && east_valid[1]);
    offset_we[3] = west_valid[1] && east_valid[1];
    offset_data[0] = west_valid[0] ? west_first : east_first;
    if (west_valid[1])
      offset_data[1] = west_second;
    else if (west_valid[0])
      offset_data[1] = east_first;
    else
      offset_data[1] = east_second;
    offset_data[2] = west_valid[1] ? east_first : east_second;
    offset_data[3] = east_second;
  end

  // The write row is also kept one-hot, so the slot enables decode from
  // registers. Lanes below the pointer's lane belong to the next row.
  logic [FIFO_ROWS-1:0] row_hot;
  logic [FIFO_ROWS-1:0] next_row_hot;
  logic                 row_advance;

  assign next_row_hot = {row_hot[FIFO_ROWS-2:0], row_hot[FIFO_ROWS-1]};
  assign row_advance = 3'(wr_ptr[1:0]) + in_count >= 3'(LANES);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_we[l] = offset_we[2'(l) - wr_ptr[1:0]];
      lane_data[l] = offset_data[2'(l) - wr_ptr[1:0]];
      lane_rows[l] = (2'(l) < wr_ptr[1:0]) ? next_row_hot : row_hot;
    end
  end

  // FIFO
  logic [PTR_BITS-3:0]                rd_row;
  logic [FIFO_ROWS-1:0][LANES*32-1:0] fifo_data;
  logic [FIFO_ROWS-1:0]               fifo_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      row_hot <= FIFO_ROWS'(1);
    end
    else begin
      wr_ptr <= wr_ptr + PTR_BITS'(in_count);
      if (row_advance)
        row_hot <= next_row_hot;
    end
  end

  for (genvar r = 0; r < FIFO_ROWS; r++) begin : g_row
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [31:0] slot;
      logic        slot_clk;

      vdsp_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (lane_we[l] && lane_rows[l][r]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot <= lane_data[l];
      end

      assign fifo_data[r][32*l +: 32] = slot;

      // Blocks are whole beats, so a block's last result always lands on the
      // last lane and marks that row.
      if (l == LANES - 1) begin : g_last
        logic row_last;

        always_ff @(posedge slot_clk) begin
          row_last <= block_last;
        end

        assign fifo_last[r] = row_last;
      end
    end
  end

  // SYMMETRIC SATURATION
  // A part that would leave as 0x8000 (-32768) leaves as 0x8001, so the
  // detector that follows can conjugate any result.
  function automatic logic [LANES*32-1:0] symmetric(input logic [LANES*32-1:0] beat);
    logic [LANES*32-1:0] result;

    result = beat;
    for (int part = 0; part < 2 * LANES; part++)
      result[16*part] = beat[16*part] | (beat[16*part +: 16] == 16'h8000);
    return result;
  endfunction

  // OUTPUT REGISTER
  logic                row_ready;
  logic                out_valid;
  logic                load_out;
  logic                out_clk;

  // The FIFO holds at most 64 results, so a whole row is waiting exactly
  // when the write pointer has left the read row.
  assign row_ready = wr_ptr[PTR_BITS-1:2] != rd_row;
  assign load_out = row_ready && (!out_valid || m_axis_tready) && out_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_row <= '0;
      out_valid <= 1'b0;
      credit_return <= 1'b0;
    end
    else begin
      if (load_out)
        rd_row <= rd_row + 1'b1;
      if (load_out)
        out_valid <= 1'b1;
      else if (m_axis_tready)
        out_valid <= 1'b0;
      credit_return <= load_out;
    end
  end

  vdsp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  logic out_last;

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= symmetric(fifo_data[rd_row[ROW_BITS-1:0]]);
    out_last <= fifo_last[rd_row[ROW_BITS-1:0]];
  end

  // The valid register clears one edge after the reset register; the gate
  // drops valid from the first cycle of reset.
  assign m_axis_tvalid = out_valid && port_rst_n;

  // The last flag sits on the gated data clock with no reset, so it is
  // qualified by valid to be known from the second reset cycle on.
  assign m_axis_tlast = out_last && m_axis_tvalid;

  // CHECKS
  logic [PTR_BITS-1:0] fill;

  assign fill = wr_ptr - {rd_row, 2'b00};

  // Each check reads the state 2 cycles after its start, so that a
  // power-up state that reset has not yet reached is never judged.
  fifo_no_overflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    ##2 (fill + PTR_BITS'(in_count) <= PTR_BITS'(OUT_FIFO_RESULTS))
  );

  row_hot_follows_pointer: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    ##2 (row_hot == FIFO_ROWS'(1) << wr_ptr[ROW_BITS+1:2])
  );

  first_result_first: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    ##2 (west_valid != 2'b10 && east_valid != 2'b10)
  );

  block_ends_on_last_lane: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    ##2 (block_last == 1'b0 || (in_count != 3'd0 && 2'(wr_ptr[1:0] + in_count[1:0] - 2'd1) == 2'(LANES - 1)))
  );

endmodule
