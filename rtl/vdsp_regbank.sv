// Operand bank of complex entries, loaded a quad at a time from the lanes.
module vdsp_regbank
  import vdsp_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            write_enable,
  input  logic                            write_half,
  input  logic [1:0]                      write_quad,
  input  logic [LANES-1:0][31:0]          lane,
  input  logic                            read_half,
  input  logic [1:0]                      read_column,
  output logic [MACS_PER_TILE-1:0][31:0]  read_data
);

  localparam int M = MACS_PER_TILE;
  localparam int QUADS = BANK_ENTRIES / LANES;
  localparam int INDEX_WIDTH = $clog2(BANK_ENTRIES);

  logic [2:0] target_quad;
  logic [31:0] entry [BANK_ENTRIES];

  // QUAD WRITE
  assign target_quad = 3'(M) * 3'(write_half) + 3'(write_quad);

  for (genvar q = 0; q < QUADS; q++) begin : quad
    logic quad_clk;
    logic [LANES-1:0][31:0] value;

    vdsp_clock_gate gate (
      .clk         (clk),
      .enable      (write_enable && target_quad == 3'(q)),
      .test_enable (scan_en),
      .gated_clk   (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
      value <= lane;
    end

    for (genvar j = 0; j < LANES; j++) begin : slot
      assign entry[LANES*q + j] = value[j];
    end
  end

  // READ PORTS
  for (genvar m = 0; m < M; m++) begin : port
    logic [INDEX_WIDTH-1:0] index;

    assign index = INDEX_WIDTH'(4*M) * INDEX_WIDTH'(read_half)
                 + INDEX_WIDTH'(M) * INDEX_WIDTH'(read_column)
                 + INDEX_WIDTH'(m);
    assign read_data[m] = entry[index];
  end

endmodule
