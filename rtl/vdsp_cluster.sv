// Top level of the vector DSP cluster with its streams, buffers, sequencer and sixteen tiles.
module vdsp_cluster
  import vdsp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // RESET
  // The port register resets the top. Two copies of it beside the stream
  // ports close the handshakes from the first reset cycle, away from the
  // reset tree. A copy of the tile reset pipe, four stages deep, keeps both
  // streams closed until every tile has left reset.
  logic       rst_n_q;
  logic       in_rst_n_q;
  logic       out_rst_n_q;
  logic [3:0] rst_delay;
  logic       released;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    in_rst_n_q <= rst_n;
    out_rst_n_q <= rst_n;
    rst_delay <= {rst_delay[2:0], rst_n_q};
  end

  assign released = rst_n_q && rst_delay == 4'b1111;

  // INPUT STREAM
  logic [127:0] head_data;
  logic         config_apply;
  logic         config_waits;
  logic [1:0]   wr_target;
  logic [1:0]   wr_direct_pair;
  logic [7:0]   wr_base;
  logic [7:0]   wr_stride;
  logic [3:0]   loaded;
  logic         ch_wr_ptr;
  logic         smp_wr_ptr;
  logic         fill_done;
  logic         fill_class;
  logic         wr_first;
  logic         wr_step;
  logic         wr_valid;
  logic [1:0]   wr_pair;
  logic [7:0]   wr_addr;

  vdsp_axis_in u_axis_in (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .port_rst_n     (in_rst_n_q),
    .scan_en        (scan_en),
    .ready_enable   (released),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .wr_target      (wr_target),
    .wr_direct_pair (wr_direct_pair),
    .config_waits   (config_waits),
    .config_apply   (config_apply),
    .head_data      (head_data),
    .loaded         (loaded),
    .ch_wr_ptr      (ch_wr_ptr),
    .smp_wr_ptr     (smp_wr_ptr),
    .fill_done      (fill_done),
    .fill_class     (fill_class),
    .wr_first       (wr_first),
    .wr_step        (wr_step),
    .wr_valid       (wr_valid),
    .wr_pair        (wr_pair)
  );

  // CONFIGURATION
  logic                         take;
  logic                         armed;
  logic [2:0]                   desc_last;
  logic [7:0]                   repeat_last;
  logic [7:0]                   ch_base;
  logic [7:0]                   ch_stride;
  logic [7:0]                   smp_base;
  logic [7:0]                   smp_kstride;
  logic [7:0]                   smp_gstride;
  logic [DESCRIPTORS-1:0][21:0] descriptors;

  vdsp_config u_config (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .beat           (head_data),
    .apply          (config_apply),
    .waits          (config_waits),
    .take           (take),
    .armed          (armed),
    .wr_target      (wr_target),
    .wr_direct_pair (wr_direct_pair),
    .wr_base        (wr_base),
    .wr_stride      (wr_stride),
    .desc_last      (desc_last),
    .repeat_last    (repeat_last),
    .ch_base        (ch_base),
    .ch_stride      (ch_stride),
    .smp_base       (smp_base),
    .smp_kstride    (smp_kstride),
    .smp_gstride    (smp_gstride),
    .descriptors    (descriptors)
  );

  // ADDRESS GENERATORS
  logic       agu_start;
  logic       agu_step;
  logic       agu_at_load;
  logic       agu_slot_end;
  logic       agu_antenna_wrap;
  logic       agu_ch_read;
  logic       agu_smp_read;
  logic [7:0] ch_addr;
  logic [7:0] smp_addr;

  vdsp_agu u_agu (
    .clk          (clk),
    .scan_en      (scan_en),
    .wr_first     (wr_first),
    .wr_step      (wr_step),
    .wr_base      (wr_base),
    .wr_stride    (wr_stride),
    .wr_addr      (wr_addr),
    .ch_base      (ch_base),
    .ch_stride    (ch_stride),
    .smp_base     (smp_base),
    .smp_kstride  (smp_kstride),
    .smp_gstride  (smp_gstride),
    .start        (agu_start),
    .step         (agu_step),
    .at_load      (agu_at_load),
    .slot_end     (agu_slot_end),
    .antenna_wrap (agu_antenna_wrap),
    .ch_read      (agu_ch_read),
    .smp_read     (agu_smp_read),
    .ch_addr      (ch_addr),
    .smp_addr     (smp_addr)
  );

  // SEQUENCER
  logic                   rd_request;
  logic [1:0]             rd_pair;
  logic [7:0]             rd_addr;
  logic                   rd_issue;
  logic                   conflict;
  logic                   credit_return;
  logic                   op_valid;
  logic [BC_OP_WIDTH-1:0] op;
  logic                   op_read;
  logic [1:0]             op_pair;
  logic                   op_block_last;

  vdsp_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .armed            (armed),
    .take             (take),
    .desc_last        (desc_last),
    .repeat_last      (repeat_last),
    .descriptors      (descriptors),
    .agu_start        (agu_start),
    .agu_step         (agu_step),
    .agu_at_load      (agu_at_load),
    .agu_slot_end     (agu_slot_end),
    .agu_antenna_wrap (agu_antenna_wrap),
    .agu_ch_read      (agu_ch_read),
    .agu_smp_read     (agu_smp_read),
    .ch_addr          (ch_addr),
    .smp_addr         (smp_addr),
    .fill_done        (fill_done),
    .fill_class       (fill_class),
    .loaded           (loaded),
    .ch_wr_ptr        (ch_wr_ptr),
    .smp_wr_ptr       (smp_wr_ptr),
    .rd_request       (rd_request),
    .rd_pair          (rd_pair),
    .rd_addr          (rd_addr),
    .rd_issue         (rd_issue),
    .conflict         (conflict),
    .credit_return    (credit_return),
    .op_valid         (op_valid),
    .op               (op),
    .op_read          (op_read),
    .op_pair          (op_pair),
    .op_block_last    (op_block_last)
  );

  // SRAM PORTS
  logic [3:0]        sram_ce;
  logic [3:0]        sram_we;
  logic [3:0][7:0]   sram_addr;
  logic [127:0]      sram_wdata;
  logic [3:0][127:0] sram_rdata;

  vdsp_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_pair    (wr_pair),
    .wr_addr    (wr_addr),
    .wr_data    (head_data),
    .rd_request (rd_request),
    .rd_pair    (rd_pair),
    .rd_addr    (rd_addr),
    .rd_issue   (rd_issue),
    .conflict   (conflict),
    .sram_ce    (sram_ce),
    .sram_we    (sram_we),
    .sram_addr  (sram_addr),
    .sram_wdata (sram_wdata)
  );

  // SRAMS
  vdsp_sram u_sram_ch0_a (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[63:0]),
    .rdata (sram_rdata[0][63:0])
  );

  vdsp_sram u_sram_ch0_b (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[127:64]),
    .rdata (sram_rdata[0][127:64])
  );

  vdsp_sram u_sram_ch1_a (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[63:0]),
    .rdata (sram_rdata[1][63:0])
  );

  vdsp_sram u_sram_ch1_b (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[127:64]),
    .rdata (sram_rdata[1][127:64])
  );

  vdsp_sram u_sram_smp0_a (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[63:0]),
    .rdata (sram_rdata[2][63:0])
  );

  vdsp_sram u_sram_smp0_b (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[127:64]),
    .rdata (sram_rdata[2][127:64])
  );

  vdsp_sram u_sram_smp1_a (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[63:0]),
    .rdata (sram_rdata[3][63:0])
  );

  vdsp_sram u_sram_smp1_b (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[127:64]),
    .rdata (sram_rdata[3][127:64])
  );

  // BROADCAST AND RESULT MERGE
  logic [TILES-1:0]                  tile_rst_n;
  logic [TILES-1:0]                  tile_valid;
  logic [TILES-1:0][BC_OP_WIDTH-1:0] tile_op;
  logic [TILES-1:0][127:0]           tile_data;
  logic [TILES-1:0][1:0]             tile_res_valid;
  logic [TILES-1:0][63:0]            tile_res_data;
  logic [1:0][1:0]                   spine_res_valid;
  logic [1:0][63:0]                  spine_res_data;

  vdsp_bcast u_bcast (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op              (op),
    .op_read         (op_read),
    .op_pair         (op_pair),
    .sram_rdata      (sram_rdata),
    .tile_rst_n      (tile_rst_n),
    .tile_valid      (tile_valid),
    .tile_op         (tile_op),
    .tile_data       (tile_data),
    .tile_res_valid  (tile_res_valid),
    .tile_res_data   (tile_res_data),
    .spine_res_valid (spine_res_valid),
    .spine_res_data  (spine_res_data)
  );

  // TILES
  vdsp_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .tile_id   (4'd0),
    .bc_valid  (tile_valid[0]),
    .bc_op     (tile_op[0]),
    .bc_data   (tile_data[0]),
    .res_valid (tile_res_valid[0]),
    .res_data  (tile_res_data[0]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .tile_id   (4'd1),
    .bc_valid  (tile_valid[1]),
    .bc_op     (tile_op[1]),
    .bc_data   (tile_data[1]),
    .res_valid (tile_res_valid[1]),
    .res_data  (tile_res_data[1]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .tile_id   (4'd2),
    .bc_valid  (tile_valid[2]),
    .bc_op     (tile_op[2]),
    .bc_data   (tile_data[2]),
    .res_valid (tile_res_valid[2]),
    .res_data  (tile_res_data[2]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .tile_id   (4'd3),
    .bc_valid  (tile_valid[3]),
    .bc_op     (tile_op[3]),
    .bc_data   (tile_data[3]),
    .res_valid (tile_res_valid[3]),
    .res_data  (tile_res_data[3]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .tile_id   (4'd4),
    .bc_valid  (tile_valid[4]),
    .bc_op     (tile_op[4]),
    .bc_data   (tile_data[4]),
    .res_valid (tile_res_valid[4]),
    .res_data  (tile_res_data[4]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .tile_id   (4'd5),
    .bc_valid  (tile_valid[5]),
    .bc_op     (tile_op[5]),
    .bc_data   (tile_data[5]),
    .res_valid (tile_res_valid[5]),
    .res_data  (tile_res_data[5]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[6]),
    .tile_id   (4'd6),
    .bc_valid  (tile_valid[6]),
    .bc_op     (tile_op[6]),
    .bc_data   (tile_data[6]),
    .res_valid (tile_res_valid[6]),
    .res_data  (tile_res_data[6]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[7]),
    .tile_id   (4'd7),
    .bc_valid  (tile_valid[7]),
    .bc_op     (tile_op[7]),
    .bc_data   (tile_data[7]),
    .res_valid (tile_res_valid[7]),
    .res_data  (tile_res_data[7]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_8 (
    .clk       (clk),
    .rst_n     (tile_rst_n[8]),
    .tile_id   (4'd8),
    .bc_valid  (tile_valid[8]),
    .bc_op     (tile_op[8]),
    .bc_data   (tile_data[8]),
    .res_valid (tile_res_valid[8]),
    .res_data  (tile_res_data[8]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_9 (
    .clk       (clk),
    .rst_n     (tile_rst_n[9]),
    .tile_id   (4'd9),
    .bc_valid  (tile_valid[9]),
    .bc_op     (tile_op[9]),
    .bc_data   (tile_data[9]),
    .res_valid (tile_res_valid[9]),
    .res_data  (tile_res_data[9]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_10 (
    .clk       (clk),
    .rst_n     (tile_rst_n[10]),
    .tile_id   (4'd10),
    .bc_valid  (tile_valid[10]),
    .bc_op     (tile_op[10]),
    .bc_data   (tile_data[10]),
    .res_valid (tile_res_valid[10]),
    .res_data  (tile_res_data[10]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_11 (
    .clk       (clk),
    .rst_n     (tile_rst_n[11]),
    .tile_id   (4'd11),
    .bc_valid  (tile_valid[11]),
    .bc_op     (tile_op[11]),
    .bc_data   (tile_data[11]),
    .res_valid (tile_res_valid[11]),
    .res_data  (tile_res_data[11]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_12 (
    .clk       (clk),
    .rst_n     (tile_rst_n[12]),
    .tile_id   (4'd12),
    .bc_valid  (tile_valid[12]),
    .bc_op     (tile_op[12]),
    .bc_data   (tile_data[12]),
    .res_valid (tile_res_valid[12]),
    .res_data  (tile_res_data[12]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_13 (
    .clk       (clk),
    .rst_n     (tile_rst_n[13]),
    .tile_id   (4'd13),
    .bc_valid  (tile_valid[13]),
    .bc_op     (tile_op[13]),
    .bc_data   (tile_data[13]),
    .res_valid (tile_res_valid[13]),
    .res_data  (tile_res_data[13]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_14 (
    .clk       (clk),
    .rst_n     (tile_rst_n[14]),
    .tile_id   (4'd14),
    .bc_valid  (tile_valid[14]),
    .bc_op     (tile_op[14]),
    .bc_data   (tile_data[14]),
    .res_valid (tile_res_valid[14]),
    .res_data  (tile_res_data[14]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  vdsp_tile u_tile_15 (
    .clk       (clk),
    .rst_n     (tile_rst_n[15]),
    .tile_id   (4'd15),
    .bc_valid  (tile_valid[15]),
    .bc_op     (tile_op[15]),
    .bc_data   (tile_data[15]),
    .res_valid (tile_res_valid[15]),
    .res_data  (tile_res_data[15]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  // OUTPUT STREAM
  vdsp_collect u_collect (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .port_rst_n      (out_rst_n_q),
    .scan_en         (scan_en),
    .out_enable      (released),
    .spine_res_valid (spine_res_valid),
    .spine_res_data  (spine_res_data),
    .op_block_last   (op_block_last),
    .credit_return   (credit_return),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast)
  );

  // BROADCAST TIMING
  // The issue register and the SRAM address register load at one edge, and
  // every tile's input register takes the word at the fifth edge after it.
  // Each check judges only states that reset has reached.
  logic [3:0] sram_reading;

  assign sram_reading = sram_ce & ~sram_we;

  read_with_issue: assert property (
    @(posedge clk) disable iff (rst_n_q !== 1'b1)
    ##2 (sram_reading == (op_read ? 4'(1) << op_pair : 4'd0))
  );

  for (genvar t = 0; t < TILES; t++) begin : g_broadcast_check
    tile_takes_issue: assert property (
      @(posedge clk) disable iff (rst_n_q !== 1'b1)
      $past(rst_n_q === 1'b1, 8) |-> (tile_valid[t] == $past(op_valid, 4) && (tile_valid[t] == 1'b0 || tile_op[t] == $past(op, 4)))
    );
  end

endmodule
