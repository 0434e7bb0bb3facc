// SRAM port registers of the four pairs, with the write ahead of a read of the same pair.
module vdsp_arbiter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // write request
  input  logic                wr_valid,
  input  logic [1:0]          wr_pair,
  input  logic [7:0]          wr_addr,
  input  logic [127:0]        wr_data,

  // read request
  input  logic                rd_request,
  input  logic [1:0]          rd_pair,
  input  logic [7:0]          rd_addr,
  input  logic                rd_issue,
  output logic                conflict,

  // SRAM pins
  output logic [3:0]          sram_ce,
  output logic [3:0]          sram_we,
  output logic [3:0][7:0]     sram_addr,
  output logic [127:0]        sram_wdata
);

  logic [3:0] write_hit;
  logic [3:0] read_hit;

  assign conflict = wr_valid && rd_request && wr_pair == rd_pair;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_hit[p] = wr_valid && wr_pair == 2'(p);
      read_hit[p] = rd_issue && rd_pair == 2'(p);
    end
  end

  // ENABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
    end
    else begin
      sram_ce <= write_hit | read_hit;
      sram_we <= write_hit;
    end
  end

  // ADDRESSES
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic [7:0] addr;
    logic       addr_clk;

    vdsp_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (write_hit[p] || read_hit[p]),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr <= write_hit[p] ? wr_addr : rd_addr;
    end

    assign sram_addr[p] = addr;
  end

  // WRITE DATA
  logic wdata_clk;

  vdsp_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= wr_data;
  end

  // Each check reads the state 2 cycles after its start, so that a
  // power-up state that reset has not yet reached is never judged.
  write_before_read: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    ##2 ((write_hit & read_hit) == 4'b0000)
  );

endmodule
