// Issue queue of one copy stream; the combiner bypasses it while it is empty
module dmap_combiner_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 64
) (
  input  logic clock,
  input  logic reset,
  input  logic test_enable,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic not_empty,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH):0] count,
  output logic full_next
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0] count_next;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // Count and flags are decoded from the current count, and push and pop,
  // which arrive late from the issue decision, only select among them.
  logic grow;
  logic shrink;
  logic empty_next;

  assign grow = push && !pop;
  assign shrink = pop && !push;
  assign count_next = grow ? (count + 1'b1) : (shrink ? (count - 1'b1) : count);
  assign full_next = ((count == (POINTER_BITS + 1)'(DEPTH)) && !grow && !shrink)
                     || ((count == (POINTER_BITS + 1)'(DEPTH - 1)) && grow);
  assign empty_next = ((count == '0) && !grow && !shrink)
                      || ((count == (POINTER_BITS + 1)'(1)) && shrink);

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      not_empty <= !empty_next;
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // storage
  // The entry under the write pointer loads the push data in every cycle,
  // and only the pointer waits for the late push. That entry is never read
  // before a push claims it, even when the queue is full, since the head of
  // a full queue sits under both pointers and is read from its own register.
  // So each entry's clock gate sees a decode of a register, not the push.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clock;

    dmap_clock_gate u_gate (
      .clock(clock),
      .enable(write_pointer == POINTER_BITS'(i)),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    logic [WIDTH-1:0] entry_reg;

    always_ff @(posedge entry_clock) begin
      entry_reg <= push_data;
    end

    assign entry[i] = entry_reg;
  end

  // The head sits in its own register, so the issue stage sees a flop
  // rather than a read mux behind the pointer. Its data select looks at the
  // count only, not at the late pop: with one entry or none the head can
  // only be loaded from the push.
  logic head_load;
  logic head_clock;
  logic [WIDTH-1:0] head_next;

  assign head_load = pop || (push && !not_empty);
  assign head_next = (count > (POINTER_BITS + 1)'(1)) ? entry[read_pointer + 1'b1] : push_data;

  dmap_clock_gate u_head_gate (
    .clock(clock),
    .enable(head_load),
    .test_enable(test_enable),
    .gated_clock(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= head_next;
  end

endmodule
