// Gijon-DMAP shared sizes, codes and types
package dmap_pkg;

  // sizing
  localparam int LLR_LANES = 2;
  localparam int OUT_LANES = (LLR_LANES < 2) ? LLR_LANES : 2;
  localparam int SCAN_CHAINS = 8;
  localparam int CORE_CHAINS = 7;

  // stream formats
  localparam int SAMPLE_BITS = 12;
  localparam int INDEX_BITS = 16;
  localparam int CARRIERS = 8;
  localparam int LLR_BITS = 6;
  localparam int LLRS_PER_SYMBOL = 5;

  // combine buffer
  localparam int BANKS = 16;
  localparam int BANK_WORDS = 256;
  localparam int WINDOW = 4096;
  localparam int SUM_BITS = 23;
  localparam int WEIGHT_SUM_BITS = 11;
  localparam int COUNT_BITS = 3;
  localparam int EPOCH_BITS = 4;
  localparam int PRODUCT_BITS = 20;

  // frame layout per carrier
  localparam int BLOCK_DATA = 1440;
  localparam int BLOCK_PILOTS = 36;
  localparam int BLOCK_LENGTH = BLOCK_DATA + BLOCK_PILOTS;
  localparam int WEIGHT_SWITCH_OFFSET = 256;

  // LLR lane depth, from a symbol entering a lane to its LLRs at the lane output
  localparam int LANE_LATENCY = 24;

  // modulation codes
  localparam logic [1:0] MOD_QPSK = 2'd0;
  localparam logic [1:0] MOD_8PSK = 2'd1;
  localparam logic [1:0] MOD_16APSK = 2'd2;
  localparam logic [1:0] MOD_32APSK = 2'd3;

  // combine buffer word, 64 bits
  typedef struct packed {
    logic [EPOCH_BITS-1:0] epoch;
    logic [COUNT_BITS-1:0] count;
    logic [WEIGHT_SUM_BITS-1:0] weight_sum;
    logic signed [SUM_BITS-1:0] sum_q;
    logic signed [SUM_BITS-1:0] sum_i;
  } word_t;

  // one configuration set in core_clk
  typedef struct packed {
    logic [2:0] spread;
    logic [1:0] modulation;
    logic [7:0] llr_scale;
    logic [7:0] default_weight;
    logic [63:0][7:0] weights;
  } config_t;

  // constellation point table, filled by the rotation engine
  typedef struct packed {
    logic [22:0] boundary_outer;
    logic [22:0] boundary_inner;
    logic [35:0][11:0] point_q;
    logic [35:0][11:0] point_i;
  } points_t;

  // shadow registers, copied into a free set by a commit
  typedef struct packed {
    logic [15:0] idle_timeout;
    logic [15:0] activation;
    logic [2:0][9:0] phase;
    logic [2:0][10:0] radius;
    config_t settings;
  } shadow_t;

  // status counters
  typedef struct packed {
    logic [31:0] stalls;
    logic [31:0] erased;
    logic [31:0] forced;
    logic [31:0] early;
    logic [31:0] late;
  } counters_t;

endpackage
