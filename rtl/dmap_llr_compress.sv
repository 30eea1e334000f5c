// Carry-save reduction of equally wide rows to a sum and a carry row
//
// Every level takes the rows in groups of three through full adders and
// passes the rest on, until two rows are left. All arithmetic is modulo
// 2^WIDTH, so the carry out of the top bit is dropped.
module dmap_llr_compress #(
  parameter int WIDTH = 16,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int levels();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  function automatic int base_at(int level);
    int first;
    first = 0;
    for (int step = 0; step < level; step++) begin
      first = first + rows_at(step);
    end
    return first;
  endfunction

  localparam int LEVELS = levels();
  localparam int TOTAL = base_at(LEVELS) + rows_at(LEVELS);

  logic [WIDTH-1:0] heap [TOTAL];

  for (genvar row = 0; row < ROWS; row++) begin : gen_input
    assign heap[row] = rows[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_at(level);
    localparam int BASE = base_at(level);
    localparam int NEXT = base_at(level + 1);

    for (genvar group = 0; group < COUNT / 3; group++) begin : gen_adder
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = heap[BASE+3*group];
      assign second = heap[BASE+3*group+1];
      assign third = heap[BASE+3*group+2];
      assign heap[NEXT+2*group] = first ^ second ^ third;
      assign heap[NEXT+2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : gen_pass
      assign heap[NEXT+2*(COUNT/3)+rest] = heap[BASE+3*(COUNT/3)+rest];
    end
  end

  if (rows_at(LEVELS) == 2) begin : gen_two
    assign sum = heap[TOTAL-2];
    assign carry = heap[TOTAL-1];
  end else begin : gen_one
    assign sum = heap[TOTAL-1];
    assign carry = '0;
  end

endmodule
