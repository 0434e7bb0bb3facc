// Configuration registers, with a shadow and an active copy of the read side.
module vdsp_config
  import vdsp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // configuration beat at the input head
  input  logic [127:0]                      beat,
  input  logic                              apply,
  output logic                              waits,

  // shadow hand-over
  input  logic                              take,
  output logic                              armed,

  // write side
  output logic [1:0]                        wr_target,
  output logic [1:0]                        wr_direct_pair,
  output logic [7:0]                        wr_base,
  output logic [7:0]                        wr_stride,

  // active read side
  output logic [2:0]                        desc_last,
  output logic [7:0]                        repeat_last,
  output logic [7:0]                        ch_base,
  output logic [7:0]                        ch_stride,
  output logic [7:0]                        smp_base,
  output logic [7:0]                        smp_kstride,
  output logic [7:0]                        smp_gstride,
  output logic [DESCRIPTORS-1:0][21:0]      descriptors
);

  // REGISTER MAP
  localparam int REG_WR_CTRL = 0;
  localparam int REG_SEQ_CTRL = 1;
  localparam int REG_CH_ADDR = 2;
  localparam int REG_SMP_ADDR = 3;
  localparam int REG_DESC = 4;
  localparam int REGS = REG_DESC + DESCRIPTORS;

  localparam logic [7:0] NUM_WR_CTRL = 8'h00;
  localparam logic [7:0] NUM_SEQ_CTRL = 8'h10;
  localparam logic [7:0] NUM_CH_ADDR = 8'h11;
  localparam logic [7:0] NUM_SMP_ADDR = 8'h12;
  localparam logic [7:0] NUM_DESC = 8'h20;

  localparam logic [23:0] RESET_WR_CTRL = 24'h010000;
  localparam logic [23:0] RESET_CH_ADDR = 24'h000400;
  localparam logic [23:0] RESET_SMP_ADDR = 24'h010400;

  // LANE DECODE
  logic [LANES-1:0][REGS-1:0] hit;
  logic [LANES-1:0][23:0]     value;
  logic [REGS-1:0]            write;
  logic [REGS-1:0][23:0]      write_value;
  logic                       read_side;
  logic                       start;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      value[j] = beat[32*j +: 24];
      hit[j] = '0;
      hit[j][REG_WR_CTRL] = beat[32*j+24 +: 8] == NUM_WR_CTRL;
      hit[j][REG_SEQ_CTRL] = beat[32*j+24 +: 8] == NUM_SEQ_CTRL;
      hit[j][REG_CH_ADDR] = beat[32*j+24 +: 8] == NUM_CH_ADDR;
      hit[j][REG_SMP_ADDR] = beat[32*j+24 +: 8] == NUM_SMP_ADDR;
      for (int d = 0; d < DESCRIPTORS; d++)
        hit[j][REG_DESC+d] = beat[32*j+24 +: 8] == NUM_DESC + 8'(d);
    end
  end

  // Lanes apply in order, so the highest lane naming a register wins.
  always_comb begin
    write = '0;
    write_value = '0;
    for (int j = 0; j < LANES; j++) begin
      for (int r = 0; r < REGS; r++) begin
        if (hit[j][r]) begin
          write[r] = 1'b1;
          write_value[r] = value[j];
        end
      end
    end
  end

  always_comb begin
    read_side = 1'b0;
    start = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      read_side = read_side || hit[j][REGS-1:REG_SEQ_CTRL] != '0;
      start = start || (hit[j][REG_SEQ_CTRL] && value[j][23]);
    end
  end

  assign waits = read_side && armed;

  // ARMED FLAG
  always_ff @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (apply && start)
      armed <= 1'b1;
    else if (take)
      armed <= 1'b0;
  end

  // WRITE SIDE
  logic wr_ctrl_clk;

  vdsp_clock_gate u_wr_ctrl_gate (
    .clk         (clk),
    .enable      ((apply && write[REG_WR_CTRL]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (wr_ctrl_clk)
  );

  always_ff @(posedge wr_ctrl_clk) begin
    if (!rst_n) begin
      wr_target <= RESET_WR_CTRL[1:0];
      wr_direct_pair <= RESET_WR_CTRL[3:2];
      wr_base <= RESET_WR_CTRL[15:8];
      wr_stride <= RESET_WR_CTRL[23:16];
    end
    else begin
      wr_target <= write_value[REG_WR_CTRL][1:0];
      wr_direct_pair <= write_value[REG_WR_CTRL][3:2];
      wr_base <= write_value[REG_WR_CTRL][15:8];
      wr_stride <= write_value[REG_WR_CTRL][23:16];
    end
  end

  // SHADOW
  logic [2:0]                   shadow_desc_last;
  logic [7:0]                   shadow_repeat_last;
  logic [15:0]                  shadow_ch;
  logic [23:0]                  shadow_smp;
  logic [DESCRIPTORS-1:0][21:0] shadow_desc;
  logic                         seq_clk;
  logic                         ch_clk;
  logic                         smp_clk;

  vdsp_clock_gate u_seq_gate (
    .clk         (clk),
    .enable      ((apply && write[REG_SEQ_CTRL]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    if (!rst_n) begin
      shadow_desc_last <= '0;
      shadow_repeat_last <= '0;
    end
    else begin
      shadow_desc_last <= write_value[REG_SEQ_CTRL][2:0];
      shadow_repeat_last <= write_value[REG_SEQ_CTRL][10:3];
    end
  end

  vdsp_clock_gate u_ch_gate (
    .clk         (clk),
    .enable      ((apply && write[REG_CH_ADDR]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ch_clk)
  );

  always_ff @(posedge ch_clk) begin
    if (!rst_n)
      shadow_ch <= RESET_CH_ADDR[15:0];
    else
      shadow_ch <= write_value[REG_CH_ADDR][15:0];
  end

  vdsp_clock_gate u_smp_gate (
    .clk         (clk),
    .enable      ((apply && write[REG_SMP_ADDR]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (smp_clk)
  );

  always_ff @(posedge smp_clk) begin
    if (!rst_n)
      shadow_smp <= RESET_SMP_ADDR;
    else
      shadow_smp <= write_value[REG_SMP_ADDR];
  end

  for (genvar d = 0; d < DESCRIPTORS; d++) begin : g_desc
    logic [21:0] desc_q;
    logic        desc_clk;

    vdsp_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      ((apply && write[REG_DESC+d]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      if (!rst_n)
        desc_q <= '0;
      else
        desc_q <= write_value[REG_DESC+d][21:0];
    end

    assign shadow_desc[d] = desc_q;
  end

  // ACTIVE COPY
  // Not reset: a sequence only starts after a take has loaded it.
  logic active_clk;

  vdsp_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    desc_last <= shadow_desc_last;
    repeat_last <= shadow_repeat_last;
    ch_base <= shadow_ch[7:0];
    ch_stride <= shadow_ch[15:8];
    smp_base <= shadow_smp[7:0];
    smp_kstride <= shadow_smp[15:8];
    smp_gstride <= shadow_smp[23:16];
    descriptors <= shadow_desc;
  end

endmodule
