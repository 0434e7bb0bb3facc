// Complex multiply-accumulate unit with four accumulators per part.
module vdsp_cmac
  import vdsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          multiply,        // T, loads the digits
  input  logic [31:0]                   data,            // T, after the swap
  input  logic [3:0]                    negate,          // T, one bit per product
  input  logic [31:0]                   own,             // T+1, I low and Q high
  input  logic                          operand_valid,   // T+1
  input  logic                          partial_valid,   // T+2
  input  logic                          compress_valid,  // T+3
  input  logic                          product_valid,   // T+4, the product is added
  input  logic [ACCS_PER_MAC-1:0]       accumulate,      // T+4, one-hot accumulator write
  input  logic                          clear,           // T+4
  input  logic                          keep,            // T+4
  output logic [ACC_WIDTH-1:0]          kept_real,       // T+5
  output logic [ACC_WIDTH-1:0]          kept_imag
);

  localparam int DIGITS = 8;
  localparam int HALF_WIDTH = 24;
  localparam int PRODUCT_WIDTH = 33;

  // Products: 0 own.I x data.I and 1 own.Q x data.Q form the real part,
  // 2 own.I x data.Q and 3 own.Q x data.I the imaginary part.
  localparam int PRODUCTS = 4;

  // Radix-4 Booth half product of a 16-bit multiplicand and four encoded
  // digits. Row sign extension is folded into the constant bits of the
  // first row, and each digit's negation bit sits in a free low bit of the
  // next row.
  function automatic logic [HALF_WIDTH-1:0] booth_half(
    input logic [15:0] multiplicand,
    input logic [3:0]  one,
    input logic [3:0]  two,
    input logic [3:0]  negative
  );
    logic [16:0]      magnitude;
    logic [3:0][16:0] row;

    for (int i = 0; i < 4; i++) begin
      magnitude = one[i] ? {multiplicand[15], multiplicand} : (two[i] ? {multiplicand, 1'b0} : 17'd0);
      row[i] = magnitude ^ {17{negative[i]}};
    end

    return {5'b10101, ~row[0][16], row[0][16], row[0][16], row[0][15:0]}
         + {5'd0, ~row[1][16], row[1][15:0], 1'b0, negative[0]}
         + {3'd0, ~row[2][16], row[2][15:0], 1'b0, negative[1], 2'd0}
         + {1'b0, ~row[3][16], row[3][15:0], 1'b0, negative[2], 4'd0}
         + {17'd0, negative[3], 6'd0};
  endfunction

  // Carry-save adder of three rows
  function automatic logic [2*PRODUCT_WIDTH-1:0] carry_save(
    input logic [PRODUCT_WIDTH-1:0] first,
    input logic [PRODUCT_WIDTH-1:0] second,
    input logic [PRODUCT_WIDTH-1:0] third
  );
    logic [PRODUCT_WIDTH-1:0] sum;
    logic [PRODUCT_WIDTH-1:0] carry;

    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // BOOTH DIGITS (T+1)
  // The data operand is held as encoded digits, which takes the encoder
  // out of the partial product stage. A product is negated by flipping
  // its digit signs, so no operand is negated and -32768 needs no 17th bit.
  logic [1:0][DIGITS-1:0] encoded_one;
  logic [1:0][DIGITS-1:0] encoded_two;
  logic [PRODUCTS-1:0][DIGITS-1:0] encoded_negative;
  logic [1:0][DIGITS-1:0] digit_one;
  logic [1:0][DIGITS-1:0] digit_two;
  logic [PRODUCTS-1:0][DIGITS-1:0] digit_negative;
  logic digit_clk;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int i = 0; i < DIGITS; i++) begin
        logic [2:0] triplet;

        triplet = {data[16*part + 2*i +: 2], i == 0 ? 1'b0 : data[16*part + 2*i - 1]};
        encoded_one[part][i] = triplet[0] ^ triplet[1];
        encoded_two[part][i] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
      end
    end
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int i = 0; i < DIGITS; i++) begin
        // products 0 and 3 take data.I, products 1 and 2 data.Q
        encoded_negative[p][i] = data[(p == 1 || p == 2 ? 16 : 0) + 2*i + 1] ^ negate[p];
      end
    end
  end

  vdsp_clock_gate digit_gate (
    .clk         (clk),
    .enable      (multiply),
    .test_enable (scan_en),
    .gated_clk   (digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    digit_one <= encoded_one;
    digit_two <= encoded_two;
    digit_negative <= encoded_negative;
  end

  // PARTIAL PRODUCTS (T+2)
  logic [PRODUCTS-1:0][15:0] multiplicand;
  logic [PRODUCTS-1:0][DIGITS-1:0] one;
  logic [PRODUCTS-1:0][DIGITS-1:0] two;
  logic [PRODUCTS-1:0][1:0][HALF_WIDTH-1:0] half;
  logic [PRODUCTS-1:0][1:0][HALF_WIDTH-1:0] partial;
  logic partial_clk;

  assign multiplicand[0] = own[15:0];
  assign multiplicand[1] = own[31:16];
  assign multiplicand[2] = own[15:0];
  assign multiplicand[3] = own[31:16];
  assign one[0] = digit_one[0];
  assign two[0] = digit_two[0];
  assign one[1] = digit_one[1];
  assign two[1] = digit_two[1];
  assign one[2] = digit_one[1];
  assign two[2] = digit_two[1];
  assign one[3] = digit_one[0];
  assign two[3] = digit_two[0];

  always_comb begin
    for (int p = 0; p < PRODUCTS; p++) begin
      half[p][0] = booth_half(multiplicand[p], one[p][3:0], two[p][3:0], digit_negative[p][3:0]);
      half[p][1] = booth_half(multiplicand[p], one[p][7:4], two[p][7:4], digit_negative[p][7:4]);
    end
  end

  vdsp_clock_gate partial_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= half;
  end

  // CARRY-SAVE COMPRESSION (T+3)
  // Each half becomes {~sign, low bits} less 2^23. The four offsets of a
  // part add up to 0xFF000000 modulo 2^33, which fills the free upper bits
  // of the first row. The two low bits of the carry row are always 0
  // (the last row starts at bit 8), so they are not stored.
  logic [1:0][3:0][PRODUCT_WIDTH-1:0] term;
  logic [1:0][2*PRODUCT_WIDTH-1:0] first_level;
  logic [1:0][2*PRODUCT_WIDTH-1:0] second_level;
  logic [1:0][PRODUCT_WIDTH-1:0] compressed_sum;
  logic [1:0][PRODUCT_WIDTH-1:2] compressed_carry;
  logic compress_clk;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      term[part][0] = {1'b0, 8'hFF, ~partial[2*part][0][23], partial[2*part][0][22:0]};
      term[part][1] = {1'b0, ~partial[2*part][1][23], partial[2*part][1][22:0], 8'd0};
      term[part][2] = {9'd0, ~partial[2*part+1][0][23], partial[2*part+1][0][22:0]};
      term[part][3] = {1'b0, ~partial[2*part+1][1][23], partial[2*part+1][1][22:0], 8'd0};
      first_level[part] = carry_save(term[part][0], term[part][1], term[part][2]);
      second_level[part] = carry_save(first_level[part][PRODUCT_WIDTH-1:0],
                                      first_level[part][2*PRODUCT_WIDTH-1:PRODUCT_WIDTH],
                                      term[part][3]);
    end
  end

  vdsp_clock_gate compress_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (compress_clk)
  );

  always_ff @(posedge compress_clk) begin
    for (int part = 0; part < 2; part++) begin
      compressed_sum[part] <= second_level[part][PRODUCT_WIDTH-1:0];
      compressed_carry[part] <= second_level[part][2*PRODUCT_WIDTH-1:PRODUCT_WIDTH+2];
    end
  end

  // PRODUCT (T+4)
  logic [PRODUCT_WIDTH-1:0] product_real;
  logic [PRODUCT_WIDTH-1:0] product_imag;
  logic product_clk;

  vdsp_clock_gate product_gate (
    .clk         (clk),
    .enable      (compress_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_real <= compressed_sum[0] + {compressed_carry[0], 2'b00};
    product_imag <= compressed_sum[1] + {compressed_carry[1], 2'b00};
  end

  // ACCUMULATE (T+5)
  logic [ACC_WIDTH-1:0] stored_real [ACCS_PER_MAC];
  logic [ACC_WIDTH-1:0] stored_imag [ACCS_PER_MAC];
  logic [ACC_WIDTH-1:0] selected_real;
  logic [ACC_WIDTH-1:0] selected_imag;
  logic [ACC_WIDTH-1:0] addend_real;
  logic [ACC_WIDTH-1:0] addend_imag;
  logic [ACC_WIDTH-1:0] sum_real;
  logic [ACC_WIDTH-1:0] sum_imag;
  logic kept_clk;

  always_comb begin
    selected_real = '0;
    selected_imag = '0;
    for (int c = 0; c < ACCS_PER_MAC; c++) begin
      selected_real |= stored_real[c] & {ACC_WIDTH{accumulate[c]}};
      selected_imag |= stored_imag[c] & {ACC_WIDTH{accumulate[c]}};
    end
  end

  assign addend_real = product_valid ? ACC_WIDTH'($signed(product_real)) : '0;
  assign addend_imag = product_valid ? ACC_WIDTH'($signed(product_imag)) : '0;
  assign sum_real = (clear ? '0 : selected_real) + addend_real;
  assign sum_imag = (clear ? '0 : selected_imag) + addend_imag;

  for (genvar c = 0; c < ACCS_PER_MAC; c++) begin : accumulator
    logic accumulator_clk;
    logic [ACC_WIDTH-1:0] value_real;
    logic [ACC_WIDTH-1:0] value_imag;

    vdsp_clock_gate gate (
      .clk         (clk),
      .enable      (accumulate[c]),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      value_real <= sum_real;
      value_imag <= sum_imag;
    end

    assign stored_real[c] = value_real;
    assign stored_imag[c] = value_imag;
  end

  // KEPT VALUE (T+5)
  vdsp_clock_gate kept_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_real <= selected_real;
    kept_imag <= selected_imag;
  end

endmodule
