// Self-checking testbench of the fakeram_256x64 simulation model
module fakeram_tb;

  logic clk = 1'b0;
  logic ce_in = 1'b0;
  logic we_in = 1'b0;
  logic [7:0] addr_in = '0;
  logic [63:0] wd_in = '0;
  logic [63:0] rd_out;
  int errors = 0;

  fakeram_256x64 u_ram (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  always #5 clk = ~clk;

  task automatic access(input logic enable, input logic write, input logic [7:0] address,
                        input logic [63:0] data);
    @(negedge clk);
    ce_in = enable;
    we_in = write;
    addr_in = address;
    wd_in = data;
    @(posedge clk);
    #1;
    ce_in = 1'b0;
    we_in = 1'b0;
  endtask

  task automatic expect_word(input logic [63:0] expected, input string what);
    if (rd_out !== expected) begin
      $display("miss: %s read %h, expected %h", what, rd_out, expected);
      errors++;
    end
  endtask

  task automatic expect_unknown(input string what);
    if (!$isunknown(rd_out)) begin
      $display("miss: %s read %h, expected unknown", what, rd_out);
      errors++;
    end
  endtask

  // watchdog
  initial begin
    #100000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    // idle cycles in place of a reset, the macro has none
    repeat (4) @(posedge clk);

    // array starts unknown
    access(1'b1, 1'b0, 8'd17, '0);
    expect_unknown("word 17 before any write");

    // write, read back
    access(1'b1, 1'b1, 8'd17, 64'h0123_4567_89ab_cdef);
    access(1'b1, 1'b0, 8'd17, '0);
    expect_word(64'h0123_4567_89ab_cdef, "word 17 after a write");

    // a second write replaces the word (count 1, then 2)
    access(1'b1, 1'b1, 8'd40, 64'd1 << 57);
    access(1'b1, 1'b1, 8'd40, 64'd2 << 57);
    access(1'b1, 1'b0, 8'd40, '0);
    expect_word(64'd2 << 57, "word 40 after count 1 then count 2");

    // read during write returns the old word
    access(1'b1, 1'b1, 8'd40, 64'hffff_0000_ffff_0000);
    expect_word(64'd2 << 57, "read during write of word 40");
    access(1'b1, 1'b0, 8'd40, '0);
    expect_word(64'hffff_0000_ffff_0000, "word 40 after the read during write");

    // unknown after a cycle without chip enable
    access(1'b0, 1'b0, 8'd17, '0);
    expect_unknown("a cycle without chip enable");

    // other words untouched
    access(1'b1, 1'b0, 8'd17, '0);
    expect_word(64'h0123_4567_89ab_cdef, "word 17 at the end");
    access(1'b1, 1'b0, 8'd18, '0);
    expect_unknown("word 18, never written");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d misses", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
