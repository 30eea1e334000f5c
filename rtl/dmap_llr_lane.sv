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
  input  config_t config_set [2],
  input  points_t point_table [2],
  input  logic [2:0][9:0] ring_phase [2],
  output logic leave_valid,
  output logic [LLRS_PER_SYMBOL*LLR_BITS-1:0] leave_llr,
  output logic [INDEX_BITS-1:0] leave_index
);

  // stage numbers, counted in registers after entry
  localparam int NORM = 1;
  localparam int LOOKUP = 2;
  localparam int MULTIPLY = 3;
  localparam int PRODUCT = 4;
  localparam int SCALE = 5;
  localparam int FOLD = 6;
  localparam int ROTATE = 7;
  localparam int ANGLE = 18;
  localparam int POINT = 19;
  localparam int PICK = 20;
  localparam int DIFFER = 21;
  localparam int SQUARE = 22;
  localparam int DISTANCE = 23;
  localparam int COMPARE = 24;
  localparam int SELECT = 25;
  localparam int GATHER = 26;
  localparam int SUBTRACT = 27;
  localparam int WEIGH = 28;
  localparam int ACCUMULATE = 29;
  localparam int FINISH = 30;

  // width of Y after step i, from an exhaustive sweep of the estimate
  localparam int Y_WIDTH [11] = '{14, 14, 13, 12, 12, 11, 10, 9, 8, 7, 6};

  // copies of the select registers of the candidate pick, one per point pair
  localparam int TABLE_COPIES = 18;
  localparam int MIDDLE_COPIES = 6;
  localparam int OUTER_COPIES = 8;

  // candidate point, label left aligned (LLR b is label bit 4-b)
  typedef struct packed {
    logic [4:0] label;
    logic signed [11:0] q;
    logic signed [11:0] i;
  } candidate_t;

  // rows of a square, from the upper triangle of the partial products
  function automatic logic [11:0][24:0] square_rows(logic [11:0] value);
    for (int b = 0; b < 12; b++) begin
      square_rows[b] = {25{value[b]}} & (((25'(value) >> (b + 1)) << (2 * b + 2)) | (25'(1) << (2 * b)));
    end
  endfunction

  // stage clocks and symbol side data
  logic [FINISH:0] stage_valid;
  logic [FINISH:1] stage_clock;
  logic [INDEX_BITS-1:0] stage_index [FINISH:0];
  logic stage_set [FINISH:0];
  logic stage_erase [FINISH:0];
  logic [WEIGHT_SUM_BITS-1:0] stage_weight [GATHER-1:0];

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

    if (stage < GATHER) begin : gen_weight
      logic [WEIGHT_SUM_BITS-1:0] weight_reg;

      always_ff @(posedge stage_clock[stage]) begin
        weight_reg <= stage_weight[stage-1];
      end

      assign stage_weight[stage] = weight_reg;
    end
  end

  // weight sum normalisation
  logic [3:0] weight_top;
  logic [10:0] weight_normal;
  logic signed [SUM_BITS-1:0] sum_i_norm;
  logic signed [SUM_BITS-1:0] sum_q_norm;
  logic [3:0] weight_top_norm;
  logic [6:0] recip_slot;

  always_comb begin
    weight_top = '0;
    for (int b = 1; b < 11; b++) begin
      if (enter_word.weight_sum[b]) begin
        weight_top = 4'(b);
      end
    end
  end

  assign weight_normal = enter_word.weight_sum << (4'd10 - weight_top);

  always_ff @(posedge stage_clock[NORM]) begin
    sum_i_norm <= enter_word.sum_i;
    sum_q_norm <= enter_word.sum_q;
    weight_top_norm <= weight_top;
    recip_slot <= 7'(weight_normal >> 3);
  end

  // reciprocal lookup
  logic signed [SUM_BITS-1:0] sum_i_lookup;
  logic signed [SUM_BITS-1:0] sum_q_lookup;
  logic [3:0] weight_top_lookup;
  logic [9:0] recip;

  always_ff @(posedge stage_clock[LOOKUP]) begin
    sum_i_lookup <= sum_i_norm;
    sum_q_lookup <= sum_q_norm;
    weight_top_lookup <= weight_top_norm;
    recip <= RECIPROCAL[recip_slot];
  end

  // sums times reciprocal, kept in carry-save form for one stage
  logic [5:0][32:0] rows_i;
  logic [5:0][32:0] rows_q;
  logic [32:0] save_i_sum;
  logic [32:0] save_i_carry;
  logic [32:0] save_q_sum;
  logic [32:0] save_q_carry;
  logic [32:0] part_i_sum;
  logic [32:0] part_i_carry;
  logic [32:0] part_q_sum;
  logic [32:0] part_q_carry;
  logic [3:0] weight_top_multiply;

  dmap_llr_booth #(
    .A_WIDTH(SUM_BITS),
    .B_WIDTH(10),
    .WIDTH(33)
  ) u_booth_i (
    .multiplicand(sum_i_lookup),
    .multiplier(recip),
    .rows(rows_i)
  );

  dmap_llr_booth #(
    .A_WIDTH(SUM_BITS),
    .B_WIDTH(10),
    .WIDTH(33)
  ) u_booth_q (
    .multiplicand(sum_q_lookup),
    .multiplier(recip),
    .rows(rows_q)
  );

  dmap_llr_compress #(
    .WIDTH(33),
    .ROWS(6)
  ) u_compress_i (
    .rows(rows_i),
    .sum(save_i_sum),
    .carry(save_i_carry)
  );

  dmap_llr_compress #(
    .WIDTH(33),
    .ROWS(6)
  ) u_compress_q (
    .rows(rows_q),
    .sum(save_q_sum),
    .carry(save_q_carry)
  );

  always_ff @(posedge stage_clock[MULTIPLY]) begin
    part_i_sum <= save_i_sum;
    part_i_carry <= save_i_carry;
    part_q_sum <= save_q_sum;
    part_q_carry <= save_q_carry;
    weight_top_multiply <= weight_top_lookup;
  end

  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic [3:0] weight_top_product;

  always_ff @(posedge stage_clock[PRODUCT]) begin
    product_i <= part_i_sum + part_i_carry;
    product_q <= part_q_sum + part_q_carry;
    weight_top_product <= weight_top_multiply;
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

  always_ff @(posedge stage_clock[FOLD]) begin
    magnitude_i <= estimate_i[SCALE][11] ? 12'(-estimate_i[SCALE]) : estimate_i[SCALE];
    magnitude_q <= estimate_q[SCALE][11] ? 12'(-estimate_q[SCALE]) : estimate_q[SCALE];
    folded <= estimate_i[SCALE][11];
    if (estimate_i[SCALE][11]) begin
      upper <= estimate_q[SCALE][11] || (estimate_q[SCALE] == '0);
    end else begin
      upper <= !estimate_q[SCALE][11];
    end
  end

  // ring zone from the squared radius
  logic [11:0][24:0] square_i_rows;
  logic [11:0][24:0] square_q_rows;
  logic [24:0] square_i_sum;
  logic [24:0] square_i_carry;
  logic [24:0] square_q_sum;
  logic [24:0] square_q_carry;
  logic [3:0][24:0] radius_rows;
  logic [24:0] radius_square;
  logic [1:0] zone [POINT-1:ROTATE+1];
  logic [1:0] zone_modulation;

  assign square_i_rows = square_rows(magnitude_i);
  assign square_q_rows = square_rows(magnitude_q);

  dmap_llr_compress #(
    .WIDTH(25),
    .ROWS(12)
  ) u_compress_square_i (
    .rows(square_i_rows),
    .sum(square_i_sum),
    .carry(square_i_carry)
  );

  dmap_llr_compress #(
    .WIDTH(25),
    .ROWS(12)
  ) u_compress_square_q (
    .rows(square_q_rows),
    .sum(square_q_sum),
    .carry(square_q_carry)
  );

  always_ff @(posedge stage_clock[ROTATE]) begin
    radius_rows <= {square_q_carry, square_q_sum, square_i_carry, square_i_sum};
  end

  always_ff @(posedge stage_clock[ROTATE+1]) begin
    radius_square <= radius_rows[0] + radius_rows[1] + radius_rows[2] + radius_rows[3];
  end

  assign zone_modulation = config_set[stage_set[ROTATE+1]].modulation;

  always_comb begin
    zone[ROTATE+1] = '0;
    if (zone_modulation == MOD_16APSK) begin
      zone[ROTATE+1] = 2'(radius_square >= 25'(point_table[stage_set[ROTATE+1]].boundary_inner));
    end else if (zone_modulation == MOD_32APSK) begin
      zone[ROTATE+1] = 2'(radius_square >= 25'(point_table[stage_set[ROTATE+1]].boundary_inner))
                     + 2'(radius_square >= 25'(point_table[stage_set[ROTATE+1]].boundary_outer));
    end
  end

  for (genvar stage = ROTATE + 2; stage < POINT; stage++) begin : gen_zone
    logic [1:0] zone_reg;

    always_ff @(posedge stage_clock[stage]) begin
      zone_reg <= zone[stage-1];
    end

    assign zone[stage] = zone_reg;
  end

  // vectoring CORDIC, step 0 folded into the magnitudes, one step per stage
  logic [14:0] cordic_x [11:1];
  logic signed [14:0] cordic_y [11:1];
  logic [11:0] turn [11:1];
  logic base [ROTATE+5:ROTATE-1];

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

  assign cordic_x[1] = first_x_reg;
  assign cordic_y[1] = 15'(first_y_reg);
  assign turn[1] = {11'b0, first_turn};
  assign base[ROTATE-1] = folded;

  for (genvar stage = ROTATE; stage <= ROTATE + 5; stage++) begin : gen_base
    logic base_reg;

    always_ff @(posedge stage_clock[stage]) begin
      base_reg <= base[stage-1];
    end

    assign base[stage] = base_reg;
  end

  for (genvar step = 1; step < 11; step++) begin : gen_step
    localparam int WIDTH = Y_WIDTH[step];
    logic clockwise;
    logic [14:0] x_reg;
    logic signed [WIDTH-1:0] y_reg;
    logic [11:0] turn_reg;

    assign clockwise = cordic_y[step][14];

    always_ff @(posedge stage_clock[ROTATE+step]) begin
      x_reg <= clockwise ? cordic_x[step] - 15'(cordic_y[step] >>> step)
                         : cordic_x[step] + 15'(cordic_y[step] >>> step);
      y_reg <= clockwise ? WIDTH'(cordic_y[step]) + WIDTH'(cordic_x[step] >> step)
                         : WIDTH'(cordic_y[step]) - WIDTH'(cordic_x[step] >> step);
      turn_reg <= turn[step] | (12'(!clockwise) << step);
    end

    assign cordic_x[step+1] = x_reg;
    assign cordic_y[step+1] = 15'(y_reg);
    assign turn[step+1] = turn_reg;
  end

  // phase from the turn directions, then the offset of every ring
  function automatic logic [12:0] turn_sum(logic [11:0] turns, int first, int last);
    turn_sum = '0;
    for (int step = first; step <= last; step++) begin
      if (turns[step]) begin
        turn_sum = turn_sum + 13'(CORDIC_ANGLE[step]);
      end
    end
  endfunction

  localparam logic [12:0] ANGLE_TOTAL = turn_sum(12'hfff, 0, 11);

  logic signed [15:0] phase_early;
  logic signed [15:0] phase_early_hold;
  logic signed [15:0] phase_middle;
  logic signed [15:0] phase_middle_hold;
  logic signed [15:0] phase_ring [3];

  always_ff @(posedge stage_clock[ROTATE+6]) begin
    phase_early <= (base[ROTATE+5] ? 16'sd6144 : 16'sd0) - 16'(ANGLE_TOTAL)
                 + 16'(2 * turn_sum(turn[6], 0, 5));
  end

  always_ff @(posedge stage_clock[ROTATE+7]) begin
    phase_early_hold <= phase_early;
  end

  always_ff @(posedge stage_clock[ROTATE+8]) begin
    phase_middle <= phase_early_hold + 16'(2 * turn_sum(turn[8], 6, 7));
  end

  always_ff @(posedge stage_clock[ROTATE+9]) begin
    phase_middle_hold <= phase_middle;
  end

  always_ff @(posedge stage_clock[ROTATE+10]) begin
    for (int ring = 0; ring < 3; ring++) begin
      phase_ring[ring] <= phase_middle_hold + 16'(2 * turn_sum(turn[10], 8, 9))
                        - 16'({ring_phase[stage_set[ROTATE+9]][ring], 4'b0000});
    end
  end
  // wrap into one turn, keep the top bits for the point numbers
  logic [5:0] sector [3];

  always_ff @(posedge stage_clock[ANGLE]) begin
    for (int ring = 0; ring < 3; ring++) begin
      logic signed [15:0] raw;
      logic [13:0] wrapped;
      raw = phase_ring[ring] + 16'({turn[11][10], !cordic_y[11][14], 1'b0});
      if (!raw[15]) begin
        wrapped = 14'(raw);
      end else if (raw >= -16'sd12288) begin
        wrapped = 14'(raw + 16'sd12288);
      end else begin
        wrapped = 14'(raw + 16'sd24576);
      end
      sector[ring] <= 6'(wrapped >> 8);
    end
  end

  // point numbers k0 and the slot layout, with copies of the selects for the fan-out of the pick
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
  logic [TABLE_COPIES-1:0] table_set;
  logic [MIDDLE_COPIES-1:0][3:0] point_middle;
  logic [OUTER_COPIES-1:0][3:0] point_outer;

  assign point_modulation = config_set[stage_set[ANGLE]].modulation;
  assign point_zone = zone[ANGLE];

  // k0 per ring: the sector is the phase over 256, and 16 s_r is 3 or 4 times a power of two
  always_ff @(posedge stage_clock[POINT]) begin
    point_pair <= 2'(sector[0][5:2] / 4'd3);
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

  // keep stops synthesis from merging the copies
  for (genvar copy = 0; copy < TABLE_COPIES; copy++) begin : gen_table_copy
    logic set_reg;

    (* keep *) always_ff @(posedge stage_clock[POINT]) begin
      set_reg <= stage_set[ANGLE];
    end

    assign table_set[copy] = set_reg;
  end

  for (genvar copy = 0; copy < MIDDLE_COPIES; copy++) begin : gen_middle_copy
    logic [3:0] point_reg;

    (* keep *) always_ff @(posedge stage_clock[POINT]) begin
      point_reg <= sector[1][5:2];
    end

    assign point_middle[copy] = point_reg;
  end

  for (genvar copy = 0; copy < OUTER_COPIES; copy++) begin : gen_outer_copy
    logic [3:0] point_reg;

    (* keep *) always_ff @(posedge stage_clock[POINT]) begin
      point_reg <= 4'(sector[2] / 6'd3);
    end

    assign point_outer[copy] = point_reg;
  end

  // candidate points
  localparam logic [4:0] LABEL_QPSK [4] = '{5'd0, 5'd16, 5'd24, 5'd8};
  localparam logic [4:0] LABEL_8PSK [8] = '{5'd0, 5'd16, 5'd20, 5'd8, 5'd12, 5'd28, 5'd24, 5'd4};
  localparam logic [4:0] LABEL_16APSK_INNER [4] = '{5'd24, 5'd28, 5'd30, 5'd26};
  localparam logic [4:0] LABEL_16APSK_OUTER [12] = '{
    5'd0, 5'd16, 5'd20, 5'd4, 5'd12, 5'd14, 5'd6, 5'd22, 5'd18, 5'd2, 5'd10, 5'd8
  };
  localparam logic [4:0] LABEL_32APSK_INNER [4] = '{5'd17, 5'd21, 5'd23, 5'd19};
  localparam logic [4:0] LABEL_32APSK_MIDDLE [12] = '{
    5'd0, 5'd1, 5'd5, 5'd4, 5'd20, 5'd22, 5'd6, 5'd7, 5'd3, 5'd2, 5'd18, 5'd16
  };
  localparam logic [4:0] LABEL_32APSK_OUTER [16] = '{
    5'd8, 5'd25, 5'd9, 5'd13, 5'd29, 5'd12, 5'd28, 5'd30,
    5'd14, 5'd31, 5'd15, 5'd11, 5'd27, 5'd10, 5'd26, 5'd24
  };

  candidate_t ring_inner [8];
  candidate_t ring_middle [12];
  candidate_t ring_outer [16];
  candidate_t pair [2];
  candidate_t middle_window [6];
  candidate_t outer_window [6];
  candidate_t candidate_next [8];
  candidate_t candidate [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      ring_inner[k].i = point_table[table_set[k/2]].point_i[k];
      ring_inner[k].q = point_table[table_set[k/2]].point_q[k];
      case (pick_modulation)
        MOD_QPSK: ring_inner[k].label = LABEL_QPSK[k % 4];
        MOD_8PSK: ring_inner[k].label = LABEL_8PSK[k];
        MOD_16APSK: ring_inner[k].label = LABEL_16APSK_INNER[k % 4];
        default: ring_inner[k].label = LABEL_32APSK_INNER[k % 4];
      endcase
    end
    for (int k = 0; k < 12; k++) begin
      ring_middle[k].i = point_table[table_set[4+k/2]].point_i[8+k];
      ring_middle[k].q = point_table[table_set[4+k/2]].point_q[8+k];
      ring_middle[k].label = pick_modulation[0] ? LABEL_32APSK_MIDDLE[k] : LABEL_16APSK_OUTER[k];
    end
    for (int k = 0; k < 16; k++) begin
      ring_outer[k].i = point_table[table_set[10+k/2]].point_i[20+k];
      ring_outer[k].q = point_table[table_set[10+k/2]].point_q[20+k];
      ring_outer[k].label = LABEL_32APSK_OUTER[k];
    end
  end

  // turn each ring so that its entry 0 is point k0, coarse shifts first
  always_comb begin
    candidate_t inner_turn [4];
    candidate_t middle_turn [12];
    candidate_t outer_turn [16];

    for (int k = 0; k < 4; k++) begin
      inner_turn[k] = ring_inner[k];
    end
    for (int shift = 1; shift >= 0; shift--) begin
      candidate_t previous [4];
      previous = inner_turn;
      for (int k = 0; k < 4; k++) begin
        inner_turn[k] = point_pair[shift] ? previous[(k + (1 << shift)) % 4] : previous[k];
      end
    end
    pair[0] = inner_turn[0];
    pair[1] = inner_turn[1];

    middle_turn = ring_middle;
    for (int shift = 3; shift >= 0; shift--) begin
      candidate_t previous [12];
      previous = middle_turn;
      for (int k = 0; k < 12; k++) begin
        middle_turn[k] = point_middle[k/2][shift] ? previous[(k + (1 << shift)) % 12] : previous[k];
      end
    end

    outer_turn = ring_outer;
    for (int shift = 3; shift >= 0; shift--) begin
      candidate_t previous [16];
      previous = outer_turn;
      for (int k = 0; k < 16; k++) begin
        outer_turn[k] = point_outer[k/2][shift] ? previous[(k + (1 << shift)) % 16] : previous[k];
      end
    end

    for (int m = 0; m < 6; m++) begin
      middle_window[m] = middle_turn[(m + 10) % 12];
      outer_window[m] = outer_turn[(m + 14) % 16];
    end
  end

  // slots 0-1 inner pair or middle pair, 2-3 window ends, 4-7 window middle
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      candidate_next[slot] = ring_inner[slot];
    end
    if (pair_first) begin
      candidate_next[0] = pair[0];
      candidate_next[1] = pair[1];
    end else if (middle_first) begin
      candidate_next[0] = middle_window[2];
      candidate_next[1] = middle_window[3];
    end
    if (ends_middle) begin
      candidate_next[2] = middle_window[0];
      candidate_next[3] = middle_window[5];
    end else if (ends_outer) begin
      candidate_next[2] = outer_window[2];
      candidate_next[3] = outer_window[3];
    end else if (ends_outer_wide) begin
      candidate_next[2] = outer_window[0];
      candidate_next[3] = outer_window[5];
    end
    if (body_outer) begin
      for (int slot = 4; slot < 8; slot++) begin
        candidate_next[slot] = outer_window[slot-3];
      end
    end else if (body_middle) begin
      for (int slot = 4; slot < 8; slot++) begin
        candidate_next[slot] = middle_window[slot-3];
      end
    end
  end

  always_ff @(posedge stage_clock[PICK]) begin
    candidate <= candidate_next;
  end

  // distances of the candidates from the estimate
  logic [11:0] distance_i [8];
  logic [11:0] distance_q [8];
  logic [4:0] label [SELECT:DIFFER-1][8];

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

  for (genvar stage = DIFFER; stage <= SELECT; stage++) begin : gen_label
    logic [4:0] label_reg [8];

    always_ff @(posedge stage_clock[stage]) begin
      label_reg <= label[stage-1];
    end

    assign label[stage] = label_reg;
  end

  // squared distances, kept in carry-save form for one stage
  logic [24:0] distance_sum [8];
  logic [24:0] distance_carry [8];
  logic [24:0] distance_total [8];
  logic [24:0] distance [SELECT:DISTANCE][8];

  for (genvar slot = 0; slot < 8; slot++) begin : gen_square
    logic [23:0][24:0] rows;
    logic [24:0] sum;
    logic [24:0] carry;

    assign rows = {square_rows(distance_q[slot]), square_rows(distance_i[slot])};

    dmap_llr_compress #(
      .WIDTH(25),
      .ROWS(24)
    ) u_compress (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    always_ff @(posedge stage_clock[SQUARE]) begin
      distance_sum[slot] <= sum;
      distance_carry[slot] <= carry;
    end
  end

  always_ff @(posedge stage_clock[DISTANCE]) begin
    for (int slot = 0; slot < 8; slot++) begin
      distance_total[slot] <= distance_sum[slot] + distance_carry[slot];
    end
  end

  assign distance[DISTANCE] = distance_total;

  for (genvar stage = DISTANCE + 1; stage <= SELECT; stage++) begin : gen_distance
    logic [24:0] distance_reg [8];

    always_ff @(posedge stage_clock[stage]) begin
      distance_reg <= distance[stage-1];
    end

    assign distance[stage] = distance_reg;
  end

  // pairwise order, ties go to the lower slot
  logic [7:0][7:0] beats;
  logic [7:0][7:0] beats_next;

  always_comb begin
    beats_next = '0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int other = slot + 1; other < 8; other++) begin
        beats_next[slot][other] = distance[DISTANCE][slot] <= distance[DISTANCE][other];
        beats_next[other][slot] = !beats_next[slot][other];
      end
    end
  end

  always_ff @(posedge stage_clock[COMPARE]) begin
    beats <= beats_next;
  end

  // winner and, per bit, the nearest candidate with the other bit value
  logic [7:0] usable;
  logic [7:0] winner_next;
  logic [4:0] winner_label;
  logic [4:0][7:0] rival_next;
  logic [7:0] winner;
  logic [4:0][7:0] rival;
  logic [4:0] winner_bits [FINISH-1:SELECT-1];
  logic [4:0] lonely [FINISH-1:SELECT-1];

  assign usable = (config_set[stage_set[COMPARE]].modulation == MOD_QPSK) ? 8'h0f : 8'hff;

  always_comb begin
    logic [4:0][7:0] other_side;
    for (int slot = 0; slot < 8; slot++) begin
      winner_next[slot] = usable[slot];
      for (int other = 0; other < 8; other++) begin
        if (other != slot && usable[other] && !beats[slot][other]) begin
          winner_next[slot] = 1'b0;
        end
      end
    end
    winner_label = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (winner_next[slot]) begin
        winner_label = winner_label | label[COMPARE][slot];
      end
    end
    for (int bit_number = 0; bit_number < 5; bit_number++) begin
      for (int slot = 0; slot < 8; slot++) begin
        other_side[bit_number][slot] = usable[slot]
                                     && (label[COMPARE][slot][4-bit_number] != winner_label[4-bit_number]);
      end
      for (int slot = 0; slot < 8; slot++) begin
        rival_next[bit_number][slot] = other_side[bit_number][slot];
        for (int other = 0; other < 8; other++) begin
          if (other != slot && other_side[bit_number][other] && !beats[slot][other]) begin
            rival_next[bit_number][slot] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge stage_clock[SELECT]) begin
    winner <= winner_next;
    rival <= rival_next;
  end

  for (genvar bit_number = 0; bit_number < 5; bit_number++) begin : gen_bit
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
  logic [24:0] runner [5];

  always_ff @(posedge stage_clock[GATHER]) begin
    logic [24:0] best;
    best = '0;
    for (int slot = 0; slot < 8; slot++) begin
      best = best | (distance[SELECT][slot] & {25{winner[slot]}});
    end
    nearest <= best;
    for (int bit_number = 0; bit_number < 5; bit_number++) begin
      logic [24:0] value;
      value = '0;
      for (int slot = 0; slot < 8; slot++) begin
        value = value | (distance[SELECT][slot] & {25{rival[bit_number][slot]}});
      end
      runner[bit_number] <= value;
    end
  end

  // distance margins, never negative because the winner is the nearest candidate
  logic [24:0] margin [5];

  always_ff @(posedge stage_clock[SUBTRACT]) begin
    for (int bit_number = 0; bit_number < 5; bit_number++) begin
      margin[bit_number] <= runner[bit_number] - nearest;
    end
  end

  // gain G = W * LLR_SCALE, in carry-save form for one stage
  logic [4:0][18:0] gain_rows;
  logic [18:0] gain_sum_next;
  logic [18:0] gain_carry_next;
  logic [18:0] gain_sum;
  logic [18:0] gain_carry;
  logic [18:0] gain;

  dmap_llr_booth #(
    .A_WIDTH(WEIGHT_SUM_BITS + 1),
    .B_WIDTH(8),
    .WIDTH(19)
  ) u_booth_gain (
    .multiplicand({1'b0, stage_weight[GATHER-1]}),
    .multiplier(config_set[stage_set[GATHER-1]].llr_scale),
    .rows(gain_rows)
  );

  dmap_llr_compress #(
    .WIDTH(19),
    .ROWS(5)
  ) u_compress_gain (
    .rows(gain_rows),
    .sum(gain_sum_next),
    .carry(gain_carry_next)
  );

  always_ff @(posedge stage_clock[GATHER]) begin
    gain_sum <= gain_sum_next;
    gain_carry <= gain_carry_next;
  end

  always_ff @(posedge stage_clock[SUBTRACT]) begin
    gain <= gain_sum + gain_carry;
  end

  // margin times gain in carry-save form; a winner with the bit set makes the
  // LLR negative, so the extra row rounds its magnitude up
  logic [43:0] scaled_sum [5];
  logic [43:0] scaled_carry [5];

  for (genvar bit_number = 0; bit_number < 5; bit_number++) begin : gen_weigh
    logic [9:0][43:0] booth_rows;
    logic [10:0][43:0] rows;
    logic [43:0] sum;
    logic [43:0] carry;

    dmap_llr_booth #(
      .A_WIDTH(26),
      .B_WIDTH(19),
      .WIDTH(44)
    ) u_booth (
      .multiplicand({1'b0, margin[bit_number]}),
      .multiplier(gain),
      .rows(booth_rows)
    );

    assign rows = {(winner_bits[SUBTRACT][bit_number] ? 44'h000_0fff_ffff : 44'h0), booth_rows};

    dmap_llr_compress #(
      .WIDTH(44),
      .ROWS(11)
    ) u_compress (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    always_ff @(posedge stage_clock[WEIGH]) begin
      scaled_sum[bit_number] <= sum;
      scaled_carry[bit_number] <= carry;
    end
  end

  logic [15:0] scaled_top [5];

  always_ff @(posedge stage_clock[ACCUMULATE]) begin
    for (int bit_number = 0; bit_number < 5; bit_number++) begin
      logic [43:0] total;
      total = scaled_sum[bit_number] + scaled_carry[bit_number];
      scaled_top[bit_number] <= 16'(total >> 28);
    end
  end
  // saturation, sign, erasure and unused bits
  logic [2:0] bit_count;
  logic [29:0] llr_next;

  always_comb begin
    case (config_set[stage_set[ACCUMULATE]].modulation)
      MOD_QPSK: bit_count = 3'd2;
      MOD_8PSK: bit_count = 3'd3;
      MOD_16APSK: bit_count = 3'd4;
      default: bit_count = 3'd5;
    endcase
    for (int bit_number = 0; bit_number < 5; bit_number++) begin
      logic [4:0] size;
      logic [5:0] value;
      if (lonely[ACCUMULATE][bit_number] || scaled_top[bit_number] >= 16'd31) begin
        size = 5'd31;
      end else begin
        size = scaled_top[bit_number][4:0];
      end
      value = winner_bits[ACCUMULATE][bit_number] ? -{1'b0, size} : {1'b0, size};
      if (stage_erase[ACCUMULATE] || bit_number >= int'(bit_count)) begin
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
