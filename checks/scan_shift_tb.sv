// Scan shift testbench for the dmap netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam int EXTRA = 100;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  dmap u_dmap (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .sym_valid(2'b00),
    .sym_ready(),
    .sym_i(24'd0),
    .sym_q(24'd0),
    .sym_carrier(6'd0),
    .sym_index(32'd0),
    .sym_frame_start(2'b00),
    .llr_valid(),
    .llr_ready(1'b0),
    .llr_data(),
    .llr_index(),
    .apb_clk(apb_clk),
    .apb_rst_n(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit flip [CHAINS];
  int total [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];
  int seed;

  // Random head, then all zeros, all ones and a random tail that pushes
  // the ones out. Every bit before the tail is seen at scan_out.
  function automatic void make_pattern(int chain);
    int n = length[chain];
    pattern[chain].delete();
    for (int i = 0; i < n + EXTRA; i++) pattern[chain].push_back(1'($urandom));
    for (int i = 0; i < n; i++) pattern[chain].push_back(1'b0);
    for (int i = 0; i < n; i++) pattern[chain].push_back(1'b1);
    for (int i = 0; i < n; i++) pattern[chain].push_back(1'($urandom));
    total[chain] = pattern[chain].size();
  endfunction

  // Called at the falling edge before rising edge number cycle. The bit
  // shifted in at edge cycle - length has just reached scan_out.
  function automatic void observe(int chain, int cycle);
    bit expected;
    if (cycle < length[chain] || cycle >= total[chain]) return;
    expected = pattern[chain][cycle - length[chain]] ^ invert[chain] ^ flip[chain];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      if (errors[chain] < 5)
        $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle,
                 scan_out[chain], expected);
      errors[chain]++;
    end
  endfunction

  function automatic bit drive(int chain, int cycle);
    return cycle < total[chain] ? pattern[chain][cycle] : 1'b0;
  endfunction

  initial begin
    int core_cycles;
    int apb_cycles;
    int failed;
    string name;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, length[c]) || length[c] < 1) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", c);
      end
      name = $sformatf("invert%0d=%%d", c);
      invert[c] = $value$plusargs(name, value) ? value[0] : 1'b0;
      name = $sformatf("flip%0d=%%d", c);
      flip[c] = $value$plusargs(name, value) ? value[0] : 1'b0;
      make_pattern(c);
    end

    // core chains, apb_clk stopped
    core_cycles = 0;
    for (int c = 0; c < CORE_CHAINS; c++)
      if (total[c] > core_cycles) core_cycles = total[c];
    #3;
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      for (int c = 0; c < CORE_CHAINS; c++) begin
        observe(c, cycle);
        scan_in[c] = drive(c, cycle);
      end
      #0.5 core_clk = 1'b1;
      #0.5 core_clk = 1'b0;
    end

    // chain 7, core_clk stopped, so a flop of the other domain in a chain
    // shows up as a mismatch
    apb_cycles = total[CHAINS-1];
    #3;
    for (int cycle = 0; cycle < apb_cycles; cycle++) begin
      observe(CHAINS - 1, cycle);
      scan_in[CHAINS-1] = drive(CHAINS - 1, cycle);
      #5 apb_clk = 1'b1;
      #5 apb_clk = 1'b0;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, %0d bits shifted, %0d checked, %0d mismatches", c,
               length[c], total[c], checked[c], errors[c]);
      if (errors[c] != 0 || checked[c] != total[c] - length[c]) failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
  end

endmodule
