// Two-flop synchroniser
module dmap_sync #(
  parameter int WIDTH = 1
) (
  input  logic clock,
  input  logic reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clock) begin
    if (reset) begin
      meta <= '0;
      data_out <= '0;
    end else begin
      meta <= data_in;
      data_out <= meta;
    end
  end

endmodule
