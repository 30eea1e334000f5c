// Gijon-DMAP soft demapper, top level
module dmap
  import dmap_pkg::*;
(
  // core clock and symbol input
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [1:0] sym_valid,
  output logic sym_ready,
  input  logic [2*SAMPLE_BITS-1:0] sym_i,
  input  logic [2*SAMPLE_BITS-1:0] sym_q,
  input  logic [5:0] sym_carrier,
  input  logic [2*INDEX_BITS-1:0] sym_index,
  input  logic [1:0] sym_frame_start,

  // LLR output
  output logic [OUT_LANES-1:0] llr_valid,
  input  logic llr_ready,
  output logic [OUT_LANES*30-1:0] llr_data,
  output logic [OUT_LANES*16-1:0] llr_index,

  // register bus
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // test
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  // The raw resets enter the first synchroniser stage without an inverter,
  // since no logic may sit between a pin and its flop. test_mode holds the
  // synchronised resets off, so scan can control every flop. The core also
  // sees the register reset through its own synchroniser, to hold off commit
  // and snapshot requests while the register side is in reset.
  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic apb_rst_n_core;
  logic core_reset;
  logic apb_reset;
  logic apb_in_reset;

  dmap_sync u_core_reset_sync (
    .clock(core_clk),
    .reset(1'b0),
    .data_in(core_rst_n),
    .data_out(core_rst_n_sync)
  );

  dmap_sync u_apb_reset_sync (
    .clock(apb_clk),
    .reset(1'b0),
    .data_in(apb_rst_n),
    .data_out(apb_rst_n_sync)
  );

  dmap_sync u_apb_reset_core_sync (
    .clock(core_clk),
    .reset(1'b0),
    .data_in(apb_rst_n),
    .data_out(apb_rst_n_core)
  );

  assign core_reset = ~core_rst_n_sync & ~test_mode;
  assign apb_reset = ~apb_rst_n_sync & ~test_mode;
  assign apb_in_reset = ~apb_rst_n_core & ~test_mode;

  // The chains are stitched after placement.
  assign scan_out = '0;

  // configuration and status
  shadow_t shadow;
  logic commit_request;
  logic commit_ack;
  logic snapshot_request;
  logic snapshot_ack;
  counters_t snapshot;
  logic core_ready;
  config_t [1:0] config_set;
  points_t [1:0] point_table;
  logic [2:0][9:0] ring_phase [2];
  logic current_set;
  logic commit_armed;
  logic [15:0] activation_index;
  logic [15:0] idle_timeout;
  logic points_ready;
  logic next_points_ready;
  logic activation_passed;
  logic buffer_ready;
  logic [1:0] late_count;
  logic [1:0] early_count;
  logic [1:0] forced_count;
  logic [1:0] erased_count;
  logic [1:0] stall_count;

  dmap_apb u_apb (
    .clock(apb_clk),
    .reset(apb_reset),
    .test_enable(scan_en),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .shadow(shadow),
    .commit_request(commit_request),
    .commit_ack(commit_ack),
    .commit_armed(commit_armed),
    .snapshot_request(snapshot_request),
    .snapshot_ack(snapshot_ack),
    .snapshot(snapshot),
    .core_ready(core_ready)
  );

  dmap_config u_config (
    .clock(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .apb_in_reset(apb_in_reset),
    .shadow(shadow),
    .commit_request(commit_request),
    .commit_ack(commit_ack),
    .snapshot_request(snapshot_request),
    .snapshot_ack(snapshot_ack),
    .snapshot(snapshot),
    .core_ready(core_ready),
    .buffer_ready(buffer_ready),
    .activation_passed(activation_passed),
    .config_set(config_set),
    .point_table(point_table),
    .ring_phase(ring_phase),
    .current_set(current_set),
    .commit_armed(commit_armed),
    .activation_index(activation_index),
    .idle_timeout(idle_timeout),
    .points_ready(points_ready),
    .next_points_ready(next_points_ready),
    .late_count(late_count),
    .early_count(early_count),
    .forced_count(forced_count),
    .erased_count(erased_count),
    .stall_count(stall_count)
  );

  // ingest
  logic [1:0] copy_valid;
  logic [1:0][15:0] copy_index;
  logic [1:0][PRODUCT_BITS-1:0] copy_product_i;
  logic [1:0][PRODUCT_BITS-1:0] copy_product_q;
  logic [1:0][7:0] copy_weight;
  logic copy_pair;
  logic copy_ready;

  dmap_ingest u_ingest (
    .clock(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_carrier(sym_carrier),
    .sym_index(sym_index),
    .sym_frame_start(sym_frame_start),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .buffer_ready(buffer_ready),
    .config_set(config_set),
    .current_set(current_set),
    .commit_armed(commit_armed),
    .activation_index(activation_index),
    .copy_valid(copy_valid),
    .copy_index(copy_index),
    .copy_product_i(copy_product_i),
    .copy_product_q(copy_product_q),
    .copy_weight(copy_weight),
    .copy_pair(copy_pair),
    .copy_ready(copy_ready),
    .stall_count(stall_count)
  );

  // combine buffer and release
  logic output_room;
  logic [LLR_LANES-1:0] lane_valid;
  word_t [LLR_LANES-1:0] lane_word;
  logic [LLR_LANES-1:0][15:0] lane_index;
  logic [LLR_LANES-1:0] lane_set;

  dmap_combiner u_combiner (
    .clock(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .copy_valid(copy_valid),
    .copy_index(copy_index),
    .copy_product_i(copy_product_i),
    .copy_product_q(copy_product_q),
    .copy_weight(copy_weight),
    .copy_pair(copy_pair),
    .copy_ready(copy_ready),
    .buffer_ready(buffer_ready),
    .config_set(config_set),
    .current_set(current_set),
    .commit_armed(commit_armed),
    .activation_index(activation_index),
    .idle_timeout(idle_timeout),
    .next_points_ready(next_points_ready),
    .points_ready(points_ready),
    .activation_passed(activation_passed),
    .output_room(output_room),
    .lane_valid(lane_valid),
    .lane_word(lane_word),
    .lane_index(lane_index),
    .lane_set(lane_set),
    .late_count(late_count),
    .early_count(early_count),
    .forced_count(forced_count),
    .erased_count(erased_count)
  );

  // LLR lanes
  logic [LLR_LANES-1:0] leave_valid;
  logic [LLR_LANES-1:0][29:0] leave_llr;
  logic [LLR_LANES-1:0][15:0] leave_index;

  for (genvar n = 0; n < LLR_LANES; n++) begin : gen_lane
    dmap_llr_lane u_lane (
      .clock(core_clk),
      .reset(core_reset),
      .test_enable(scan_en),
      .enter_valid(lane_valid[n]),
      .enter_word(lane_word[n]),
      .enter_index(lane_index[n]),
      .enter_set(lane_set[n]),
      .config_set(config_set),
      .point_table(point_table),
      .ring_phase(ring_phase),
      .leave_valid(leave_valid[n]),
      .leave_llr(leave_llr[n]),
      .leave_index(leave_index[n])
    );
  end

  // output buffer and ports
  dmap_output u_output (
    .clock(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .leave_valid(leave_valid),
    .leave_llr(leave_llr),
    .leave_index(leave_index),
    .output_room(output_room),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_index(llr_index)
  );

  // snapshot crossing check
  // The register side copies the snapshot on its acknowledge alone, so it must hold until copied.
  a_snapshot_held: assert property (@(posedge core_clk)
    (snapshot == $past(snapshot)) || !$past(snapshot_request && u_apb.snapshot_ack_sync));

endmodule
