// Broadcast pipeline from the SRAM pairs to the tiles, and the result merge back.
module vdsp_bcast
  import vdsp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // issue register (edge 0)
  input  logic                               op_valid,
  input  logic [BC_OP_WIDTH-1:0]             op,
  input  logic                               op_read,
  input  logic [1:0]                         op_pair,

  // SRAM pairs (edge 1)
  input  logic [3:0][127:0]                  sram_rdata,

  // tiles
  output logic [TILES-1:0]                   tile_rst_n,
  output logic [TILES-1:0]                   tile_valid,
  output logic [TILES-1:0][BC_OP_WIDTH-1:0]  tile_op,
  output logic [TILES-1:0][127:0]            tile_data,
  input  logic [TILES-1:0][1:0]              tile_res_valid,
  input  logic [TILES-1:0][63:0]             tile_res_data,

  // merged results, west (0) and east (1)
  output logic [1:0][1:0]                    spine_res_valid,
  output logic [1:0][63:0]                   spine_res_data
);

  localparam int ROWS = 4;

  // Tiles driven by each row register, by spine and row from the south.
  localparam logic [ROWS-1:0][1:0][3:0] WEST_ROWS = {
    {4'd14, 4'd13},
    {4'd11, 4'd8},
    {4'd6,  4'd5},
    {4'd3,  4'd0}
  };
  localparam logic [ROWS-1:0][1:0][3:0] EAST_ROWS = {
    {4'd15, 4'd12},
    {4'd10, 4'd9},
    {4'd7,  4'd4},
    {4'd2,  4'd1}
  };
  localparam logic [1:0][ROWS-1:0][1:0][3:0] ROW_TILES = {EAST_ROWS, WEST_ROWS};

  // OPERATION STAGE (edge 1)
  // Every stage's valid bit carries the reset bit of the stage before it, so
  // the reset travels with the operations.
  logic                   stage1_rst_n;
  logic                   stage1_valid;
  logic                   stage1_read;
  logic [BC_OP_WIDTH-1:0] stage1_op;
  logic [1:0]             stage1_pair;
  logic                   stage1_clk;

  always_ff @(posedge clk) begin
    stage1_rst_n <= rst_n;
    stage1_valid <= op_valid && rst_n;
    stage1_read <= op_valid && op_read && rst_n;
  end

  vdsp_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_op <= op;
    stage1_pair <= op_pair;
  end

  // READ DATA STAGE (edge 2)
  // The SRAM output is undefined without a read, so the data register loads
  // only after one.
  logic                   stage2_rst_n;
  logic                   stage2_valid;
  logic                   stage2_read;
  logic [BC_OP_WIDTH-1:0] stage2_op;
  logic [127:0]           stage2_data;
  logic                   stage2_op_clk;
  logic                   stage2_data_clk;

  always_ff @(posedge clk) begin
    stage2_rst_n <= stage1_rst_n;
    stage2_valid <= stage1_valid && stage1_rst_n;
    stage2_read <= stage1_read && stage1_rst_n;
  end

  vdsp_clock_gate u_stage2_op_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_op_clk)
  );

  always_ff @(posedge stage2_op_clk) begin
    stage2_op <= stage1_op;
  end

  vdsp_clock_gate u_stage2_data_gate (
    .clk         (clk),
    .enable      (stage1_read),
    .test_enable (scan_en),
    .gated_clk   (stage2_data_clk)
  );

  always_ff @(posedge stage2_data_clk) begin
    stage2_data <= sram_rdata[stage1_pair];
  end

  // SPINES
  logic [1:0][ROWS-1:0][1:0]  row_res_valid;
  logic [1:0][ROWS-1:0][63:0] row_res_data;

  for (genvar s = 0; s < 2; s++) begin : g_spine

    // SPINE FOOT (edge 3)
    logic                   foot_rst_n;
    logic                   foot_valid;
    logic                   foot_read;
    logic [BC_OP_WIDTH-1:0] foot_op;
    logic [127:0]           foot_data;
    logic                   foot_op_clk;
    logic                   foot_data_clk;

    always_ff @(posedge clk) begin
      foot_rst_n <= stage2_rst_n;
      foot_valid <= stage2_valid && stage2_rst_n;
      foot_read <= stage2_read && stage2_rst_n;
    end

    vdsp_clock_gate u_foot_op_gate (
      .clk         (clk),
      .enable      (stage2_valid),
      .test_enable (scan_en),
      .gated_clk   (foot_op_clk)
    );

    always_ff @(posedge foot_op_clk) begin
      foot_op <= stage2_op;
    end

    vdsp_clock_gate u_foot_data_gate (
      .clk         (clk),
      .enable      (stage2_read),
      .test_enable (scan_en),
      .gated_clk   (foot_data_clk)
    );

    always_ff @(posedge foot_data_clk) begin
      foot_data <= stage2_data;
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row

      // ROW REGISTER (edge 4)
      logic                   row_rst_n;
      logic                   row_valid;
      logic [BC_OP_WIDTH-1:0] row_op;
      logic [127:0]           row_data;
      logic                   row_op_clk;
      logic                   row_data_clk;

      always_ff @(posedge clk) begin
        row_rst_n <= foot_rst_n;
        row_valid <= foot_valid && foot_rst_n;
      end

      vdsp_clock_gate u_row_op_gate (
        .clk         (clk),
        .enable      (foot_valid),
        .test_enable (scan_en),
        .gated_clk   (row_op_clk)
      );

      always_ff @(posedge row_op_clk) begin
        row_op <= foot_op;
      end

      vdsp_clock_gate u_row_data_gate (
        .clk         (clk),
        .enable      (foot_read),
        .test_enable (scan_en),
        .gated_clk   (row_data_clk)
      );

      always_ff @(posedge row_data_clk) begin
        row_data <= foot_data;
      end

      for (genvar i = 0; i < 2; i++) begin : g_tile
        assign tile_rst_n[ROW_TILES[s][r][i]] = row_rst_n;
        assign tile_valid[ROW_TILES[s][r][i]] = row_valid;
        assign tile_op[ROW_TILES[s][r][i]] = row_op;
        assign tile_data[ROW_TILES[s][r][i]] = row_data;
      end

      // ROW RESULT MERGE (edge T+8)
      logic [1:0]  merge_valid;
      logic [63:0] merge_data;
      logic [1:0]  merge_in_valid;
      logic [63:0] merge_in_data;
      logic        merge_clk;

      assign merge_in_valid = tile_res_valid[ROW_TILES[s][r][0]] | tile_res_valid[ROW_TILES[s][r][1]];
      assign merge_in_data = tile_res_data[ROW_TILES[s][r][0]] | tile_res_data[ROW_TILES[s][r][1]];

      vdsp_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (merge_in_valid != 2'b00 || merge_valid != 2'b00 || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
      );

      always_ff @(posedge merge_clk) begin
        if (!rst_n) begin
          merge_valid <= '0;
          merge_data <= '0;
        end
        else begin
          merge_valid <= merge_in_valid;
          merge_data <= merge_in_data;
        end
      end

      assign row_res_valid[s][r] = merge_valid;
      assign row_res_data[s][r] = merge_data;
    end

    // SPINE RESULT MERGE (edge T+9)
    logic [1:0]  merge_valid;
    logic [63:0] merge_data;
    logic [1:0]  merge_in_valid;
    logic [63:0] merge_in_data;
    logic        merge_clk;

    always_comb begin
      merge_in_valid = '0;
      merge_in_data = '0;
      for (int r = 0; r < ROWS; r++) begin
        merge_in_valid = merge_in_valid | row_res_valid[s][r];
        merge_in_data = merge_in_data | row_res_data[s][r];
      end
    end

    vdsp_clock_gate u_merge_gate (
      .clk         (clk),
      .enable      (merge_in_valid != 2'b00 || merge_valid != 2'b00 || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
      if (!rst_n) begin
        merge_valid <= '0;
        merge_data <= '0;
      end
      else begin
        merge_valid <= merge_in_valid;
        merge_data <= merge_in_data;
      end
    end

    assign spine_res_valid[s] = merge_valid;
    assign spine_res_data[s] = merge_data;
  end

endmodule
