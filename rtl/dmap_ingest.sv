// Symbol ingest: port registers, skid buffer, descrambling, pilot SNR and weighted products
//
// Beats (both copies of one input cycle) pass the port registers and move on
// in every cycle with copy_ready high, else they wait in a two-beat skid
// buffer, and sym_ready falls early enough that it never overflows. The IN
// register behind the skid buffer also holds each copy's carrier decode and
// configuration set, so the weight select in DS starts from flops. In DS each
// copy takes its carrier's frame position and rotation, pilots go off to the
// per-carrier sums and the SNR engine, and data copies pick their weight. MUL
// forms the products in the output register and marks a beat whose two copies
// share an index as a pair.
module dmap_ingest
  import dmap_pkg::*;
  import dmap_tables_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic test_enable,

  input  logic [1:0][SAMPLE_BITS-1:0] sym_i,
  input  logic [1:0][SAMPLE_BITS-1:0] sym_q,
  input  logic [1:0][2:0] sym_carrier,
  input  logic [1:0][INDEX_BITS-1:0] sym_index,
  input  logic [1:0] sym_frame_start,
  input  logic [1:0] sym_valid,
  output logic sym_ready,

  input  logic buffer_ready,
  input  config_t [1:0] config_set,
  input  logic current_set,
  input  logic commit_armed,
  input  logic [INDEX_BITS-1:0] activation_index,

  output logic [1:0] copy_valid,
  output logic [1:0][INDEX_BITS-1:0] copy_index,
  output logic [1:0][PRODUCT_BITS-1:0] copy_product_i,
  output logic [1:0][PRODUCT_BITS-1:0] copy_product_q,
  output logic [1:0][7:0] copy_weight,
  output logic copy_pair,
  input  logic copy_ready,

  output logic [1:0] stall_count
);

  localparam logic [10:0] PILOT_FIRST = 11'(BLOCK_DATA);
  localparam logic [10:0] PILOT_LAST = 11'(BLOCK_LENGTH - 1);

  // rotations at frame positions 0 and 1
  localparam logic [1:0] ROTATION_AT_ZERO = {GOLD_X_FAR[0] ^ GOLD_Y_FAR[0], GOLD_X_START[0] ^ GOLD_Y_START[0]};
  localparam logic [1:0] ROTATION_AT_ONE = {GOLD_X_FAR[1] ^ GOLD_Y_FAR[1], GOLD_X_START[1] ^ GOLD_Y_START[1]};

  typedef struct packed {
    logic [1:0] valid;
    logic [1:0] frame_start;
    logic [1:0][INDEX_BITS-1:0] index;
    logic [1:0][2:0] carrier;
    logic [1:0][SAMPLE_BITS-1:0] q;
    logic [1:0][SAMPLE_BITS-1:0] i;
  } beat_t;

  // received sample turned back by R quarter turns, {I', Q'}
  function automatic logic [25:0] descramble(input logic [1:0] rotation,
                                             input logic [SAMPLE_BITS-1:0] sample_i,
                                             input logic [SAMPLE_BITS-1:0] sample_q);
    logic [12:0] plus_i;
    logic [12:0] plus_q;
    logic [12:0] minus_i;
    logic [12:0] minus_q;
    plus_i = 13'(signed'(sample_i));
    plus_q = 13'(signed'(sample_q));
    minus_i = -plus_i;
    minus_q = -plus_q;
    case (rotation)
      2'd0: return {plus_i, plus_q};
      2'd1: return {plus_q, minus_i};
      2'd2: return {minus_i, minus_q};
      default: return {minus_q, plus_i};
    endcase
  endfunction

  logic advance;

  assign advance = copy_ready;

  // port registers
  beat_t port_beat;
  logic port_clock;
  logic taken;

  dmap_clock_gate u_port_gate (
    .clock(clock),
    .enable(sym_ready),
    .test_enable(test_enable),
    .gated_clock(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_beat.valid <= sym_valid;
    port_beat.frame_start <= sym_frame_start;
    port_beat.index <= sym_index;
    port_beat.carrier <= sym_carrier;
    port_beat.q <= sym_q;
    port_beat.i <= sym_i;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      taken <= 1'b0;
    end else begin
      taken <= sym_ready;
    end
  end

  beat_t incoming;
  logic incoming_any;

  always_comb begin
    incoming = port_beat;
    incoming.valid = port_beat.valid & {2{taken}};
  end

  assign incoming_any = |incoming.valid;

  // skid buffer
  beat_t skid [2];
  logic [1:0] skid_count;
  logic skid_write;
  logic skid_read;
  logic push;
  logic pop;
  logic [1:0] skid_count_next;
  logic ready_next;

  assign push = incoming_any & ~(skid_count == 2'd0 & advance);
  assign pop = advance & (skid_count != 2'd0);
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  // We count a beat behind the current sym_ready as arriving, because the pins
  // may not feed any logic ahead of the port registers.
  assign ready_next = buffer_ready & (skid_count_next == 2'd0 | (skid_count_next == 2'd1 & ~sym_ready));

  always_ff @(posedge clock) begin
    if (reset) begin
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      sym_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write <= skid_write ^ push;
      skid_read <= skid_read ^ pop;
      sym_ready <= ready_next;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : gen_skid
    logic entry_clock;
    beat_t stored;

    dmap_clock_gate u_entry_gate (
      .clock(clock),
      .enable(push & (skid_write == 1'(entry))),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= incoming;
    end

    assign skid[entry] = stored;
  end

  assign stall_count = {1'b0, ~sym_ready & buffer_ready};

  // IN: beat at the head of the skid buffer
  beat_t head;
  logic [1:0][CARRIERS-1:0] head_select;
  logic [1:0] head_set;
  logic head_same;

  assign head = (skid_count != 2'd0) ? skid[skid_read] : incoming;
  assign head_same = head.carrier[1] == head.carrier[0];

  // We decode the carrier and pick the configuration set on the way into IN,
  // so that DS only selects carrier state and weights. The weights are read a
  // cycle after the set is picked, which is safe because a set is never
  // rewritten within 64 cycles after it stopped being current.
  for (genvar copy = 0; copy < 2; copy++) begin : gen_head
    logic [INDEX_BITS-1:0] distance;

    assign distance = head.index[copy] - activation_index;
    assign head_set[copy] = current_set ^ (commit_armed & ~distance[INDEX_BITS-1]);

    for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : gen_select
      assign head_select[copy][carrier] = head.carrier[copy] == 3'(carrier);
    end
  end

  logic [1:0] in_valid;
  logic [1:0] in_frame_start;
  logic [1:0][INDEX_BITS-1:0] in_index;
  logic [1:0][2:0] in_carrier;
  logic [1:0][SAMPLE_BITS-1:0] in_q;
  logic [1:0][SAMPLE_BITS-1:0] in_i;
  logic [1:0][CARRIERS-1:0] in_select;
  logic [1:0] in_set;
  logic in_same;
  logic [1:0] in_continue;
  logic in_pair_start;
  logic in_pair_continue;
  logic in_alone;
  logic in_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      in_valid <= '0;
    end else if (advance) begin
      in_valid <= head.valid;
    end
  end

  dmap_clock_gate u_in_gate (
    .clock(clock),
    .enable(advance & (|head.valid)),
    .test_enable(test_enable),
    .gated_clock(in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_frame_start <= head.frame_start;
    in_index <= head.index;
    in_carrier <= head.carrier;
    in_q <= head.q;
    in_i <= head.i;
    in_select <= head_select;
    in_set <= head_set;
    in_same <= head_same;
    in_continue <= head.valid & ~head.frame_start;
    in_pair_start <= (&head.valid) & head_same & head.frame_start[1];
    in_pair_continue <= (&head.valid) & head_same & ~(|head.frame_start);
    in_alone <= head.valid[1] & ~head.frame_start[1] & ~(head.valid[0] & head_same);
  end

  // DS: carrier state of each copy
  typedef struct packed {
    logic started;
    logic [10:0] offset;
    logic at_switch;
    logic before_switch;
    logic [3:0] scramble;
    logic [5:0] index_current;
    logic index_valid;
    logic [5:0] index_pending;
    logic pending;
  } state_t;

  state_t [CARRIERS-1:0] state;
  state_t [1:0] here;

  for (genvar copy = 0; copy < 2; copy++) begin : gen_here
    always_comb begin
      here[copy] = '0;
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        here[copy] = here[copy] | ({$bits(state_t){in_select[copy][carrier]}} & state[carrier]);
      end
    end
  end

  logic start0;
  logic start1;

  assign start0 = in_frame_start[0];
  assign start1 = in_frame_start[1];

  // pilot sums per port and the engine's estimates
  logic [1:0][CARRIERS-1:0] sum_hit;
  logic [1:0] sum_first;
  logic [1:0] sum_last;
  logic [1:0][14:0] sum_amplitude;
  logic [1:0][24:0] sum_energy;
  logic [CARRIERS-1:0][18:0] sum_signal;
  logic [CARRIERS-1:0][28:0] sum_power;
  logic [CARRIERS-1:0] block_done;
  logic estimate_valid;
  logic [2:0] estimate_carrier;
  logic [5:0] estimate;

  logic [10:0] offset0;
  logic [10:0] offset1;
  logic [3:0] scramble0;
  logic [1:0] scramble1;

  assign offset0 = here[0].offset;
  assign offset1 = here[1].offset;
  assign scramble0 = here[0].scramble;
  assign scramble1 = here[1].scramble[1:0];

  // copy 0
  logic kept0;
  logic pilot0;
  logic first0;
  logic last0;
  logic [1:0] rotation0;
  logic use_pending0;

  assign kept0 = in_valid[0] & (start0 | here[0].started);
  assign pilot0 = kept0 & ~start0 & (offset0 >= PILOT_FIRST);
  assign first0 = offset0 == PILOT_FIRST;
  assign last0 = offset0 == PILOT_LAST;
  assign rotation0 = start0 ? ROTATION_AT_ZERO : scramble0[1:0];
  assign use_pending0 = kept0 & ~start0 & here[0].at_switch & here[0].pending;

  // copy 1, which follows copy 0 when both are on one carrier
  logic follow;
  logic kept1;
  logic pilot1;
  logic first1;
  logic last1;
  logic [1:0] rotation1;
  logic use_pending1;

  assign follow = in_valid[1] & kept0 & in_same;
  assign kept1 = in_valid[1] & (start1 | follow | here[1].started);

  always_comb begin
    if (start1) begin
      pilot1 = 1'b0;
      first1 = 1'b0;
      last1 = 1'b0;
      rotation1 = ROTATION_AT_ZERO;
      use_pending1 = follow & use_pending0;
    end else if (follow && start0) begin
      pilot1 = 1'b0;
      first1 = 1'b0;
      last1 = 1'b0;
      rotation1 = ROTATION_AT_ONE;
      use_pending1 = 1'b0;
    end else if (follow) begin
      pilot1 = (offset0 >= PILOT_FIRST - 11'd1) & (offset0 != PILOT_LAST);
      first1 = offset0 == PILOT_FIRST - 11'd1;
      last1 = offset0 == PILOT_LAST - 11'd1;
      rotation1 = scramble0[3:2];
      use_pending1 = use_pending0 | (here[0].pending & here[0].before_switch);
    end else begin
      pilot1 = offset1 >= PILOT_FIRST;
      first1 = offset1 == PILOT_FIRST;
      last1 = offset1 == PILOT_LAST;
      rotation1 = scramble1;
      use_pending1 = kept1 & here[1].at_switch & here[1].pending;
    end
  end

  logic [1:0] kept;
  logic [1:0] pilot;
  logic [1:0] data;
  logic merge;

  assign kept = {kept1, kept0};
  assign pilot = {kept1 & pilot1, pilot0};
  assign data = kept & ~pilot;
  assign merge = follow & pilot0 & pilot1;

  // per-carrier updates
  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : gen_carrier
    logic hit0;
    logic hit1;
    logic switch_index;
    logic estimate_here;
    logic [1:0] pilot_here;

    assign hit0 = advance & kept0 & in_select[0][carrier];
    assign hit1 = advance & kept1 & in_select[1][carrier];
    assign switch_index = advance & ((use_pending0 & in_select[0][carrier]) |
                                     (use_pending1 & in_select[1][carrier]));
    assign estimate_here = estimate_valid & (estimate_carrier == 3'(carrier));
    assign pilot_here[0] = sum_hit[0][carrier];
    assign pilot_here[1] = sum_hit[1][carrier];

    dmap_ingest_carrier u_carrier (
      .clock(clock),
      .reset(reset),
      .test_enable(test_enable),
      .hit0(hit0),
      .hit1(hit1),
      .start0(start0),
      .start1(start1),
      .switch_index(switch_index),
      .estimate_valid(estimate_here),
      .estimate(estimate),
      .pilot_valid(pilot_here),
      .pilot_first(sum_first),
      .pilot_last(sum_last),
      .pilot_sum(sum_amplitude),
      .pilot_power(sum_energy),
      .started(state[carrier].started),
      .offset(state[carrier].offset),
      .at_switch(state[carrier].at_switch),
      .before_switch(state[carrier].before_switch),
      .scramble(state[carrier].scramble),
      .index_current(state[carrier].index_current),
      .index_valid(state[carrier].index_valid),
      .index_pending(state[carrier].index_pending),
      .pending(state[carrier].pending),
      .sum_signal(sum_signal[carrier]),
      .sum_power(sum_power[carrier]),
      .block_done(block_done[carrier])
    );
  end

  // weight select
  logic [1:0][7:0] weight;
  logic [1:0][25:0] rotated;

  logic [1:0] switch_now;

  // The frame-start cases are sorted out in IN, so the switch flag is a
  // short product of flops and only picks between the two table reads.
  assign switch_now[0] = in_continue[0] & here[0].started & here[0].at_switch & here[0].pending;
  assign switch_now[1] = (in_pair_start & switch_now[0]) |
                         (in_pair_continue & here[0].started & here[0].pending &
                          (here[0].at_switch | here[0].before_switch)) |
                         (in_alone & here[1].started & here[1].at_switch & here[1].pending);
  assign rotated[0] = descramble(rotation0, in_i[0], in_q[0]);
  assign rotated[1] = descramble(rotation1, in_i[1], in_q[1]);

  // set chosen first, off the index path
  for (genvar copy = 0; copy < 2; copy++) begin : gen_weight
    logic [63:0][7:0] table_set;
    logic [7:0] default_weight;
    logic [7:0] weight_pending;
    logic [7:0] weight_current;

    assign table_set = in_set[copy] ? config_set[1].weights : config_set[0].weights;
    assign default_weight = in_set[copy] ? config_set[1].default_weight : config_set[0].default_weight;
    assign weight_pending = table_set[here[copy].index_pending];
    assign weight_current = here[copy].index_valid ? table_set[here[copy].index_current] : default_weight;
    assign weight[copy] = switch_now[copy] ? weight_pending : weight_current;
  end

  function automatic logic [14:0] triple(input logic [SAMPLE_BITS-1:0] value);
    return 15'(signed'(value)) + (15'(signed'(value)) << 1);
  endfunction

  // 3 I' and 3 Q' from the triples of the received sample, so the rotation
  // only selects and negation of 3 v stays exact in 15 bits
  function automatic logic [29:0] triple_turn(input logic [1:0] rotation,
                                              input logic [14:0] triple_i,
                                              input logic [14:0] triple_q);
    case (rotation)
      2'd0: return {triple_i, triple_q};
      2'd1: return {triple_q, 15'(-triple_i)};
      2'd2: return {15'(-triple_i), 15'(-triple_q)};
      default: return {15'(-triple_q), triple_i};
    endcase
  endfunction

  logic [1:0][29:0] turned_triple;

  assign turned_triple[0] = triple_turn(rotation0, triple(in_i[0]), triple(in_q[0]));
  assign turned_triple[1] = triple_turn(rotation1, triple(in_i[1]), triple(in_q[1]));

  // one-hot multiple per radix-4 digit of the weight, {3x, 2x, 1x}
  logic [1:0][3:0][2:0] pick;

  for (genvar copy = 0; copy < 2; copy++) begin : gen_pick
    for (genvar digit = 0; digit < 4; digit++) begin : gen_digit
      assign pick[copy][digit][0] = weight[copy][2 * digit +: 2] == 2'd1;
      assign pick[copy][digit][1] = weight[copy][2 * digit +: 2] == 2'd2;
      assign pick[copy][digit][2] = weight[copy][2 * digit +: 2] == 2'd3;
    end
  end

  // DS register
  logic [1:0] ds_data;
  logic [1:0] ds_pilot;
  logic [1:0][12:0] ds_i;
  logic [1:0][12:0] ds_q;
  logic [1:0][14:0] ds_triple_i;
  logic [1:0][14:0] ds_triple_q;
  logic [1:0][7:0] ds_weight;
  logic [1:0][3:0][2:0] ds_pick_i;
  logic [1:0][3:0][2:0] ds_pick_q;
  logic [1:0][INDEX_BITS-1:0] ds_index;
  logic [1:0][2:0] ds_carrier;
  logic [1:0] ds_first;
  logic [1:0] ds_last;
  logic ds_merge;
  logic ds_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      ds_data <= '0;
      ds_pilot <= '0;
    end else if (advance) begin
      ds_data <= data;
      ds_pilot <= pilot;
    end
  end

  dmap_clock_gate u_ds_gate (
    .clock(clock),
    .enable(advance & (|in_valid)),
    .test_enable(test_enable),
    .gated_clock(ds_clock)
  );

  always_ff @(posedge ds_clock) begin
    ds_i[0] <= rotated[0][25:13];
    ds_q[0] <= rotated[0][12:0];
    ds_i[1] <= rotated[1][25:13];
    ds_q[1] <= rotated[1][12:0];
    ds_triple_i[0] <= turned_triple[0][29:15];
    ds_triple_q[0] <= turned_triple[0][14:0];
    ds_triple_i[1] <= turned_triple[1][29:15];
    ds_triple_q[1] <= turned_triple[1][14:0];
    ds_weight <= weight;
    ds_pick_i <= pick;
    ds_pick_q <= pick;
    ds_index <= in_index;
    ds_carrier <= in_carrier;
    ds_first <= {first1, first0};
    ds_last <= {last1, last0};
    ds_merge <= merge;
  end

  // MUL: weighted products into the output register
  //
  // Radix 4 over the weight with 3x and the digit decode done in DS, so the
  // product is a sum of four multiples of the sample instead of eight.
  function automatic logic [PRODUCT_BITS-1:0] weighted(input logic [12:0] value,
                                                       input logic [14:0] value_triple,
                                                       input logic [3:0][2:0] digit_pick);
    logic [3:0][PRODUCT_BITS-1:0] multiple;
    logic [PRODUCT_BITS-1:0] first_sum;
    logic [PRODUCT_BITS-1:0] first_carry;
    logic [PRODUCT_BITS-1:0] second_sum;
    logic [PRODUCT_BITS-1:0] second_carry;
    logic [2:0] choice;
    for (int digit = 0; digit < 4; digit++) begin
      choice = digit_pick[digit];
      multiple[digit] = ({PRODUCT_BITS{choice[0]}} & PRODUCT_BITS'(signed'(value))) |
                        ({PRODUCT_BITS{choice[1]}} & (PRODUCT_BITS'(signed'(value)) << 1)) |
                        ({PRODUCT_BITS{choice[2]}} & PRODUCT_BITS'(signed'(value_triple)));
    end
    multiple[1] = multiple[1] << 2;
    multiple[2] = multiple[2] << 4;
    multiple[3] = multiple[3] << 6;

    // two carry-save levels, one carry-propagate add
    first_sum = multiple[0] ^ multiple[1] ^ multiple[2];
    first_carry = ((multiple[0] & multiple[1]) | (multiple[0] & multiple[2]) | (multiple[1] & multiple[2])) << 1;
    second_sum = first_sum ^ first_carry ^ multiple[3];
    second_carry = ((first_sum & first_carry) | (first_sum & multiple[3]) | (first_carry & multiple[3])) << 1;
    return second_sum + second_carry;
  endfunction

  logic out_clock;

  // Both copies of a beat on one index are flagged here, so the combiner
  // keeps them in one operation from its input on.
  always_ff @(posedge clock) begin
    if (reset) begin
      copy_valid <= '0;
      copy_pair <= 1'b0;
    end else if (advance) begin
      copy_valid <= ds_data;
      copy_pair <= (&ds_data) && (ds_index[0] == ds_index[1]);
    end
  end

  dmap_clock_gate u_out_gate (
    .clock(clock),
    .enable(advance & (|ds_data)),
    .test_enable(test_enable),
    .gated_clock(out_clock)
  );

  always_ff @(posedge out_clock) begin
    for (int copy = 0; copy < 2; copy++) begin
      copy_product_i[copy] <= weighted(ds_i[copy], ds_triple_i[copy], ds_pick_i[copy]);
      copy_product_q[copy] <= weighted(ds_q[copy], ds_triple_q[copy], ds_pick_q[copy]);
    end
    copy_weight <= ds_weight;
    copy_index <= ds_index;
  end

  // pilot terms: I'^2 from (64 h + l)^2 = 4096 h^2 + 128 h l + l^2
  //
  // With |I'| at most 2048, h^2 fits 11 bits and l^2 12 bits, so {h^2, l^2}
  // needs no adder. The I and Q parts of a copy are added here to keep the
  // merge of two pilots short.
  logic [1:0] term_valid;
  logic [1:0][2:0] term_carrier;
  logic [1:0] term_first;
  logic [1:0] term_last;
  logic term_merge;
  logic [1:0][13:0] term_sum;
  logic [1:0][23:0] term_square;
  logic [1:0][12:0] term_cross;
  logic term_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      term_valid <= '0;
    end else begin
      term_valid <= ds_pilot & {2{advance}};
    end
  end

  dmap_clock_gate u_term_gate (
    .clock(clock),
    .enable(advance & (|ds_pilot)),
    .test_enable(test_enable),
    .gated_clock(term_clock)
  );

  // {h^2, h l, l^2} of a 13-bit value split as 64 h + l
  function automatic logic [34:0] square_parts(input logic [12:0] value);
    logic signed [6:0] high;
    logic [5:0] low;
    logic [10:0] high_square;
    logic [11:0] middle;
    logic [11:0] low_square;
    high = signed'(value[12:6]);
    low = value[5:0];
    high_square = 11'(high * high);
    middle = 12'(high * signed'({1'b0, low}));
    low_square = 12'(low * low);
    return {high_square, middle, low_square};
  endfunction

  logic [1:0][1:0][34:0] parts;

  for (genvar copy = 0; copy < 2; copy++) begin : gen_parts
    assign parts[copy][0] = square_parts(ds_i[copy]);
    assign parts[copy][1] = square_parts(ds_q[copy]);
  end

  always_ff @(posedge term_clock) begin
    for (int copy = 0; copy < 2; copy++) begin
      logic [1:0][34:0] copy_parts;
      copy_parts = parts[copy];
      term_sum[copy] <= 14'(signed'(ds_i[copy])) + 14'(signed'(ds_q[copy]));
      term_square[copy] <= 24'({copy_parts[0][34:24], copy_parts[0][11:0]}) +
                           24'({copy_parts[1][34:24], copy_parts[1][11:0]});
      term_cross[copy] <= 13'(signed'(copy_parts[0][23:12])) + 13'(signed'(copy_parts[1][23:12]));
    end
    term_carrier <= ds_carrier;
    term_first <= ds_first;
    term_last <= ds_last;
    term_merge <= ds_merge;
  end

  // pilot contributions per port, port 0 taking both pilots of one carrier
  function automatic logic [24:0] pilot_energy(input logic [23:0] square,
                                               input logic [12:0] middle);
    return 25'(square) + (25'(signed'(middle)) << 7);
  endfunction

  logic [1:0][24:0] copy_energy;
  logic sum_clock;

  assign copy_energy[0] = pilot_energy(term_square[0], term_cross[0]);
  assign copy_energy[1] = pilot_energy(term_square[1], term_cross[1]);

  // ports decoded to carriers here, to keep the decode off the accumulate path
  logic [1:0] port_valid;

  assign port_valid = {term_valid[1] & ~term_merge, term_valid[0]};

  always_ff @(posedge clock) begin
    if (reset) begin
      sum_hit <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        sum_hit[port] <= {CARRIERS{port_valid[port]}} & (CARRIERS'(1) << term_carrier[port]);
      end
    end
  end

  dmap_clock_gate u_sum_gate (
    .clock(clock),
    .enable(|term_valid),
    .test_enable(test_enable),
    .gated_clock(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_amplitude[0] <= 15'(signed'(term_sum[0])) + (term_merge ? 15'(signed'(term_sum[1])) : 15'd0);
    sum_energy[0] <= copy_energy[0] + (term_merge ? copy_energy[1] : 25'd0);
    sum_amplitude[1] <= 15'(signed'(term_sum[1]));
    sum_energy[1] <= copy_energy[1];
    sum_first <= term_first;
    sum_last[0] <= term_last[0] | (term_merge & term_last[1]);
    sum_last[1] <= term_last[1];
  end

  // SNR engine
  dmap_ingest_snr u_snr (
    .clock(clock),
    .reset(reset),
    .test_enable(test_enable),
    .request(block_done),
    .sum_signal(sum_signal),
    .sum_power(sum_power),
    .estimate_valid(estimate_valid),
    .estimate_carrier(estimate_carrier),
    .estimate(estimate)
  );

endmodule
