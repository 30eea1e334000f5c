// Rotation engine for the constellation point tables
// A run walks the 36 point slots ring by ring, one slot per cycle, and ends
// with one step for the two ring boundaries. Each angle is folded into the
// first octant for the cosine and sine lookups, and the radius product is
// split over two cycles. A run writes its last result 43 cycles after start.
module dmap_config_rotation
  import dmap_pkg::*;
  import dmap_tables_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic start,
  input  logic [1:0] modulation,
  input  logic [2:0][10:0] radius,
  input  logic [2:0][9:0] phase,
  output logic busy,
  output logic write_valid,
  output logic [5:0] write_slot,
  output logic [11:0] write_x,
  output logic [11:0] write_y,
  output logic [22:0] write_inner,
  output logic [22:0] write_outer
);

  localparam logic [5:0] LAST_STEP = 6'd36;
  localparam logic signed [25:0] ROUNDING = 26'sd8192;

  function automatic logic [9:0] wrap_angle(input logic [9:0] value);
    return (value >= 10'd768) ? value - 10'd768 : value;
  endfunction

  // step sequencer
  logic running;
  logic [5:0] step;
  logic [9:0] angle;
  logic [1:0] ring;
  logic [9:0] spacing;
  logic [10:0] step_radius;

  always_comb begin
    if (step < 6'd8) begin
      ring = 2'd0;
    end else if (step < 6'd20) begin
      ring = 2'd1;
    end else begin
      ring = 2'd2;
    end

    case (ring)
      2'd0: spacing = (modulation == MOD_8PSK) ? 10'd96 : 10'd192;
      2'd1: spacing = 10'd64;
      default: spacing = 10'd48;
    endcase

    // ring 0 holds four points except for 8PSK
    step_radius = radius[ring];
    if (ring == 2'd0 && step[2] && modulation != MOD_8PSK) begin
      step_radius = '0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (step == LAST_STEP) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      step <= '0;
      angle <= wrap_angle(phase[0]);
    end else if (running) begin
      step <= step + 6'd1;
      if (step == 6'd7) begin
        angle <= wrap_angle(phase[1]);
      end else if (step == 6'd19) begin
        angle <= wrap_angle(phase[2]);
      end else begin
        angle <= wrap_angle(angle + spacing);
      end
    end
  end

  // octant of the angle
  logic [7:1] above;
  logic valid_octant;
  logic [5:0] slot_octant;
  logic [9:0] angle_octant;
  logic [2:0] octant;
  logic [10:0] radius_octant;

  always_comb begin
    for (int o = 1; o < 8; o++) begin
      above[o] = angle >= 10'(96 * o);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_octant <= 1'b0;
    end else begin
      valid_octant <= running;
    end
  end

  always_ff @(posedge clock) begin
    slot_octant <= step;
    angle_octant <= angle;
    octant[2] <= above[4];
    octant[1] <= (above[2] & ~above[4]) | above[6];
    octant[0] <= (above[1] & ~above[2]) | (above[3] & ~above[4]) | (above[5] & ~above[6]) | above[7];
    radius_octant <= step_radius;
  end

  // fold into the first octant, 0 to 96
  logic valid_fold;
  logic [5:0] slot_fold;
  logic [2:0] octant_fold;
  logic [6:0] fold;
  logic [10:0] radius_fold;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_fold <= 1'b0;
    end else begin
      valid_fold <= valid_octant;
    end
  end

  always_ff @(posedge clock) begin
    slot_fold <= slot_octant;
    octant_fold <= octant;
    radius_fold <= radius_octant;
    if (octant[0]) begin
      fold <= 7'(10'd96 * ({7'd0, octant} + 10'd1) - angle_octant);
    end else begin
      fold <= 7'(angle_octant - 10'd96 * {7'd0, octant});
    end
  end

  // table lookup
  logic valid_lookup;
  logic [5:0] slot_lookup;
  logic [2:0] octant_lookup;
  logic [10:0] radius_lookup;
  logic [14:0] cosine_fold;
  logic [14:0] sine_fold;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_lookup <= 1'b0;
    end else begin
      valid_lookup <= valid_fold;
    end
  end

  always_ff @(posedge clock) begin
    slot_lookup <= slot_fold;
    octant_lookup <= octant_fold;
    radius_lookup <= radius_fold;
    cosine_fold <= 15'(COSINE[16*fold +: 16]);
    sine_fold <= 15'(SINE[16*fold +: 16]);
  end

  // quadrant signs and multiplier operands
  logic [14:0] direct;
  logic [14:0] mirror;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic [11:0] inner_sum;
  logic [11:0] outer_sum;
  logic valid_operand;
  logic [5:0] slot_operand;
  logic [11:0] factor_x;
  logic [11:0] factor_y;
  logic signed [15:0] multiplicand_x;
  logic signed [15:0] multiplicand_y;

  always_comb begin
    direct = octant_lookup[0] ? sine_fold : cosine_fold;
    mirror = octant_lookup[0] ? cosine_fold : sine_fold;
    case (octant_lookup[2:1])
      2'd0: begin
        cosine = $signed({1'b0, direct});
        sine = $signed({1'b0, mirror});
      end
      2'd1: begin
        cosine = -$signed({1'b0, mirror});
        sine = $signed({1'b0, direct});
      end
      2'd2: begin
        cosine = -$signed({1'b0, direct});
        sine = -$signed({1'b0, mirror});
      end
      default: begin
        cosine = $signed({1'b0, mirror});
        sine = -$signed({1'b0, direct});
      end
    endcase
  end

  assign inner_sum = {1'b0, radius[0]} + {1'b0, radius[1]};
  assign outer_sum = {1'b0, radius[1]} + {1'b0, radius[2]};

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_operand <= 1'b0;
    end else begin
      valid_operand <= valid_lookup;
    end
  end

  always_ff @(posedge clock) begin
    slot_operand <= slot_lookup;
    if (slot_lookup == LAST_STEP) begin
      factor_x <= inner_sum;
      factor_y <= outer_sum;
      multiplicand_x <= $signed({4'd0, inner_sum});
      multiplicand_y <= $signed({4'd0, outer_sum});
    end else begin
      factor_x <= {1'b0, radius_lookup};
      factor_y <= {1'b0, radius_lookup};
      multiplicand_x <= cosine;
      multiplicand_y <= sine;
    end
  end

  // partial products, three factor bits each
  logic valid_partial;
  logic [5:0] slot_partial;
  logic [3:0][19:0] partial_x;
  logic [3:0][19:0] partial_y;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_partial <= 1'b0;
    end else begin
      valid_partial <= valid_operand;
    end
  end

  // The slice products are written as shifted rows rather than a multiply,
  // which maps to a shallower adder tree.
  function automatic logic [19:0] slice_product(input logic [2:0] factor, input logic signed [15:0] multiplicand);
    logic signed [19:0] sum;
    sum = '0;
    for (int b = 0; b < 3; b++) begin
      if (factor[b]) begin
        sum = sum + (20'(multiplicand) <<< b);
      end
    end
    return sum;
  endfunction

  always_ff @(posedge clock) begin
    slot_partial <= slot_operand;
    for (int p = 0; p < 4; p++) begin
      partial_x[p] <= slice_product(factor_x[3 * p +: 3], multiplicand_x);
      partial_y[p] <= slice_product(factor_y[3 * p +: 3], multiplicand_y);
    end
  end

  // Sum with rounding, none for the boundaries. The upper partial products
  // can pass 26 bits, but every result fits, so the sum wraps to the right
  // value.
  logic signed [25:0] rounding;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] sum_x;
  logic signed [25:0] sum_y;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rounding = (slot_partial == LAST_STEP) ? 26'sd0 : ROUNDING;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= valid_partial;
    end
  end

  always_ff @(posedge clock) begin
    write_slot <= slot_partial;
    sum_x <= 26'($signed(partial_x[0])) + (26'($signed(partial_x[1])) <<< 3) + (26'($signed(partial_x[2])) <<< 6) + (26'($signed(partial_x[3])) <<< 9) + rounding;
    sum_y <= 26'($signed(partial_y[0])) + (26'($signed(partial_y[1])) <<< 3) + (26'($signed(partial_y[2])) <<< 6) + (26'($signed(partial_y[3])) <<< 9) + rounding;
  end

  assign write_x = sum_x[25:14];
  assign write_y = sum_y[25:14];
  assign write_inner = sum_x[24:2];
  assign write_outer = sum_y[24:2];

  assign busy = running | valid_octant | valid_fold | valid_lookup | valid_operand | valid_partial | write_valid;

endmodule
