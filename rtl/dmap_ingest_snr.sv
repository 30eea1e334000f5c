// Shared SNR engine of the ingest
//
// Carriers that finished a block wait in a request mask, and the engine takes
// the lowest one when its front end is free. The front end forms U = S^2 and
// V = 72 P - U, one of two radix-2 dividers finds q = floor(4096 U / V) and
// whether the remainder is zero, and a binary search counts the thresholds below
// q + (remainder != 0), which is the number of j with 4096 U > TH[j] V. The
// parts overlap, so a new carrier is accepted about every 11 cycles and a
// full queue of eight is done well inside 128 cycles.
module dmap_ingest_snr
  import dmap_pkg::*;
  import dmap_tables_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic test_enable,

  input  logic [CARRIERS-1:0] request,
  input  logic [CARRIERS-1:0][18:0] sum_signal,
  input  logic [CARRIERS-1:0][28:0] sum_power,

  output logic estimate_valid,
  output logic [2:0] estimate_carrier,
  output logic [5:0] estimate
);

  // request queue
  logic [CARRIERS-1:0] waiting;
  logic [2:0] pick_carrier;
  logic pick;
  logic front_busy;

  always_comb begin
    pick_carrier = '0;
    for (int carrier = CARRIERS - 1; carrier >= 0; carrier--) begin
      if (waiting[carrier]) begin
        pick_carrier = 3'(carrier);
      end
    end
  end

  assign pick = (|waiting) & ~front_busy;

  always_ff @(posedge clock) begin
    if (reset) begin
      waiting <= '0;
    end else begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        if (request[carrier]) begin
          waiting[carrier] <= 1'b1;
        end else if (pick && pick_carrier == 3'(carrier)) begin
          waiting[carrier] <= 1'b0;
        end
      end
    end
  end

  // front end valids
  logic load_valid;
  logic magnitude_valid;
  logic parts_valid;
  logic energy_valid;
  logic divider_start;

  assign front_busy = load_valid | magnitude_valid | parts_valid | energy_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      load_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      parts_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      load_valid <= pick;
      magnitude_valid <= load_valid;
      parts_valid <= magnitude_valid;
      energy_valid <= parts_valid | (energy_valid & ~divider_start);
    end
  end

  // front end data, one carrier at a time
  logic [2:0] load_carrier;
  logic [2:0] magnitude_carrier;
  logic [2:0] parts_carrier;
  logic [2:0] energy_carrier;
  logic [17:0] magnitude;
  logic [28:0] magnitude_power;
  logic [16:0] high_square;
  logic [17:0] product;
  logic [17:0] low_square;
  logic [34:0] parts_power;
  logic [34:0] energy_signal;
  logic [34:0] energy_noise;

  logic [18:0] picked_signal;
  logic [17:0] signal_magnitude;
  logic [8:0] magnitude_high;
  logic [8:0] magnitude_low;
  logic [34:0] signal_energy;
  logic [34:0] noise_energy;

  assign picked_signal = sum_signal[load_carrier];
  assign signal_magnitude = picked_signal[18] ? 18'(-picked_signal) : picked_signal[17:0];
  assign magnitude_high = magnitude[17:9];
  assign magnitude_low = magnitude[8:0];
  // low_square is below 2^18, so it shares a word with high_square
  assign signal_energy = {high_square, low_square} + ({17'd0, product} << 10);
  assign noise_energy = parts_power - signal_energy;

  logic load_clock;
  logic magnitude_clock;
  logic parts_clock;
  logic energy_clock;

  dmap_clock_gate u_load_gate (
    .clock(clock),
    .enable(pick),
    .test_enable(test_enable),
    .gated_clock(load_clock)
  );

  dmap_clock_gate u_magnitude_gate (
    .clock(clock),
    .enable(load_valid),
    .test_enable(test_enable),
    .gated_clock(magnitude_clock)
  );

  dmap_clock_gate u_parts_gate (
    .clock(clock),
    .enable(magnitude_valid),
    .test_enable(test_enable),
    .gated_clock(parts_clock)
  );

  dmap_clock_gate u_energy_gate (
    .clock(clock),
    .enable(parts_valid),
    .test_enable(test_enable),
    .gated_clock(energy_clock)
  );

  always_ff @(posedge load_clock) begin
    load_carrier <= pick_carrier;
  end

  always_ff @(posedge magnitude_clock) begin
    magnitude_carrier <= load_carrier;
    magnitude <= signal_magnitude;
    magnitude_power <= sum_power[load_carrier];
  end

  always_ff @(posedge parts_clock) begin
    parts_carrier <= magnitude_carrier;
    high_square <= 17'(magnitude_high * magnitude_high);
    product <= 18'(magnitude_high * magnitude_low);
    low_square <= 18'(magnitude_low * magnitude_low);
    // 72 P
    parts_power <= ({6'd0, magnitude_power} << 6) + ({6'd0, magnitude_power} << 3);
  end

  always_ff @(posedge energy_clock) begin
    energy_carrier <= parts_carrier;
    energy_signal <= signal_energy;
    energy_noise <= noise_energy;
  end

  // two radix-2 dividers, taken in turn
  //
  // A radix-4 step does not fit one cycle, so each lane finds one quotient
  // bit per cycle. Two lanes keep a carrier every 11 cycles or so.
  logic [1:0] divider_busy;
  logic [1:0] divider_done;
  logic [1:0] divider_free;
  logic [1:0] lane_start;
  logic [1:0] lane_taken;
  logic search_start;
  logic search_lane;
  logic [1:0][19:0] lane_quotient;
  logic [1:0][34:0] lane_remainder;
  logic [1:0][2:0] lane_carrier;
  logic [1:0] lane_saturated;
  logic [1:0] lane_silent;

  assign divider_free = ~divider_busy & ~divider_done;
  assign lane_start[0] = energy_valid & divider_free[0];
  assign lane_start[1] = energy_valid & divider_free[1] & ~divider_free[0];
  assign divider_start = |lane_start;
  assign search_lane = ~divider_done[0];
  assign lane_taken[0] = search_start & ~search_lane;
  assign lane_taken[1] = search_start & search_lane;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic [4:0] count;
    logic [34:0] remainder;
    logic [34:0] divisor;
    logic [19:0] quotient;
    logic [7:0] dividend_low;
    logic [2:0] carrier;
    logic saturated;
    logic silent;
    logic [35:0] partial;
    logic [12:0] less_low;
    logic [12:0] less_middle_zero;
    logic [12:0] less_middle_one;
    logic [12:0] less_middle;
    logic [12:0] less_high_zero;
    logic [12:0] less_high_one;
    logic [12:0] less_high;
    logic bit_value;
    logic [34:0] next_remainder;
    logic lane_clock;

    always_ff @(posedge clock) begin
      if (reset) begin
        divider_busy[lane] <= 1'b0;
        divider_done[lane] <= 1'b0;
        count <= '0;
      end else begin
        if (lane_start[lane]) begin
          divider_busy[lane] <= 1'b1;
          count <= '0;
        end else if (divider_busy[lane]) begin
          count <= count + 5'd1;
          if (count == 5'd19) begin
            divider_busy[lane] <= 1'b0;
            divider_done[lane] <= 1'b1;
          end
        end else if (lane_taken[lane]) begin
          divider_done[lane] <= 1'b0;
        end
      end
    end

    // carry select on the trial subtraction, in 12-bit pieces
    assign partial = {remainder, dividend_low[7]};
    assign less_low = {1'b0, partial[11:0]} - {1'b0, divisor[11:0]};
    assign less_middle_zero = {1'b0, partial[23:12]} - {1'b0, divisor[23:12]};
    assign less_middle_one = {1'b0, partial[23:12]} - {1'b0, divisor[23:12]} - 13'd1;
    assign less_high_zero = {1'b0, partial[35:24]} - {2'b00, divisor[34:24]};
    assign less_high_one = {1'b0, partial[35:24]} - {2'b00, divisor[34:24]} - 13'd1;
    assign less_middle = less_low[12] ? less_middle_one : less_middle_zero;
    assign less_high = less_middle[12] ? less_high_one : less_high_zero;
    assign bit_value = ~less_high[12] & ~less_high[11];
    assign next_remainder = bit_value ? {less_high[10:0], less_middle[11:0], less_low[11:0]} : partial[34:0];

    dmap_clock_gate u_lane_gate (
      .clock(clock),
      .enable(lane_start[lane] | divider_busy[lane]),
      .test_enable(test_enable),
      .gated_clock(lane_clock)
    );

    // The quotient needs only 20 bits: when 4096 U >= 2^20 V every threshold
    // is passed, and the saturated flag takes over.
    always_ff @(posedge lane_clock) begin
      if (lane_start[lane]) begin
        remainder <= {8'd0, energy_signal[34:8]};
        divisor <= energy_noise;
        quotient <= '0;
        dividend_low <= energy_signal[7:0];
        carrier <= energy_carrier;
        saturated <= {8'd0, energy_signal[34:8]} >= energy_noise;
        silent <= energy_signal == '0;
      end else begin
        remainder <= next_remainder;
        quotient <= {quotient[18:0], bit_value};
        dividend_low <= {dividend_low[6:0], 1'b0};
      end
    end

    assign lane_quotient[lane] = quotient;
    assign lane_remainder[lane] = remainder;
    assign lane_carrier[lane] = carrier;
    assign lane_saturated[lane] = saturated;
    assign lane_silent[lane] = silent;
  end

  // threshold search
  logic search_busy;
  logic [20:0] ceiling;
  logic [5:0] search_index;
  logic [5:0] search_bit;
  logic [5:0] search_fill;
  logic [2:0] search_carrier;
  logic [20:0] ceiling_start;
  logic [5:0] probe;
  logic passed;

  assign search_start = (|divider_done) & ~search_busy;
  assign probe = search_index | search_fill;
  assign passed = {1'b0, SNR_THRESHOLD[20*probe +: 20]} < ceiling;

  always_comb begin
    if (lane_silent[search_lane]) begin
      ceiling_start = '0;
    end else if (lane_saturated[search_lane]) begin
      ceiling_start = '1;
    end else begin
      ceiling_start = {1'b0, lane_quotient[search_lane]} + 21'(lane_remainder[search_lane] != '0);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      search_busy <= 1'b0;
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= search_busy & search_bit[0];
      if (search_start) begin
        search_busy <= 1'b1;
      end else if (search_busy && search_bit[0]) begin
        search_busy <= 1'b0;
      end
    end
  end

  logic search_clock;

  dmap_clock_gate u_search_gate (
    .clock(clock),
    .enable(search_start | search_busy),
    .test_enable(test_enable),
    .gated_clock(search_clock)
  );

  always_ff @(posedge search_clock) begin
    if (search_start) begin
      ceiling <= ceiling_start;
      search_index <= '0;
      search_bit <= 6'b100000;
      search_fill <= 6'b011111;
      search_carrier <= lane_carrier[search_lane];
    end else begin
      if (passed) begin
        search_index <= search_index | search_bit;
      end
      search_bit <= search_bit >> 1;
      search_fill <= search_fill >> 1;
    end
  end

  always_ff @(posedge clock) begin
    if (search_busy && search_bit[0]) begin
      estimate <= passed ? (search_index | search_bit) : search_index;
      estimate_carrier <= search_carrier;
    end
  end

endmodule
