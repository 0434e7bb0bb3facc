// Rounding shift and saturation of one kept complex value.
module vdsp_round_saturate
  import vdsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 kept_valid,   // T+5
  input  logic [4:0]           shift,        // T+5
  input  logic [ACC_WIDTH-1:0] kept_real,    // T+5
  input  logic [ACC_WIDTH-1:0] kept_imag,
  output logic [31:0]          result        // T+7, Q high and I low
);

  localparam int SHIFTED_WIDTH = 18;

  // Only the low bits of the shifted value reach the rounding stage. When
  // it does not fit them, the result saturates on its sign.
  typedef struct packed {
    logic                     negative;
    logic                     in_range;
    logic [SHIFTED_WIDTH-1:0] value;
  } shifted_t;

  // The value is doubled before the shift, so a shift of s gives
  // x >>> (s - 1) for s >= 1 and 2x for s = 0. Rounding then halves it.
  function automatic shifted_t shift_part(
    input logic [ACC_WIDTH-1:0] kept,
    input logic [4:0]           amount
  );
    logic signed [ACC_WIDTH:0] doubled;
    logic signed [ACC_WIDTH:0] shifted;
    shifted_t                  part;

    doubled = $signed({kept, 1'b0});
    shifted = doubled >>> amount;
    part.negative = shifted[ACC_WIDTH];
    part.in_range = &shifted[ACC_WIDTH:SHIFTED_WIDTH-1] | ~|shifted[ACC_WIDTH:SHIFTED_WIDTH-1];
    part.value = shifted[SHIFTED_WIDTH-1:0];
    return part;
  endfunction

  // Round half up and saturate to 16 bits
  function automatic logic [15:0] round_part(input shifted_t part);
    logic [SHIFTED_WIDTH-1:0] rounded;

    rounded = {part.value[SHIFTED_WIDTH-1], part.value[SHIFTED_WIDTH-1:1]} + SHIFTED_WIDTH'(part.value[0]);
    if (!part.in_range)
      return part.negative ? 16'h8000 : 16'h7fff;
    else if (rounded[SHIFTED_WIDTH-1:15] != {3{rounded[SHIFTED_WIDTH-1]}})
      return rounded[SHIFTED_WIDTH-1] ? 16'h8000 : 16'h7fff;
    else
      return rounded[15:0];
  endfunction

  // SHIFT (T+6)
  shifted_t shifted_real;
  shifted_t shifted_imag;
  logic shifted_clk;

  vdsp_clock_gate shifted_gate (
    .clk         (clk),
    .enable      (kept_valid),
    .test_enable (scan_en),
    .gated_clk   (shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    shifted_real <= shift_part(kept_real, shift);
    shifted_imag <= shift_part(kept_imag, shift);
  end

  // ROUND AND SATURATE (T+7)
  assign result = {round_part(shifted_imag), round_part(shifted_real)};

endmodule
