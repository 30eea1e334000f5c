// Configuration sets, point tables and status counters in core_clk
// A commit copies the shadow registers into the free set in the cycle in
// which the synchronised request rises, and the rotation engine then fills
// that set's point table. The sets swap when the release passes the
// activation index. The counters are copied into a holding register for the
// register side whenever a snapshot request is answered, which happens only
// once the buffer is cleared.
module dmap_config
  import dmap_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic test_enable,
  input  logic apb_in_reset,

  // register side
  input  shadow_t shadow,
  input  logic commit_request,
  output logic commit_ack,
  input  logic snapshot_request,
  output logic snapshot_ack,
  output counters_t snapshot,
  output logic core_ready,

  // combiner
  input  logic buffer_ready,
  input  logic activation_passed,

  // configuration
  output config_t [1:0] config_set,
  output points_t [1:0] point_table,
  output logic [2:0][9:0] ring_phase [2],
  output logic current_set,
  output logic commit_armed,
  output logic [15:0] activation_index,
  output logic [15:0] idle_timeout,
  output logic points_ready,
  output logic next_points_ready,

  // events
  input  logic [1:0] late_count,
  input  logic [1:0] early_count,
  input  logic [1:0] forced_count,
  input  logic [1:0] erased_count,
  input  logic [1:0] stall_count
);

  localparam logic [6:0] SET_GUARD = 7'd64;
  localparam logic [5:0] BOUNDARY_SLOT = 6'd36;

  // request synchronisers
  logic commit_request_sync;
  logic snapshot_request_sync;

  dmap_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clock(clock),
    .reset(reset),
    .data_in({snapshot_request, commit_request}),
    .data_out({snapshot_request_sync, commit_request_sync})
  );

  // commit handshake
  // A rise inside the guard time after a swap is held back, so the set that
  // has just stopped being current stays untouched for 64 cycles while the
  // lanes may still read it. The shadow registers stay locked until the
  // acknowledge falls, so a held-back load still takes the committed values.
  // A new request is taken only while the register side is out of reset.
  // When both resets are applied together, the core leaves its reset long
  // before the register side's reset acts, and until then the request may
  // be a spurious commit of unreset shadow values. A request already seen
  // keeps its handshake.
  logic commit_seen;
  logic commit_waiting;
  logic commit_load;
  logic commit_taken;
  logic swap;
  logic [6:0] guard;

  assign commit_taken = commit_request_sync & (~apb_in_reset | commit_seen);
  assign commit_load = (commit_taken & ~commit_seen | commit_waiting) & (guard == 7'd0) & ~commit_armed;
  assign swap = activation_passed & commit_armed;

  always_ff @(posedge clock) begin
    if (reset) begin
      commit_seen <= 1'b0;
      commit_waiting <= 1'b0;
      commit_ack <= 1'b0;
      commit_armed <= 1'b0;
      current_set <= 1'b0;
      guard <= '0;
    end else begin
      commit_seen <= commit_taken;
      commit_waiting <= (commit_taken & ~commit_seen | commit_waiting) & ~commit_load;
      commit_ack <= commit_taken & (commit_ack | commit_load);
      commit_armed <= (commit_armed & ~swap) | commit_load;
      current_set <= current_set ^ swap;
      if (swap) begin
        guard <= SET_GUARD;
      end else if (guard != 7'd0) begin
        guard <= guard - 7'd1;
      end
    end
  end

  // Defaults go through a signal, because Icarus can't select a member of a
  // struct parameter
  shadow_t default_value;

  assign default_value = SHADOW_DEFAULT;

  // activation index
  logic activation_clock;

  dmap_clock_gate u_activation_gate (
    .clock(clock),
    .enable(reset | commit_load),
    .test_enable(test_enable),
    .gated_clock(activation_clock)
  );

  always_ff @(posedge activation_clock) begin
    if (reset) begin
      activation_index <= default_value.activation;
    end else begin
      activation_index <= shadow.activation;
    end
  end

  // configuration sets
  logic [1:0][2:0][10:0] set_radius;
  logic [1:0][15:0] set_timeout;

  for (genvar s = 0; s < 2; s++) begin : gen_set
    logic load;
    logic set_clock;
    config_t settings;
    logic [2:0][10:0] radius;
    logic [2:0][9:0] phase;
    logic [15:0] timeout;

    assign load = reset | (commit_load & (current_set != 1'(s)));

    dmap_clock_gate u_gate (
      .clock(clock),
      .enable(load),
      .test_enable(test_enable),
      .gated_clock(set_clock)
    );

    always_ff @(posedge set_clock) begin
      if (reset) begin
        settings <= default_value.settings;
        radius <= default_value.radius;
        phase <= default_value.phase;
        timeout <= default_value.idle_timeout;
      end else begin
        settings <= shadow.settings;
        radius <= shadow.radius;
        phase <= shadow.phase;
        timeout <= shadow.idle_timeout;
      end
    end

    assign config_set[s] = settings;
    assign set_radius[s] = radius;
    assign ring_phase[s] = phase;
    assign set_timeout[s] = timeout;
  end

  // idle time-out of the current set
  logic timeout_clock;

  dmap_clock_gate u_timeout_gate (
    .clock(clock),
    .enable(reset | swap),
    .test_enable(test_enable),
    .gated_clock(timeout_clock)
  );

  always_ff @(posedge timeout_clock) begin
    if (reset) begin
      idle_timeout <= default_value.idle_timeout;
    end else begin
      idle_timeout <= set_timeout[~current_set];
    end
  end

  // engine scheduling
  // After a reset only the current table is filled. The free one is filled by
  // the commit that loads its set, so a run never meets a reload of its set.
  logic [1:0] fill_waiting;
  logic [1:0] table_valid;
  logic [1:0] table_valid_next;
  logic launch;
  logic engine_target;
  logic engine_busy;
  logic engine_done;
  logic write_valid;
  logic [5:0] write_slot;
  logic [11:0] write_x;
  logic [11:0] write_y;
  logic [22:0] write_inner;
  logic [22:0] write_outer;

  assign engine_done = write_valid & (write_slot == BOUNDARY_SLOT);

  always_comb begin
    table_valid_next = table_valid;
    if (engine_done) begin
      table_valid_next[engine_target] = 1'b1;
    end
    if (commit_load) begin
      table_valid_next[~current_set] = 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      fill_waiting <= 2'b01;
      table_valid <= 2'b00;
      launch <= 1'b0;
      engine_target <= 1'b0;
      points_ready <= 1'b0;
      next_points_ready <= 1'b0;
    end else begin
      launch <= 1'b0;
      if (!engine_busy && !launch && fill_waiting != 2'b00) begin
        launch <= 1'b1;
        engine_target <= fill_waiting[current_set] ? current_set : ~current_set;
        fill_waiting[fill_waiting[current_set] ? current_set : ~current_set] <= 1'b0;
      end
      if (commit_load) begin
        fill_waiting[~current_set] <= 1'b1;
      end
      table_valid <= table_valid_next;
      points_ready <= table_valid_next[current_set ^ swap];
      next_points_ready <= table_valid_next[~(current_set ^ swap)];
    end
  end

  dmap_config_rotation u_rotation (
    .clock(clock),
    .reset(reset),
    .start(launch),
    .modulation(config_set[engine_target].modulation),
    .radius(set_radius[engine_target]),
    .phase(ring_phase[engine_target]),
    .busy(engine_busy),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_x(write_x),
    .write_y(write_y),
    .write_inner(write_inner),
    .write_outer(write_outer)
  );

  // point tables, one gated group per slot
  for (genvar t = 0; t < 2; t++) begin : gen_table
    for (genvar k = 0; k < 36; k++) begin : gen_slot
      logic slot_clock;
      logic [11:0] point_x;
      logic [11:0] point_y;

      dmap_clock_gate u_gate (
        .clock(clock),
        .enable(write_valid & (engine_target == 1'(t)) & (write_slot == 6'(k))),
        .test_enable(test_enable),
        .gated_clock(slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        point_x <= write_x;
        point_y <= write_y;
      end

      assign point_table[t].point_i[k] = point_x;
      assign point_table[t].point_q[k] = point_y;
    end

    logic boundary_clock;
    logic [22:0] inner;
    logic [22:0] outer;

    dmap_clock_gate u_boundary_gate (
      .clock(clock),
      .enable(engine_done & (engine_target == 1'(t))),
      .test_enable(test_enable),
      .gated_clock(boundary_clock)
    );

    always_ff @(posedge boundary_clock) begin
      inner <= write_inner;
      outer <= write_outer;
    end

    assign point_table[t].boundary_inner = inner;
    assign point_table[t].boundary_outer = outer;
  end

  // status counters
  counters_t counters;

  dmap_config_counter u_late (
    .clock(clock),
    .reset(reset),
    .test_enable(test_enable),
    .events(late_count),
    .count(counters.late)
  );

  dmap_config_counter u_early (
    .clock(clock),
    .reset(reset),
    .test_enable(test_enable),
    .events(early_count),
    .count(counters.early)
  );

  dmap_config_counter u_forced (
    .clock(clock),
    .reset(reset),
    .test_enable(test_enable),
    .events(forced_count),
    .count(counters.forced)
  );

  dmap_config_counter u_erased (
    .clock(clock),
    .reset(reset),
    .test_enable(test_enable),
    .events(erased_count),
    .count(counters.erased)
  );

  dmap_config_counter u_stalls (
    .clock(clock),
    .reset(reset),
    .test_enable(test_enable),
    .events(stall_count),
    .count(counters.stalls)
  );

  // snapshot handshake
  // A new request is answered only once the buffer is cleared. After a core
  // reset the register side may still copy the snapshot on an acknowledge
  // from before the reset, and holding the next load off for the 256-cycle
  // clear keeps the snapshot still until that copy is long done.
  logic snapshot_taken;
  logic snapshot_load;
  logic snapshot_clock;

  assign snapshot_taken = snapshot_request_sync & (core_ready & ~apb_in_reset | snapshot_ack);
  assign snapshot_load = snapshot_taken & ~snapshot_ack;

  always_ff @(posedge clock) begin
    if (reset) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_taken;
    end
  end

  dmap_clock_gate u_snapshot_gate (
    .clock(clock),
    .enable(snapshot_load),
    .test_enable(test_enable),
    .gated_clock(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= counters;
  end

  // buffer cleared, seen by the register side
  always_ff @(posedge clock) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= buffer_ready;
    end
  end

endmodule
