// Result FIFO of the tile and its result port registers.
module vdsp_result_buffer
  import vdsp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [MACS_PER_TILE-1:0]       push_valid,   // T+6, in CMAC order
  input  logic [MACS_PER_TILE-1:0][31:0] push_data,
  input  logic [1:0]                     pop_count,    // T+6
  output logic [1:0]                     res_valid,
  output logic [63:0]                    res_data
);

  localparam int M = MACS_PER_TILE;
  localparam int INDEX_WIDTH = $clog2(RESULT_ENTRIES);

  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH:0]   count;
  logic [INDEX_WIDTH-1:0] tail;
  logic [1:0]             pop;
  logic [INDEX_WIDTH:0]   push_total;
  logic [INDEX_WIDTH-1:0] position [M];
  logic [RESULT_ENTRIES-1:0] write_enable;
  logic [31:0]            write_data [RESULT_ENTRIES];
  logic [31:0]            entry [RESULT_ENTRIES];
  logic [31:0]            first;
  logic [31:0]            second;

  // A count of 3 is not defined and reads as 2
  assign pop = pop_count[1] ? 2'd2 : pop_count;
  assign tail = head + count[INDEX_WIDTH-1:0];

  // PUSH POSITIONS
  always_comb begin
    push_total = '0;
    for (int m = 0; m < M; m++) begin
      position[m] = tail + push_total[INDEX_WIDTH-1:0];
      push_total = push_total + (INDEX_WIDTH+1)'(push_valid[m]);
    end
  end

  always_comb begin
    for (int e = 0; e < RESULT_ENTRIES; e++) begin
      write_enable[e] = 1'b0;
      write_data[e] = push_data[0];
      for (int m = 0; m < M; m++) begin
        if (push_valid[m] && position[m] == INDEX_WIDTH'(e)) begin
          write_enable[e] = 1'b1;
          write_data[e] = push_data[m];
        end
      end
    end
  end

  // ENTRIES
  for (genvar e = 0; e < RESULT_ENTRIES; e++) begin : slot
    logic entry_clk;
    logic [31:0] value;

    vdsp_clock_gate gate (
      .clk         (clk),
      .enable      (write_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data[e];
    end

    assign entry[e] = value;
  end

  // POINTERS
  // Pops see the entries before this cycle's pushes, so a readout never
  // takes a value kept by its own operation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end
    else begin
      head <= head + INDEX_WIDTH'(pop);
      count <= count - (INDEX_WIDTH+1)'(pop) + push_total;
    end
  end

  // RESULT PORT
  // The port loads on a readout and on the cycle after one, so it returns
  // to zero for the OR merge outside the tile.
  logic result_clk;

  assign first = entry[head];
  assign second = entry[head + INDEX_WIDTH'(1)];

  vdsp_clock_gate result_gate (
    .clk         (clk),
    .enable      (!rst_n || pop != 2'd0 || res_valid != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      res_valid <= '0;
      res_data <= '0;
    end
    else begin
      res_valid <= {pop == 2'd2, pop != 2'd0};
      res_data <= {pop == 2'd2 ? second : 32'd0, pop != 2'd0 ? first : 32'd0};
    end
  end

  // BUFFER BOUNDS
  // Each check reads the state 8 cycles after its start, so that a
  // power-up state that reset has not yet reached is never judged.
  pop_within_count: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    ##8 ((INDEX_WIDTH+1)'(pop) <= count)
  );

  push_within_room: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    ##8 (32'(count) + 32'(push_total) <= 32'(RESULT_ENTRIES) + 32'(pop))
  );

endmodule
