// Top-level testbench of dmap: drives the ports from a stimulus program and checks every output
`timescale 1ns / 1ps

module dmap_tb;

  import dmap_pkg::*;

  localparam int LANES = OUT_LANES;
  localparam int STIM_WORDS = 1 << 17;
  localparam int EXPECT_WORDS = 1 << 17;
  localparam int QUEUE_SIZE = 512;
  localparam int MAX_ERRORS = 8;

  // Stimulus opcodes
  localparam logic [3:0] S_END = 4'd0;
  localparam logic [3:0] S_BEAT = 4'd1;
  localparam logic [3:0] S_IDLE = 4'd2;
  localparam logic [3:0] S_APB = 4'd3;
  localparam logic [3:0] S_WAIT_OUT = 4'd4;
  localparam logic [3:0] S_CORE_RESET = 4'd5;
  localparam logic [3:0] S_APB_RESET = 4'd6;
  localparam logic [3:0] S_APB_ABORT = 4'd7;
  localparam logic [3:0] S_LOOP = 4'd8;
  localparam logic [3:0] S_ENDLOOP = 4'd9;
  localparam logic [3:0] S_MARK = 4'd10;
  localparam logic [3:0] S_READY = 4'd11;
  localparam logic [3:0] S_GARBAGE = 4'd12;
  localparam logic [3:0] S_APB_WAIT = 4'd13;
  localparam logic [3:0] S_APB_SYNC = 4'd14;
  localparam logic [3:0] S_INIT_RESET = 4'd15;

  // Expected opcodes
  localparam logic [3:0] E_END = 4'd0;
  localparam logic [3:0] E_SYM = 4'd1;
  localparam logic [3:0] E_ALT = 4'd2;
  localparam logic [3:0] E_SYNC = 4'd3;
  localparam logic [3:0] E_LOOP = 4'd4;
  localparam logic [3:0] E_ENDLOOP = 4'd5;
  localparam logic [3:0] E_RESET = 4'd6;
  localparam logic [3:0] E_GROUP = 4'd7;

  // Marks
  localparam int MARK_SF1_WINDOW = 1;
  localparam int MARK_SF5_WINDOW = 2;
  localparam int MARK_NO_STALL_ON = 3;
  localparam int MARK_NO_STALL_OFF = 4;
  localparam int MARK_LIVE_START = 5;
  localparam int MARK_LIVE_CHECK = 6;
  localparam int MARK_SF2_WINDOW = 7;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic [1:0] sym_valid;
  logic sym_ready;
  logic [23:0] sym_i;
  logic [23:0] sym_q;
  logic [5:0] sym_carrier;
  logic [31:0] sym_index;
  logic [1:0] sym_frame_start;
  logic [LANES-1:0] llr_valid;
  logic llr_ready;
  logic [LANES*30-1:0] llr_data;
  logic [LANES*16-1:0] llr_index;
  logic apb_clk;
  logic apb_rst_n;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  dmap dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_carrier(sym_carrier),
    .sym_index(sym_index),
    .sym_frame_start(sym_frame_start),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_index(llr_index),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run selection
  string test_name;
  int unsigned seed;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Clocks: apb_clk starts at a phase that no multiple of the core period reaches
  real core_half_ns;

  initial begin
    real period_ns;
    string period_text;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period_ns = period_text.atoreal();
    end
    core_half_ns = period_ns / 2.0;
    core_clk = 1'b0;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.37;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // Bookkeeping
  longint unsigned cycle;
  int errors;
  logic monitors_on;
  logic core_checks_on;
  longint unsigned watchdog_cycles;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (core cycle %0d)", test_name, message, cycle);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic string llr_text(logic [29:0] word);
    string text;
    text = "";
    for (int b = 0; b < 5; b++) begin
      text = {text, $sformatf("%0d", $signed(word[6*b +: 6])), (b < 4) ? " " : ""};
    end
    return {"(", text, ")"};
  endfunction

  // Programs
  logic [127:0] stim [STIM_WORDS];
  logic [63:0] expect_mem [EXPECT_WORDS];

  // Expected program walker
  int exp_pc;
  int exp_loop_start;
  int exp_loop_left;
  logic [15:0] exp_loop_step;
  logic [15:0] exp_offset;
  int exp_sync_reached;
  int exp_resets_passed;
  logic [7:0] group_mask;
  longint unsigned symbols_checked;
  logic exp_done;

  // The files put the opcode in the lowest hex digit, so that most lines are short
  function automatic logic [63:0] expected(int line);
    return {expect_mem[line][3:0], expect_mem[line][63:4]};
  endfunction

  function automatic void exp_walk_markers();
    logic [63:0] entry;
    forever begin
      entry = expected(exp_pc);
      case (entry[63:60])
        E_SYNC: begin
          exp_sync_reached = int'(entry[15:0]);
          exp_pc++;
        end
        E_RESET: begin
          exp_resets_passed = int'(entry[15:0]);
          exp_pc++;
        end
        E_GROUP: begin
          group_mask = 8'hFF;
          exp_pc++;
        end
        E_LOOP: begin
          exp_loop_left = int'(entry[31:0]);
          exp_loop_step = entry[47:32];
          exp_loop_start = exp_pc + 1;
          exp_offset = 16'd0;
          exp_pc++;
        end
        E_ENDLOOP: begin
          exp_loop_left--;
          if (exp_loop_left > 0) begin
            exp_offset = exp_offset + exp_loop_step;
            exp_pc = exp_loop_start;
          end else begin
            exp_offset = 16'd0;
            exp_pc++;
          end
        end
        E_END: begin
          exp_done = 1'b1;
          return;
        end
        default: return;
      endcase
    end
  endfunction

  function automatic void exp_skip_symbol();
    logic [63:0] entry;
    entry = expected(exp_pc);
    exp_pc += int'(entry[58:56]) + 1;
  endfunction

  // A core reset loses whatever had not left: drop the rest of the segment before the reset point
  function automatic void exp_flush(int reset_number);
    while (exp_resets_passed < reset_number && !exp_done) begin
      exp_walk_markers();
      if (exp_resets_passed >= reset_number || exp_done) break;
      if (expected(exp_pc)[63:60] == E_SYM) exp_skip_symbol();
      else begin
        fail($sformatf("expected program damaged at line %0d", exp_pc));
        break;
      end
    end
  endfunction

  function automatic void check_symbol(int lane, logic [15:0] index, logic [29:0] llr);
    logic [63:0] entry;
    logic [15:0] want_index;
    int alternatives;
    logic [7:0] match_mask;
    logic [29:0] alternative;
    string wanted;
    exp_walk_markers();
    entry = expected(exp_pc);
    if (exp_done || entry[63:60] != E_SYM) begin
      fail($sformatf("unexpected output on lane %0d: index %0d llr %s", lane, index, llr_text(llr)));
      return;
    end
    want_index = entry[47:32] + exp_offset;
    alternatives = int'(entry[58:56]) + 1;
    match_mask = '0;
    wanted = "";
    for (int k = 0; k < alternatives; k++) begin
      alternative = (k == 0) ? entry[29:0] : expected(exp_pc + k)[29:0];
      if (alternative == llr) match_mask[k] = 1'b1;
      wanted = {wanted, (k > 0) ? " or " : "", llr_text(alternative)};
    end
    if (index != want_index) begin
      fail($sformatf("lane %0d: index %0d where %0d was due next", lane, index, want_index));
    end else if (match_mask == '0) begin
      fail($sformatf("lane %0d, index %0d: llr %s, expected %s", lane, index, llr_text(llr), wanted));
    end else if (entry[59]) begin
      group_mask = group_mask & match_mask;
      if (group_mask == '0) begin
        fail($sformatf("lane %0d, index %0d: llr %s belongs to another configuration than the symbols before it",
                       lane, index, llr_text(llr)));
      end
    end
    exp_pc += alternatives;
    symbols_checked++;
    exp_walk_markers();
  endfunction

  // Output side
  int ready_mode;
  int ready_percent;
  longint unsigned ready_pause_end;
  int flush_request;
  logic previous_offer;
  logic [LANES-1:0] previous_valid;
  logic [LANES*30-1:0] previous_data;
  logic [LANES*16-1:0] previous_index;
  int core_low_edges;
  int core_high_edges;
  logic ready_seen;
  longint unsigned stall_count;
  longint unsigned copies_accepted;
  logic no_stall;

  // Every input of the block changes at a falling edge and every output is read there
  always @(posedge core_clk) begin
    if (core_low_edges >= 3) core_checks_on = 1'b1;
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end

    // input transfers at this edge, and cycles in which the block refused them
    if (core_checks_on) begin
      if (!core_rst_n || core_low_edges > 0) begin
        ready_seen = 1'b0;
        stall_count = 0;
      end else if (sym_ready) begin
        ready_seen = 1'b1;
        copies_accepted += longint'($countones(sym_valid));
      end else if (ready_seen) begin
        stall_count++;
        if (no_stall) fail("sym_ready low during a contention-free pattern");
      end
    end
  end

  // Measurement windows
  logic sf1_armed;
  logic sf1_running;
  longint unsigned sf1_start;
  longint unsigned sf1_length;
  longint unsigned sf1_symbols;
  real sf1_rate;
  logic sf5_armed;
  logic sf5_running;
  longint unsigned sf5_start;
  longint unsigned sf5_length;
  longint unsigned sf5_copies;
  int sf5_phase;
  int sf5_spread;
  int sf5_threshold;
  real sf5_min;
  int sf5_windows;
  real sf2_min;
  int sf2_windows;
  longint unsigned live_start_cycle;
  longint unsigned live_start_copies;

  // Outputs and port rules, sampled at the falling edge for the next rising edge
  always @(negedge core_clk) begin
    int offered;
    if (flush_request > 0) begin
      exp_flush(flush_request);
      flush_request = 0;
    end
    case (ready_mode)
      0: llr_ready = 1'b1;
      1: llr_ready = (next_random() % 100) < ready_percent;
      default: llr_ready = 1'b0;
    endcase
    if (cycle < ready_pause_end) llr_ready = 1'b0;
    if (core_checks_on) begin
      offered = 0;

      // reset behaviour
      if (core_low_edges >= 3) begin
        if (llr_valid != '0) fail("llr_valid high in the synchronised core reset");
        if (sym_ready) fail("sym_ready high in the synchronised core reset");
      end
      if (core_rst_n && core_high_edges <= 256 && sym_ready) begin
        fail($sformatf("sym_ready high %0d cycles after the core reset ended", core_high_edges));
      end

      // output transfers
      if (LANES > 1 && llr_valid[1] && !llr_valid[0]) fail("lane 1 offered without lane 0");
      if (previous_offer && core_low_edges == 0) begin
        if (llr_valid != previous_valid || llr_data != previous_data || llr_index != previous_index) begin
          fail("offered symbols changed while llr_ready was low");
        end
      end
      if (llr_ready) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (llr_valid[lane]) begin
            check_symbol(lane, llr_index[16*lane +: 16], llr_data[30*lane +: 30]);
            offered++;
          end
        end
      end
      previous_offer = (llr_valid != '0) && !llr_ready;
      previous_valid = llr_valid;
      previous_data = llr_data;
      previous_index = llr_index;

      // throughput windows
      if (sf1_armed && offered > 0) begin
        sf1_armed = 1'b0;
        sf1_running = 1'b1;
        sf1_start = cycle;
        sf1_symbols = 0;
      end
      if (sf1_running) begin
        if (cycle - sf1_start < sf1_length) begin
          sf1_symbols += longint'(offered);
        end else begin
          sf1_running = 1'b0;
          sf1_rate = real'(sf1_symbols) / real'(sf1_length);
          $display("FIGURE sf1_symbols_per_cycle %0.4f", sf1_rate);
          $display("FIGURE sf1_peak_symbols_per_cycle %0d", LANES);
        end
      end
      if (sf5_armed && offered > 0) begin
        sf5_armed = 1'b0;
        sf5_running = 1'b1;
        sf5_start = cycle;
        sf5_copies = copies_accepted;
      end
      if (sf5_running && cycle - sf5_start >= sf5_length) begin
        real rate;
        sf5_running = 1'b0;
        rate = real'(copies_accepted - sf5_copies) / real'(sf5_length);
        $display("sf%0d phase %0d: %0.4f copies per cycle over %0d cycles", sf5_spread, sf5_phase, rate,
                 sf5_length);
        if (sf5_spread == 2) begin
          if (sf2_windows == 0 || rate < sf2_min) sf2_min = rate;
          sf2_windows++;
        end else begin
          if (sf5_windows == 0 || rate < sf5_min) sf5_min = rate;
          sf5_windows++;
        end
        if (rate * 1000.0 < real'(sf5_threshold)) begin
          fail($sformatf("sf%0d phase %0d: %0.4f copies per cycle, below %0.3f", sf5_spread, sf5_phase, rate,
                         real'(sf5_threshold) / 1000.0));
        end
      end
    end
  end

  // Register bus agent
  int apb_high_edges;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) apb_high_edges <= 0;
    else if (apb_high_edges < 1000) apb_high_edges <= apb_high_edges + 1;
  end

  logic [127:0] apb_queue [QUEUE_SIZE];
  int apb_pushed;
  int apb_done;

  task automatic apb_push(logic [127:0] item);
    while (apb_pushed - apb_done >= QUEUE_SIZE) @(negedge core_clk);
    apb_queue[apb_pushed % QUEUE_SIZE] = item;
    apb_pushed++;
  endtask

  // Called just after a falling edge: the setup phase starts here
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    logic after_reset;
    after_reset = apb_high_edges < 3;
    if (apb_pready) fail("apb_pready high before the setup phase");
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : next_random();
    @(negedge apb_clk);
    if (apb_pready) fail("apb_pready high in the setup phase");
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      if (apb_pready) break;
      waits++;
      if (waits > 4) begin
        fail($sformatf("APB transfer at 0x%03h: no apb_pready after %0d wait states", address, waits - 1));
        break;
      end
      @(negedge apb_clk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    // A transfer that starts while the synchronised register reset is still on is served once it ends
    if (after_reset && (waits < 1 || waits > 3)) begin
      fail($sformatf("APB transfer at 0x%03h, in the first cycles after the register reset, took %0d wait states",
                     address, waits));
    end
    if (!after_reset && waits != 1) fail($sformatf("APB transfer at 0x%03h took %0d wait states", address, waits));
    if (write && apb_prdata != '0) fail($sformatf("apb_prdata 0x%08h during a write to 0x%03h", apb_prdata, address));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_item(logic [127:0] item);
    logic write;
    logic [11:0] address;
    logic [31:0] read_data;
    logic error;
    int polls;
    write = item[123];
    address = item[107:96];
    if (item[118]) begin
      polls = 0;
      forever begin
        apb_transfer(1'b0, address, 32'd0, read_data, error);
        if ((read_data & item[63:32]) == item[31:0]) break;
        polls++;
        if (polls > 4000) begin
          fail($sformatf("APB poll of 0x%03h: 0x%08h never matched 0x%08h under mask 0x%08h",
                         address, read_data, item[31:0], item[63:32]));
          break;
        end
      end
      return;
    end
    apb_transfer(write, address, item[95:64], read_data, error);
    if (item[120] && error != item[119]) begin
      string kind;
      kind = write ? "write" : "read";
      fail($sformatf("APB %s of 0x%03h: apb_pslverr %0d, expected %0d", kind, address, error, item[119]));
    end
    if (item[121] && (read_data & item[63:32]) != (item[31:0] & item[63:32])) begin
      fail($sformatf("APB read of 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", address, read_data,
                     item[31:0], item[63:32]));
    end
    if (item[117] && (read_data < item[63:32] || read_data > item[31:0])) begin
      fail($sformatf("APB read of counter 0x%03h: %0d, expected %0d to %0d", address, read_data, item[63:32],
                     item[31:0]));
    end
    if (item[116]) begin
      longint difference;
      difference = longint'(read_data) - longint'(stall_count);
      if (difference < -2 || difference > 2) begin
        fail($sformatf("STALLS reads %0d, the bench counted %0d cycles with sym_ready low", read_data,
                       stall_count));
      end
    end
  endtask

  initial begin : apb_agent
    logic [127:0] item;
    wait (apb_rst_n === 1'b1);
    @(negedge apb_clk);
    forever begin
      if (apb_done == apb_pushed) begin
        if (monitors_on && apb_pready) fail("apb_pready high outside a transfer");
        @(negedge apb_clk);
        continue;
      end
      item = apb_queue[apb_done % QUEUE_SIZE];
      case (item[127:124])
        S_APB: apb_item(item);
        S_APB_RESET: begin
          if (item[31:24] != '0) repeat (int'(next_random() % item[31:24])) @(negedge apb_clk);
          apb_rst_n = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          repeat (int'(item[15:0])) begin
            @(negedge apb_clk);
            if (apb_pready) fail("apb_pready high in the register reset");
          end
          apb_rst_n = 1'b1;
        end
        S_APB_ABORT: begin
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = item[123];
          apb_paddr = item[107:96];
          apb_pwdata = item[95:64];
          @(negedge apb_clk);
          apb_penable = 1'b1;
          for (int k = 1; k < int'(item[23:16]); k++) @(negedge apb_clk);
          apb_rst_n = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          // The reset reaches the slave through its two-flop synchroniser, so
          // a response already under way may still show in the first three
          // cycles.
          for (int cycle = 1; cycle <= int'(item[15:0]); cycle++) begin
            @(negedge apb_clk);
            if (apb_pready && cycle > 3) fail("apb_pready high after a transfer was abandoned by the register reset");
          end
          apb_rst_n = 1'b1;
        end
        S_APB_WAIT: begin
          repeat (int'(item[15:0])) begin
            @(negedge apb_clk);
            if (apb_pready) fail("apb_pready high outside a transfer");
          end
        end
        default: fail("bad item in the APB queue");
      endcase
      apb_done++;
    end
  end

  // Symbol input
  logic garbage_enable;

  task automatic apply_beat(logic [89:0] beat, logic [15:0] offset);
    logic [44:0] copy;
    for (int k = 0; k < 2; k++) begin
      copy = beat[45*k +: 45];
      sym_valid[k] = copy[44];
      sym_frame_start[k] = copy[43];
      sym_carrier[3*k +: 3] = copy[42:40];
      sym_index[16*k +: 16] = copy[39:24] + offset;
      sym_i[12*k +: 12] = copy[23:12];
      sym_q[12*k +: 12] = copy[11:0];
    end
  endtask

  // Inputs seen while sym_ready is low must be ignored, so fill them with noise
  task automatic scribble(logic keep_valid_low);
    logic [31:0] word;
    word = next_random();
    sym_valid = keep_valid_low ? 2'b00 : word[1:0];
    sym_frame_start = word[3:2];
    sym_carrier = word[9:4];
    sym_index = next_random();
    sym_i = next_random();
    sym_q = next_random();
  endtask

  // Each call waits for a falling edge with sym_ready high: the next rising edge takes the beat
  task automatic present_beat(logic [89:0] beat, logic [15:0] offset);
    forever begin
      @(negedge core_clk);
      if (sym_ready) begin
        apply_beat(beat, offset);
        break;
      end
      if (garbage_enable) scribble(1'b0);
      else apply_beat(beat, offset);
    end
  endtask

  task automatic idle_cycles(longint unsigned count);
    for (longint unsigned k = 0; k < count; k++) begin
      @(negedge core_clk);
      if (garbage_enable) scribble(1'b1);
      else sym_valid = 2'b00;
    end
  endtask

  task automatic idle_until_apb_done();
    while (apb_done < apb_pushed) begin
      @(negedge core_clk);
      sym_valid = 2'b00;
    end
  endtask

  task automatic wait_outputs(int sync_number, longint unsigned timeout);
    longint unsigned start;
    start = cycle;
    while (exp_sync_reached < sync_number) begin
      @(negedge core_clk);
      sym_valid = 2'b00;
      if (cycle - start > timeout) begin
        fail($sformatf("no progress to sync point %0d after %0d cycles, %0d symbols checked, next expected index %0d",
                       sync_number, timeout, symbols_checked, expected(exp_pc)[47:32] + exp_offset));
        $finish;
      end
    end
  endtask

  // A reset with jitter starts after a random number of cycles, so that it meets the block in any state
  task automatic core_reset(int cycles, int reset_number, int jitter);
    if (jitter > 0) idle_cycles(longint'(next_random() % jitter));
    @(negedge core_clk);
    core_rst_n = 1'b0;
    sym_valid = 2'b00;
    for (int k = 1; k <= cycles; k++) begin
      @(negedge core_clk);
      if (k == 4) flush_request = reset_number;
    end
    core_rst_n = 1'b1;
  endtask

  // Program interpreter
  initial begin : main
    int pc;
    logic [127:0] word;
    int loop_start;
    int loop_left;
    logic [15:0] loop_step;
    logic [15:0] loop_offset;
    string stim_file;
    string expect_file;

    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    sym_valid = '0;
    sym_i = '0;
    sym_q = '0;
    sym_carrier = '0;
    sym_index = '0;
    sym_frame_start = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    monitors_on = 1'b0;
    core_checks_on = 1'b0;
    exp_pc = 0;
    exp_offset = '0;
    exp_sync_reached = 0;
    exp_resets_passed = 0;
    exp_done = 1'b0;
    group_mask = 8'hFF;
    symbols_checked = 0;
    ready_mode = 0;
    ready_percent = 100;
    ready_pause_end = 0;
    flush_request = 0;
    previous_offer = 1'b0;
    ready_seen = 1'b0;
    stall_count = 0;
    copies_accepted = 0;
    no_stall = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    sf1_armed = 1'b0;
    sf1_running = 1'b0;
    sf5_armed = 1'b0;
    sf5_running = 1'b0;
    sf5_windows = 0;
    sf5_min = 0.0;
    sf2_windows = 0;
    sf2_min = 0.0;
    apb_pushed = 0;
    apb_done = 0;
    garbage_enable = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 3000000;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 32'h1234_5678;
    for (int k = 0; k < STIM_WORDS; k++) stim[k] = '0;
    for (int k = 0; k < EXPECT_WORDS; k++) expect_mem[k] = '0;
    stim_file = {"tests/cases/", test_name, ".stim.hex"};
    expect_file = {"tests/cases/", test_name, ".expect.hex"};
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_mem);
    if (stim[0][3:0] != S_INIT_RESET) begin
      $display("BENCH FAIL %s: no stimulus program in %s", test_name, stim_file);
      $finish;
    end

    pc = 0;
    loop_left = 0;
    loop_offset = '0;
    loop_start = 0;
    loop_step = '0;
    forever begin
      word = {stim[pc][3:0], stim[pc][127:4]};
      pc++;
      case (word[127:124])
        S_INIT_RESET: begin
          fork
            begin
              repeat (int'(word[15:0])) @(negedge core_clk);
              core_rst_n = 1'b1;
            end
            begin
              repeat (int'(word[31:16])) @(negedge apb_clk);
              apb_rst_n = 1'b1;
            end
          join
          monitors_on = 1'b1;
        end
        S_BEAT: present_beat(word[89:0], loop_offset);
        S_IDLE: idle_cycles(longint'(word[31:0]));
        S_APB: begin
          apb_push(word);
          if (word[122]) idle_until_apb_done();
        end
        S_APB_RESET: begin
          apb_push(word);
          if (word[16]) idle_until_apb_done();
        end
        S_APB_ABORT, S_APB_WAIT: apb_push(word);
        S_APB_SYNC: idle_until_apb_done();
        S_WAIT_OUT: wait_outputs(int'(word[15:0]), longint'(word[47:16]));
        S_CORE_RESET: core_reset(int'(word[15:0]), int'(word[31:16]), int'(word[47:32]));
        S_LOOP: begin
          loop_start = pc;
          loop_left = int'(word[31:0]);
          loop_step = word[47:32];
          loop_offset = '0;
        end
        S_ENDLOOP: begin
          loop_left--;
          if (loop_left > 0) begin
            loop_offset = loop_offset + loop_step;
            pc = loop_start;
          end else begin
            loop_offset = '0;
          end
        end
        S_MARK: begin
          case (int'(word[7:0]))
            MARK_SF1_WINDOW: begin
              sf1_armed = 1'b1;
              sf1_length = longint'(word[47:16]);
            end
            // a window with a threshold (copies per 1,000 cycles) fails the run below it
            MARK_SF5_WINDOW, MARK_SF2_WINDOW: begin
              sf5_armed = 1'b1;
              sf5_length = longint'(word[47:16]);
              sf5_phase = int'(word[15:8]);
              sf5_threshold = int'(word[63:48]);
              sf5_spread = (int'(word[7:0]) == MARK_SF2_WINDOW) ? 2 : 5;
            end
            MARK_NO_STALL_ON: no_stall = 1'b1;
            MARK_NO_STALL_OFF: no_stall = 1'b0;
            MARK_LIVE_START: begin
              live_start_cycle = cycle;
              live_start_copies = copies_accepted;
            end
            MARK_LIVE_CHECK: begin
              real rate;
              rate = real'(copies_accepted - live_start_copies) / real'(cycle - live_start_cycle);
              $display("live carrier: %0.4f copies per cycle over %0d cycles", rate, cycle - live_start_cycle);
              if (rate * 1000.0 < real'(word[47:16])) begin
                fail($sformatf("live carrier throttled to %0.4f copies per cycle", rate));
              end
            end
            default: fail("bad mark");
          endcase
        end
        S_READY: begin
          ready_mode = int'(word[7:0]);
          ready_percent = int'(word[15:8]);
          ready_pause_end = cycle + longint'(word[47:16]);
        end
        S_GARBAGE: garbage_enable = word[0];
        S_END: break;
        default: begin
          fail($sformatf("bad stimulus word %0d", pc - 1));
          break;
        end
      endcase
    end

    // nothing may follow the last expected symbol
    idle_cycles(200);
    idle_until_apb_done();
    if (!exp_done) begin
      exp_walk_markers();
      if (!exp_done) fail($sformatf("expected symbols left over, next index %0d", expected(exp_pc)[47:32]));
    end
    if (sf1_running || sf1_armed) fail("the sf1 window did not close before the stream ended");
    if (sf5_running || sf5_armed) fail("an sf5 window did not close before the stream ended");
    if (sf5_windows > 0) $display("FIGURE sf5_copies_per_cycle %0.4f", sf5_min);
    if (sf2_windows > 0) $display("FIGURE sf2_copies_per_cycle %0.4f", sf2_min);
    $display("%0d symbols checked, %0d copies accepted, %0d stall cycles", symbols_checked, copies_accepted,
             stall_count);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
