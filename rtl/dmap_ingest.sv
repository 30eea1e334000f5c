// Symbol ingest: port registers, skid buffer, descrambling, pilot SNR and weighted products
//
// Beats (both copies of one input cycle) pass the port registers and move on
// in every cycle with copy_ready high, else they wait in a two-beat skid
// buffer, and sym_ready falls early enough that it never overflows. In DS each
// copy takes its carrier's frame position and rotation, pilots go off to the
// per-carrier sums and the SNR engine, and data copies pick their weight. MUL
// forms the products in the output register.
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
  input  config_t config_set [2],
  input  logic current_set,
  input  logic commit_armed,
  input  logic [INDEX_BITS-1:0] activation_index,

  output logic [1:0] copy_valid,
  output logic [1:0][INDEX_BITS-1:0] copy_index,
  output logic [1:0][PRODUCT_BITS-1:0] copy_product_i,
  output logic [1:0][PRODUCT_BITS-1:0] copy_product_q,
  output logic [1:0][7:0] copy_weight,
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

  // DS: beat at the head of the skid buffer
  beat_t head;

  assign head = (skid_count != 2'd0) ? skid[skid_read] : incoming;

  logic [2:0] carrier0;
  logic [2:0] carrier1;
  logic start0;
  logic start1;

  assign carrier0 = head.carrier[0];
  assign carrier1 = head.carrier[1];
  assign start0 = head.frame_start[0];
  assign start1 = head.frame_start[1];

  // carrier state
  logic [CARRIERS-1:0] started;
  logic [CARRIERS-1:0][10:0] offset;
  logic [CARRIERS-1:0] at_switch;
  logic [CARRIERS-1:0] before_switch;
  logic [CARRIERS-1:0][3:0] scramble;
  logic [CARRIERS-1:0][5:0] index_current;
  logic [CARRIERS-1:0] index_valid;
  logic [CARRIERS-1:0][5:0] index_pending;
  logic [CARRIERS-1:0] pending;
  logic [CARRIERS-1:0][18:0] sum_signal;
  logic [CARRIERS-1:0][28:0] sum_power;
  logic [CARRIERS-1:0] block_done;

  // pilot sums per port and the engine's estimates
  logic [1:0][CARRIERS-1:0] sum_hit;
  logic [1:0] sum_first;
  logic [1:0] sum_last;
  logic [1:0][14:0] sum_amplitude;
  logic [1:0][24:0] sum_energy;
  logic estimate_valid;
  logic [2:0] estimate_carrier;
  logic [5:0] estimate;

  logic [10:0] offset0;
  logic [10:0] offset1;
  logic [3:0] scramble0;
  logic [1:0] scramble1;

  assign offset0 = offset[carrier0];
  assign offset1 = offset[carrier1];
  assign scramble0 = scramble[carrier0];
  assign scramble1 = scramble[carrier1][1:0];

  // copy 0
  logic kept0;
  logic pilot0;
  logic first0;
  logic last0;
  logic [1:0] rotation0;
  logic use_pending0;

  assign kept0 = head.valid[0] & (start0 | started[carrier0]);
  assign pilot0 = kept0 & ~start0 & (offset0 >= PILOT_FIRST);
  assign first0 = offset0 == PILOT_FIRST;
  assign last0 = offset0 == PILOT_LAST;
  assign rotation0 = start0 ? ROTATION_AT_ZERO : scramble0[1:0];
  assign use_pending0 = kept0 & ~start0 & at_switch[carrier0] & pending[carrier0];

  // copy 1, which follows copy 0 when both are on one carrier
  logic follow;
  logic kept1;
  logic pilot1;
  logic first1;
  logic last1;
  logic [1:0] rotation1;
  logic use_pending1;

  assign follow = head.valid[1] & kept0 & (carrier1 == carrier0);
  assign kept1 = head.valid[1] & (start1 | follow | started[carrier1]);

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
      use_pending1 = use_pending0 | (pending[carrier0] & before_switch[carrier0]);
    end else begin
      pilot1 = offset1 >= PILOT_FIRST;
      first1 = offset1 == PILOT_FIRST;
      last1 = offset1 == PILOT_LAST;
      rotation1 = scramble1;
      use_pending1 = kept1 & at_switch[carrier1] & pending[carrier1];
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

    assign hit0 = advance & kept0 & (carrier0 == 3'(carrier));
    assign hit1 = advance & kept1 & (carrier1 == 3'(carrier));
    assign switch_index = advance & ((use_pending0 & (carrier0 == 3'(carrier))) |
                                     (use_pending1 & (carrier1 == 3'(carrier))));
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
      .started(started[carrier]),
      .offset(offset[carrier]),
      .at_switch(at_switch[carrier]),
      .before_switch(before_switch[carrier]),
      .scramble(scramble[carrier]),
      .index_current(index_current[carrier]),
      .index_valid(index_valid[carrier]),
      .index_pending(index_pending[carrier]),
      .pending(pending[carrier]),
      .sum_signal(sum_signal[carrier]),
      .sum_power(sum_power[carrier]),
      .block_done(block_done[carrier])
    );
  end

  // weight select
  logic [1:0][5:0] snr_index;
  logic [1:0] estimated;
  logic [1:0] set;
  logic [1:0][7:0] weight;
  logic [1:0][25:0] rotated;

  assign snr_index[0] = use_pending0 ? index_pending[carrier0] : index_current[carrier0];
  assign snr_index[1] = use_pending1 ? index_pending[carrier1] : index_current[carrier1];
  assign estimated[0] = use_pending0 | index_valid[carrier0];
  assign estimated[1] = use_pending1 | index_valid[carrier1];
  assign rotated[0] = descramble(rotation0, head.i[0], head.q[0]);
  assign rotated[1] = descramble(rotation1, head.i[1], head.q[1]);

  for (genvar copy = 0; copy < 2; copy++) begin : gen_weight
    logic [INDEX_BITS-1:0] distance;

    assign distance = head.index[copy] - activation_index;
    assign set[copy] = current_set ^ (commit_armed & ~distance[INDEX_BITS-1]);
    logic [7:0] table_weight;
    logic [7:0] default_weight;

    // one-hot AND-OR over both tables, smaller than a mux tree here
    always_comb begin
      table_weight = '0;
      for (int entry = 0; entry < 64; entry++) begin
        table_weight = table_weight |
                       ({8{snr_index[copy] == 6'(entry) && set[copy]}} & config_set[1].weights[entry]) |
                       ({8{snr_index[copy] == 6'(entry) && !set[copy]}} & config_set[0].weights[entry]);
      end
    end

    assign default_weight = set[copy] ? config_set[1].default_weight : config_set[0].default_weight;
    assign weight[copy] = estimated[copy] ? table_weight : default_weight;
  end

  // DS register
  logic [1:0] ds_data;
  logic [1:0] ds_pilot;
  logic [1:0][12:0] ds_i;
  logic [1:0][12:0] ds_q;
  logic [1:0][7:0] ds_weight;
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
    .enable(advance & (|head.valid)),
    .test_enable(test_enable),
    .gated_clock(ds_clock)
  );

  always_ff @(posedge ds_clock) begin
    ds_i[0] <= rotated[0][25:13];
    ds_q[0] <= rotated[0][12:0];
    ds_i[1] <= rotated[1][25:13];
    ds_q[1] <= rotated[1][12:0];
    ds_weight <= weight;
    ds_index <= head.index;
    ds_carrier <= head.carrier;
    ds_first <= {first1, first0};
    ds_last <= {last1, last0};
    ds_merge <= merge;
  end

  // MUL: weighted products into the output register
  logic out_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      copy_valid <= '0;
    end else if (advance) begin
      copy_valid <= ds_data;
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
      copy_product_i[copy] <= PRODUCT_BITS'(signed'(ds_i[copy]) * signed'({1'b0, ds_weight[copy]}));
      copy_product_q[copy] <= PRODUCT_BITS'(signed'(ds_q[copy]) * signed'({1'b0, ds_weight[copy]}));
    end
    copy_weight <= ds_weight;
    copy_index <= ds_index;
  end

  // pilot terms: I'^2 from (64 h + l)^2 = 4096 h^2 + 128 h l + l^2
  logic [1:0] term_valid;
  logic [1:0][2:0] term_carrier;
  logic [1:0] term_first;
  logic [1:0] term_last;
  logic term_merge;
  logic [1:0][13:0] term_sum;
  logic [1:0][1:0][10:0] term_high;
  logic [1:0][1:0][11:0] term_cross;
  logic [1:0][1:0][11:0] term_low;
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

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      parts[copy][0] = square_parts(ds_i[copy]);
      parts[copy][1] = square_parts(ds_q[copy]);
    end
  end

  always_ff @(posedge term_clock) begin
    for (int copy = 0; copy < 2; copy++) begin
      term_sum[copy] <= 14'(signed'(ds_i[copy])) + 14'(signed'(ds_q[copy]));
      for (int part = 0; part < 2; part++) begin
        term_high[copy][part] <= parts[copy][part][34:24];
        term_cross[copy][part] <= parts[copy][part][23:12];
        term_low[copy][part] <= parts[copy][part][11:0];
      end
    end
    term_carrier <= ds_carrier;
    term_first <= ds_first;
    term_last <= ds_last;
    term_merge <= ds_merge;
  end

  // pilot contributions per port, port 0 taking both pilots of one carrier
  function automatic logic [24:0] pilot_energy(input logic [1:0][10:0] high,
                                               input logic [1:0][11:0] middle,
                                               input logic [1:0][11:0] low);
    logic [24:0] total;
    total = (25'(high[0]) << 12) + (25'(high[1]) << 12) +
            (25'(signed'(middle[0])) << 7) + (25'(signed'(middle[1])) << 7) +
            25'(low[0]) + 25'(low[1]);
    return total;
  endfunction

  logic [1:0][24:0] copy_energy;
  logic sum_clock;

  assign copy_energy[0] = pilot_energy(term_high[0], term_cross[0], term_low[0]);
  assign copy_energy[1] = pilot_energy(term_high[1], term_cross[1], term_low[1]);

  // ports decoded to carriers here, to keep the decode off the accumulate path
  logic [1:0] port_valid;

  assign port_valid = {term_valid[1] & ~term_merge, term_valid[0]};

  always_ff @(posedge clock) begin
    if (reset) begin
      sum_hit <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        for (int carrier = 0; carrier < CARRIERS; carrier++) begin
          sum_hit[port][carrier] <= port_valid[port] & (term_carrier[port] == 3'(carrier));
        end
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
