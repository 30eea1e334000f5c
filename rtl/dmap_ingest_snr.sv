// Shared SNR engine of the ingest
//
// Carriers that finished a block wait in a request mask, and the engine takes
// the lowest one when its front end is free. The front end forms U = S^2 and
// V = 72 P - U, a radix-4 divider finds q = floor(4096 U / V) and whether the
// remainder is zero, and a binary search counts the thresholds below
// q + (remainder != 0), which is the number of j with 4096 U > TH[j] V. The
// three parts overlap, so a new carrier is accepted every 12 cycles and a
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

  // radix-4 divider
  logic divider_busy;
  logic divider_done;
  logic search_start;
  logic [3:0] divider_count;
  logic [34:0] remainder;
  logic [34:0] divisor;
  logic [36:0] divisor_triple;
  logic [19:0] quotient;
  logic [7:0] dividend_low;
  logic [2:0] divider_carrier;
  logic saturated;
  logic silent;

  assign divider_start = energy_valid & ~divider_busy & ~divider_done;

  always_ff @(posedge clock) begin
    if (reset) begin
      divider_busy <= 1'b0;
      divider_done <= 1'b0;
      divider_count <= '0;
    end else begin
      if (divider_start) begin
        divider_busy <= 1'b1;
        divider_count <= '0;
      end else if (divider_busy) begin
        divider_count <= divider_count + 4'd1;
        if (divider_count == 4'd9) begin
          divider_busy <= 1'b0;
          divider_done <= 1'b1;
        end
      end else if (search_start) begin
        divider_done <= 1'b0;
      end
    end
  end

  logic [36:0] partial;
  logic [37:0] less_triple;
  logic [37:0] less_double;
  logic [37:0] less_single;
  logic [1:0] digit;
  logic [34:0] next_remainder;

  assign partial = {remainder, dividend_low[7:6]};
  assign less_triple = {1'b0, partial} - {1'b0, divisor_triple};
  assign less_double = {1'b0, partial} - {2'b00, divisor, 1'b0};
  assign less_single = {1'b0, partial} - {3'b000, divisor};

  always_comb begin
    if (less_triple[37:35] == 3'd0) begin
      digit = 2'd3;
      next_remainder = 35'(less_triple);
    end else if (less_double[37:35] == 3'd0) begin
      digit = 2'd2;
      next_remainder = 35'(less_double);
    end else if (less_single[37:35] == 3'd0) begin
      digit = 2'd1;
      next_remainder = 35'(less_single);
    end else begin
      digit = 2'd0;
      next_remainder = partial[34:0];
    end
  end

  logic divider_clock;

  dmap_clock_gate u_divider_gate (
    .clock(clock),
    .enable(divider_start | divider_busy),
    .test_enable(test_enable),
    .gated_clock(divider_clock)
  );

  // The quotient needs only 20 bits: when 4096 U >= 2^20 V every threshold
  // is passed, and the saturated flag takes over.
  always_ff @(posedge divider_clock) begin
    if (divider_start) begin
      remainder <= {8'd0, energy_signal[34:8]};
      divisor <= energy_noise;
      divisor_triple <= {2'b00, energy_noise} + {1'b0, energy_noise, 1'b0};
      quotient <= '0;
      dividend_low <= energy_signal[7:0];
      divider_carrier <= energy_carrier;
      saturated <= {8'd0, energy_signal[34:8]} >= energy_noise;
      silent <= energy_signal == '0;
    end else begin
      remainder <= next_remainder;
      quotient <= {quotient[17:0], digit};
      dividend_low <= {dividend_low[5:0], 2'b00};
    end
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

  assign search_start = divider_done & ~search_busy;
  assign probe = search_index | search_fill;
  assign passed = {1'b0, SNR_THRESHOLD[probe]} < ceiling;

  always_comb begin
    if (silent) begin
      ceiling_start = '0;
    end else if (saturated) begin
      ceiling_start = '1;
    end else begin
      ceiling_start = {1'b0, quotient} + 21'(remainder != '0);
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
      search_carrier <= divider_carrier;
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
