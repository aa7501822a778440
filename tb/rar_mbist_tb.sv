// =============================================================================
// rar_mbist_tb.sv : unit testbench of the BIST controller
// =============================================================================

`timescale 1ns / 1ps

module rar_mbist_tb;

  localparam real CLOCK_PERIOD = 7.299;
  localparam int  RUN_CYCLES   = 2825;
  localparam int  SWEEP_LIMIT  = 300;
  localparam int  FAULT_READ   = 10;
  localparam int  FAULT_BANK   = 2;
  localparam int  MARCH_START  = 1233;
  localparam int  QUIET_CYCLES = 40;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  logic   clk   = 1'b0;
  logic   rst_n = 1'b0;
  longint edges = 0;

  initial begin
    forever begin
      #(CLOCK_PERIOD / 2.0);
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic       bist_start      = 1'b0;
  logic       functional_idle = 1'b1;
  logic [3:0] all_zero        = 4'h0;
  logic [3:0] all_one         = 4'h0;
  logic       test_active;
  logic       test_access;
  logic       test_write;
  logic [7:0] test_address;
  logic       test_pattern;
  logic       bist_enable;
  logic       idle;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_fail;
  logic       bist_refused;

  rar_mbist dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_start      (bist_start),
    .functional_idle (functional_idle),
    .all_zero        (all_zero),
    .all_one         (all_one),
    .test_active     (test_active),
    .test_access     (test_access),
    .test_write      (test_write),
    .test_address    (test_address),
    .test_pattern    (test_pattern),
    .bist_enable     (bist_enable),
    .idle            (idle),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_refused    (bist_refused)
  );

  // ===========================================================================
  // Bank model
  // ===========================================================================

  // Each bit stands for one word of a bank, all zeros or all ones. A read
  // gives its compare flags four cycles after its command, as the banks do.
  // The read numbered fault_read since the last start comes back from
  // FAULT_BANK as a word that is neither.
  logic [3:0] memory     [256];
  logic [3:0] stage_zero [3];
  logic [3:0] stage_one  [3];
  logic [2:0] stage_read = 3'b000;
  int         read_count = 0;
  int         fault_read = 0;

  always @(posedge clk) begin
    logic [3:0] word_zero;
    logic [3:0] word_one;
    if (stage_read[2]) begin
      all_zero <= stage_zero[2];
      all_one  <= stage_one[2];
    end
    stage_zero[2] <= stage_zero[1];
    stage_one[2]  <= stage_one[1];
    stage_zero[1] <= stage_zero[0];
    stage_one[1]  <= stage_one[0];
    stage_read    <= {stage_read[1:0], 1'b0};

    if (rst_n && test_access && test_write) begin
      memory[test_address] <= {4{test_pattern}};
    end
    if (rst_n && test_access && !test_write) begin
      read_count++;
      word_zero = ~memory[test_address];
      word_one  = memory[test_address];
      if (read_count == fault_read) begin
        word_zero[FAULT_BANK] = 1'b0;
        word_one[FAULT_BANK]  = 1'b0;
      end
      stage_zero[0] <= word_zero;
      stage_one[0]  <= word_one;
      stage_read[0] <= 1'b1;
    end
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  int error_count = 0;
  int run_count   = 0;

  function automatic void fail(input string text);
    error_count++;
    $display("ERROR at edge %0d: %s", edges, text);
  endfunction

  initial begin
    #1ms;
    $display("ERROR watchdog: simulated time limit reached");
    $display("MBIST FAIL: watchdog");
    $stop(0);
  end

  function automatic string flags(input logic busy, input logic done, input logic failed, input logic refused);
    return $sformatf("busy %b done %b fail %b refused %b", busy, done, failed, refused);
  endfunction

  function automatic void expect_flags(input string where, input logic busy, input logic done, input logic failed,
                                       input logic refused);
    if ({bist_busy, bist_done, bist_fail, bist_refused} !== {busy, done, failed, refused}) begin
      fail($sformatf("%s: %s, expected %s", where, flags(bist_busy, bist_done, bist_fail, bist_refused),
                     flags(busy, done, failed, refused)));
    end
  endfunction

  // ===========================================================================
  // Steps
  // ===========================================================================

  // A one-cycle start at the next edge
  task automatic pulse_start();
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  // A one-cycle start, taken at the given edge
  task automatic pulse_start_at(input longint target, input string where);
    if (edges >= target) begin
      fail($sformatf("%s: edge %0d has passed", where, target));
      return;
    end
    while (edges < target - 1) begin
      @(negedge clk);
    end
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  // A start that the controller takes
  task automatic run_start(input string where, output longint taken);
    read_count = 0;
    run_count++;
    pulse_start();
    taken = edges;
    expect_flags({where, ", after the start"}, 1'b1, 1'b0, 1'b0, 1'b0);
  endtask

  // End of the run that started at start_edge
  task automatic wait_run_end(input longint start_edge, input string where);
    while (bist_busy === 1'b1 && edges - start_edge <= RUN_CYCLES + 10) begin
      @(negedge clk);
    end
    if (edges - start_edge != RUN_CYCLES) begin
      fail($sformatf("%s: the run lasted %0d cycles, expected %0d", where, edges - start_edge, RUN_CYCLES));
    end
    @(negedge clk);
    if (idle !== 1'b1) begin
      fail($sformatf("%s: idle is %b after the run", where, idle));
    end
  endtask

  // No run follows a refused start
  task automatic expect_quiet(input string where);
    repeat (QUIET_CYCLES) begin
      @(negedge clk);
      if (bist_busy !== 1'b0 || test_active !== 1'b0) begin
        fail($sformatf("%s: a run started, busy %b test_active %b", where, bist_busy, test_active));
        break;
      end
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    longint start_edge;
    string  where;

    // Reset and the clear sweep
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (idle !== 1'b1 && edges < SWEEP_LIMIT) begin
      @(negedge clk);
    end
    if (idle !== 1'b1) begin
      fail("idle did not rise after the clear sweep");
    end
    expect_flags("after reset", 1'b0, 1'b0, 1'b0, 1'b0);

    // A run without a fault
    run_start("run without a fault", start_edge);
    wait_run_end(start_edge, "run without a fault");
    expect_flags("end of the run without a fault", 1'b0, 1'b1, 1'b0, 1'b0);

    // A mismatch early in the March, then a refused start
    where      = "mismatch, then a refused start in the March";
    fault_read = FAULT_READ;
    run_start(where, start_edge);
    while (read_count < FAULT_READ + 8) begin
      @(negedge clk);
    end
    expect_flags({where, ", after the mismatch"}, 1'b1, 1'b0, 1'b1, 1'b0);
    pulse_start_at(start_edge + MARCH_START, where);
    expect_flags({where, ", after the refused start"}, 1'b1, 1'b0, 1'b1, 1'b1);
    wait_run_end(start_edge, where);
    expect_flags({where, ", at the end of the run"}, 1'b0, 1'b1, 1'b1, 1'b1);
    fault_read = 0;
    $display("%s: the run ends with %s", where, flags(bist_busy, bist_done, bist_fail, bist_refused));

    // A start refused in READY clears the result
    where           = "start refused in READY";
    functional_idle = 1'b0;
    repeat (2) @(negedge clk);
    pulse_start();
    expect_flags(where, 1'b0, 1'b0, 1'b0, 1'b1);
    expect_quiet(where);
    functional_idle = 1'b1;
    repeat (2) @(negedge clk);

    // Starts in the last cycles of the clear sweep are refused
    for (int early = 2; early >= 0; early--) begin
      where = $sformatf("start at edge %0d of the run", RUN_CYCLES - early);
      run_start(where, start_edge);
      pulse_start_at(start_edge + RUN_CYCLES - early, where);
      wait_run_end(start_edge, where);
      expect_flags({where, ", at the end of the run"}, 1'b0, 1'b1, 1'b0, 1'b1);
      expect_quiet(where);
      $display("%s: the run ends with %s", where, flags(bist_busy, bist_done, bist_fail, bist_refused));
    end

    // The first start after the run is taken
    where = "start in the first cycle after the run";
    run_start(where, start_edge);
    pulse_start_at(start_edge + RUN_CYCLES + 1, where);
    expect_flags({where, ", after the start"}, 1'b1, 1'b0, 1'b0, 1'b0);
    start_edge = start_edge + RUN_CYCLES + 1;
    run_count++;
    wait_run_end(start_edge, where);
    expect_flags({where, ", at the end of the second run"}, 1'b0, 1'b1, 1'b0, 1'b0);

    if (error_count == 0) begin
      $display("MBIST PASS: %0d runs", run_count);
      $finish(0);
    end
    $display("MBIST FAIL: %0d errors in %0d runs", error_count, run_count);
    $stop(0);
  end

endmodule
