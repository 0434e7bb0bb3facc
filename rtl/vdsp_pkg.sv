// Shared sizes and the broadcast operation word of the Iwakiite-VDSP cluster.
package vdsp_pkg;

  // SIZES
  localparam int MACS_PER_TILE = 3;
  localparam int TILES = 16;
  localparam int LANES = 4;
  localparam int BANK_ENTRIES = 16;
  localparam int ACCS_PER_MAC = 4;
  localparam int ACC_WIDTH = 40;
  localparam int RESULT_ENTRIES = 16;
  localparam int SRAM_DEPTH = 256;
  localparam int SRAM_ADDR_WIDTH = 8;
  localparam int DESCRIPTORS = 8;
  localparam int OUT_FIFO_RESULTS = 64;

  // BROADCAST OPERATION WORD
  typedef struct packed {
    logic [3:0] ro_west_tile;   // readout, west spine
    logic [1:0] ro_west_count;
    logic [3:0] ro_east_tile;   // readout, east spine
    logic [1:0] ro_east_count;
    logic [4:0] shift;          // rounding shift of kept values
    logic       mac_en;         // products enter the accumulators
    logic [1:0] acc_sel;
    logic       rd_half;        // bank half of the multiply operands
    logic       clear;
    logic       keep;
    logic       gram;           // Gram load, read, exchange and keep rules
    logic       conj_own;
    logic       conj_data;
    logic       swap_data;
    logic       neg;
    logic       wr_en;          // bank load from the lanes
    logic       wr_half;
    logic [1:0] wr_quad;
    logic       own_cap;        // own value capture, A and B
    logic [1:0] own_grp;
    logic       own_swap;
  } bc_op_t;

  localparam int BC_OP_WIDTH = $bits(bc_op_t);

endpackage
