// Frame position, scrambler state, SNR index and pilot sums of one carrier
//
// The scrambler registers hold x and y from the carrier's next position on.
// We keep no registers for the sequences 131072 positions ahead: those bits
// are fixed parities of x and y (t^131072 modulo the generator polynomial),
// which saves 36 flops and their update logic per carrier.
module dmap_ingest_carrier
  import dmap_pkg::*;
  import dmap_tables_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic test_enable,

  input  logic hit0,
  input  logic hit1,
  input  logic start0,
  input  logic start1,
  input  logic switch_index,

  input  logic estimate_valid,
  input  logic [5:0] estimate,

  input  logic [1:0] pilot_valid,
  input  logic [1:0] pilot_first,
  input  logic [1:0] pilot_last,
  input  logic [1:0][14:0] pilot_sum,
  input  logic [1:0][24:0] pilot_power,

  output logic started,
  output logic [10:0] offset,
  output logic at_switch,
  output logic before_switch,
  output logic [3:0] scramble,
  output logic [5:0] index_current,
  output logic index_valid,
  output logic [5:0] index_pending,
  output logic pending,
  output logic [18:0] sum_signal,
  output logic [28:0] sum_power,
  output logic block_done
);

  // generator polynomials without the t^18 term
  localparam logic [17:0] X_TAPS = 18'h00081;
  localparam logic [17:0] Y_TAPS = 18'h004a1;

  function automatic logic [17:0] times_t(input logic [17:0] value, input logic [17:0] taps);
    logic [17:0] shifted;
    shifted = {value[16:0], 1'b0};
    if (value[17]) begin
      shifted = shifted ^ taps;
    end
    return shifted;
  endfunction

  function automatic logic [17:0] multiply(input logic [17:0] left, input logic [17:0] right,
                                           input logic [17:0] taps);
    logic [17:0] product;
    logic [17:0] term;
    product = '0;
    term = left;
    for (int position = 0; position < 18; position++) begin
      if (right[position]) begin
        product = product ^ term;
      end
      term = times_t(term, taps);
    end
    return product;
  endfunction

  // bit j set when s(i + 131072 + extra) takes s(i + j)
  function automatic logic [17:0] far_mask(input logic [17:0] taps, input int extra);
    logic [17:0] power;
    power = 18'h00002;
    for (int square = 0; square < 17; square++) begin
      power = multiply(power, power, taps);
    end
    for (int step = 0; step < extra; step++) begin
      power = times_t(power, taps);
    end
    return power;
  endfunction

  localparam logic [17:0] X_FAR_MASK0 = far_mask(X_TAPS, 0);
  localparam logic [17:0] X_FAR_MASK1 = far_mask(X_TAPS, 1);
  localparam logic [17:0] Y_FAR_MASK0 = far_mask(Y_TAPS, 0);
  localparam logic [17:0] Y_FAR_MASK1 = far_mask(Y_TAPS, 1);

  function automatic logic [17:0] step_x(input logic [17:0] state);
    return {state[0] ^ state[7], state[17:1]};
  endfunction

  function automatic logic [17:0] step_y(input logic [17:0] state);
    return {state[0] ^ state[5] ^ state[7] ^ state[10], state[17:1]};
  endfunction

  localparam logic [17:0] X_AT_ONE = step_x(GOLD_X_START);
  localparam logic [17:0] Y_AT_ONE = step_y(GOLD_Y_START);
  localparam logic [17:0] X_AT_TWO = step_x(X_AT_ONE);
  localparam logic [17:0] Y_AT_TWO = step_y(Y_AT_ONE);

  logic [17:0] state_x;
  logic [17:0] state_y;

  // rotation bits of the next two positions, {far 1, near 1, far 0, near 0}
  assign scramble[0] = state_x[0] ^ state_y[0];
  assign scramble[1] = (^(state_x & X_FAR_MASK0)) ^ (^(state_y & Y_FAR_MASK0));
  assign scramble[2] = state_x[1] ^ state_y[1];
  assign scramble[3] = (^(state_x & X_FAR_MASK1)) ^ (^(state_y & Y_FAR_MASK1));

  // position update
  logic advance;
  logic both;
  logic [17:0] next_x;
  logic [17:0] next_y;
  logic [10:0] next_offset;
  logic [11:0] offset_sum;

  assign advance = hit0 | hit1;
  assign both = hit0 & hit1;
  assign offset_sum = {1'b0, offset} + (both ? 12'd2 : 12'd1);

  always_comb begin
    if (hit1 && start1) begin
      next_x = X_AT_ONE;
      next_y = Y_AT_ONE;
      next_offset = 11'd1;
    end else if (hit0 && start0) begin
      next_x = hit1 ? X_AT_TWO : X_AT_ONE;
      next_y = hit1 ? Y_AT_TWO : Y_AT_ONE;
      next_offset = hit1 ? 11'd2 : 11'd1;
    end else begin
      next_x = both ? step_x(step_x(state_x)) : step_x(state_x);
      next_y = both ? step_y(step_y(state_y)) : step_y(state_y);
      if (offset_sum >= 12'(BLOCK_LENGTH)) begin
        next_offset = 11'(offset_sum - 12'(BLOCK_LENGTH));
      end else begin
        next_offset = offset_sum[10:0];
      end
    end
  end

  logic position_clock;

  dmap_clock_gate u_position_gate (
    .clock(clock),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clock(position_clock)
  );

  // The switch flags keep the offset compare off the weight select path
  always_ff @(posedge position_clock) begin
    state_x <= next_x;
    state_y <= next_y;
    offset <= next_offset;
    at_switch <= next_offset == 11'(WEIGHT_SWITCH_OFFSET);
    before_switch <= next_offset == 11'(WEIGHT_SWITCH_OFFSET - 1);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      started <= 1'b0;
    end else if (advance) begin
      started <= 1'b1;
    end
  end

  // SNR index, pending until block offset 256
  always_ff @(posedge clock) begin
    if (reset) begin
      index_valid <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (switch_index) begin
        index_valid <= 1'b1;
      end
      pending <= estimate_valid | (pending & ~switch_index);
    end
  end

  always_ff @(posedge clock) begin
    if (switch_index) begin
      index_current <= index_pending;
    end
    if (estimate_valid) begin
      index_pending <= estimate;
    end
  end

  // pilot sums, restarted by the first pilot of a block
  logic pilot_any;
  logic pilot_port;
  logic first;
  logic [18:0] add_signal;
  logic [28:0] add_power;

  assign pilot_any = |pilot_valid;
  assign pilot_port = ~pilot_valid[0];
  assign first = pilot_first[pilot_port];
  assign add_signal = 19'(signed'(pilot_sum[pilot_port]));
  assign add_power = 29'(pilot_power[pilot_port]);

  // Both sums are kept in two halves and the low half's carry goes into the
  // high half one cycle later, so each cycle has only a short add. The SNR
  // engine reads the sums two cycles after block_done at the earliest, when
  // the carries have already been taken up.
  logic [9:0] signal_low;
  logic [8:0] signal_high;
  logic signal_carry;
  logic [10:0] signal_total;
  logic [14:0] power_low;
  logic [13:0] power_high;
  logic power_carry;
  logic [15:0] low_total;
  logic sum_clock;
  logic power_clock;

  assign signal_total = {1'b0, signal_low} + {1'b0, add_signal[9:0]};
  assign sum_signal = {signal_high, signal_low};
  assign low_total = {1'b0, power_low} + {1'b0, add_power[14:0]};
  assign sum_power = {power_high, power_low};

  dmap_clock_gate u_sum_gate (
    .clock(clock),
    .enable(pilot_any),
    .test_enable(test_enable),
    .gated_clock(sum_clock)
  );

  dmap_clock_gate u_power_gate (
    .clock(clock),
    .enable(pilot_any | signal_carry | power_carry),
    .test_enable(test_enable),
    .gated_clock(power_clock)
  );

  // first pilot of a block selects after the adders
  always_ff @(posedge sum_clock) begin
    signal_low <= first ? add_signal[9:0] : signal_total[9:0];
    power_low <= first ? add_power[14:0] : low_total[14:0];
  end

  always_ff @(posedge power_clock) begin
    if (!pilot_any) begin
      signal_high <= signal_high + 9'(signal_carry);
      power_high <= power_high + 14'(power_carry);
    end else if (first) begin
      signal_high <= add_signal[18:10];
      power_high <= add_power[28:15];
    end else begin
      signal_high <= signal_high + add_signal[18:10] + 9'(signal_carry);
      power_high <= power_high + add_power[28:15] + 14'(power_carry);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      signal_carry <= 1'b0;
      power_carry <= 1'b0;
    end else begin
      signal_carry <= pilot_any & ~first & signal_total[10];
      power_carry <= pilot_any & ~first & low_total[15];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      block_done <= 1'b0;
    end else begin
      block_done <= pilot_any & pilot_last[pilot_port];
    end
  end

endmodule
