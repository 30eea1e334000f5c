// APB register slave in apb_clk
// Every bus input is registered, so a transfer is decoded from the sample of
// its setup cycle and answered one cycle later, which gives the one wait
// state. The shadow registers feed the core through the commit handshake,
// and a second handshake keeps a copy of the core's counters fresh.
module dmap_apb
  import dmap_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic test_enable,

  // bus
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // core side
  output shadow_t shadow,
  output logic commit_request,
  input  logic commit_ack,
  input  logic commit_armed,
  output logic snapshot_request,
  input  logic snapshot_ack,
  input  counters_t snapshot,
  input  logic core_ready
);

  localparam logic [31:0] IDENTITY = 32'h444D4150;

  // core levels
  // These synchronisers are not reset, so the handshakes are still followed
  // while the bus side is held in reset.
  logic commit_ack_sync;
  logic commit_armed_sync;
  logic snapshot_ack_sync;
  logic core_ready_sync;

  dmap_sync #(
    .WIDTH(4)
  ) u_core_sync (
    .clock(clock),
    .reset(1'b0),
    .data_in({core_ready, snapshot_ack, commit_armed, commit_ack}),
    .data_out({core_ready_sync, snapshot_ack_sync, commit_armed_sync, commit_ack_sync})
  );

  // bus input registers
  logic select_sample;
  logic enable_sample;
  logic ready_sample;
  logic write_sample;
  logic [11:0] address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clock) begin
    if (reset) begin
      select_sample <= 1'b0;
      enable_sample <= 1'b0;
      ready_sample <= 1'b0;
    end else begin
      select_sample <= psel;
      enable_sample <= penable;
      ready_sample <= pready;
    end
  end

  always_ff @(posedge clock) begin
    write_sample <= pwrite;
    address <= paddr;
    write_data <= pwdata;
  end

  // transfer start
  // A sample of a setup cycle starts a transfer. So does an access cycle that
  // is not the end of a served transfer, which is a transfer left waiting in
  // its access phase across our reset.
  logic start;
  logic write;

  assign start = select_sample & ~pready & (~enable_sample | ~ready_sample);
  assign write = start & write_sample;

  // address decode
  logic aligned;
  logic hit_identity;
  logic hit_commit;
  logic hit_status;
  logic hit_mode;
  logic hit_scale;
  logic hit_default;
  logic hit_timeout;
  logic hit_activation;
  logic [2:0] hit_radius;
  logic [2:0] hit_phase;
  logic hit_weight;
  logic hit_counter;
  logic hit_shadow;
  logic mapped;

  assign aligned = address[1:0] == 2'b00;
  assign hit_identity = address == 12'h000;
  assign hit_commit = address == 12'h004;
  assign hit_status = address == 12'h008;
  assign hit_mode = address == 12'h010;
  assign hit_scale = address == 12'h014;
  assign hit_default = address == 12'h018;
  assign hit_timeout = address == 12'h01C;
  assign hit_activation = address == 12'h020;
  assign hit_weight = address[11:8] == 4'h1 && aligned;
  assign hit_counter = address[11:5] == 7'h10 && address[4:2] <= 3'd4 && aligned;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      hit_radius[r] = address == 12'(12'h030 + 4 * r);
      hit_phase[r] = address == 12'(12'h040 + 4 * r);
    end
  end

  assign hit_shadow = hit_mode | hit_scale | hit_default | hit_timeout | hit_activation | (|hit_radius) | (|hit_phase) | hit_weight;
  assign mapped = hit_identity | hit_commit | hit_status | hit_shadow | hit_counter;

  // commit request
  // An APB reset lets a request in flight finish, so the core still loads the
  // committed values. It drops a request only while the core is not ready,
  // which also clears the request at power-up, when both resets are applied.
  logic commit_busy;
  logic commit_write;

  assign commit_busy = commit_request | commit_ack_sync | commit_armed_sync;
  assign commit_write = write & hit_commit & write_data[0];

  always_ff @(posedge clock) begin
    if (commit_request) begin
      commit_request <= ~commit_ack_sync & (~reset | core_ready_sync);
    end else begin
      commit_request <= commit_write & ~commit_busy & ~reset;
    end
  end

  // shadow clear
  // An APB reset clears the shadow registers once no commit handshake is in
  // flight, and writes stay locked until then.
  logic clear_waiting;
  logic shadow_clear;
  logic shadow_locked;
  logic shadow_write;

  assign shadow_clear = (reset | clear_waiting) & ~commit_request & ~commit_ack_sync;
  assign shadow_locked = commit_busy | clear_waiting;
  assign shadow_write = write & ~shadow_locked;

  always_ff @(posedge clock) begin
    clear_waiting <= (reset | clear_waiting) & (commit_request | commit_ack_sync);
  end

  // shadow registers
  // The defaults pass through signals because some simulators can't index
  // the fields of a structure parameter. MODE is too narrow for a clock gate
  // and takes a plain enable.
  shadow_t reset_value;
  logic [2:0][10:0] default_radius;
  logic [2:0][9:0] default_phase;
  logic [63:0][7:0] default_weight_table;
  logic [2:0] spread;
  logic [1:0] modulation;
  logic [7:0] llr_scale;
  logic [7:0] default_weight;
  logic [15:0] idle_timeout;
  logic [15:0] activation;
  logic [2:0][10:0] radius;
  logic [2:0][9:0] phase;
  logic [63:0][7:0] weight;

  always_ff @(posedge clock) begin
    if (shadow_clear) begin
      spread <= reset_value.settings.spread;
      modulation <= reset_value.settings.modulation;
    end else if (shadow_write && hit_mode) begin
      spread <= write_data[2:0];
      modulation <= write_data[5:4];
    end
  end

  // Every other register sits behind its own clock gate.
  logic scale_clock;

  dmap_clock_gate u_scale_gate (
    .clock(clock),
    .enable(shadow_clear | (shadow_write & hit_scale)),
    .test_enable(test_enable),
    .gated_clock(scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    if (shadow_clear) begin
      llr_scale <= reset_value.settings.llr_scale;
    end else begin
      llr_scale <= write_data[7:0];
    end
  end

  logic default_clock;

  dmap_clock_gate u_default_gate (
    .clock(clock),
    .enable(shadow_clear | (shadow_write & hit_default)),
    .test_enable(test_enable),
    .gated_clock(default_clock)
  );

  always_ff @(posedge default_clock) begin
    if (shadow_clear) begin
      default_weight <= reset_value.settings.default_weight;
    end else begin
      default_weight <= write_data[7:0];
    end
  end

  logic timeout_clock;

  dmap_clock_gate u_timeout_gate (
    .clock(clock),
    .enable(shadow_clear | (shadow_write & hit_timeout)),
    .test_enable(test_enable),
    .gated_clock(timeout_clock)
  );

  always_ff @(posedge timeout_clock) begin
    if (shadow_clear) begin
      idle_timeout <= reset_value.idle_timeout;
    end else begin
      idle_timeout <= write_data[15:0];
    end
  end

  logic activation_clock;

  dmap_clock_gate u_activation_gate (
    .clock(clock),
    .enable(shadow_clear | (shadow_write & hit_activation)),
    .test_enable(test_enable),
    .gated_clock(activation_clock)
  );

  always_ff @(posedge activation_clock) begin
    if (shadow_clear) begin
      activation <= reset_value.activation;
    end else begin
      activation <= write_data[15:0];
    end
  end

  assign reset_value = SHADOW_DEFAULT;
  assign default_radius = reset_value.radius;
  assign default_phase = reset_value.phase;
  assign default_weight_table = reset_value.settings.weights;

  assign shadow.settings.spread = spread;
  assign shadow.settings.modulation = modulation;
  assign shadow.settings.llr_scale = llr_scale;
  assign shadow.settings.default_weight = default_weight;
  assign shadow.idle_timeout = idle_timeout;
  assign shadow.activation = activation;

  assign shadow.radius = radius;
  assign shadow.phase = phase;
  assign shadow.settings.weights = weight;

  for (genvar r = 0; r < 3; r++) begin : gen_ring
    logic [10:0] stored_radius;
    logic [9:0] stored_phase;
    logic radius_clock;

    dmap_clock_gate u_radius_gate (
      .clock(clock),
      .enable(shadow_clear | (shadow_write & hit_radius[r])),
      .test_enable(test_enable),
      .gated_clock(radius_clock)
    );

    always_ff @(posedge radius_clock) begin
      if (shadow_clear) begin
        stored_radius <= default_radius[r];
      end else begin
        stored_radius <= write_data[10:0];
      end
    end

    logic phase_clock;

    dmap_clock_gate u_phase_gate (
      .clock(clock),
      .enable(shadow_clear | (shadow_write & hit_phase[r])),
      .test_enable(test_enable),
      .gated_clock(phase_clock)
    );

    always_ff @(posedge phase_clock) begin
      if (shadow_clear) begin
        stored_phase <= default_phase[r];
      end else begin
        stored_phase <= write_data[9:0];
      end
    end

    assign radius[r] = stored_radius;
    assign phase[r] = stored_phase;
  end

  for (genvar k = 0; k < 64; k++) begin : gen_weight
    logic [7:0] stored_weight;
    logic weight_clock;

    dmap_clock_gate u_weight_gate (
      .clock(clock),
      .enable(shadow_clear | (shadow_write & hit_weight & (address[7:2] == 6'(k)))),
      .test_enable(test_enable),
      .gated_clock(weight_clock)
    );

    always_ff @(posedge weight_clock) begin
      if (shadow_clear) begin
        stored_weight <= default_weight_table[k];
      end else begin
        stored_weight <= write_data[7:0];
      end
    end

    assign weight[k] = stored_weight;
  end

  // status bits
  // CORE_RESET is set in every cycle in which the core's flag is up. The flag
  // outlasts our own reset, which therefore can't hide a core reset, and a
  // write of 1 doesn't clear the bit until the flag has gone.
  logic commit_refused;
  logic core_reset_seen;
  logic status_write;

  assign status_write = write & hit_status;

  always_ff @(posedge clock) begin
    if (reset) begin
      commit_refused <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      commit_refused <= (commit_write & commit_busy) | (commit_refused & ~(status_write & write_data[1]));
      core_reset_seen <= ~core_ready_sync | (core_reset_seen & ~(status_write & write_data[2]));
    end
  end

  // counter snapshots
  // The request toggles for as long as we run, and each rise of the
  // acknowledge brings a new copy, about every ten cycles.
  logic snapshot_take;
  logic counters_clock;
  counters_t counters;

  assign snapshot_take = snapshot_request & snapshot_ack_sync;

  always_ff @(posedge clock) begin
    if (reset) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request && !snapshot_ack_sync) begin
      snapshot_request <= 1'b1;
    end
  end

  // The copy reads 0 while the core's flag is up, since the core's counters
  // are cleared then and it answers no request. Our own reset leaves the copy
  // alone.
  dmap_clock_gate u_counters_gate (
    .clock(clock),
    .enable(~core_ready_sync | snapshot_take),
    .test_enable(test_enable),
    .gated_clock(counters_clock)
  );

  always_ff @(posedge counters_clock) begin
    if (!core_ready_sync) begin
      counters <= '0;
    end else begin
      counters <= snapshot;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_identity) begin
      read_value = IDENTITY;
    end
    if (hit_status) begin
      read_value[3:0] = {core_ready_sync, core_reset_seen, commit_refused, commit_busy};
    end
    if (hit_mode) begin
      read_value[2:0] = shadow.settings.spread;
      read_value[5:4] = shadow.settings.modulation;
    end
    if (hit_scale) begin
      read_value[7:0] = shadow.settings.llr_scale;
    end
    if (hit_default) begin
      read_value[7:0] = shadow.settings.default_weight;
    end
    if (hit_timeout) begin
      read_value[15:0] = shadow.idle_timeout;
    end
    if (hit_activation) begin
      read_value[15:0] = shadow.activation;
    end
    for (int r = 0; r < 3; r++) begin
      if (hit_radius[r]) begin
        read_value[10:0] = radius[r];
      end
      if (hit_phase[r]) begin
        read_value[9:0] = phase[r];
      end
    end
    if (hit_weight) begin
      read_value[7:0] = weight[address[7:2]];
    end
    if (hit_counter) begin
      case (address[4:2])
        3'd0: read_value = counters.late;
        3'd1: read_value = counters.early;
        3'd2: read_value = counters.forced;
        3'd3: read_value = counters.erased;
        default: read_value = counters.stalls;
      endcase
    end
  end

  // response
  always_ff @(posedge clock) begin
    if (reset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= start;
      pslverr <= start & (~mapped | (write_sample & hit_shadow & shadow_locked));
      prdata <= (start & ~write_sample) ? read_value : 32'd0;
    end
  end

endmodule
