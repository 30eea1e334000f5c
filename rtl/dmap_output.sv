// LLR output buffer and port registers
// Lane results enter a FIFO of whole beats, with room for every beat still in
// the lanes when the release sees output_room high. The port registers are
// clocked through a gate opened by llr_ready, so an offered beat holds at
// every edge at which the decoder does not take it.
module dmap_output
  import dmap_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic test_enable,

  // lanes
  input  logic [LLR_LANES-1:0] leave_valid,
  input  logic [LLR_LANES-1:0][29:0] leave_llr,
  input  logic [LLR_LANES-1:0][15:0] leave_index,
  output logic output_room,

  // decoder
  output logic [OUT_LANES-1:0] llr_valid,
  input  logic llr_ready,
  output logic [OUT_LANES*30-1:0] llr_data,
  output logic [OUT_LANES*16-1:0] llr_index
);

  localparam int DEPTH = LANE_LATENCY + 8;
  localparam int ROOM = LANE_LATENCY + 4;
  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [OUT_LANES-1:0] valid;
    logic [OUT_LANES-1:0][15:0] index;
    logic [OUT_LANES-1:0][29:0] llr;
  } beat_t;

  beat_t incoming;
  beat_t entry [DEPTH];

  assign incoming.valid = leave_valid[OUT_LANES-1:0];
  assign incoming.index = leave_index[OUT_LANES-1:0];
  assign incoming.llr = leave_llr[OUT_LANES-1:0];

  // FIFO pointers, with a lap bit to tell full from empty
  logic [POINTER_BITS-1:0] write_pointer;
  logic write_lap;
  logic [POINTER_BITS-1:0] read_pointer;
  logic read_lap;
  logic [DEPTH-1:0] read_select;
  logic [POINTER_BITS:0] used;
  logic [POINTER_BITS:0] used_after;
  logic filled;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      write_lap <= 1'b0;
    end else if (leave_valid[0]) begin
      if (write_pointer == POINTER_BITS'(DEPTH - 1)) begin
        write_pointer <= '0;
        write_lap <= ~write_lap;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_comb begin
    if (write_lap == read_lap) begin
      used = {1'b0, write_pointer} - {1'b0, read_pointer};
    end else begin
      used = (POINTER_BITS + 1)'(DEPTH) + {1'b0, write_pointer} - {1'b0, read_pointer};
    end
  end

  assign filled = used != '0;

  // Reads at this edge depend on llr_ready and are left out, so the room
  // flag errs on the safe side by at most one beat.
  assign used_after = used + (POINTER_BITS + 1)'(leave_valid[0]);

  always_ff @(posedge clock) begin
    if (reset) begin
      output_room <= 1'b0;
    end else begin
      output_room <= used_after <= (POINTER_BITS + 1)'(DEPTH - ROOM);
    end
  end

  // FIFO entries
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic entry_clock;
    beat_t stored;

    dmap_clock_gate u_gate (
      .clock(clock),
      .enable(leave_valid[0] & (write_pointer == POINTER_BITS'(e))),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= incoming;
    end

    assign entry[e] = stored;
  end

  // port registers
  // llr_ready can only be seen by its edge through the clock gate enable,
  // since a flop of it would tell us one edge too late whether the beat was
  // taken. The gate also opens while nothing is offered, so a decoder that
  // waits for llr_valid before raising llr_ready is served.
  beat_t head;
  logic advance;
  logic control_clock;
  logic data_clock;

  // A one-hot copy of the read pointer selects the head, so the wide
  // selection needs no decoder behind the pointer flops.
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entry[e] & {$bits(beat_t){read_select[e]}});
    end
  end

  assign advance = llr_ready | ~llr_valid[0];

  dmap_clock_gate u_control_gate (
    .clock(clock),
    .enable(advance | reset),
    .test_enable(test_enable),
    .gated_clock(control_clock)
  );

  dmap_clock_gate u_data_gate (
    .clock(clock),
    .enable(advance & filled),
    .test_enable(test_enable),
    .gated_clock(data_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      llr_valid <= '0;
      read_pointer <= '0;
      read_lap <= 1'b0;
      read_select <= DEPTH'(1);
    end else if (filled) begin
      llr_valid <= head.valid;
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (read_pointer == POINTER_BITS'(DEPTH - 1)) begin
        read_pointer <= '0;
        read_lap <= ~read_lap;
      end else begin
        read_pointer <= read_pointer + 1'b1;
      end
    end else begin
      llr_valid <= '0;
    end
  end

  always_ff @(posedge data_clock) begin
    llr_data <= head.llr;
    llr_index <= head.index;
  end

endmodule
