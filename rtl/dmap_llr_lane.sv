// LLR lane of the demapper
//
// Every cycle the lane can take one combined symbol and gives its five LLRs
// LANE_LATENCY cycles later. The sums are scaled by a reciprocal of the weight
// sum to a point estimate, whose radius picks a ring zone and whose phase,
// from a vectoring CORDIC, picks up to eight candidate points. We then keep
// the nearest candidate (the winner) and, per bit, the nearest candidate with
// the other bit value, so each LLR comes from one distance difference.
module dmap_llr_lane
  import dmap_pkg::*;
  import dmap_tables_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic test_enable,
  input  logic enter_valid,
  // the epoch is the combiner's own
  /* verilator lint_off UNUSEDSIGNAL */
  input  word_t enter_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [INDEX_BITS-1:0] enter_index,
  input  logic enter_set,
  input  config_t [1:0] config_set,
  input  points_t [1:0] point_table,
  input  logic [2:0][9:0] ring_phase [2],
  output logic leave_valid,
  output logic [LLRS_PER_SYMBOL*LLR_BITS-1:0] leave_llr,
  output logic [INDEX_BITS-1:0] leave_index
);

  // stage numbers, counted in registers after entry
  localparam int LOOKUP = 1;
  localparam int MULTIPLY = 2;
  localparam int PRODUCT = 3;
  localparam int SCALE = 4;
  localparam int ROTATE = 5;
  localparam int POINT = 11;
  localparam int PICK = 12;
  localparam int DIFFER = 13;
  localparam int SQUARE = 14;
  localparam int DISTANCE = 15;
  localparam int ORDER = 16;
  localparam int SELECT = 17;
  localparam int SUBTRACT = 18;
  localparam int WEIGH = 19;
  localparam int TOTAL = 20;
  localparam int FINISH = 21;

  // width of Y after step i, last step first, from an exhaustive sweep of the
  // estimate
  localparam logic [43:0] Y_WIDTH = {4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd12, 4'd13, 4'd14, 4'd14};

  // candidate point, label left aligned (LLR b is label bit 4-b)
  typedef struct packed {
    logic [4:0] label;
    logic signed [11:0] q;
    logic signed [11:0] i;
  } candidate_t;

  // We write adds, compares and products out as a prefix adder and a
  // carry-save tree, because synthesis maps a plain add to a slow ripple
  // carry here. All of them work modulo 2^34.
  typedef logic [23:0][33:0] rows_t;

  // prefix adder
  function automatic logic [33:0] add(logic [33:0] left, logic [33:0] right, logic carry_in);
    logic [33:0] half;
    logic [33:0] make;
    logic [33:0] pass;
    half = left ^ right;
    make = left & right;
    pass = half;
    make[0] = make[0] | (half[0] & carry_in);
    for (int span = 1; span < 34; span = span * 2) begin
      for (int b = 33; b >= span; b--) begin
        make[b] = make[b] | (pass[b] & make[b-span]);
        pass[b] = pass[b] & pass[b-span];
      end
    end
    add = half ^ {make[32:0], carry_in};
  endfunction

  // true when left <= right, both below 2^33
  function automatic logic not_above(logic [33:0] left, logic [33:0] right);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = add(right, ~left, 1'b1);
    not_above = !difference[33];
  endfunction

  // carry-save tree, 24 rows down to a sum and a carry
  function automatic logic [1:0][33:0] compress(rows_t rows);
    logic [33:0] queue [68];
    for (int k = 0; k < 24; k++) begin
      queue[k] = rows[k];
    end
    for (int k = 0; k < 22; k++) begin
      logic [33:0] x;
      logic [33:0] y;
      logic [33:0] z;
      x = queue[3*k];
      y = queue[3*k+1];
      z = queue[3*k+2];
      queue[24+2*k] = x ^ y ^ z;
      queue[25+2*k] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    compress = {queue[67], queue[66]};
  endfunction

  // rows of two squares, from the upper triangle of the partial products
  function automatic rows_t square_rows(logic [11:0] first, logic [11:0] second);
    square_rows = '0;
    for (int b = 0; b < 12; b++) begin
      square_rows[b] = {34{first[b]}} & (((34'(first) >> (b + 1)) << (2 * b + 2)) | (34'(1) << (2 * b)));
      square_rows[12+b] = {34{second[b]}} & (((34'(second) >> (b + 1)) << (2 * b + 2)) | (34'(1) << (2 * b)));
    end
  endfunction

  // rows of a product by an unsigned multiplier of up to 24 bits
  function automatic rows_t product_rows(logic [33:0] multiplicand, logic [23:0] multiplier);
    for (int b = 0; b < 24; b++) begin
      product_rows[b] = {34{multiplier[b]}} & (multiplicand << b);
    end
  endfunction

  // stage clocks and symbol side data
  logic [FINISH:0] stage_valid;
  logic [FINISH:1] stage_clock;
  logic [INDEX_BITS-1:0] stage_index [FINISH:0];
  logic stage_set [FINISH:0];
  logic stage_erase [FINISH:0];
  logic [WEIGHT_SUM_BITS-1:0] stage_weight [SELECT-1:0];

  assign stage_valid[0] = enter_valid;
  assign stage_index[0] = enter_index;
  assign stage_set[0] = enter_set;
  assign stage_erase[0] = (enter_word.count == '0) || (enter_word.weight_sum == '0);
  assign stage_weight[0] = enter_word.weight_sum;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid[FINISH:1] <= '0;
    end else begin
      stage_valid[FINISH:1] <= stage_valid[FINISH-1:0];
    end
  end

  // every stage loads only behind a valid symbol
  for (genvar stage = 1; stage <= FINISH; stage++) begin : gen_stage
    logic [INDEX_BITS-1:0] index_reg;
    logic set_reg;
    logic erase_reg;

    dmap_clock_gate u_gate (
      .clock(clock),
      .enable(stage_valid[stage-1]),
      .test_enable(test_enable),
      .gated_clock(stage_clock[stage])
    );

    always_ff @(posedge stage_clock[stage]) begin
      index_reg <= stage_index[stage-1];
      set_reg <= stage_set[stage-1];
      erase_reg <= stage_erase[stage-1];
    end

    assign stage_index[stage] = index_reg;
    assign stage_set[stage] = set_reg;
    assign stage_erase[stage] = erase_reg;

    if (stage < SELECT) begin : gen_weight
      logic [WEIGHT_SUM_BITS-1:0] weight_reg;

      always_ff @(posedge stage_clock[stage]) begin
        weight_reg <= stage_weight[stage-1];
      end

      assign stage_weight[stage] = weight_reg;
    end
  end

  // weight sum normalisation
  logic [WEIGHT_SUM_BITS-1:0] weight_sum;
  logic [3:0] weight_top;
  logic [10:0] weight_normal;

  assign weight_sum = enter_word.weight_sum;

  always_comb begin
    weight_top = '0;
    for (int b = 1; b < 11; b++) begin
      if (weight_sum[b]) begin
        weight_top = 4'(b);
      end
    end
  end

  assign weight_normal = weight_sum << (4'd10 - weight_top);

  // reciprocal lookup
  logic signed [SUM_BITS-1:0] sum_i_lookup;
  logic signed [SUM_BITS-1:0] sum_q_lookup;
  logic [3:0] weight_top_lookup;
  logic [9:0] recip;

  always_ff @(posedge stage_clock[LOOKUP]) begin
    sum_i_lookup <= enter_word.sum_i;
    sum_q_lookup <= enter_word.sum_q;
    weight_top_lookup <= weight_top;
    recip <= RECIPROCAL[10*7'(weight_normal >> 3) +: 10];
  end

  // sums times reciprocal, carry-save first
  logic [1:0][32:0] partial_i;
  logic [1:0][32:0] partial_q;
  logic [3:0] weight_top_partial;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic [3:0] weight_top_product;

  always_ff @(posedge stage_clock[MULTIPLY]) begin
    logic [1:0][33:0] tree_i;
    logic [1:0][33:0] tree_q;
    tree_i = compress(product_rows(34'(sum_i_lookup), 24'(recip)));
    tree_q = compress(product_rows(34'(sum_q_lookup), 24'(recip)));
    partial_i[0] <= tree_i[0][32:0];
    partial_i[1] <= tree_i[1][32:0];
    partial_q[0] <= tree_q[0][32:0];
    partial_q[1] <= tree_q[1][32:0];
    weight_top_partial <= weight_top_lookup;
  end

  always_ff @(posedge stage_clock[PRODUCT]) begin
    product_i <= 33'(add(34'(partial_i[0]), 34'(partial_i[1]), 1'b0));
    product_q <= 33'(add(34'(partial_q[0]), 34'(partial_q[1]), 1'b0));
    weight_top_product <= weight_top_partial;
  end

  // shift and clamp to the point estimate
  logic signed [32:0] scaled_i;
  logic signed [32:0] scaled_q;
  logic signed [11:0] estimate_i_next;
  logic signed [11:0] estimate_q_next;
  logic signed [11:0] estimate_i [PICK:SCALE-1];
  logic signed [11:0] estimate_q [PICK:SCALE-1];

  assign scaled_i = product_i >>> (5'd10 + 5'(weight_top_product));
  assign scaled_q = product_q >>> (5'd10 + 5'(weight_top_product));

  always_comb begin
    estimate_i_next = scaled_i[11:0];
    if (scaled_i > 33'sd2047) begin
      estimate_i_next = 12'sd2047;
    end else if (scaled_i < -33'sd2048) begin
      estimate_i_next = -12'sd2048;
    end
    estimate_q_next = scaled_q[11:0];
    if (scaled_q > 33'sd2047) begin
      estimate_q_next = 12'sd2047;
    end else if (scaled_q < -33'sd2048) begin
      estimate_q_next = -12'sd2048;
    end
  end

  assign estimate_i[SCALE-1] = estimate_i_next;
  assign estimate_q[SCALE-1] = estimate_q_next;

  for (genvar stage = SCALE; stage <= PICK; stage++) begin : gen_estimate
    logic signed [11:0] i_reg;
    logic signed [11:0] q_reg;

    always_ff @(posedge stage_clock[stage]) begin
      i_reg <= estimate_i[stage-1];
      q_reg <= estimate_q[stage-1];
    end

    assign estimate_i[stage] = i_reg;
    assign estimate_q[stage] = q_reg;
  end

  // fold into the right half plane, magnitudes
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic folded;
  logic upper;

  always_ff @(posedge stage_clock[SCALE]) begin
    magnitude_i <= estimate_i_next[11] ? 12'(-estimate_i_next) : estimate_i_next;
    magnitude_q <= estimate_q_next[11] ? 12'(-estimate_q_next) : estimate_q_next;
    folded <= estimate_i_next[11];
    if (estimate_i_next[11]) begin
      upper <= estimate_q_next[11] || (estimate_q_next == '0);
    end else begin
      upper <= !estimate_q_next[11];
    end
  end

  // ring zone from the squared radius
  logic [1:0][24:0] radius_partial;
  logic [24:0] radius_square;
  logic [1:0] zone [POINT-1:ROTATE+1];
  logic [1:0] zone_modulation;
  logic beyond_inner;
  logic beyond_outer;

  always_ff @(posedge stage_clock[ROTATE]) begin
    logic [1:0][33:0] tree;
    tree = compress(square_rows(magnitude_i, magnitude_q));
    radius_partial[0] <= tree[0][24:0];
    radius_partial[1] <= tree[1][24:0];
  end

  always_ff @(posedge stage_clock[ROTATE+1]) begin
    radius_square <= 25'(add(34'(radius_partial[0]), 34'(radius_partial[1]), 1'b0));
  end

  assign zone_modulation = config_set[stage_set[ROTATE+1]].modulation;
  assign beyond_inner = not_above(34'(point_table[stage_set[ROTATE+1]].boundary_inner), 34'(radius_square));
  assign beyond_outer = not_above(34'(point_table[stage_set[ROTATE+1]].boundary_outer), 34'(radius_square));

  always_comb begin
    zone[ROTATE+1] = '0;
    if (zone_modulation == MOD_16APSK) begin
      zone[ROTATE+1] = 2'(beyond_inner);
    end else if (zone_modulation == MOD_32APSK) begin
      zone[ROTATE+1] = 2'(beyond_inner) + 2'(beyond_outer);
    end
  end

  for (genvar stage = ROTATE + 2; stage < POINT; stage++) begin : gen_zone
    logic [1:0] zone_reg;

    always_ff @(posedge stage_clock[stage]) begin
      zone_reg <= zone[stage-1];
    end

    assign zone[stage] = zone_reg;
  end

  // vectoring CORDIC, step 0 folded into the magnitudes, two steps per stage
  logic [14:0] cordic_x [6];
  logic signed [14:0] cordic_y [6];
  logic [11:0] turn [6];
  logic base [ROTATE+3:ROTATE-1];

  logic [12:0] first_x;
  logic signed [11:0] first_y;
  logic [14:0] first_x_reg;
  logic signed [13:0] first_y_reg;
  logic first_turn;

  assign first_x = 13'(magnitude_i) + 13'(magnitude_q);
  assign first_y = upper ? magnitude_q - magnitude_i : magnitude_i - magnitude_q;

  always_ff @(posedge stage_clock[ROTATE]) begin
    first_x_reg <= {first_x[12:0], 2'b00};
    first_y_reg <= {first_y, 2'b00};
    first_turn <= upper;
  end

  assign cordic_x[0] = first_x_reg;
  assign cordic_y[0] = 15'(first_y_reg);
  assign turn[0] = {11'b0, first_turn};
  assign base[ROTATE-1] = folded;

  for (genvar stage = ROTATE; stage <= ROTATE + 3; stage++) begin : gen_base
    logic base_reg;

    always_ff @(posedge stage_clock[stage]) begin
      base_reg <= base[stage-1];
    end

    assign base[stage] = base_reg;
  end

  for (genvar pair = 1; pair <= 5; pair++) begin : gen_step
    localparam int WIDTH = int'(Y_WIDTH[4*(2*pair) +: 4]);
    logic [14:0] x_reg;
    logic signed [WIDTH-1:0] y_reg;
    logic [11:0] turn_reg;

    always_ff @(posedge stage_clock[ROTATE+pair]) begin
      logic [14:0] x;
      logic signed [14:0] y;
      logic [11:0] turns;
      x = cordic_x[pair-1];
      y = cordic_y[pair-1];
      turns = turn[pair-1];
      for (int step = 2 * pair - 1; step <= 2 * pair; step++) begin
        logic [14:0] x_next;
        logic signed [14:0] y_next;
        x_next = 15'(add(34'(x), 34'(15'(y >>> step) ^ {15{y[14]}}), y[14]));
        y_next = 15'(add(34'(y), 34'(15'(x >> step) ^ {15{!y[14]}}), !y[14]));
        if (!y[14]) begin
          turns[step] = 1'b1;
        end
        x = x_next;
        y = y_next;
      end
      x_reg <= x;
      y_reg <= WIDTH'(y);
      turn_reg <= turns;
    end

    assign cordic_x[pair] = x_reg;
    assign cordic_y[pair] = 15'(y_reg);
    assign turn[pair] = turn_reg;
  end

  // phase from the turn directions, then the offset of every ring
  function automatic logic [12:0] turn_sum(logic [11:0] turns, int first, int last);
    turn_sum = '0;
    for (int step = first; step <= last; step++) begin
      if (turns[step]) begin
        turn_sum = turn_sum + 13'(CORDIC_ANGLE[11*step +: 11]);
      end
    end
  endfunction

  localparam logic [12:0] ANGLE_TOTAL = turn_sum(12'hfff, 0, 11);

  logic signed [15:0] phase_early;
  logic signed [15:0] phase_ring [3];

  always_ff @(posedge stage_clock[ROTATE+4]) begin
    phase_early <= (base[ROTATE+3] ? 16'sd6144 : 16'sd0) - 16'(ANGLE_TOTAL)
                 + 16'(2 * turn_sum(turn[3], 0, 6));
  end

  always_ff @(posedge stage_clock[ROTATE+5]) begin
    for (int ring = 0; ring < 3; ring++) begin
      phase_ring[ring] <= phase_early + 16'(2 * turn_sum(turn[4], 7, 8))
                        - 16'({ring_phase[stage_set[ROTATE+4]][ring], 4'b0000});
    end
  end

  // wrap into one turn, keep the top bits for the point numbers
  logic [5:0] sector [3];

  always_comb begin
    for (int ring = 0; ring < 3; ring++) begin
      logic signed [15:0] raw;
      logic [13:0] wrapped;
      raw = phase_ring[ring] + 16'({turn[5][9], turn[5][10], !cordic_y[5][14], 1'b0});
      if (!raw[15]) begin
        wrapped = 14'(raw);
      end else if (raw >= -16'sd12288) begin
        wrapped = 14'(raw + 16'sd12288);
      end else begin
        wrapped = 14'(raw + 16'sd24576);
      end
      sector[ring] = 6'(wrapped >> 8);
    end
  end

  // point numbers k0 and the slot layout
  logic [1:0] point_modulation;
  logic [1:0] point_zone;
  logic [1:0] point_pair;
  logic [1:0] pick_modulation;
  logic pair_first;
  logic middle_first;
  logic ends_middle;
  logic ends_outer;
  logic ends_outer_wide;
  logic body_middle;
  logic body_outer;
  logic table_set;
  logic [3:0] point_middle;
  logic [3:0] point_outer;

  assign point_modulation = config_set[stage_set[POINT-1]].modulation;
  assign point_zone = zone[POINT-1];

  // k0 per ring: the sector is the phase over 256, and 16 s_r is 3 or 4 times a power of two
  always_ff @(posedge stage_clock[POINT]) begin
    point_pair <= 2'(sector[0][5:2] / 4'd3);
    point_middle <= sector[1][5:2];
    point_outer <= 4'(sector[2] / 6'd3);
    table_set <= stage_set[POINT-1];
    pick_modulation <= point_modulation;
    pair_first <= (point_modulation == MOD_16APSK && point_zone != 2'd0)
               || (point_modulation == MOD_32APSK && point_zone == 2'd1);
    middle_first <= point_modulation == MOD_32APSK && point_zone == 2'd2;
    ends_middle <= point_modulation == MOD_16APSK && point_zone != 2'd0;
    ends_outer <= point_modulation == MOD_32APSK && point_zone == 2'd1;
    ends_outer_wide <= point_modulation == MOD_32APSK && point_zone == 2'd2;
    body_middle <= point_modulation[1] && !(point_modulation == MOD_32APSK && point_zone == 2'd2);
    body_outer <= point_modulation == MOD_32APSK && point_zone == 2'd2;
  end

  // candidate points, labels of each ring last point first
  localparam logic [19:0] LABEL_QPSK = {5'd8, 5'd24, 5'd16, 5'd0};
  localparam logic [39:0] LABEL_8PSK = {5'd4, 5'd20, 5'd28, 5'd12, 5'd8, 5'd24, 5'd16, 5'd0};
  localparam logic [19:0] LABEL_16APSK_INNER = {5'd26, 5'd30, 5'd28, 5'd24};
  localparam logic [59:0] LABEL_16APSK_OUTER = {
    5'd8, 5'd10, 5'd2, 5'd18, 5'd22, 5'd6, 5'd14, 5'd12,
    5'd4, 5'd20, 5'd16, 5'd0
  };
  localparam logic [19:0] LABEL_32APSK_INNER = {5'd19, 5'd23, 5'd21, 5'd17};
  localparam logic [59:0] LABEL_32APSK_MIDDLE = {
    5'd16, 5'd18, 5'd2, 5'd3, 5'd7, 5'd6, 5'd22, 5'd20,
    5'd4, 5'd5, 5'd1, 5'd0
  };
  localparam logic [79:0] LABEL_32APSK_OUTER = {
    5'd24, 5'd26, 5'd10, 5'd27, 5'd11, 5'd15, 5'd31, 5'd14,
    5'd30, 5'd28, 5'd12, 5'd29, 5'd13, 5'd9, 5'd25, 5'd8
  };

  candidate_t [7:0] ring_inner;
  candidate_t [11:0] ring_middle;
  candidate_t [15:0] ring_outer;
  candidate_t [7:0] candidate_next;
  candidate_t [7:0] candidate;

  logic [35:0][11:0] point_i;
  logic [35:0][11:0] point_q;

  assign point_i = point_table[table_set].point_i;
  assign point_q = point_table[table_set].point_q;

  for (genvar k = 0; k < 8; k++) begin : gen_inner
    always_comb begin
      ring_inner[k].i = point_i[k];
      ring_inner[k].q = point_q[k];
      case (pick_modulation)
        MOD_QPSK: ring_inner[k].label = LABEL_QPSK[5*(k % 4) +: 5];
        MOD_8PSK: ring_inner[k].label = LABEL_8PSK[5*k +: 5];
        MOD_16APSK: ring_inner[k].label = LABEL_16APSK_INNER[5*(k % 4) +: 5];
        default: ring_inner[k].label = LABEL_32APSK_INNER[5*(k % 4) +: 5];
      endcase
    end
  end

  for (genvar k = 0; k < 12; k++) begin : gen_middle
    always_comb begin
      ring_middle[k].i = point_i[8+k];
      ring_middle[k].q = point_q[8+k];
      ring_middle[k].label = pick_modulation[0] ? LABEL_32APSK_MIDDLE[5*k +: 5] : LABEL_16APSK_OUTER[5*k +: 5];
    end
  end

  for (genvar k = 0; k < 16; k++) begin : gen_outer
    always_comb begin
      ring_outer[k].i = point_i[20+k];
      ring_outer[k].q = point_q[20+k];
      ring_outer[k].label = LABEL_32APSK_OUTER[5*k +: 5];
    end
  end

  // One-hot selects per slot, then an AND-OR of the ring points. Window entry
  // m of a ring is point k0 + m - 2, the pair is points k0 and k0 + 1.
  function automatic logic [15:0] window(logic [15:0] hot, int size, int entry);
    window = '0;
    for (int k = 0; k < size; k++) begin
      window[k] = hot[(k - entry + 2 + size) % size];
    end
  endfunction

  logic [3:0] pair_hot;
  logic [11:0] middle_hot;
  logic [15:0] outer_hot;
  logic [7:0] inner_select [8];
  logic [11:0] middle_select [8];
  logic [15:0] outer_select [8];

  always_comb begin
    pair_hot = 4'(1) << point_pair;
    middle_hot = 12'(1) << point_middle;
    outer_hot = 16'(1) << point_outer;
    for (int slot = 0; slot < 8; slot++) begin
      inner_select[slot] = 8'(1) << slot;
      middle_select[slot] = '0;
      outer_select[slot] = '0;
    end

    // slots 0-1 inner pair or middle pair
    for (int slot = 0; slot < 2; slot++) begin
      if (pair_first) begin
        inner_select[slot] = 8'(window(16'(pair_hot), 4, slot + 2));
      end else if (middle_first) begin
        inner_select[slot] = '0;
        middle_select[slot] = 12'(window(16'(middle_hot), 12, slot + 2));
      end
    end

    // slots 2-3 window ends
    for (int slot = 2; slot < 4; slot++) begin
      if (ends_middle || ends_outer || ends_outer_wide) begin
        inner_select[slot] = '0;
      end
      if (ends_middle) begin
        middle_select[slot] = 12'(window(16'(middle_hot), 12, (slot == 2) ? 0 : 5));
      end else if (ends_outer) begin
        outer_select[slot] = window(outer_hot, 16, slot);
      end else if (ends_outer_wide) begin
        outer_select[slot] = window(outer_hot, 16, (slot == 2) ? 0 : 5);
      end
    end

    // slots 4-7 window middle
    for (int slot = 4; slot < 8; slot++) begin
      if (body_outer || body_middle) begin
        inner_select[slot] = '0;
      end
      if (body_outer) begin
        outer_select[slot] = window(outer_hot, 16, slot - 3);
      end else if (body_middle) begin
        middle_select[slot] = 12'(window(16'(middle_hot), 12, slot - 3));
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      candidate_next[slot] = '0;
      for (int k = 0; k < 8; k++) begin
        candidate_next[slot] = candidate_next[slot] | ({29{inner_select[slot][k]}} & ring_inner[k]);
      end
      for (int k = 0; k < 12; k++) begin
        candidate_next[slot] = candidate_next[slot] | ({29{middle_select[slot][k]}} & ring_middle[k]);
      end
      for (int k = 0; k < 16; k++) begin
        candidate_next[slot] = candidate_next[slot] | ({29{outer_select[slot][k]}} & ring_outer[k]);
      end
    end
  end

  always_ff @(posedge stage_clock[PICK]) begin
    candidate <= candidate_next;
  end

  // distances of the candidates from the estimate
  logic [7:0][11:0] distance_i;
  logic [7:0][11:0] distance_q;
  logic [7:0][4:0] label [SELECT-1:DIFFER-1];

  always_ff @(posedge stage_clock[DIFFER]) begin
    for (int slot = 0; slot < 8; slot++) begin
      logic signed [12:0] forward_i;
      logic signed [12:0] forward_q;
      logic [11:0] backward_i;
      logic [11:0] backward_q;
      forward_i = 13'(estimate_i[PICK]) - 13'(candidate[slot].i);
      backward_i = candidate[slot].i - estimate_i[PICK];
      forward_q = 13'(estimate_q[PICK]) - 13'(candidate[slot].q);
      backward_q = candidate[slot].q - estimate_q[PICK];
      distance_i[slot] <= forward_i[12] ? backward_i : 12'(forward_i);
      distance_q[slot] <= forward_q[12] ? backward_q : 12'(forward_q);
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : gen_slot
    assign label[DIFFER-1][slot] = candidate[slot].label;
  end

  for (genvar stage = DIFFER; stage < SELECT; stage++) begin : gen_label
    logic [7:0][4:0] label_reg;

    always_ff @(posedge stage_clock[stage]) begin
      label_reg <= label[stage-1];
    end

    assign label[stage] = label_reg;
  end

  // squared distances, carry-save first
  logic [7:0][1:0][24:0] distance_partial;
  logic [7:0][24:0] distance;

  always_ff @(posedge stage_clock[SQUARE]) begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [1:0][33:0] tree;
      tree = compress(square_rows(distance_i[slot], distance_q[slot]));
      distance_partial[slot] <= {tree[1][24:0], tree[0][24:0]};
    end
  end

  always_ff @(posedge stage_clock[DISTANCE]) begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [1:0][24:0] pair;
      pair = distance_partial[slot];
      distance[slot] <= 25'(add(34'(pair[0]), 34'(pair[1]), 1'b0));
    end
  end

  // pairwise order, ties go to the lower slot
  logic [7:0][7:0] order;
  logic [7:0][7:0] beats;
  logic [7:0][24:0] ordered;

  always_ff @(posedge stage_clock[ORDER]) begin
    ordered <= distance;
  end

  for (genvar slot = 0; slot < 8; slot++) begin : gen_order
    for (genvar other = 0; other < 8; other++) begin : gen_other
      if (other > slot) begin : gen_compare
        always_ff @(posedge stage_clock[ORDER]) begin
          order[slot][other] <= not_above(34'(distance[slot]), 34'(distance[other]));
        end
      end else begin : gen_unused
        assign order[slot][other] = 1'b0;
      end
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : gen_beats
    for (genvar other = 0; other < 8; other++) begin : gen_other
      if (other > slot) begin : gen_after
        assign beats[slot][other] = order[slot][other];
      end else if (other < slot) begin : gen_before
        assign beats[slot][other] = !order[other][slot];
      end else begin : gen_self
        assign beats[slot][other] = 1'b0;
      end
    end
  end

  // winner and, per bit, the nearest candidate with the other bit value
  logic [7:0] usable;
  logic [7:0] winner_next;
  logic [4:0] winner_label;
  logic [4:0][7:0] rival_next;
  logic [4:0] winner_bits [FINISH-1:SELECT-1];
  logic [4:0] lonely [FINISH-1:SELECT-1];

  assign usable = (config_set[stage_set[SELECT-1]].modulation == MOD_QPSK) ? 8'h0f : 8'hff;

  for (genvar slot = 0; slot < 8; slot++) begin : gen_winner_slot
    always_comb begin
      winner_next[slot] = usable[slot];
      for (int other = 0; other < 8; other++) begin
        if (other != slot && usable[other] && !beats[slot][other]) begin
          winner_next[slot] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner_label = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (winner_next[slot]) begin
        winner_label = winner_label | label[SELECT-1][slot];
      end
    end
  end

  logic [4:0][7:0] other_side;

  for (genvar bit_number = 0; bit_number < 5; bit_number++) begin : gen_bit
    for (genvar slot = 0; slot < 8; slot++) begin : gen_rival_slot
      assign other_side[bit_number][slot] = usable[slot]
                                          && (label[SELECT-1][slot][4-bit_number] != winner_label[4-bit_number]);

      always_comb begin
        rival_next[bit_number][slot] = other_side[bit_number][slot];
        for (int other = 0; other < 8; other++) begin
          if (other != slot && other_side[bit_number][other] && !beats[slot][other]) begin
            rival_next[bit_number][slot] = 1'b0;
          end
        end
      end
    end

    assign winner_bits[SELECT-1][bit_number] = winner_label[4-bit_number];
    assign lonely[SELECT-1][bit_number] = (rival_next[bit_number] == '0);
  end

  for (genvar stage = SELECT; stage < FINISH; stage++) begin : gen_winner
    logic [4:0] winner_reg;
    logic [4:0] lonely_reg;

    always_ff @(posedge stage_clock[stage]) begin
      winner_reg <= winner_bits[stage-1];
      lonely_reg <= lonely[stage-1];
    end

    assign winner_bits[stage] = winner_reg;
    assign lonely[stage] = lonely_reg;
  end

  // distances of the winner and the rivals
  logic [24:0] nearest;
  logic [4:0][24:0] runner;

  always_ff @(posedge stage_clock[SELECT]) begin
    logic [24:0] best;
    best = '0;
    for (int slot = 0; slot < 8; slot++) begin
      best = best | (ordered[slot] & {25{winner_next[slot]}});
    end
    nearest <= best;
    for (int bit_number = 0; bit_number < 5; bit_number++) begin
      logic [24:0] value;
      logic [7:0] rival;
      value = '0;
      rival = rival_next[bit_number];
      for (int slot = 0; slot < 8; slot++) begin
        value = value | (ordered[slot] & {25{rival[slot]}});
      end
      runner[bit_number] <= value;
    end
  end

  // gain G = W * LLR_SCALE
  logic [18:0] gain_product;
  logic [18:0] gain;

  always_ff @(posedge stage_clock[SELECT]) begin
    logic [1:0][33:0] tree;
    tree = compress(product_rows(34'(stage_weight[SELECT-1]), 24'(config_set[stage_set[SELECT-1]].llr_scale)));
    gain_product <= 19'(add(tree[0], tree[1], 1'b0));
  end

  // distance margins, never negative because the winner is the nearest candidate
  logic [4:0][24:0] margin;

  always_ff @(posedge stage_clock[SUBTRACT]) begin
    for (int bit_number = 0; bit_number < 5; bit_number++) begin
      margin[bit_number] <= 25'(add(34'(runner[bit_number]), ~34'(nearest), 1'b1));
    end
    gain <= gain_product;
  end

  // Margin times gain, modulo 2^34. When the leading ones of margin and gain
  // are 33 or more places apart in sum, the product is at least 2^33 and
  // saturates. Otherwise it is below 2^34, so the modulo result is exact.
  logic [4:0][1:0][33:0] weighed_partial;
  logic [4:0] over_early;
  logic [4:0][5:0] weighed_top;
  logic [4:0] weighed_rest;
  logic [4:0] weighed_over;

  always_ff @(posedge stage_clock[WEIGH]) begin
    for (int bit_number = 0; bit_number < 5; bit_number++) begin
      logic over;
      weighed_partial[bit_number] <= compress(product_rows(34'(margin[bit_number]), 24'(gain)));
      over = 1'b0;
      for (int place = 15; place < 25; place++) begin
        over = over || ((margin[bit_number] >> place) != '0 && (gain >> (33 - place)) != '0);
      end
      over_early[bit_number] <= over;
    end
  end

  always_ff @(posedge stage_clock[TOTAL]) begin
    for (int bit_number = 0; bit_number < 5; bit_number++) begin
      logic [33:0] total;
      logic [1:0][33:0] parts;
      parts = weighed_partial[bit_number];
      total = add(parts[0], parts[1], 1'b0);
      weighed_top[bit_number] <= total[33:28];
      weighed_rest[bit_number] <= total[27:0] != '0;
    end
    weighed_over <= over_early;
  end

  // saturation, sign, erasure and unused bits
  // A winner with the bit set makes the LLR negative, and we round its magnitude up.
  logic [2:0] bit_count;
  logic [29:0] llr_next;

  always_comb begin
    case (config_set[stage_set[TOTAL]].modulation)
      MOD_QPSK: bit_count = 3'd2;
      MOD_8PSK: bit_count = 3'd3;
      MOD_16APSK: bit_count = 3'd4;
      default: bit_count = 3'd5;
    endcase
    for (int bit_number = 0; bit_number < 5; bit_number++) begin
      logic [6:0] magnitude;
      logic [4:0] size;
      logic [5:0] value;
      magnitude = 7'(weighed_top[bit_number])
                + 7'(winner_bits[TOTAL][bit_number] && weighed_rest[bit_number]);
      if (lonely[TOTAL][bit_number] || weighed_over[bit_number] || magnitude >= 7'd31) begin
        size = 5'd31;
      end else begin
        size = magnitude[4:0];
      end
      value = winner_bits[TOTAL][bit_number] ? -{1'b0, size} : {1'b0, size};
      if (stage_erase[TOTAL] || bit_number >= int'(bit_count)) begin
        value = '0;
      end
      llr_next[6*bit_number+:6] = value;
    end
  end

  always_ff @(posedge stage_clock[FINISH]) begin
    leave_llr <= llr_next;
  end

  assign leave_valid = stage_valid[FINISH];
  assign leave_index = stage_index[FINISH];

endmodule
