// Operand bank of complex entries, each loaded from a fixed lane.
module vdsp_regbank
  import vdsp_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [3:0]             tile_id,
  input  logic                   gram,
  input  logic                   write_enable,
  input  logic                   write_half,
  input  logic [1:0]             write_quad,
  input  logic [LANES-1:0][31:0] lane,
  input  logic                   read_half,
  input  logic [1:0]             read_column,
  output logic [1:0][31:0]       read_data     // port 0 entries 0 to 3, port 1 entries 4 to 7 of the half
);

  localparam int HALF_ENTRIES = BANK_ENTRIES / 2;

  logic [31:0] entry [BANK_ENTRIES];

  // LANE WRITE ENABLES
  // Entry 8h + 4b + j takes lane j. A Gram load keeps users tile_id to
  // tile_id+7, block b = 1 for the upper four. A matched-filter load takes
  // sample group 0 (tiles 0 to 7) or 2 (tiles 8 to 15) into block 0 and
  // group 1 into block 1.
  logic [1:0][LANES-1:0] block_write;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [3:0] distance;

      distance = {write_quad, 2'(j)} - tile_id;
      if (gram) begin
        block_write[0][j] = write_enable && distance[3:2] == 2'd0;
        block_write[1][j] = write_enable && distance[3:2] == 2'd1;
      end
      else begin
        block_write[0][j] = write_enable && write_quad == {tile_id[3], 1'b0};
        block_write[1][j] = write_enable && write_quad == 2'd1;
      end
    end
  end

  // ENTRIES
  for (genvar h = 0; h < 2; h++) begin : half
    for (genvar b = 0; b < 2; b++) begin : block
      for (genvar j = 0; j < LANES; j++) begin : slot
        logic entry_clk;
        logic [31:0] value;

        vdsp_clock_gate gate (
          .clk         (clk),
          .enable      (block_write[b][j] && write_half == 1'(h)),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          value <= lane[j];
        end

        assign entry[HALF_ENTRIES*h + LANES*b + j] = value;
      end
    end
  end

  // READ PORTS
  // A Gram read of accumulator c returns user tile_id + c on port 0 and
  // tile_id + 4 + c on port 1, so the lane index turns with the tile.
  logic [1:0] column_lane;

  assign column_lane = gram ? read_column + tile_id[1:0] : read_column;

  for (genvar p = 0; p < 2; p++) begin : port
    assign read_data[p] = entry[HALF_ENTRIES*int'(read_half) + LANES*p + int'(column_lane)];
  end

endmodule
