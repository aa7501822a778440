// =============================================================================
// rar_tb.sv : self-checking testbench of rar_top
// =============================================================================

`timescale 1ns / 1ps

module rar_tb;

  // ===========================================================================
  // Fixed figures
  // ===========================================================================

  localparam int  LANE_DEPTH      = 32768;
  localparam int  RESULT_DEPTH    = 4096;
  localparam int  RING_LATENCY    = 11;
  localparam int  FIRST_TAKEN     = 3;
  localparam int  RATE_FLOOR      = 1600;
  localparam int  TRANSFER_TRIALS = 24;
  localparam int  BIST_CYCLES     = 2825;
  localparam int  BIST_TRIALS     = 4;
  localparam int  BIST_SPACING    = 24;
  localparam int  WATCHDOG_CYCLES = 400000;
  localparam real RING_PERIOD     = 40.0;

  localparam logic [7:0] SETTING_DEFAULT [10] = '{8'h00, 8'h0F, 8'h60, 8'h0F, 8'hC0, 8'h0F, 8'h04, 8'h18, 8'h00, 8'h02};
  localparam logic [7:0] SETTING_MASK    [10] = '{8'hFF, 8'h0F, 8'hFF, 8'h0F, 8'hFF, 8'h0F, 8'hFF, 8'hFF, 8'h03, 8'h03};

  localparam int REG_LATE    = 0;
  localparam int REG_SLIPS   = 1;
  localparam int REG_TRACKER = 2;
  localparam int REG_CONTROL = 10;
  localparam int REG_STATUS  = 11;
  localparam int REG_RANGE   = 12;
  localparam int REG_ID      = 15;

  localparam logic [7:0] TRACKER_RESYNC       = 8'h01;
  localparam logic [7:0] TRACKER_IDLE         = 8'h02;
  localparam logic [7:0] TRACKER_ACTIVE       = 8'h04;
  localparam logic [7:0] TRACKER_LATE_DROPPED = 8'h08;
  localparam logic [7:0] TRACKER_SLIPPED      = 8'h10;
  localparam logic [7:0] STATUS_DROPPED       = 8'h40;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real    clk_period = 7.299;
  logic   clk        = 1'b0;
  logic   ring_clk   = 1'b0;
  longint clk_cycle  = 0;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 7.299;
    end
    high = real'($rtoi(clk_period * 500.0)) / 1000.0;
    #2;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(clk_period - high);
    end
  end

  // ring_stretch lengthens the next low phase of ring_clk once
  real ring_stretch = 0.0;

  initial begin
    #5;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        rst_n         = 1'b1;
  logic        ring_rst_n    = 1'b1;
  logic        armed         = 1'b0;
  logic [1:0]  lane_valid    = 2'b00;
  logic [1:0]  lane_ready;
  logic [31:0] lane_data [2] = '{32'd0, 32'd0};
  logic        result_valid;
  logic        result_ready  = 1'b0;
  logic [63:0] result_data;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = 8'd0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [24:0] scan_out;

  rar_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .echo0_valid    (lane_valid[0]),
    .echo0_ready    (lane_ready[0]),
    .echo0_data     (lane_data[0]),
    .echo1_valid    (lane_valid[1]),
    .echo1_ready    (lane_ready[1]),
    .echo1_data     (lane_data[1]),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (25'd0),
    .scan_out       (scan_out)
  );

  rar_tb_ports u_ports (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .armed          (armed),
    .echo_valid     (lane_valid),
    .echo_ready     (lane_ready),
    .echo0_data     (lane_data[0]),
    .echo1_data     (lane_data[1]),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .ring_out_valid (ring_out_valid)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================

  string test_name   = "";
  int    error_count = 0;

  function automatic void fail(input string text);
    error_count++;
    $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, clk_cycle, text);
    if (error_count >= 8) begin
      $display("BENCH FAIL %s: %0d errors, stopped", test_name, error_count);
      $finish;
    end
  endfunction

  // $finish ends the simulation only after the current time step, so the
  // caller is held until then.
  task automatic stop_on_errors(input string where);
    if (error_count != 0) begin
      $display("BENCH FAIL %s: %0d errors before the end of %s", test_name, error_count, where);
      $finish;
      wait (1'b0);
    end
  endtask

  always @(posedge clk) begin
    if (clk_cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: %0d clk cycles without a verdict", clk_cycle);
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  end

  initial begin
    #50ms;
    $display("ERROR watchdog: simulated time limit reached");
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [31:0] case_cfg     [16];
  logic [31:0] lane0_word   [LANE_DEPTH];
  logic [31:0] lane1_word   [LANE_DEPTH];
  logic [63:0] result_word  [RESULT_DEPTH];
  string       case_name    = "";
  string       case_folder  = "tests/cases/";

  function automatic int saturate(input int count);
    return count > 255 ? 255 : count;
  endfunction

  function automatic void read_case_cfg(input string name);
    for (int index = 0; index < 16; index++) begin
      case_cfg[index] = 32'hFFFF_FFFF;
    end
    $readmemh({case_folder, name, ".cfg.hex"}, case_cfg);
    if (case_cfg[15] == 32'hFFFF_FFFF || case_cfg[0] > LANE_DEPTH || case_cfg[1] > LANE_DEPTH || case_cfg[2] > RESULT_DEPTH) begin
      $display("ERROR case %s: configuration missing or too large", name);
      $display("BENCH FAIL %s: case files", test_name);
      $finish;
    end
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  // With either_mode set, a partition may match other_queue instead of
  // expected_queue, but one of them from start to end.
  logic [63:0] expected_queue  [4][$];
  logic [63:0] other_queue     [4][$];
  logic        either_mode     = 1'b0;
  logic [3:0]  main_alive      = 4'hF;
  logic [3:0]  other_alive     = 4'hF;
  logic        results_allowed = 1'b0;
  logic        result_trace    = 1'b0;

  int expected_late  = 0;
  int expected_slips = 0;
  int expected_range [4] = '{0, 0, 0, 0};

  function automatic string describe(input logic [63:0] word);
    return $sformatf("pixel %0d sat %0d first %0d:%0d/%0d second %0d:%0d/%0d",
                     word[63:46], word[38], word[18], word[17:10], word[9:0], word[37], word[36:29], word[28:19]);
  endfunction

  function automatic void flush_expectations();
    for (int part = 0; part < 4; part++) begin
      expected_queue[part].delete();
      other_queue[part].delete();
    end
    either_mode = 1'b0;
    main_alive  = 4'hF;
    other_alive = 4'hF;
  endfunction

  function automatic void load_results(input string name, input int count, input logic into_other);
    for (int index = 0; index < RESULT_DEPTH; index++) begin
      result_word[index] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    $readmemh({case_folder, name, ".result.hex"}, result_word);
    for (int index = 0; index < count; index++) begin
      if (into_other) begin
        other_queue[result_word[index][49:48]].push_back(result_word[index]);
      end else begin
        expected_queue[result_word[index][49:48]].push_back(result_word[index]);
      end
    end
  endfunction

  function automatic int results_left();
    int left = 0;
    for (int part = 0; part < 4; part++) begin
      left += expected_queue[part].size();
    end
    return left;
  endfunction

  // A word that the partition owes later left too early
  function automatic string order_note(input int part, input logic [63:0] word, input logic [63:0] head);
    foreach (expected_queue[part][index]) begin
      if (expected_queue[part][index] == word) begin
        return $sformatf(" (out of order: group %0d slot %0d came %0d results early, before group %0d slot %0d)",
                         word[63:50], word[47:46], index + 1, head[63:50], head[47:46]);
      end
    end
    return "";
  endfunction

  function automatic void take_result(input logic [63:0] word);
    int          part = int'(word[49:48]);
    logic [63:0] main_head;
    logic [63:0] other_head;
    if (result_trace) begin
      $display("result at clk cycle %0d: %s", clk_cycle, describe(word));
    end
    if (!results_allowed) begin
      fail($sformatf("result after rst_n before any traffic: %s", describe(word)));
    end
    if (expected_queue[part].size() == 0) begin
      fail($sformatf("unexpected result from partition %0d: %s", part, describe(word)));
      return;
    end
    main_head = expected_queue[part].pop_front();
    if (!either_mode) begin
      if (word != main_head) begin
        fail($sformatf("partition %0d result mismatch: got %s, expected %s%s", part, describe(word), describe(main_head),
                       order_note(part, word, main_head)));
      end
      return;
    end
    other_head = other_queue[part].size() != 0 ? other_queue[part].pop_front() : ~word;
    main_alive[part]  = main_alive[part]  && word == main_head;
    other_alive[part] = other_alive[part] && word == other_head;
    if (!main_alive[part] && !other_alive[part]) begin
      fail($sformatf("partition %0d result %s matches neither %s nor %s", part, describe(word), describe(main_head), describe(other_head)));
    end
  endfunction

  // ===========================================================================
  // Result port
  // ===========================================================================

  int ready_percent = 100;
  int ready_pause   = 0;

  always @(posedge clk) begin
    if (armed && rst_n && result_valid && result_ready) begin
      take_result(result_data);
    end
    if (ready_pause > 0) begin
      ready_pause--;
      result_ready <= 1'b0;
    end else if (ready_percent < 100 && $urandom_range(999) < 3) begin
      ready_pause = $urandom_range(600, 100);
      result_ready <= 1'b0;
    end else begin
      result_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // ===========================================================================
  // Echo lanes
  // ===========================================================================

  int      lane_count [2]   = '{0, 0};
  int      lane_index [2]   = '{0, 0};
  int      lane_percent     = 100;
  int      lane_pause [2]   = '{0, 0};
  logic    lane_hold        = 1'b1;
  logic    lanes_closed     = 1'b0;
  longint  echoes_taken     = 0;
  longint  first_echo_cycle = -1;
  longint  last_echo_cycle  = -1;
  realtime first_echo_time  = 0.0;
  realtime last_echo_time   = 0.0;

  function automatic logic [31:0] lane_word(input int lane, input int index);
    return lane == 0 ? lane0_word[index] : lane1_word[index];
  endfunction

  function automatic logic is_frame_end(input logic [31:0] word);
    return word[13:12] == 2'd3 && word[11];
  endfunction

  // Lane drivers
  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_n && lane_valid[lane] && lane_ready[lane]) begin
        if (lanes_closed) begin
          fail($sformatf("lane %0d word taken before the settings could reach the core", lane));
        end
        lane_index[lane]++;
        if (lane_data[lane][13:12] != 2'd3) begin
          echoes_taken++;
          if (first_echo_cycle < 0) begin
            first_echo_cycle = clk_cycle;
            first_echo_time  = $realtime;
          end
          last_echo_cycle = clk_cycle;
          last_echo_time  = $realtime;
        end
        if (!is_frame_end(lane_data[lane])) begin
          results_allowed = 1'b1;
        end
      end else if (lane_valid[lane]) begin
        continue;
      end
      if (lane_pause[lane] > 0) begin
        lane_pause[lane]--;
      end else if (lane_percent < 100 && $urandom_range(999) < 4) begin
        lane_pause[lane] = $urandom_range(300, 20);
      end
      if (!lane_hold && lane_pause[lane] == 0 && lane_index[lane] < lane_count[lane] && $urandom_range(99) < lane_percent) begin
        lane_valid[lane] <= 1'b1;
        lane_data[lane]  <= lane_word(lane, lane_index[lane]);
      end else begin
        lane_valid[lane] <= 1'b0;
      end
    end
  end

  function automatic logic lanes_done();
    return lane_index[0] >= lane_count[0] && lane_index[1] >= lane_count[1];
  endfunction

  // ===========================================================================
  // Register ring
  // ===========================================================================

  typedef struct packed {
    logic [63:0] cycle;
    logic [7:0]  value;
    logic        header;
  } ring_byte_t;

  typedef struct packed {
    logic [7:0] header;
    logic [7:0] sent;
    logic [7:0] returned;
  } ring_packet_t;

  ring_byte_t   ring_flight [$];
  ring_packet_t ring_done   [$];
  ring_packet_t ring_reply  [$];
  logic [15:0]  ring_batch  [$];
  logic [63:0]  ring_cycle       = 0;
  int           ring_edges       = 0;
  logic         ring_in_header   = 1'b1;
  logic [7:0]   ring_out_header  = 8'd0;
  logic [7:0]   ring_shadow [1:4][10];
  int           ring_reset_count = 0;
  logic         ring_trace       = 1'b0;

  function automatic logic addresses_node(input logic [7:0] header);
    return header[6:4] <= 3'd4;
  endfunction

  // Ring monitor
  always @(posedge ring_clk) begin
    ring_byte_t sent;
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_edges     = 0;
      ring_in_header = 1'b1;
      ring_flight.delete();
    end else begin
      ring_edges++;
      if (ring_trace && (ring_in_valid || ring_out_valid)) begin
        $display("ring cycle %0d edge %0d: in %b %h out %b %h", ring_cycle, ring_edges, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
      end
      if (ring_in_valid && ring_edges >= FIRST_TAKEN) begin
        ring_flight.push_back('{cycle: ring_cycle, value: ring_in_data, header: ring_in_header});
        ring_in_header = !ring_in_header;
      end else begin
        ring_in_header = 1'b1;
      end
      if (armed && ring_out_valid) begin
        if (ring_flight.size() == 0) begin
          fail($sformatf("ring byte %h at ring_out with none in flight", ring_out_data));
        end else begin
          sent = ring_flight.pop_front();
          if (ring_cycle - sent.cycle != RING_LATENCY) begin
            fail($sformatf("ring byte %h left after %0d ring cycles", sent.value, ring_cycle - sent.cycle));
          end
          if (sent.header) begin
            ring_out_header = sent.value;
            if (ring_out_data != {sent.value[7], sent.value[6:4] - 3'd5, sent.value[3:0]}) begin
              fail($sformatf("ring header %h left as %h", sent.value, ring_out_data));
            end
          end else begin
            if ((ring_out_header[7] || !addresses_node(ring_out_header)) && ring_out_data != sent.value) begin
              fail($sformatf("ring packet %h: data %h changed to %h", ring_out_header, sent.value, ring_out_data));
            end
            ring_done.push_back('{header: ring_out_header, sent: sent.value, returned: ring_out_data});
          end
        end
      end else if (armed && ring_flight.size() != 0 && ring_cycle - ring_flight[0].cycle >= RING_LATENCY) begin
        fail($sformatf("ring byte %h taken at ring cycle %0d never left", ring_flight[0].value, ring_flight[0].cycle));
        void'(ring_flight.pop_front());
      end
    end
  end

  function automatic void shadow_defaults();
    for (int hop = 1; hop <= 4; hop++) begin
      for (int index = 0; index < 10; index++) begin
        ring_shadow[hop][index] = SETTING_DEFAULT[index];
      end
    end
  endfunction

  function automatic void ring_add(input logic write, input int hop, input int register, input logic [7:0] value);
    ring_batch.push_back({write, 3'(hop), 4'(register), value});
    if (write && hop >= 1 && hop <= 4 && register < 10) begin
      ring_shadow[hop][register] = value & SETTING_MASK[register];
    end
  endfunction

  // Ring driver. It is a clocked block, because Verilator lets the
  // nonblocking writes of a task reach clocked blocks at the same edge.
  logic ring_go     = 1'b0;
  logic ring_second = 1'b0;

  always @(posedge ring_clk) begin
    logic [15:0] packet;
    if (!ring_rst_n || !ring_go) begin
      ring_second   = 1'b0;
      ring_in_valid <= 1'b0;
      ring_in_data  <= 8'd0;
    end else if (ring_second) begin
      packet        = ring_batch.pop_front();
      ring_in_data  <= packet[7:0];
      ring_second   = 1'b0;
    end else if (ring_batch.size() != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_batch[0][15:8];
      ring_second   = 1'b1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 8'd0;
      ring_go       = 1'b0;
    end
  end

  // ring_go is set only in a time step without a rising ring_clk edge, so
  // that the driver never races the main process.
  task automatic ring_start();
    if (ring_clk) begin
      @(negedge ring_clk);
    end
    ring_done.delete();
    ring_go = 1'b1;
  endtask

  // Batch out and back
  task automatic ring_flush();
    int count  = ring_batch.size();
    int resets = ring_reset_count;
    int waited = 0;
    ring_start();
    while (ring_go && resets == ring_reset_count) begin
      @(posedge ring_clk);
    end
    while (resets == ring_reset_count && ring_done.size() < count) begin
      @(posedge ring_clk);
      waited++;
      if (waited > RING_LATENCY + 8) begin
        fail($sformatf("%0d of %0d ring packets came back", ring_done.size(), count));
        break;
      end
    end
    ring_reply = ring_done;
    ring_done.delete();
    stop_on_errors("a ring access");
  endtask

  // Batch cut short by a ring reset
  task automatic ring_flush_abandoned();
    int resets = ring_reset_count;
    ring_start();
    while (ring_go && resets == ring_reset_count) begin
      @(posedge ring_clk);
    end
  endtask

  // Batch driven from the rising edge of ring_clk at time when, which the
  // low phase before it is stretched to meet
  task automatic ring_send_at(input realtime when, input string where);
    @(posedge ring_clk);
    while (when - $realtime >= 2.0 * RING_PERIOD) begin
      @(posedge ring_clk);
    end
    if (when - $realtime < RING_PERIOD) begin
      fail($sformatf("%s: the ring edge at %0.3f ns has passed", where, when));
      stop_on_errors(where);
    end
    ring_stretch = when - $realtime - RING_PERIOD;
    @(negedge ring_clk);
    ring_flush();
  endtask

  task automatic ring_read(input int hop, input int register, output logic [7:0] value);
    ring_add(1'b0, hop, register, 8'd0);
    ring_flush();
    value = ring_reply[0].returned;
  endtask

  task automatic ring_write(input int hop, input int register, input logic [7:0] value);
    ring_add(1'b1, hop, register, value);
    ring_flush();
  endtask

  task automatic expect_register(input int hop, input int register, input logic [7:0] expected, input string where);
    logic [7:0] value;
    ring_read(hop, register, value);
    if (value != expected) begin
      fail($sformatf("%s: hop %0d register %h reads %h, expected %h", where, hop, register, value, expected));
    end
  endtask

  // Settings readback
  task automatic expect_settings(input string where);
    for (int hop = 1; hop <= 4; hop++) begin
      for (int register = 0; register < 10; register++) begin
        ring_add(1'b0, hop, register, 8'd0);
      end
    end
    ring_flush();
    for (int hop = 1; hop <= 4; hop++) begin
      for (int register = 0; register < 10; register++) begin
        logic [7:0] value = ring_reply[(hop - 1) * 10 + register].returned;
        if (value != ring_shadow[hop][register]) begin
          fail($sformatf("%s: hop %0d setting %0d reads %h, expected %h", where, hop, register, value, ring_shadow[hop][register]));
        end
      end
    end
  endtask

  // STATUS of every partition
  logic [7:0] status [1:4];

  task automatic read_status();
    for (int hop = 1; hop <= 4; hop++) begin
      ring_add(1'b0, hop, REG_STATUS, 8'd0);
    end
    ring_flush();
    for (int hop = 1; hop <= 4; hop++) begin
      status[hop] = ring_reply[hop - 1].returned;
    end
  endtask

  task automatic wait_settings(input string where);
    logic pending;
    repeat (4) @(posedge ring_clk);
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_status();
      pending = 1'b0;
      for (int hop = 1; hop <= 4; hop++) begin
        pending |= status[hop][5];
      end
      if (!pending) begin
        return;
      end
    end
    fail($sformatf("%s: settings transfer still pending", where));
    stop_on_errors(where);
  endtask

  task automatic program_settings(input logic [11:0] interval0, input logic [11:0] interval1, input logic [11:0] interval2,
                                  input logic [7:0] floor_count, input logic [9:0] threshold, input logic [1:0] alias_width);
    logic [7:0] value [10];
    value = '{interval0[7:0], {4'd0, interval0[11:8]}, interval1[7:0], {4'd0, interval1[11:8]},
              interval2[7:0], {4'd0, interval2[11:8]}, floor_count, threshold[7:0], {6'd0, threshold[9:8]},
              {6'd0, alias_width}};

    // Partition 3 first, so that the four writes of a register land together
    for (int register = 0; register < 10; register++) begin
      for (int hop = 4; hop >= 1; hop--) begin
        ring_add(1'b1, hop, register, value[register]);
      end
    end
    ring_flush();
    wait_settings("programming");
  endtask

  task automatic program_case();
    program_settings(case_cfg[3][11:0], case_cfg[4][11:0], case_cfg[5][11:0], case_cfg[6][7:0], case_cfg[7][9:0], case_cfg[8][1:0]);
  endtask

  function automatic logic shadow_matches_case();
    logic [7:0] value [10];
    value = '{case_cfg[3][7:0], {4'd0, case_cfg[3][11:8]}, case_cfg[4][7:0], {4'd0, case_cfg[4][11:8]},
              case_cfg[5][7:0], {4'd0, case_cfg[5][11:8]}, case_cfg[6][7:0], case_cfg[7][7:0], {6'd0, case_cfg[7][9:8]},
              {6'd0, case_cfg[8][1:0]}};
    for (int hop = 1; hop <= 4; hop++) begin
      for (int register = 0; register < 10; register++) begin
        if (ring_shadow[hop][register] != value[register]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Drop counters
  task automatic expect_counters(input string where);
    repeat (8) @(posedge ring_clk);
    ring_add(1'b0, 0, REG_LATE, 8'd0);
    ring_add(1'b0, 0, REG_SLIPS, 8'd0);
    for (int hop = 1; hop <= 4; hop++) begin
      ring_add(1'b0, hop, REG_RANGE, 8'd0);
    end
    ring_flush();
    if (ring_reply[0].returned != 8'(expected_late)) begin
      fail($sformatf("%s: LATE_DROPS reads %0d, expected %0d", where, ring_reply[0].returned, expected_late));
    end
    if (ring_reply[1].returned != 8'(expected_slips)) begin
      fail($sformatf("%s: FRAME_SLIPS reads %0d, expected %0d", where, ring_reply[1].returned, expected_slips));
    end
    for (int part = 0; part < 4; part++) begin
      if (ring_reply[2 + part].returned != 8'(expected_range[part])) begin
        fail($sformatf("%s: RANGE_DROPS of partition %0d reads %0d, expected %0d", where, part, ring_reply[2 + part].returned, expected_range[part]));
      end
    end
  endtask

  // Counter flags, set while the expected count is not zero
  function automatic logic [7:0] status_expected(input int hop, input logic [7:0] core_bits);
    return core_bits | (expected_range[hop - 1] != 0 ? STATUS_DROPPED : 8'h00);
  endfunction

  function automatic logic [7:0] tracker_expected(input logic [7:0] state);
    return state | (expected_late != 0 ? TRACKER_LATE_DROPPED : 8'h00) | (expected_slips != 0 ? TRACKER_SLIPPED : 8'h00);
  endfunction

  // TRACKER and every STATUS, each partition idle
  task automatic expect_flags(input string where, input logic [7:0] state);
    ring_add(1'b0, 0, REG_TRACKER, 8'd0);
    for (int hop = 1; hop <= 4; hop++) begin
      ring_add(1'b0, hop, REG_STATUS, 8'd0);
    end
    ring_flush();
    if (ring_reply[0].returned != tracker_expected(state)) begin
      fail($sformatf("%s: TRACKER reads %h, expected %h", where, ring_reply[0].returned, tracker_expected(state)));
    end
    for (int hop = 1; hop <= 4; hop++) begin
      if (ring_reply[hop].returned != status_expected(hop, 8'h01)) begin
        fail($sformatf("%s: STATUS of hop %0d reads %h, expected %h", where, hop, ring_reply[hop].returned, status_expected(hop, 8'h01)));
      end
    end
    stop_on_errors(where);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Testbench state at reset assertion
  function automatic void forget_core();
    flush_expectations();
    results_allowed = 1'b0;
    expected_late   = 0;
    expected_slips  = 0;
    expected_range  = '{0, 0, 0, 0};
    lane_hold       = 1'b1;
    lane_count      = '{0, 0};
    lane_index      = '{0, 0};
    lane_valid     <= 2'b00;
  endfunction

  function automatic void forget_ring();
    shadow_defaults();
    ring_reset_count++;
    ring_batch.delete();
  endfunction

  // Both resets fall at 1 ns rather than start low, so that every
  // asynchronous reset sees an edge whatever a netlist's state at time zero.
  task automatic power_up();
    #1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    forget_core();
    forget_ring();
    repeat (4) @(posedge ring_clk);
    armed = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (FIRST_TAKEN) @(posedge ring_clk);
  endtask

  // rst_n for a number of clk edges
  task automatic core_reset_now(input int edges);
    rst_n = 1'b0;
    forget_core();
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input int edges);
    @(negedge clk);
    core_reset_now(edges);
  endtask

  // ring_rst_n for a number of ring_clk edges
  task automatic ring_reset_now(input int edges);
    ring_rst_n = 1'b0;
    forget_ring();
    repeat (edges) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int edges);
    @(negedge ring_clk);
    ring_reset_now(edges);
  endtask

  task automatic both_resets();
    @(negedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    forget_core();
    forget_ring();
    fork
      begin
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // Both resets, ring_rst_n released last
  task automatic both_resets_ring_last(input string name, input int ring_edges);
    @(negedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    forget_core();
    forget_ring();
    load_case_now(name);
    lane_hold     = 1'b0;
    lanes_closed  = 1'b1;
    lane_valid   <= 2'b11;
    lane_data[0] <= lane0_word[0];
    lane_data[1] <= lane1_word[0];
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (ring_edges) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n   = 1'b1;
    lanes_closed = 1'b0;
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  // Case loading
  task automatic load_case(input string name);
    @(negedge clk);
    load_case_now(name);
  endtask

  function automatic void load_case_now(input string name);
    case_name = name;
    read_case_cfg(name);
    for (int index = 0; index < LANE_DEPTH; index++) begin
      lane0_word[index] = 32'd0;
      lane1_word[index] = 32'd0;
    end
    $readmemh({case_folder, name, ".lane0.hex"}, lane0_word);
    $readmemh({case_folder, name, ".lane1.hex"}, lane1_word);
    load_results(name, int'(case_cfg[2]), 1'b0);
    if (results_left() != int'(case_cfg[2])) begin
      fail($sformatf("case %s: %0d of %0d result words read", name, results_left(), case_cfg[2]));
    end
    expected_late  = saturate(expected_late + int'(case_cfg[9]));
    expected_slips = saturate(expected_slips + int'(case_cfg[10]));
    for (int part = 0; part < 4; part++) begin
      expected_range[part] = saturate(expected_range[part] + int'(case_cfg[11 + part]));
    end
    lane_hold        = 1'b1;
    lane_index       = '{0, 0};
    lane_count       = '{int'(case_cfg[0]), int'(case_cfg[1])};
    echoes_taken     = 0;
    first_echo_cycle = -1;
    last_echo_cycle  = -1;
  endfunction

  task automatic release_lanes();
    @(negedge clk);
    lane_hold = 1'b0;
  endtask

  task automatic wait_lane_words(input int words);
    while (lane_index[0] + lane_index[1] < words) begin
      @(posedge clk);
    end
  endtask

  // End of a case
  task automatic wait_case_end(input string where, input longint limit);
    longint start = clk_cycle;
    while (!lanes_done() || results_left() != 0) begin
      @(posedge clk);
      if (clk_cycle - start > limit) begin
        fail($sformatf("%s: lanes at %0d/%0d and %0d/%0d words, %0d results missing after %0d cycles", where,
                       lane_index[0], lane_count[0], lane_index[1], lane_count[1], results_left(), limit));
        stop_on_errors(where);
      end
    end
    repeat (64) @(posedge clk);
  endtask

  task automatic finish_case(input string where, input logic [7:0] tracker, input longint limit);
    wait_case_end(where, limit);
    expect_counters(where);
    if (tracker != 8'd0) begin
      expect_register(0, REG_TRACKER, tracker_expected(tracker), where);
    end
    stop_on_errors(where);
    $display("case %s passed (%s) at clk cycle %0d", case_name, where, clk_cycle);
  endtask

  task automatic run_case(input string name, input longint limit);
    load_case(name);
    program_case();
    release_lanes();
    finish_case(name, TRACKER_IDLE, limit);
  endtask

  // rst_n in mid-traffic, with the next case offered from its release
  task automatic core_reset_into(input string name);
    @(negedge clk);
    rst_n = 1'b0;
    forget_core();
    load_case_now(name);
    if (shadow_matches_case()) begin
      lane_hold     = 1'b0;
      lane_valid   <= 2'b11;
      lane_data[0] <= lane0_word[0];
      lane_data[1] <= lane1_word[0];
    end
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (lane_hold) begin
      program_case();
      release_lanes();
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // A measurement of other cases of a workload may lower the floor
  int rate_floor = RATE_FLOOR;

  task automatic run_workload(input string figure);
    longint rate;
    power_up();
    load_case(test_name);
    program_case();
    release_lanes();
    finish_case(test_name, TRACKER_IDLE, 100000);
    if (echoes_taken != longint'(case_cfg[15])) begin
      fail($sformatf("%0d echoes taken, the case holds %0d", echoes_taken, case_cfg[15]));
    end
    rate = 1000 * echoes_taken / (last_echo_cycle - first_echo_cycle + 1);
    $display("%0d echoes in %0d cycles", echoes_taken, last_echo_cycle - first_echo_cycle + 1);
    $display("FIGURE %s %0d", figure, rate);
    $display("FIGURE echo_from_ns %0d", longint'(first_echo_time));
    $display("FIGURE echo_to_ns %0d", longint'(last_echo_time));
    if (rate < rate_floor) begin
      fail($sformatf("echo rate %0d per 1000 cycles is below %0d", rate, rate_floor));
    end
  endtask

  task automatic run_directed(input string name);
    power_up();
    run_case(name, 30000);
  endtask

  // group_order closes each group while the half before it waits
  task automatic run_frames();
    run_directed("frames");
    run_case("group_order", 30000);
  endtask

  // The order groups of targets hold their lanes through every readout
  task automatic run_targets();
    power_up();
    run_case("targets", 60000);
    run_case("high_floor", 30000);
    run_case("saturation", 30000);
  endtask

  task automatic run_protocol();
    power_up();
    run_case("sparse", 30000);
    run_case("idle_order", 30000);
  endtask

  // Random lane valids and result ready with long low stretches
  task automatic run_backpressure();
    power_up();
    lane_percent  = 70;
    ready_percent = 40;
    run_case("short", 50000);
    lane_percent  = 50;
    ready_percent = 60;
    run_case("frames", 50000);
    lane_percent  = 90;
    ready_percent = 20;
    run_case("sparse", 50000);
    lane_percent  = 60;
    ready_percent = 70;
    run_case("drops", 50000);
    lane_percent  = 100;
    ready_percent = 100;
  endtask

  // Each partition runs one BIST, started alone at its own phase of clk, and
  // is sent a second start in the March and a third that reaches the core in
  // the last cycle of the run or up to three cycles before it. The third write
  // is driven a whole number of clk periods after the first, so it reaches
  // the core exactly that many cycles later. A stretched low phase of ring_clk
  // places it, because whole ring_clk cycles after the first start reach only
  // some of the run's last cycles.
  task automatic running_bist_trial(input int trial);
    realtime    first [1:4];
    int         early [1:4];
    logic [3:0] done_seen = 4'd0;
    logic       finished  = 1'b0;
    realtime    base;
    string      where;

    // First starts, partition 3 first
    base = $realtime + 4 * RING_PERIOD;
    for (int hop = 4; hop >= 1; hop--) begin
      first[hop] = base + (4 - hop) * BIST_SPACING * RING_PERIOD + (4 * trial + 4 - hop) * clk_period / 16.0;
      early[hop] = (hop - 1 + trial) % 4;
      ring_add(1'b1, hop, REG_CONTROL, 8'h01);
      ring_send_at(first[hop], $sformatf("BIST trial %0d, start at hop %0d", trial, hop));
    end

    // Second start, in the March of every run
    while ($realtime < first[1] + (300 + 400 * trial) * clk_period) begin
      @(posedge ring_clk);
    end
    for (int hop = 4; hop >= 1; hop--) begin
      ring_add(1'b1, hop, REG_CONTROL, 8'h01);
    end
    ring_flush();
    for (int attempt = 0; attempt < 50; attempt++) begin
      read_status();
      if (!status[1][5] && !status[2][5] && !status[3][5] && !status[4][5]) begin
        break;
      end
    end
    repeat (4) @(posedge ring_clk);
    read_status();
    for (int hop = 1; hop <= 4; hop++) begin
      if (status[hop] != status_expected(hop, 8'h12)) begin
        fail($sformatf("BIST trial %0d, start in the March: STATUS of hop %0d reads %h, expected busy and refused", trial, hop,
                       status[hop]));
      end
    end
    stop_on_errors("a start in the March");

    // Third start, in the last cycles of the run
    for (int hop = 4; hop >= 1; hop--) begin
      where = $sformatf("BIST trial %0d, start at hop %0d %0d cycles before the end", trial, hop, early[hop]);
      ring_add(1'b1, hop, REG_CONTROL, 8'h01);
      ring_send_at(first[hop] + (BIST_CYCLES - early[hop]) * clk_period, where);
    end

    // End of the runs, with bist_done never lost once seen
    for (int attempt = 0; attempt < 100 && !finished; attempt++) begin
      read_status();
      finished = 1'b1;
      for (int hop = 1; hop <= 4; hop++) begin
        if (done_seen[hop - 1] && !status[hop][2]) begin
          fail($sformatf("BIST trial %0d: STATUS of hop %0d reads %h, bist_done lost", trial, hop, status[hop]));
        end
        done_seen[hop - 1] |= status[hop][2];
        finished &= !status[hop][1] && !status[hop][5];
      end
    end
    repeat (4) @(posedge ring_clk);
    read_status();
    for (int hop = 1; hop <= 4; hop++) begin
      if (status[hop] != status_expected(hop, 8'h15)) begin
        fail($sformatf("BIST trial %0d, start %0d cycles before the end: STATUS of hop %0d reads %h, expected idle, done and refused",
                       trial, early[hop], hop, status[hop]));
      end
    end
    stop_on_errors("starts against a running BIST");
    $display("BIST trial %0d: third starts %0d, %0d, %0d and %0d cycles before the end at hops 1 to 4, STATUS %h %h %h %h",
             trial, early[1], early[2], early[3], early[4], status[1], status[2], status[3], status[4]);
  endtask

  // Memory BIST
  task automatic run_bist();
    logic [3:0] busy_seen;
    logic       finished;
    power_up();
    load_case("short");
    program_case();
    for (int attempt = 0; attempt < 50; attempt++) begin
      read_status();
      if (status[1][0] && status[2][0] && status[3][0] && status[4][0]) begin
        break;
      end
    end
    for (int hop = 1; hop <= 4; hop++) begin
      if (status[hop] != status_expected(hop, 8'h01)) begin
        fail($sformatf("STATUS of hop %0d reads %h before BIST, expected idle", hop, status[hop]));
      end
    end

    for (int pass = 0; pass < 2; pass++) begin
      for (int hop = 4; hop >= 1; hop--) begin
        ring_add(1'b1, hop, REG_CONTROL, 8'h01);
      end
      ring_flush();
      busy_seen = 4'd0;
      finished  = 1'b0;
      for (int attempt = 0; attempt < 400 && !finished; attempt++) begin
        read_status();
        finished = 1'b1;
        for (int hop = 1; hop <= 4; hop++) begin
          busy_seen[hop - 1] |= status[hop][1];
          finished &= status[hop][2] && !status[hop][1] && !status[hop][5];
          if (status[hop][1] && status[hop][0]) begin
            fail($sformatf("BIST pass %0d: STATUS of hop %0d reads %h, idle while busy", pass, hop, status[hop]));
          end
        end
      end
      for (int hop = 1; hop <= 4; hop++) begin
        if (!busy_seen[hop - 1]) begin
          fail($sformatf("BIST pass %0d: hop %0d never showed bist_busy", pass, hop));
        end
        if (status[hop] != status_expected(hop, 8'h05)) begin
          fail($sformatf("BIST pass %0d: STATUS of hop %0d reads %h, expected idle and done", pass, hop, status[hop]));
        end
      end
      stop_on_errors("BIST when idle");

      if (pass == 0) begin
        release_lanes();
        finish_case("traffic after BIST", TRACKER_IDLE, 30000);

        // A start while a group is open in every partition
        load_case("short");
        release_lanes();
        wait_lane_words(40);
        lane_hold = 1'b1;
        for (int attempt = 0; attempt < 50; attempt++) begin
          read_status();
          if (!status[1][0] && !status[2][0] && !status[3][0] && !status[4][0]) begin
            break;
          end
        end
        for (int hop = 1; hop <= 4; hop++) begin
          if (status[hop][0]) begin
            fail($sformatf("STATUS of hop %0d reads %h with a group open, expected not idle", hop, status[hop]));
          end
        end
        for (int hop = 4; hop >= 1; hop--) begin
          ring_add(1'b1, hop, REG_CONTROL, 8'h01);
        end
        ring_flush();
        finished = 1'b0;
        for (int attempt = 0; attempt < 100 && !finished; attempt++) begin
          read_status();
          finished = 1'b1;
          for (int hop = 1; hop <= 4; hop++) begin
            if (status[hop][1]) begin
              fail($sformatf("BIST started in mid-traffic at hop %0d", hop));
            end
            finished &= !status[hop][5];
          end
        end

        // The flags cross by synchronizer and can lag the acknowledge.
        repeat (4) @(posedge ring_clk);
        read_status();
        for (int hop = 1; hop <= 4; hop++) begin
          if (status[hop] != status_expected(hop, 8'h10)) begin
            fail($sformatf("start in mid-traffic: STATUS of hop %0d reads %h, expected bist_refused alone", hop, status[hop]));
          end
        end
        release_lanes();
        finish_case("traffic around a refused BIST", TRACKER_IDLE, 30000);
      end
    end

    // Starts against running BISTs
    for (int trial = 0; trial < BIST_TRIALS; trial++) begin
      running_bist_trial(trial);
    end

    // rst_n clears the BIST flags
    core_reset(2);
    repeat (300) @(posedge clk);
    wait_settings("after rst_n");
    read_status();
    for (int hop = 1; hop <= 4; hop++) begin
      if (status[hop] != status_expected(hop, 8'h01)) begin
        fail($sformatf("STATUS of hop %0d reads %h after rst_n, expected idle alone", hop, status[hop]));
      end
    end
  endtask

  // Resets
  task automatic run_resets();
    power_up();
    run_case("short", 30000);

    // rst_n in mid-traffic
    load_case("short");
    release_lanes();
    wait_lane_words(int'(case_cfg[0] + case_cfg[1]) / 2);
    core_reset_into("short");
    finish_case("short after rst_n", TRACKER_IDLE, 30000);
    expect_settings("after rst_n alone");

    // ring_rst_n in mid-traffic, a byte at the last ignored edge
    load_case("short");
    release_lanes();
    wait_lane_words(int'(case_cfg[0] + case_cfg[1]) / 2);
    ring_reset(2);
    ring_batch.push_back({1'b1, 3'd1, 4'd6, 8'h70});
    ring_start();
    repeat (RING_LATENCY + 6) @(posedge ring_clk);
    if (ring_go || ring_flight.size() != 0 || ring_done.size() != 0) begin
      fail("the byte after the last ignored edge did not pass the ring alone");
    end
    finish_case("short across ring_rst_n", TRACKER_IDLE, 30000);
    expect_settings("after ring_rst_n alone");

    // A write at the first edge that takes a byte
    ring_reset(2);
    @(posedge ring_clk);
    ring_write(1, 6, 8'h01);
    expect_settings("write at the first taken edge");
    wait_settings("write at the first taken edge");

    // Resets during random traffic
    lane_percent  = 60;
    ready_percent = 50;
    load_case("short");
    program_case();
    release_lanes();
    repeat ($urandom_range(700, 50)) @(posedge clk);
    core_reset_into("short");
    finish_case("short after rst_n from random traffic", TRACKER_IDLE, 50000);

    load_case("short");
    release_lanes();
    repeat ($urandom_range(700, 50)) @(posedge clk);
    ring_reset(2);
    finish_case("short across ring_rst_n from random traffic", TRACKER_IDLE, 50000);
    expect_settings("after ring_rst_n from random traffic");

    load_case("short");
    release_lanes();
    repeat ($urandom_range(700, 50)) @(posedge clk);
    both_resets();
    load_case("short_default");
    release_lanes();
    finish_case("short_default after both resets", TRACKER_IDLE, 50000);
    expect_settings("after both resets");

    // rst_n alone with default settings
    core_reset_into("short_default");
    finish_case("short_default after rst_n", TRACKER_IDLE, 50000);
    lane_percent  = 100;
    ready_percent = 100;

    // Ring released long after the core
    both_resets_ring_last("short_default", 100);
    finish_case("short_default with the ring released last", TRACKER_IDLE, 50000);
    expect_settings("with the ring released last");
  endtask

  // One settings transfer cut by ring_rst_n, delay_ns after the edge that
  // takes the first header. With to_defaults the transfer carries every
  // default and a partition may keep short or take the defaults whole.
  // Otherwise it repeats short, and short is the only outcome.
  task automatic transfer_trial(input int trial, input logic to_defaults, input real delay_ns, inout logic [3:0] kept_seen,
                                inout logic [3:0] new_seen);
    logic [31:0] short_range [4];
    logic [31:0] default_range [4];
    string       outcome = "";

    read_case_cfg("short_default");
    for (int part = 0; part < 4; part++) begin
      default_range[part] = case_cfg[11 + part];
    end
    load_case("short");
    for (int part = 0; part < 4; part++) begin
      short_range[part] = case_cfg[11 + part];
    end
    program_case();
    if (to_defaults) begin
      ring_reset(2);
      repeat (6) @(posedge ring_clk);
    end

    // Partition 3 first, so that the four writes arrive together
    for (int hop = 4; hop >= 1; hop--) begin
      ring_batch.push_back({1'b1, 3'(hop), 4'd6, to_defaults ? SETTING_DEFAULT[6] : case_cfg[6][7:0]});
    end
    @(negedge ring_clk);
    fork
      ring_flush_abandoned();
      begin
        @(posedge ring_clk);
        #(delay_ns + RING_PERIOD);
        ring_reset_now(2);
      end
    join
    repeat (40) @(posedge ring_clk);
    ring_done.delete();
    expect_settings($sformatf("transfer trial %0d", trial));
    wait_settings("after the interrupted transfer");

    @(negedge clk);
    if (to_defaults) begin
      load_results("short_default", int'(case_cfg[2]), 1'b1);
    end
    either_mode = 1'b1;
    main_alive  = 4'hF;
    other_alive = to_defaults ? 4'hF : 4'h0;
    release_lanes();
    wait_case_end($sformatf("transfer trial %0d", trial), 30000);
    for (int part = 0; part < 4; part++) begin
      if (main_alive[part]) begin
        kept_seen[part] = 1'b1;
        outcome = {outcome, " short"};
      end else begin
        new_seen[part] = 1'b1;
        expected_range[part] = saturate(expected_range[part] - int'(short_range[part]) + int'(default_range[part]));
        outcome = {outcome, " default"};
      end
    end
    either_mode = 1'b0;
    expect_counters($sformatf("transfer trial %0d", trial));
    stop_on_errors("a transfer trial");
    $display("transfer trial %0d, %s, reset %0.1f ns after the first header: partitions 0 to 3 use%s",
             trial, to_defaults ? "defaults" : "same settings", delay_ns, outcome);
  endtask

  // One transfer of short's settings cut by rst_n, delay_ns after the edge
  // that takes the first header. The core and the ring registers hold short
  // before, so short is the only outcome.
  task automatic core_reset_trial(input int trial, input real delay_ns);
    read_case_cfg("short");
    for (int hop = 4; hop >= 1; hop--) begin
      ring_batch.push_back({1'b1, 3'(hop), 4'd6, case_cfg[6][7:0]});
    end
    @(negedge ring_clk);
    fork
      ring_flush_abandoned();
      begin
        @(posedge ring_clk);
        #(delay_ns + RING_PERIOD);
        core_reset_now(2);
      end
    join
    repeat (20) @(posedge ring_clk);
    ring_done.delete();
    wait_settings("after rst_n in a transfer");
    expect_settings($sformatf("transfer trial %0d", trial));

    load_case("short");
    release_lanes();
    wait_case_end($sformatf("transfer trial %0d", trial), 30000);
    expect_counters($sformatf("transfer trial %0d", trial));
    stop_on_errors("a transfer trial");
    $display("transfer trial %0d, rst_n %0.1f ns after the first header: partitions 0 to 3 use short", trial, delay_ns);
  endtask

  // A start command to every partition cut by rst_n in the last clk cycle
  // before ring_clk edge ring_edge, counted from the edge that takes the
  // first header. The core takes the start again after the reset, and the
  // clear sweep refuses it, unless the ring side saw the acknowledge first.
  // An acknowledge that the reset clears must not reach the ring side at the
  // next edge, and rst_n is held for 40 clk edges so that a transfer that
  // the ring side did see has ended by then. The partitions take the command
  // in the same cycle, so all four must end alike.
  task automatic start_reset_trial(input int trial, input int ring_edge, inout logic [1:0] seen);
    logic    finished = 1'b0;
    realtime edge_time;
    realtime margin;
    for (int hop = 4; hop >= 1; hop--) begin
      ring_batch.push_back({1'b1, 3'(hop), 4'(REG_CONTROL), 8'h01});
    end
    @(negedge ring_clk);
    fork
      ring_flush_abandoned();
      begin
        @(posedge ring_clk);
        edge_time = $realtime + (ring_edge + 1) * RING_PERIOD;
        do begin
          @(posedge clk);
        end while ($realtime + clk_period < edge_time);
        margin = (edge_time - $realtime) / 2.0;
        #(margin < 1.0 ? margin : 1.0);
        core_reset_now(40);
      end
    join
    repeat (20) @(posedge ring_clk);
    ring_done.delete();
    wait_settings("after rst_n in a start command");
    for (int attempt = 0; attempt < 400 && !finished; attempt++) begin
      read_status();
      finished = 1'b1;
      for (int hop = 1; hop <= 4; hop++) begin
        finished &= status[hop][0] && !status[hop][1];
      end
    end
    for (int hop = 1; hop <= 4; hop++) begin
      if (status[hop] != status[1]) begin
        fail($sformatf("start trial %0d: STATUS reads %h %h %h %h in partitions 0 to 3", trial,
                       status[1], status[2], status[3], status[4]));
        break;
      end
    end
    // Idle alone, refused, or a BIST that ran after the reset
    case (status[1])
      8'h01:   seen[0] = 1'b1;
      8'h11:   seen[1] = 1'b1;
      8'h05:   ;
      default: fail($sformatf("start trial %0d: STATUS reads %h after rst_n", trial, status[1]));
    endcase
    stop_on_errors("a start trial");
    $display("start trial %0d, rst_n before ring edge %0d after the first header: STATUS %h", trial, ring_edge, status[1]);
  endtask

  // The second sweep probes at 5 ns steps around the cycle in which the
  // first sweep's transfers were taken, because the hazard is a reset that
  // lands a few nanoseconds before the core captures. The third cuts the
  // transfer with rst_n instead.
  task automatic run_ring_transfer();
    logic [1:0] start_seen = 2'd0;
    logic [3:0] kept_seen  = 4'd0;
    logic [3:0] new_seen   = 4'd0;
    logic [3:0] part_new;
    logic [3:0] part_kept;
    int         taken_at   = -1;
    int         trial      = 0;
    power_up();

    for (int offset = 0; offset < TRANSFER_TRIALS; offset++) begin
      part_new  = 4'd0;
      part_kept = 4'd0;
      transfer_trial(trial, 1'b1, offset * RING_PERIOD + RING_PERIOD / 2.0 - RING_PERIOD, part_kept, part_new);
      kept_seen |= part_kept;
      new_seen  |= part_new;
      if (part_new != 4'd0 && taken_at < 0) begin
        taken_at = offset;
      end
      trial++;
    end
    for (int part = 0; part < 4; part++) begin
      if (!kept_seen[part] || !new_seen[part]) begin
        fail($sformatf("partition %0d: the trials do not span its transfer", part));
      end
    end
    stop_on_errors("the first transfer sweep");

    for (int offset = taken_at - 2; offset <= taken_at + 1; offset++) begin
      for (int phase = 0; phase < 8; phase++) begin
        part_new  = 4'd0;
        part_kept = 4'd0;
        transfer_trial(trial, 1'b0, offset * RING_PERIOD + 2.5 + 5.0 * phase - RING_PERIOD, part_kept, part_new);
        trial++;
      end
    end

    // rst_n in each clk cycle from three ring cycles before the core took
    // the first sweep's transfer to six after
    load_case("short");
    program_case();
    for (real delay = (taken_at - 4) * RING_PERIOD + 1.0; delay < (taken_at + 5) * RING_PERIOD; delay += clk_period) begin
      core_reset_trial(trial, delay);
      trial++;
    end

    // rst_n cutting a start command just before each ring_clk edge from the
    // one before the first sweep's transfers were taken to four after
    for (int ring_edge = taken_at - 1; ring_edge <= taken_at + 4; ring_edge++) begin
      start_reset_trial(trial, ring_edge, start_seen);
      trial++;
    end
    if (start_seen != 2'b11) begin
      fail($sformatf("rst_n against a start command: outcomes %b, the trials do not span the transfer", start_seen));
    end
  endtask

  // Frame slip
  task automatic run_slip();
    power_up();
    load_case("slip_pre");
    program_case();
    release_lanes();
    finish_case("slip_pre", TRACKER_ACTIVE, 30000);
    core_reset_into("slip_post");
    finish_case("slip_post", TRACKER_IDLE, 30000);
  endtask

  // Counter flags. Each step moves other counters, so every flag is read
  // clear while another is set, and rst_n then clears all of them.
  task automatic run_counter_flags();
    power_up();
    repeat (300) @(posedge clk);
    wait_settings("after reset");
    expect_flags("after reset", TRACKER_RESYNC);

    // Frame slip, then range drops in partitions 0 and 2
    run_case("flag_slip", 30000);
    expect_flags("after a frame slip", TRACKER_IDLE);
    run_case("flag_range", 30000);
    expect_flags("after range drops in partitions 0 and 2", TRACKER_IDLE);

    // Late drops, and range drops in every partition up to saturation
    run_case("drops", 30000);
    expect_flags("after late drops", TRACKER_IDLE);

    core_reset(2);
    repeat (300) @(posedge clk);
    wait_settings("after rst_n");
    expect_counters("after rst_n");
    expect_flags("after rst_n", TRACKER_RESYNC);
  endtask

  // Register map
  function automatic logic [7:0] top_expected(input int register);
    case (register)
      REG_LATE:    return 8'(expected_late);
      REG_SLIPS:   return 8'(expected_slips);
      REG_TRACKER: return tracker_expected(TRACKER_RESYNC);
      REG_ID:      return 8'h52;
      default:     return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] part_expected(input int hop, input int register);
    case (register)
      REG_STATUS: return status_expected(hop, 8'h01);
      REG_RANGE:  return 8'(expected_range[hop - 1]);
      REG_ID:     return 8'h50;
      default:    return register < 10 ? ring_shadow[hop][register] : 8'h00;
    endcase
  endfunction

  // Register readback. CONTROL is write only, so it is not read.
  task automatic expect_all_registers(input string where);
    int slot = 0;
    for (int register = 0; register < 16; register++) begin
      ring_add(1'b0, 0, register, 8'hA5);
    end
    for (int hop = 1; hop <= 4; hop++) begin
      for (int register = 0; register < 16; register++) begin
        if (register != REG_CONTROL) begin
          ring_add(1'b0, hop, register, 8'hA5);
        end
      end
    end
    ring_flush();
    for (int register = 0; register < 16; register++) begin
      if (ring_reply[slot].returned != top_expected(register)) begin
        fail($sformatf("%s: top register %h reads %h, expected %h", where, register, ring_reply[slot].returned, top_expected(register)));
      end
      slot++;
    end
    for (int hop = 1; hop <= 4; hop++) begin
      for (int register = 0; register < 16; register++) begin
        logic [7:0] value;
        if (register == REG_CONTROL) begin
          continue;
        end
        value = ring_reply[slot].returned;
        if (register == REG_STATUS) begin
          value[5] = 1'b0;
        end
        if (value != part_expected(hop, register)) begin
          fail($sformatf("%s: hop %0d register %h reads %h, expected %h", where, hop, register, ring_reply[slot].returned, part_expected(hop, register)));
        end
        slot++;
      end
    end
  endtask

  // Ring registers and packets
  task automatic run_ring();
    power_up();
    repeat (300) @(posedge clk);
    wait_settings("after reset");
    expect_all_registers("after reset");

    // A write to every register
    for (int hop = 0; hop <= 4; hop++) begin
      for (int register = 0; register < 16; register++) begin
        if (hop == 0 || register != REG_CONTROL) begin
          ring_add(1'b1, hop, register, 8'h5A ^ 8'(hop * 37) ^ 8'(register * 11));
        end
      end
    end
    ring_flush();
    expect_all_registers("after writing every register");

    // Packets for no node
    for (int hop = 5; hop <= 7; hop++) begin
      for (int register = 0; register < 16; register++) begin
        ring_batch.push_back({1'b1, 3'(hop), 4'(register), 8'hC3});
        ring_batch.push_back({1'b0, 3'(hop), 4'(register), 8'h3C});
      end
    end
    ring_flush();
    expect_all_registers("after packets for no node");

    // ID at every hop
    for (int hop = 0; hop < 8; hop++) begin
      logic [7:0] value;
      ring_read(hop, REG_ID, value);
      if (value != (hop == 0 ? 8'h52 : hop <= 4 ? 8'h50 : 8'h00)) begin
        fail($sformatf("ID read at hop %0d returned %h", hop, value));
      end
    end

    // Defaults again
    for (int register = 0; register < 10; register++) begin
      for (int hop = 4; hop >= 1; hop--) begin
        ring_add(1'b1, hop, register, SETTING_DEFAULT[register]);
      end
    end
    ring_flush();
    wait_settings("restoring defaults");
    expect_all_registers("after restoring defaults");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    shadow_defaults();
    ring_trace   = $test$plusargs("ring_trace");
    result_trace = $test$plusargs("result_trace");
    void'($value$plusargs("case_folder=%s", case_folder));
    void'($value$plusargs("rate_floor=%d", rate_floor));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, clk period %0.3f ns", test_name, clk_period);

    case (test_name)
      "workload":      run_workload("echo_rate_milli");
      "workload58":    run_workload("echo_rate_58_milli");
      "targets":       run_targets();
      "frames":        run_frames();
      "protocol":      run_protocol();
      "counter_flags": run_counter_flags();
      "backpressure":  run_backpressure();
      "bist":          run_bist();
      "resets":        run_resets();
      "ring_transfer": run_ring_transfer();
      "slip":          run_slip();
      "ring":          run_ring();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    stop_on_errors(test_name);
    if (error_count == 0) begin
      $display("FIGURE cycles %0d", clk_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
