// Clock edges that bound the power windows of the workload run.
module power_window_probe
  import vdsp_pkg::*;
(
  input logic       clk,
  input logic       op_valid,
  input bc_op_t     op,
  input logic       op_read,
  input logic [3:0] sram_ce,
  input logic [3:0] sram_we,
  input logic       m_axis_tvalid,
  input logic       m_axis_tready
);

  realtime first_read_ns = -1.0;
  realtime last_beat_ns = -1.0;
  realtime last_edge_ns = -1.0;
  realtime period_ns = -1.0;
  realtime filter_read_ns = -1.0;
  bit      gram_seen = 1'b0;
  int      beats = 0;

  // Registered pins: the values read here are the ones the edge takes
  always @(posedge clk) begin
    if (last_edge_ns >= 0.0)
      period_ns = $realtime - last_edge_ns;
    last_edge_ns = $realtime;
    if (first_read_ns < 0.0 && |(sram_ce & ~sram_we))
      first_read_ns = $realtime;
    if (op_valid && op_read && op.gram)
      gram_seen = 1'b1;
    if (filter_read_ns < 0.0 && gram_seen && op_valid && op_read && !op.gram)
      filter_read_ns = $realtime;
    if (m_axis_tvalid && m_axis_tready) begin
      last_beat_ns = $realtime;
      beats++;
    end
  end

  final $display("WINDOW first_read_ns %0.4f filter_read_ns %0.4f last_beat_ns %0.4f period_ns %0.4f beats %0d end_ns %0.4f",
                 first_read_ns, filter_read_ns, last_beat_ns, period_ns, beats, $realtime);

endmodule

bind vdsp_cluster power_window_probe window_probe (
  .clk           (clk),
  .op_valid      (op_valid),
  .op            (op),
  .op_read       (op_read),
  .sram_ce       (sram_ce),
  .sram_we       (sram_we),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready)
);
