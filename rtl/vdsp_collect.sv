// Result collector with the output FIFO and the output stream register.
module vdsp_collect
  import vdsp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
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
  // Results are taken west first, then second, then east, and land on
  // consecutive lanes from the write pointer on.
  logic [3:0]              in_valid;
  logic [3:0][31:0]        in_data;
  logic [PTR_BITS-1:0]     wr_ptr;
  logic [2:0]              in_count;
  logic [LANES-1:0]        lane_we;
  logic [LANES-1:0][31:0]  lane_data;
  logic [LANES-1:0][ROW_BITS-1:0] lane_row;

  assign in_valid = {spine_res_valid[1], spine_res_valid[0]};
  assign in_data = {spine_res_data[1], spine_res_data[0]};

  always_comb begin
    logic [1:0] lane;
    in_count = '0;
    lane_we = '0;
    lane_data = '0;
    for (int i = 0; i < 4; i++) begin
      lane = wr_ptr[1:0] + in_count[1:0];
      for (int l = 0; l < LANES; l++) begin
        if (in_valid[i] && lane == 2'(l)) begin
          lane_we[l] = 1'b1;
          lane_data[l] = lane_data[l] | in_data[i];
        end
      end
      in_count = in_count + 3'(in_valid[i]);
    end
    for (int l = 0; l < LANES; l++)
      lane_row[l] = wr_ptr[ROW_BITS+1:2] + ROW_BITS'(2'(l) < wr_ptr[1:0]);
  end

  // FIFO
  logic [PTR_BITS-3:0]                rd_row;
  logic [FIFO_ROWS-1:0][LANES*32-1:0] fifo_data;
  logic [FIFO_ROWS-1:0]               fifo_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_ptr <= '0;
    else
      wr_ptr <= wr_ptr + PTR_BITS'(in_count);
  end

  for (genvar r = 0; r < FIFO_ROWS; r++) begin : g_row
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [31:0] slot;
      logic        slot_clk;

      vdsp_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (lane_we[l] && lane_row[l] == ROW_BITS'(r)),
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

  // OUTPUT REGISTER
  logic [PTR_BITS-1:0] fill;
  logic                row_ready;
  logic                out_valid;
  logic                load_out;
  logic                out_clk;

  assign fill = wr_ptr - {rd_row, 2'b00};
  assign row_ready = fill >= PTR_BITS'(LANES);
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

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= fifo_data[rd_row[ROW_BITS-1:0]];
    m_axis_tlast <= fifo_last[rd_row[ROW_BITS-1:0]];
  end

  // The register is cleared one edge after reset; the gate drops valid from
  // the first cycle that the reset register is low.
  assign m_axis_tvalid = out_valid && rst_n;

  fifo_no_overflow: assert property (
    @(posedge clk) disable iff (!rst_n)
    fill + PTR_BITS'(in_count) <= PTR_BITS'(OUT_FIFO_RESULTS)
  );

  block_ends_on_last_lane: assert property (
    @(posedge clk) disable iff (!rst_n)
    block_last |-> (in_count != 3'd0 && 2'(wr_ptr[1:0] + in_count[1:0] - 2'd1) == 2'(LANES - 1))
  );

endmodule
