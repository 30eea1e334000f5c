// Gijon-DMAP shared sizes, codes and types
package dmap_pkg;

  // sizing
  localparam int LLR_LANES = 1;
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
  localparam int LANE_LATENCY = 21;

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

  // values after a reset, for the shadow registers and both configuration sets
  // weight k is 4k + 3, entry 63 first
  localparam logic [511:0] DEFAULT_WEIGHTS = {
    8'd255, 8'd251, 8'd247, 8'd243, 8'd239, 8'd235, 8'd231, 8'd227,
    8'd223, 8'd219, 8'd215, 8'd211, 8'd207, 8'd203, 8'd199, 8'd195,
    8'd191, 8'd187, 8'd183, 8'd179, 8'd175, 8'd171, 8'd167, 8'd163,
    8'd159, 8'd155, 8'd151, 8'd147, 8'd143, 8'd139, 8'd135, 8'd131,
    8'd127, 8'd123, 8'd119, 8'd115, 8'd111, 8'd107, 8'd103, 8'd99,
    8'd95, 8'd91, 8'd87, 8'd83, 8'd79, 8'd75, 8'd71, 8'd67,
    8'd63, 8'd59, 8'd55, 8'd51, 8'd47, 8'd43, 8'd39, 8'd35,
    8'd31, 8'd27, 8'd23, 8'd19, 8'd15, 8'd11, 8'd7, 8'd3
  };

  // field order of shadow_t: time-out, activation, phases, radii, settings
  localparam shadow_t SHADOW_DEFAULT = {
    16'd4096,
    16'd0,
    10'd48, 10'd96, 10'd96,
    11'd1700, 11'd1000, 11'd400,
    3'd1, MOD_QPSK, 8'd16, 8'd64, DEFAULT_WEIGHTS
  };

endpackage
