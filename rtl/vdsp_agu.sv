// Strided address generators for the data writes and the two read classes.
module vdsp_agu
  import vdsp_pkg::*;
(
  input  logic       clk,
  input  logic       scan_en,

  // write side
  input  logic       wr_first,
  input  logic       wr_step,
  input  logic [7:0] wr_base,
  input  logic [7:0] wr_stride,
  output logic [7:0] wr_addr,

  // read side settings
  input  logic [7:0] ch_base,
  input  logic [7:0] ch_stride,
  input  logic [7:0] smp_base,
  input  logic [7:0] smp_kstride,
  input  logic [7:0] smp_gstride,

  // read side steps
  input  logic       start,
  input  logic       step,
  input  logic       at_load,
  input  logic       slot_end,
  input  logic       antenna_wrap,
  input  logic       ch_read,
  input  logic       smp_read,
  output logic [7:0] ch_addr,
  output logic [7:0] smp_addr
);

  localparam int PASS_GROUPS = 3;   // sample groups of a matched-filter pass

  // The enables carry the late issue decision; the values only depend on the
  // walker position, which is known early in the cycle.
  logic restart;
  logic new_slot;
  logic new_pass;

  assign restart = !at_load;
  assign new_slot = step && at_load && slot_end;
  assign new_pass = new_slot && antenna_wrap;

  // WRITE ADDRESS
  logic [7:0] wr_next;
  logic       wr_clk;

  assign wr_addr = wr_first ? wr_base : wr_next;

  vdsp_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_step),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_next <= wr_addr + wr_stride;
  end

  // CHANNEL ADDRESS
  logic [7:0] ch_antenna;
  logic [7:0] ch_antenna_next;
  logic       ch_antenna_clk;
  logic       ch_addr_clk;

  assign ch_antenna_next = ch_antenna + ch_stride;

  vdsp_clock_gate u_ch_antenna_gate (
    .clk         (clk),
    .enable      (start || new_slot),
    .test_enable (scan_en),
    .gated_clk   (ch_antenna_clk)
  );

  vdsp_clock_gate u_ch_addr_gate (
    .clk         (clk),
    .enable      (start || new_slot || (step && at_load && ch_read)),
    .test_enable (scan_en),
    .gated_clk   (ch_addr_clk)
  );

  always_ff @(posedge ch_antenna_clk) begin
    if (restart || antenna_wrap)
      ch_antenna <= ch_base;
    else
      ch_antenna <= ch_antenna_next;
  end

  always_ff @(posedge ch_addr_clk) begin
    if (restart || (slot_end && antenna_wrap))
      ch_addr <= ch_base;
    else if (slot_end)
      ch_addr <= ch_antenna_next;
    else
      ch_addr <= ch_addr + 8'd1;
  end

  // SAMPLE ADDRESS
  logic [7:0] smp_pass;
  logic [7:0] smp_pass_next;
  logic [7:0] smp_antenna;
  logic [7:0] smp_antenna_next;
  logic       smp_pass_clk;
  logic       smp_antenna_clk;
  logic       smp_addr_clk;

  assign smp_pass_next = smp_pass + 8'(smp_gstride * PASS_GROUPS);
  assign smp_antenna_next = smp_antenna + smp_kstride;

  vdsp_clock_gate u_smp_pass_gate (
    .clk         (clk),
    .enable      (start || new_pass),
    .test_enable (scan_en),
    .gated_clk   (smp_pass_clk)
  );

  vdsp_clock_gate u_smp_antenna_gate (
    .clk         (clk),
    .enable      (start || new_slot),
    .test_enable (scan_en),
    .gated_clk   (smp_antenna_clk)
  );

  vdsp_clock_gate u_smp_addr_gate (
    .clk         (clk),
    .enable      (start || new_slot || (step && at_load && smp_read)),
    .test_enable (scan_en),
    .gated_clk   (smp_addr_clk)
  );

  always_ff @(posedge smp_pass_clk) begin
    if (restart)
      smp_pass <= smp_base;
    else
      smp_pass <= smp_pass_next;
  end

  always_ff @(posedge smp_antenna_clk) begin
    if (restart)
      smp_antenna <= smp_base;
    else if (antenna_wrap)
      smp_antenna <= smp_pass_next;
    else
      smp_antenna <= smp_antenna_next;
  end

  always_ff @(posedge smp_addr_clk) begin
    if (restart)
      smp_addr <= smp_base;
    else if (slot_end && antenna_wrap)
      smp_addr <= smp_pass_next;
    else if (slot_end)
      smp_addr <= smp_antenna_next;
    else
      smp_addr <= smp_addr + smp_gstride;
  end

endmodule
