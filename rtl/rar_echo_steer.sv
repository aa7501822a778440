// ============================================================================
// rar_echo_steer.sv : echo lane intake, group tracker, partition FIFOs
// ============================================================================

module rar_echo_steer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  input  logic             echo0_valid,
  output logic             echo0_ready,
  input  logic [31:0]      echo0_data,
  input  logic             echo1_valid,
  output logic             echo1_ready,
  input  logic [31:0]      echo1_data,

  output logic [3:0]       part_valid,
  input  logic [3:0]       part_ready,
  output logic [3:0][31:0] part_data,

  output logic             late_drop,
  output logic             frame_slip,
  output logic [2:0]       tracker_state
);

  localparam int         FIFO_DEPTH   = 16;
  localparam int         STORE_DEPTH  = FIFO_DEPTH - 1;
  localparam logic [1:0] MARKER_TRAIN = 2'b11;

  // Unsigned compare of two groups in three slices of five bits, to keep
  // synthesis from forming one ripple chain across all fifteen
  function automatic logic less(input logic [14:0] left, input logic [14:0] right);
    logic [2:0] slice_less;
    logic [2:0] slice_equal;
    for (int slice = 0; slice < 3; slice++) begin
      slice_less[slice]  = left[5*slice +: 5] < right[5*slice +: 5];
      slice_equal[slice] = left[5*slice +: 5] == right[5*slice +: 5];
    end
    return slice_less[2] | (slice_equal[2] & slice_less[1]) | (slice_equal[2] & slice_equal[1] & slice_less[0]);
  endfunction

  // Group of a lane word against the base and its successor:
  // {below the base, at the base, at the successor}
  function automatic logic [2:0] position(
    input logic [13:0] word_group,
    input logic [14:0] base_group,
    input logic [14:0] next_group
  );
    return {less({1'b0, word_group}, base_group), {1'b0, word_group} == base_group, {1'b0, word_group} == next_group};
  endfunction

  // Kind of a lane word from its train and marker kind bits:
  // {echo, end of frame}
  function automatic logic [1:0] kind(input logic [2:0] code);
    return {code[2:1] != MARKER_TRAIN, code[2:1] == MARKER_TRAIN && code[0]};
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Lane intake
  logic [1:0]       pin_valid;
  logic [1:0][31:0] pin_data;
  logic [1:0]       lane_ready;
  logic [1:0]       accept;
  logic [1:0]       take;
  logic [1:0]       head_free;
  logic [1:0]       head_valid;
  logic [1:0]       head_valid_next;
  logic [1:0][31:0] head_data;
  logic [1:0][2:0]  head_position;
  logic [1:0][2:0]  head_position_next;
  logic [1:0][1:0]  head_kind;
  logic [1:0][2:0]  skid_position;
  logic [1:0][2:0]  skid_position_next;
  logic [1:0][2:0]  pin_position;
  logic [1:0][2:0]  pin_position_closed;
  logic [1:0][2:0]  head_position_closed;
  logic [1:0][2:0]  skid_position_closed;
  logic [1:0][13:0] settle_head_group;
  logic [1:0]       skid_valid;
  logic [1:0]       skid_valid_next;
  logic [1:0][31:0] skid_data;
  logic [3:0]       part_seen;
  logic             parts_started;

  // Tracker state
  logic             state_resync;
  logic             state_idle;
  logic             state_active;
  logic             settle;
  logic [14:0]      base;
  logic [14:0]      successor;
  logic [14:0]      after;
  logic             open_base;
  logic             open_successor;
  logic [1:0][1:0]  lead;
  logic [1:0]       done;
  logic [1:0][7:0]  frame;

  // Lane words
  logic [1:0]       live;
  logic [1:0]       is_echo;
  logic [1:0]       is_group_end;
  logic [1:0]       is_frame_end;
  logic [1:0]       grouped;
  logic [1:0][14:0] group;
  logic [1:0][14:0] group_successor;
  logic [1:0][1:0]  target;
  logic [1:0][7:0]  frame_number;
  logic [1:0][29:0] lane_word;
  logic [1:0]       below;
  logic [1:0]       at_base;
  logic [1:0]       at_successor;
  logic [1:0]       finished;
  logic [1:0]       in_open;
  logic [1:0]       late_end;
  logic [1:0]       late_echo;
  logic [1:0]       echo_fits;
  logic [1:0]       lane_action;
  logic [1:0]       drop;
  logic [1:0]       echo_write;

  // Decisions
  logic             tracking;
  logic             both_done;
  logic             all_finished;
  logic             check_due;
  logic             close_due;
  logic             advance_due;
  logic             open_base_due;
  logic             open_next_due;
  logic             marker_due;
  logic             marker_write;
  logic             lane_cycle;
  logic             start_due;
  logic             base_change;
  logic             close_write;
  logic             same_target;
  logic             pick_lane0;
  logic [14:0]      lower;
  logic [14:0]      lower_successor;
  logic             hold_lanes;
  logic [7:0]       frame_distance;
  logic             frames_equal;
  logic [13:0]      marker_group;
  logic [29:0]      marker_word;

  // FIFO space seen by the tracker
  logic [3:0]       space_one;
  logic [3:0]       space_two;

  // ==========================================================================
  // Lane intake
  // ==========================================================================

  assign pin_valid     = {echo1_valid, echo0_valid};
  assign pin_data      = {echo1_data, echo0_data};
  assign echo0_ready   = lane_ready[0];
  assign echo1_ready   = lane_ready[1];
  assign parts_started = &part_seen;

  // Head and skid registers. The kind of each word {echo, end of frame} and
  // its group position against the current base are registered with it, so
  // that the tracker's decision starts from flip-flops and only selects
  // among positions formed beforehand. After a change of base the settling
  // cycle forms them again.
  for (genvar lane = 0; lane < 2; lane++) begin : g_intake
    assign accept[lane]          = pin_valid[lane] & lane_ready[lane];
    assign head_free[lane]       = !head_valid[lane] | take[lane];
    assign head_valid_next[lane] = !head_free[lane] | skid_valid[lane] | accept[lane];
    assign skid_valid_next[lane] = !head_free[lane] & (skid_valid[lane] | accept[lane]);
    assign pin_position[lane]    = position(pin_data[lane][31:18], base, successor);

    // Positions after a close, against the successor and the group after it.
    // A held word only shifts down by one group.
    assign pin_position_closed[lane]  = position(pin_data[lane][31:18], successor, after);
    assign head_position_closed[lane] = {head_position[lane][2] | head_position[lane][1], head_position[lane][0], {1'b0, head_data[lane][31:18]} == after};
    assign skid_position_closed[lane] = {skid_position[lane][2] | skid_position[lane][1], skid_position[lane][0], {1'b0, skid_data[lane][31:18]} == after};

    // In a settling cycle no word is taken and the base is already the new
    // one, so only the words held in the head and skid are placed again. A
    // close takes no word either, and moves the base by one group without a
    // settling cycle.
    assign settle_head_group[lane]  = head_valid[lane] ? head_data[lane][31:18] : skid_data[lane][31:18];
    assign head_position_next[lane] = (settle && (head_valid[lane] || skid_valid[lane])) ? position(settle_head_group[lane], base, successor)
                                    : (close_write && !head_free[lane])                  ? head_position_closed[lane]
                                    : (close_write && skid_valid[lane])                  ? skid_position_closed[lane]
                                    : close_write                                        ? pin_position_closed[lane]
                                    : !head_free[lane]                                   ? head_position[lane]
                                    : skid_valid[lane]                                   ? skid_position[lane]
                                    :                                                      pin_position[lane];
    assign skid_position_next[lane] = (!head_free[lane] && accept[lane] && close_write) ? pin_position_closed[lane]
                                    : (!head_free[lane] && accept[lane])                ? pin_position[lane]
                                    : settle                                            ? position(skid_data[lane][31:18], base, successor)
                                    : close_write                                       ? skid_position_closed[lane]
                                    :                                                     skid_position[lane];

    always_ff @(posedge clk) begin
      head_position[lane] <= head_position_next[lane];
      skid_position[lane] <= skid_position_next[lane];

      if (head_free[lane] && skid_valid[lane]) begin
        head_data[lane] <= skid_data[lane];
        head_kind[lane] <= kind(skid_data[lane][13:11]);
      end else if (head_free[lane] && accept[lane]) begin
        head_data[lane] <= pin_data[lane];
        head_kind[lane] <= kind(pin_data[lane][13:11]);
      end

      if (!head_free[lane] && accept[lane]) begin
        skid_data[lane] <= pin_data[lane];
      end
    end
  end

  // The lanes stay closed after reset until every partition has raised its
  // ready once, which it does after its clear sweep and first settings.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
      skid_valid <= '0;
      lane_ready <= '0;
      part_seen  <= '0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      lane_ready <= {2{parts_started}} & ~skid_valid_next;
      part_seen  <= part_seen | part_ready;
    end
  end

  // ==========================================================================
  // Group tracker
  // ==========================================================================

  // Lane words
  for (genvar lane = 0; lane < 2; lane++) begin : g_decode
    assign live[lane]         = head_valid[lane] & !done[lane];
    assign is_echo[lane]      = head_kind[lane][1];
    assign is_frame_end[lane] = head_kind[lane][0];
    assign is_group_end[lane] = !is_echo[lane] & !is_frame_end[lane];
    assign grouped[lane]      = live[lane] & !is_frame_end[lane];
    assign group[lane]        = {1'b0, head_data[lane][31:18]};
    assign target[lane]       = head_data[lane][17:16];
    assign frame_number[lane] = head_data[lane][7:0];
    assign lane_word[lane]    = {head_data[lane][31:18], head_data[lane][15:0]};
    assign below[lane]        = head_position[lane][2];
    assign at_base[lane]      = head_position[lane][1];
    assign at_successor[lane] = head_position[lane][0];

    // A lane has passed the base once a delivered word went beyond it (lead)
    // or while it presents a word of a higher group.
    assign finished[lane] = done[lane] | (lead[lane] != 2'd0) | (grouped[lane] & !below[lane] & !at_base[lane]);
    assign in_open[lane]  = grouped[lane] & ((at_base[lane] & open_base) | (at_successor[lane] & open_successor));
    assign late_end[lane] = grouped[lane] & below[lane] & !is_echo[lane];
  end

  // Decisions. A start or an advance of the base costs one settling cycle,
  // in which the head positions are formed against the new base and nothing
  // is decided.
  assign tracking      = state_active & !settle;
  assign both_done     = &done;
  assign all_finished  = &finished;
  assign check_due     = both_done & (state_resync | (tracking & !open_base));
  assign close_due     = tracking & open_base & all_finished;
  assign advance_due   = tracking & !open_base & all_finished & !both_done;
  assign open_base_due = tracking & !open_base & |(grouped & at_base);
  assign open_next_due = tracking & open_base & !open_successor & |(grouped & at_successor);
  assign marker_due    = close_due | open_base_due | open_next_due;
  assign marker_write  = marker_due & (&space_one);
  assign lane_cycle    = tracking & !all_finished & !hold_lanes;
  assign start_due     = state_idle & (&grouped);
  assign close_write   = marker_write & close_due;
  assign base_change   = start_due | advance_due;

  // The lane cycle is formed without the due terms above, which add depth
  // in front of every head register. While tracking, each of them implies
  // that all lanes are finished or that a group waits for its open marker.
  assign hold_lanes = open_base ? (!open_successor & |(grouped & at_successor)) : |(grouped & at_base);

  // Lane handling, with the lane cycle applied last. Only one late echo is
  // counted in a cycle.
  assign same_target  = target[0] == target[1];
  assign late_echo[0] = grouped[0] & below[0] & is_echo[0];
  assign late_echo[1] = grouped[1] & below[1] & is_echo[1] & !late_echo[0];
  assign echo_fits[0] = in_open[0] & is_echo[0] & space_one[target[0]];
  assign echo_fits[1] = in_open[1] & is_echo[1] & ((echo_fits[0] & same_target) ? space_two[target[1]] : space_one[target[1]]);

  for (genvar lane = 0; lane < 2; lane++) begin : g_action
    assign drop[lane]        = lane_cycle & late_echo[lane];
    assign echo_write[lane]  = lane_cycle & echo_fits[lane];
    assign lane_action[lane] = (live[lane] & is_frame_end[lane])
                             | late_end[lane]
                             | (in_open[lane] & is_group_end[lane])
                             | late_echo[lane]
                             | echo_fits[lane];
    assign take[lane]        = (state_resync & live[lane])
                             | (state_idle & live[lane] & is_frame_end[lane])
                             | (lane_cycle & lane_action[lane]);
  end

  // Lower group of the lanes that are not done
  // Each head's successor is formed beside the compare, so that the lane
  // inputs reach only the head and skid registers and their positions.
  assign group_successor[0] = group[0] + 15'd1;
  assign group_successor[1] = group[1] + 15'd1;
  assign pick_lane0         = done[1] | (!done[0] & !less(group[1], group[0]));
  assign lower              = pick_lane0 ? group[0] : group[1];
  assign lower_successor    = pick_lane0 ? group_successor[0] : group_successor[1];

  // Frame numbers. A distance of 1 to 127 puts lane 0 behind, and one of
  // 128 to 255 puts lane 1 behind.
  assign frame_distance = frame[1] - frame[0];
  assign frames_equal   = frame_distance == 8'd0;

  // Open and close markers
  assign marker_group = (open_next_due & !close_due) ? successor[13:0] : base[13:0];
  assign marker_word  = {marker_group, 2'b00, MARKER_TRAIN, 1'b0, close_due, 10'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_resync   <= 1'b1;
      state_idle     <= 1'b0;
      state_active   <= 1'b0;
      settle         <= 1'b0;
      base           <= '0;
      successor      <= 15'd1;
      after          <= 15'd2;
      open_base      <= 1'b0;
      open_successor <= 1'b0;
      lead           <= '0;
      done           <= '0;
      frame          <= '0;
      late_drop      <= 1'b0;
      frame_slip     <= 1'b0;
    end else begin
      settle     <= base_change;
      late_drop  <= |drop;
      frame_slip <= check_due & !frames_equal;

      // State
      if (check_due) begin
        state_resync <= !frames_equal;
        state_idle   <= frames_equal;
        state_active <= 1'b0;
      end else if (start_due) begin
        state_idle   <= 1'b0;
        state_active <= 1'b1;
      end

      // Base and open groups. The successor has a register of its own to keep
      // the increment out of the position compare.
      if (start_due) begin
        base           <= lower;
        successor      <= lower_successor;
        open_base      <= 1'b0;
        open_successor <= 1'b0;
      end else if (advance_due) begin
        base      <= lower;
        successor <= lower_successor;
      end else if (close_write) begin
        base           <= successor;
        successor      <= after;
        open_base      <= open_successor;
        open_successor <= 1'b0;
      end else if (marker_write && open_base_due) begin
        open_base <= 1'b1;
      end else if (marker_write) begin
        open_successor <= 1'b1;
      end

      // The group after the successor follows a moved base in its settling
      // cycle, so that no increment follows the choice of the lower group.
      if (settle) begin
        after <= successor + 15'd1;
      end else if (close_write) begin
        after <= after + 15'd1;
      end

      // Groups passed by delivered words, counted from the base
      for (int lane = 0; lane < 2; lane++) begin
        if (start_due) begin
          lead[lane] <= 2'd0;
        end else if (marker_write && close_due) begin
          lead[lane] <= lead[lane] - {1'b0, lead[lane] != 2'd0};
        end else if (take[lane] && in_open[lane] && at_successor[lane] && is_group_end[lane]) begin
          lead[lane] <= 2'd2;
        end else if (take[lane] && in_open[lane] && (at_successor[lane] || is_group_end[lane]) && lead[lane] == 2'd0) begin
          lead[lane] <= 2'd1;
        end
      end

      // Lanes done with the frame
      if (check_due && frames_equal) begin
        done <= '0;
      end else if (check_due) begin
        done[0] <= frame_distance[7];
        done[1] <= !frame_distance[7];
      end else begin
        for (int lane = 0; lane < 2; lane++) begin
          if (take[lane] && is_frame_end[lane] && !state_idle) begin
            done[lane]  <= 1'b1;
            frame[lane] <= frame_number[lane];
          end
        end
      end

      // Invariants: two open groups at most, base and successor, and an echo
      // reaches a FIFO only while its group is open
      assert (state_resync + state_idle + state_active == 2'd1);
      assert (successor == base + 15'd1);
      assert (settle || after == base + 15'd2);
      assert (!open_successor || open_base);
      assert (open_base || lead == '0);
      assert (lead[0] != 2'd3 && lead[1] != 2'd3);
      assert (!tracking || !head_valid[0] || head_position[0] == position(head_data[0][31:18], base, successor));
      assert (!tracking || !head_valid[1] || head_position[1] == position(head_data[1][31:18], base, successor));
      assert (!tracking || !skid_valid[0] || skid_position[0] == position(skid_data[0][31:18], base, successor));
      assert (!tracking || !skid_valid[1] || skid_position[1] == position(skid_data[1][31:18], base, successor));
      assert (!echo_write[0] || (group[0] == base && open_base) || (group[0] == successor && open_successor));
      assert (!echo_write[1] || (group[1] == base && open_base) || (group[1] == successor && open_successor));
      assert (!(marker_write && echo_write != 2'b00));
      assert (!advance_due || lower > base);
      assert (lane_cycle == (tracking & !check_due & !marker_due & !advance_due));
      assert (!head_valid[0] || head_kind[0] == kind(head_data[0][13:11]));
      assert (!head_valid[1] || head_kind[1] == kind(head_data[1][13:11]));
    end
  end

  assign tracker_state = {state_active, state_idle, state_resync};

  // ==========================================================================
  // Partition FIFOs
  // ==========================================================================

  // The tracker's writes are registered once for each FIFO and applied a
  // cycle later, so that each FIFO with its own copy can sit under its
  // partition's pins, far from the lanes. A FIFO holds 15 stored words and
  // an output register on the partition's pins, and its count includes the
  // staged writes. Bits 17:16 of an echo are not stored, and are restored on
  // the way to the output register.
  for (genvar part = 0; part < 4; part++) begin : g_fifo
    logic [1:0][29:0]             staged_word;
    logic [29:0]                  staged_marker;
    logic [STORE_DEPTH-1:0][29:0] entry;
    logic [3:0]                   write_pointer;
    logic [3:0]                   write_pointer_plus1;
    logic [3:0]                   write_pointer_plus2;
    logic [3:0]                   read_pointer;
    logic [3:0]                   read_pointer_plus1;
    logic [3:0]                   stored;
    logic [3:0]                   stored_kept;
    logic [4:0]                   count;
    logic [4:0]                   count_kept;
    logic [4:0]                   count_down;
    logic [4:0]                   count_up;
    logic [4:0]                   count_up2;
    logic [3:0]                   count_below;
    logic                         write_lane0;
    logic                         write_lane1;
    logic                         write_first;
    logic                         write_second;
    logic [1:0]                   write_count;
    logic                         staged_first;
    logic                         staged_second;
    logic                         staged_marker_first;
    logic                         staged_lane0_first;
    logic                         stage_clk;
    logic [STORE_DEPTH-1:0]       entry_first;
    logic [STORE_DEPTH-1:0]       entry_write;
    logic [1:0]                   staged_count;
    logic [29:0]                  first_word;
    logic [29:0]                  candidate;
    logic                         pop;
    logic                         output_load;
    logic                         output_valid;
    logic [31:0]                  output_data;

    // Reservation: a marker or the first lane's echo, then lane 1's echo
    assign write_lane0  = echo_write[0] & (target[0] == 2'(part));
    assign write_lane1  = echo_write[1] & (target[1] == 2'(part));
    assign write_first  = marker_write | write_lane0 | write_lane1;
    assign write_second = write_lane0 & write_lane1;
    assign write_count  = {write_second, write_first & !write_second};
    assign pop          = output_valid & part_ready[part];
    assign count_kept   = count + {3'b000, write_count};

    // Count and space for each number of writes, formed from the count alone
    // so that the writes only select among them. Bit k of count_below is
    // set while the count is below 16 - k.
    assign count_down  = count - 5'd1;
    assign count_up    = count + 5'd1;
    assign count_up2   = count + 5'd2;
    assign count_below = {count < 5'(FIFO_DEPTH - 3), count < 5'(FIFO_DEPTH - 2), count < 5'(FIFO_DEPTH - 1), count < 5'(FIFO_DEPTH)};

    // The lanes' words are staged only for the FIFO that they are written to.
    // A FIFO reads its staged words only in the cycle after such a write.
    rar_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (write_first),
      .test_enable (scan_mode),
      .gated_clk   (stage_clk)
    );

    rar_fifo_stage u_stage (
      .clk           (stage_clk),
      .lane_word     (lane_word),
      .marker_word   (marker_word),
      .staged_word   (staged_word),
      .staged_marker (staged_marker)
    );

    // The partition's ready arrives late, so it only selects between values
    // formed without it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        staged_first        <= 1'b0;
        staged_second       <= 1'b0;
        staged_marker_first <= 1'b0;
        staged_lane0_first  <= 1'b0;
        count               <= '0;
        space_one[part]     <= 1'b1;
        space_two[part]     <= 1'b1;
      end else begin
        staged_first        <= write_first;
        staged_second       <= write_second;
        staged_marker_first <= marker_write;
        staged_lane0_first  <= write_lane0;

        if (write_second) begin
          count           <= pop ? count_up : count_up2;
          space_one[part] <= pop | count_below[2];
          space_two[part] <= pop ? count_below[2] : count_below[3];
        end else if (write_first) begin
          count           <= pop ? count : count_up;
          space_one[part] <= pop | count_below[1];
          space_two[part] <= pop ? count_below[1] : count_below[2];
        end else begin
          count           <= pop ? count_down : count;
          space_one[part] <= pop | count_below[0];
          space_two[part] <= pop ? count_below[0] : count_below[1];
        end

        assert (count_kept <= 5'(FIFO_DEPTH));
        assert (count == {1'b0, stored} + {4'b0000, output_valid} + {3'b000, staged_count});
      end
    end

    // Storage, written at the write pointer in every case. While the store is
    // empty the first word also goes straight on to the output register.
    assign first_word          = staged_marker_first ? staged_marker : (staged_lane0_first ? staged_word[0] : staged_word[1]);
    assign staged_count        = {1'b0, staged_first} + {1'b0, staged_second};
    assign write_pointer_plus1 = (write_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
    assign write_pointer_plus2 = (write_pointer_plus1 == 4'(STORE_DEPTH - 1)) ? 4'd0 : write_pointer_plus1 + 4'd1;
    assign read_pointer_plus1  = (read_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
    assign candidate           = (stored != 4'd0) ? entry[read_pointer] : first_word;
    assign output_load         = (!output_valid | pop) & ((stored != 4'd0) | staged_first);
    assign stored_kept         = stored + {2'b00, staged_count};

    // One clock gate per entry replaces the load multiplexers
    for (genvar index = 0; index < STORE_DEPTH; index++) begin : g_entry
      logic entry_clk;

      assign entry_first[index] = staged_first && write_pointer == 4'(index);
      assign entry_write[index] = entry_first[index] || (staged_second && write_pointer_plus1 == 4'(index));

      rar_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[index]),
        .test_enable (scan_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[index] <= entry_first[index] ? first_word : staged_word[1];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        stored        <= '0;
        output_valid  <= 1'b0;
        output_data   <= '0;
      end else begin
        if (staged_second) begin
          write_pointer <= write_pointer_plus2;
        end else if (staged_first) begin
          write_pointer <= write_pointer_plus1;
        end

        if (output_load) begin
          read_pointer <= read_pointer_plus1;
        end

        stored       <= output_load ? stored_kept - 4'd1 : stored_kept;
        output_valid <= output_load | (output_valid & !pop);

        if (output_load) begin
          output_data <= {candidate[29:16], (candidate[13:12] == MARKER_TRAIN) ? 2'b00 : 2'(part), candidate[15:0]};
        end
      end
    end

    assign part_valid[part] = output_valid;
    assign part_data[part]  = output_data;
  end

endmodule
