// Four-state reset testbench for dmap
`timescale 1ns / 1ps

module reset_x_tb #(
  parameter int OUT_LANES = 1,
  parameter int CORE_RESET_CYCLES = 4,
  parameter int APB_RESET_CYCLES = 4,
  parameter int CORE_CYCLES = 400,
  parameter int APB_CYCLES = 30
);

  localparam int CHAINS = 8;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;

  wire sym_ready;
  wire [OUT_LANES-1:0] llr_valid;
  wire [OUT_LANES*30-1:0] llr_data;
  wire [OUT_LANES*16-1:0] llr_index;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [CHAINS-1:0] scan_out;

  dmap u_dmap (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sym_valid(2'b00),
    .sym_ready(sym_ready),
    .sym_i(24'd0),
    .sym_q(24'd0),
    .sym_carrier(6'd0),
    .sym_index(32'd0),
    .sym_frame_start(2'b00),
    .llr_valid(llr_valid),
    .llr_ready(1'b1),
    .llr_data(llr_data),
    .llr_index(llr_index),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // clocks
  // apb_clk starts 3.37 ns late so that its edges never meet core_clk's.
  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.37;
    forever #5 apb_clk = ~apb_clk;
  end

  // resets, by default at their minimum length of four rising edges
  bit core_checking = 0;
  bit apb_checking = 0;
  int core_seen = 0;
  int apb_seen = 0;
  int errors = 0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    core_checking = 1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #1 apb_rst_n = 1'b1;
    apb_checking = 1;
  end

  function automatic bit known(logic [63:0] value, int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) return 0;
    return 1;
  endfunction

  task automatic report(string name, logic [63:0] value, int width);
    string bits = "";
    for (int i = width - 1; i >= 0; i--)
      bits = {bits, $sformatf("%b", value[i])};
    if (errors < 20)
      $display("%t: %s is %s", $realtime, name, bits);
    errors++;
  endtask

  // core side, sampled at every falling edge after the reset
  always @(negedge core_clk) if (core_checking) begin
    core_seen++;
    if (!known(sym_ready, 1)) report("sym_ready", sym_ready, 1);
    if (!known(llr_valid, OUT_LANES)) report("llr_valid", llr_valid, OUT_LANES);
    if (!known(scan_out, CHAINS)) report("scan_out", scan_out, CHAINS);
    for (int lane = 0; lane < OUT_LANES; lane++) begin
      if (llr_valid[lane] === 1'b1 && !known(llr_data[lane*30 +: 30], 30))
        report("llr_data of a valid lane", llr_data[lane*30 +: 30], 30);
      if (llr_valid[lane] === 1'b1 && !known(llr_index[lane*16 +: 16], 16))
        report("llr_index of a valid lane", llr_index[lane*16 +: 16], 16);
    end
  end

  // register side
  always @(negedge apb_clk) if (apb_checking) begin
    apb_seen++;
    if (!known(apb_pready, 1)) report("apb_pready", apb_pready, 1);
    if (!known(apb_pslverr, 1)) report("apb_pslverr", apb_pslverr, 1);
    if (apb_pready === 1'b1 && !known(apb_prdata, 32)) report("apb_prdata with apb_pready", apb_prdata, 32);
  end

  // APB read
  // The response is taken at the edge that ends the transfer, before the
  // slave's own updates of that edge.
  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    int cycles = 0;
    @(posedge apb_clk);
    #1 apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge apb_clk);
    #1 apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (apb_pready === 1'b0 && cycles < 8);
    data = apb_prdata;
    error = apb_pslverr;
    #1 apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    $timeformat(-9, 2, " ns", 10);
    wait (core_checking && apb_checking);
    repeat (APB_CYCLES) @(posedge apb_clk);

    // one register and one unlisted address
    apb_read(12'h008, data, error);
    $display("STATUS reads %h, apb_pslverr %b", data, error);
    if (!known(data, 32) || error !== 1'b0) report("STATUS read", {error, data}, 33);
    apb_read(12'hffc, data, error);
    $display("0xffc reads %h, apb_pslverr %b", data, error);
    if (!known(data, 32) || error !== 1'b1) report("unlisted read", {error, data}, 33);

    wait (core_seen >= CORE_CYCLES);
    repeat (2) @(negedge apb_clk);

    // sym_ready rises only after the 256-cycle clear, which an unknown
    // state in the clear could stall without an X at the port
    if (sym_ready !== 1'b1) report("sym_ready after the clear", sym_ready, 1);

    $display("checked %0d core_clk and %0d apb_clk cycles after the resets", core_seen, apb_seen);
    if (errors == 0) begin
      $display("RESET PASS");
      $finish;
    end
    $display("RESET FAIL: %0d unknown or wrong values", errors);
    $fatal(1, "RESET FAIL");
  end

endmodule
