// ============================================================================
// rar_peak.sv : peak picking and alias rejection per pixel
// ============================================================================

module rar_peak (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            step_valid,
  input  logic [5:0]      step_word,
  input  logic            step_pair,
  input  logic [13:0]     step_group,
  input  logic [7:0][9:0] step_score,
  input  logic [7:0]      step_qualify,
  input  logic [1:0]      step_saturated,
  input  logic [11:0]     interval0,
  input  logic [11:0]     interval1,
  input  logic [11:0]     interval2,
  input  logic [1:0]      alias_width,
  output logic            word_valid,
  input  logic            word_ready,
  output logic [63:0]     word_data
);

  // Unit u = 4*slot + quadrant. Bins 1 to 62 of a quadrant are judged when
  // the next word arrives. Bins 63 and 0 are judged after word 63, because
  // their outer neighbours lie in the next and the previous quadrant.

  function automatic logic outranks(
    input logic [9:0] challenger,
    input logic [9:0] holder,
    input logic       on_tie
  );
    return challenger > holder || (on_tie && challenger == holder);
  endfunction

  // ==========================================================================
  // Neighbour window
  // ==========================================================================

  logic [7:0][9:0] prior_score;
  logic [7:0]      prior_qualify;
  logic [7:0]      prior_blocked;
  logic [5:0]      prior_word;
  logic [7:0][9:0] base_score;
  logic [7:0]      base_qualify;
  logic [7:0]      base_blocked;
  logic            closing;
  logic            closing_base;
  logic [7:0]      base_peak;

  logic            interior;
  logic [7:0]      rises;
  logic [7:0]      interior_peak;
  logic [7:0]      closing_peak;
  logic [7:0]      base_peak_next;

  assign interior = step_valid && step_word >= 6'd2;

  // Compare each bin with its upper neighbour. At closing, word 63 of a
  // quadrant is compared with word 0 of the next quadrant instead.
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      logic [9:0] upper_score;
      logic       upper_qualify;

      if (closing && u % 4 != 3) begin
        upper_score   = base_score[u + 1];
        upper_qualify = base_qualify[u + 1];
      end else begin
        upper_score   = step_score[u];
        upper_qualify = step_qualify[u];
      end

      rises[u]         = upper_score > prior_score[u];
      interior_peak[u] = prior_qualify[u] && !prior_blocked[u] && !(step_qualify[u] && rises[u]);
      closing_peak[u]  = prior_qualify[u] && !prior_blocked[u] && !(upper_qualify && rises[u] && u % 4 != 3);

      if (u % 4 == 0) begin
        base_peak_next[u] = base_qualify[u] && !base_blocked[u];
      end else begin
        base_peak_next[u] = base_qualify[u] && !base_blocked[u] && !(prior_qualify[u - 1] && !rises[u - 1]);
      end
    end
  end

  // Window registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_score   <= '0;
      prior_qualify <= '0;
      prior_blocked <= '0;
      prior_word    <= '0;
      base_score    <= '0;
      base_qualify  <= '0;
      base_blocked  <= '0;
      closing       <= 1'b0;
      closing_base  <= 1'b0;
      base_peak     <= '0;
    end else begin
      if (step_valid) begin
        prior_score   <= step_score;
        prior_qualify <= step_qualify;
        prior_blocked <= prior_qualify & ~rises;
        prior_word    <= step_word;
      end

      if (step_valid && step_word == 6'd1) begin
        base_score   <= prior_score;
        base_qualify <= prior_qualify;
        base_blocked <= step_qualify & rises;
      end

      closing      <= step_valid && step_word == 6'd63;
      closing_base <= closing;

      base_peak <= closing ? base_peak_next : '0;
    end
  end

  // ==========================================================================
  // Two strongest peaks per quadrant
  // ==========================================================================

  logic [7:0]      top_valid;
  logic [7:0][9:0] top_score;
  logic [7:0][5:0] top_bin;
  logic [7:0]      next_valid;
  logic [7:0][9:0] next_score;
  logic [7:0][5:0] next_bin;
  logic            handoff;
  logic [7:0]      live_top;
  logic [7:0]      live_next;
  logic [7:0]      insert;
  logic [7:0][9:0] insert_score;
  logic [7:0]      beats_top;
  logic [7:0]      beats_next;
  logic [5:0]      insert_bin;

  // Bins arrive in rising order except bin 0, which comes last and so wins ties.
  assign insert_bin = closing_base ? 6'd0 : prior_word;

  // Hand-off copies
  // Each unit's lists and candidates load on a copy of the hand-off flag of
  // their own, since one register would drive some 300 loads. Hierarchical
  // synthesis keeps each copy a module of its own, so they are not merged.
  logic [7:0] handoff_unit;

  for (genvar u = 0; u < 8; u++) begin : g_handoff
    rar_fanout_copy u_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (closing_base),
      .q     (handoff_unit[u])
    );
  end

  // In the hand-off cycle the lists still hold the finished pair for the
  // selection buffer, and an insertion of the next pair sees them empty.
  assign live_top  = ~handoff_unit & top_valid;
  assign live_next = ~handoff_unit & next_valid;

  // The base peak bits are set in the one cycle after closing only, so each
  // unit selects its own score without the shared closing flag.
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      if (base_peak[u]) begin
        insert[u]       = 1'b1;
        insert_score[u] = base_score[u];
      end else if (closing) begin
        insert[u]       = closing_peak[u];
        insert_score[u] = prior_score[u];
      end else begin
        insert[u]       = interior && interior_peak[u];
        insert_score[u] = prior_score[u];
      end

      beats_top[u]  = !live_top[u] || outranks(insert_score[u], top_score[u], base_peak[u]);
      beats_next[u] = !live_next[u] || outranks(insert_score[u], next_score[u], base_peak[u]);
    end
  end

  // Candidates of a finished pair move to the selection buffer one cycle
  // after their last insertion.
  logic [7:0]      candidate_top_valid;
  logic [7:0][9:0] candidate_top_score;
  logic [7:0][5:0] candidate_top_bin;
  logic [7:0]      candidate_next_valid;
  logic [7:0][9:0] candidate_next_score;
  logic [7:0][5:0] candidate_next_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_valid            <= '0;
      top_score            <= '0;
      top_bin              <= '0;
      next_valid           <= '0;
      next_score           <= '0;
      next_bin             <= '0;
      handoff              <= 1'b0;
      candidate_top_valid  <= '0;
      candidate_top_score  <= '0;
      candidate_top_bin    <= '0;
      candidate_next_valid <= '0;
      candidate_next_score <= '0;
      candidate_next_bin   <= '0;
    end else begin
      for (int u = 0; u < 8; u++) begin
        if (insert[u] && beats_top[u]) begin
          top_valid[u]  <= 1'b1;
          top_score[u]  <= insert_score[u];
          top_bin[u]    <= insert_bin;
          next_valid[u] <= live_top[u];
          next_score[u] <= top_score[u];
          next_bin[u]   <= top_bin[u];
        end else if (insert[u] && beats_next[u]) begin
          top_valid[u]  <= live_top[u];
          next_valid[u] <= 1'b1;
          next_score[u] <= insert_score[u];
          next_bin[u]   <= insert_bin;
        end else begin
          top_valid[u]  <= live_top[u];
          next_valid[u] <= live_next[u];
        end
      end

      handoff <= closing_base;

      for (int u = 0; u < 8; u++) begin
        if (handoff_unit[u]) begin
          candidate_top_valid[u]  <= top_valid[u];
          candidate_top_score[u]  <= top_score[u];
          candidate_top_bin[u]    <= top_bin[u];
          candidate_next_valid[u] <= next_valid[u];
          candidate_next_score[u] <= next_score[u];
          candidate_next_bin[u]   <= next_bin[u];
        end
      end
    end
  end

  // Pair context
  // The group number changes only when a new group is read out, which waits
  // until every word of the previous group has left.
  logic [13:0] pair_group;
  logic        pair_index;
  logic [1:0]  pair_saturated;
  logic [1:0]  saturated_run;
  logic [1:0]  saturated_total;

  assign saturated_total = (step_word == 6'd0 ? 2'd0 : saturated_run) | step_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_run  <= '0;
      pair_group     <= '0;
      pair_index     <= 1'b0;
      pair_saturated <= '0;
    end else if (step_valid) begin
      saturated_run <= saturated_total;

      if (step_word == 6'd63) begin
        pair_group     <= step_group;
        pair_index     <= step_pair;
        pair_saturated <= saturated_total;
      end
    end
  end

  // ==========================================================================
  // Alias windows
  // ==========================================================================

  // Candidate c is an alias of p for multiple m when every train meets
  // |64*|c - p| - m*I_t| <= 64*W, which holds exactly when
  // ceil(m*I_max/64) - W <= |c - p| <= floor(m*I_min/64) + W.
  logic [11:0]     interval_max;
  logic [11:0]     interval_min;
  logic [2:0][7:0] alias_low;
  logic [2:0][7:0] alias_high;
  logic [2:0][7:0] alias_low_next;
  logic [2:0][7:0] alias_high_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_max <= '0;
      interval_min <= '0;
    end else begin
      if (interval0 >= interval1 && interval0 >= interval2) begin
        interval_max <= interval0;
      end else if (interval1 >= interval2) begin
        interval_max <= interval1;
      end else begin
        interval_max <= interval2;
      end

      if (interval0 <= interval1 && interval0 <= interval2) begin
        interval_min <= interval0;
      end else if (interval1 <= interval2) begin
        interval_min <= interval1;
      end else begin
        interval_min <= interval2;
      end
    end
  end

  always_comb begin
    for (int m = 1; m <= 3; m++) begin
      logic [13:0] span_max;
      logic [13:0] span_min;

      span_max = 14'(m) * {2'd0, interval_max};
      span_min = 14'(m) * {2'd0, interval_min};

      alias_low_next[m - 1]  = 8'((span_max + 14'd63 - {6'd0, alias_width, 6'd0}) >> 6);
      alias_high_next[m - 1] = 8'(span_min >> 6) + {6'd0, alias_width};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alias_low  <= '0;
      alias_high <= '0;
    end else begin
      alias_low  <= alias_low_next;
      alias_high <= alias_high_next;
    end
  end

  // ==========================================================================
  // First and second range
  // ==========================================================================

  // Per slot, pass one finds the strongest candidate and pass two the
  // strongest one that is not an alias of it. A candidate list is ordered by
  // quadrant and then by rank, so equal scores meet in rising bin order.
  logic        select_busy;
  logic        select_hold;
  logic        select_slot;
  logic [4:0]  select_count;
  logic        select_pair;
  logic [1:0]  select_saturated;
  logic        start_waiting;
  logic        select_start;
  logic        word_taken;
  logic [2:0]  read_index;
  logic [2:0]  read_unit;
  logic        read_first;
  logic        read_second;

  logic        probe_first;
  logic        probe_second;
  logic        probe_valid;
  logic [9:0]  probe_score;
  logic [7:0]  probe_bin;
  logic [2:0]  probe_index;
  logic [7:0]  probe_distance;
  logic        probe_alias;

  logic        range0_valid;
  logic [9:0]  range0_score;
  logic [7:0]  range0_bin;
  logic [2:0]  range0_index;
  logic        range1_valid;
  logic [9:0]  range1_score;
  logic [7:0]  range1_bin;

  logic        read_valid;
  logic [9:0]  read_score;
  logic [7:0]  read_bin;

  assign read_first  = select_busy && !select_hold && select_count <= 5'd7;
  assign read_second = select_busy && !select_hold && select_count >= 5'd9 && select_count <= 5'd16;

  assign read_unit  = {select_slot, read_index[2:1]};
  assign read_valid = read_index[0] ? candidate_next_valid[read_unit] : candidate_top_valid[read_unit];
  assign read_score = read_index[0] ? candidate_next_score[read_unit] : candidate_top_score[read_unit];
  assign read_bin   = {read_index[2:1], read_index[0] ? candidate_next_bin[read_unit] : candidate_top_bin[read_unit]};

  // Sequence
  // A finished word waits in the range registers for the output register.
  // The first pair of a group finds the output empty, so its selection ends
  // before the next hand-off. The second pair's selection may start late,
  // and its candidates stay because the next group waits for every word.
  assign word_taken   = select_hold && word_ready;
  assign select_start = (handoff || start_waiting) && (!select_busy || (word_taken && select_slot));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_busy      <= 1'b0;
      select_hold      <= 1'b0;
      select_slot      <= 1'b0;
      select_count     <= '0;
      read_index       <= '0;
      select_pair      <= 1'b0;
      select_saturated <= '0;
      start_waiting    <= 1'b0;
    end else if (select_start) begin
      select_busy      <= 1'b1;
      select_hold      <= 1'b0;
      select_slot      <= 1'b0;
      select_count     <= '0;
      read_index       <= '0;
      select_pair      <= pair_index;
      select_saturated <= pair_saturated;
      start_waiting    <= 1'b0;
    end else begin
      if (handoff) begin
        start_waiting <= 1'b1;
      end

      if (word_taken) begin
        select_hold <= 1'b0;
        if (select_slot) begin
          select_busy <= 1'b0;
        end else begin
          select_slot      <= 1'b1;
          select_count     <= '0;
          select_saturated <= {1'b0, select_saturated[1]};
        end
      end else if (select_busy && !select_hold) begin
        if (select_count == 5'd17) begin
          select_hold <= 1'b1;
        end else begin
          select_count <= select_count + 5'd1;
        end

        // The index wraps from 7 to 0 as each pass ends and rests at 0 in the
        // cycle between the passes and in the last cycle.
        if (select_count != 5'd8 && select_count != 5'd17) begin
          read_index <= read_index + 3'd1;
        end
      end
    end
  end

  // Probe register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_first    <= 1'b0;
      probe_second   <= 1'b0;
      probe_valid    <= 1'b0;
      probe_score    <= '0;
      probe_bin      <= '0;
      probe_index    <= '0;
      probe_distance <= '0;
    end else begin
      probe_first    <= read_first;
      probe_second   <= read_second;
      probe_valid    <= read_valid;
      probe_score    <= read_score;
      probe_bin      <= read_bin;
      probe_index    <= read_index;
      probe_distance <= read_bin >= range0_bin ? read_bin - range0_bin : range0_bin - read_bin;
    end
  end

  always_comb begin
    probe_alias = 1'b0;
    for (int m = 0; m < 3; m++) begin
      if (probe_distance >= alias_low[m] && probe_distance <= alias_high[m]) begin
        probe_alias = 1'b1;
      end
    end
  end

  // Ranges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range0_valid <= 1'b0;
      range0_score <= '0;
      range0_bin   <= '0;
      range0_index <= '0;
      range1_valid <= 1'b0;
      range1_score <= '0;
      range1_bin   <= '0;
    end else if (select_busy && !select_hold && select_count == 5'd0) begin
      range0_valid <= 1'b0;
      range0_score <= '0;
      range0_bin   <= '0;
      range0_index <= '0;
      range1_valid <= 1'b0;
      range1_score <= '0;
      range1_bin   <= '0;
    end else begin
      if (probe_first && probe_valid && (!range0_valid || probe_score > range0_score)) begin
        range0_valid <= 1'b1;
        range0_score <= probe_score;
        range0_bin   <= probe_bin;
        range0_index <= probe_index;
      end

      if (probe_second && probe_valid && probe_index != range0_index && !probe_alias &&
          (!range1_valid || probe_score > range1_score)) begin
        range1_valid <= 1'b1;
        range1_score <= probe_score;
        range1_bin   <= probe_bin;
      end
    end
  end

  // Result word
  assign word_valid = select_hold;
  assign word_data  = {pair_group, 2'b00, select_pair, select_slot,
                       7'd0, select_saturated[0],
                       range1_valid, range1_bin, range1_score,
                       range0_valid, range0_bin, range0_score};

endmodule
