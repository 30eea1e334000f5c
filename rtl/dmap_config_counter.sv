// Status counter, 32 bits, up to two events per cycle
module dmap_config_counter (
  input  logic clock,
  input  logic reset,
  input  logic test_enable,
  input  logic [1:0] events,
  output logic [31:0] count
);

  logic gated_clock;
  logic carry;

  dmap_clock_gate u_gate (
    .clock(clock),
    .enable(reset | (events != 2'd0)),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  // The upper half takes a carry predicted from the lower half before its
  // add, so no path holds more than one 16-bit add. Events are 0 to 2.
  assign carry = (&count[15:1]) & (events[1] | (count[0] & events[0]));

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      count <= '0;
    end else begin
      count[15:0] <= count[15:0] + 16'(events);
      count[31:16] <= count[31:16] + 16'(carry);
    end
  end

endmodule
