// ============================================================================
// rar_mbist.sv : March C- controller and clear sweep
// ============================================================================

module rar_mbist (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bist_start,
  input  logic       functional_idle,
  input  logic [3:0] all_zero,
  input  logic [3:0] all_one,

  output logic       test_active,
  output logic       test_access,
  output logic       test_write,
  output logic [7:0] test_address,
  output logic       test_pattern,
  output logic       bist_enable,

  output logic       idle,
  output logic       bist_busy,
  output logic       bist_done,
  output logic       bist_fail,
  output logic       bist_refused
);

  typedef enum logic [2:0] {
    SWEEP,
    READY,
    ENTER,
    MARCH,
    LEAVE
  } state_t;

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [1:0] guard;
  logic       idle_seen;

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic single;
  logic down;
  logic expect_one;
  logic element_end;

  // Element decode
  assign single      = element == 3'd0 || element == ELEMENT_LAST;
  assign down        = element == 3'd3 || element == 3'd4;
  assign expect_one  = element == 3'd2 || element == 3'd4;
  assign element_end = (single || second) && address == (down ? 8'd0 : 8'd255);

  // Bank commands
  // The sweep ends with one cycle without access so that its last write is
  // done before the core takes the bank back.
  assign test_access  = (state == SWEEP && !second) || state == MARCH;
  assign test_write   = state == SWEEP || (state == MARCH && (element == 3'd0 || second));
  assign test_address = address;
  assign test_pattern = state == MARCH && (element == 3'd1 || element == 3'd3);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // A_BIST_EN changes only in the middle of a four-cycle gap in the accesses,
  // so every macro sees no clock edge for a cycle either side of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= SWEEP;
      test_active  <= 1'b1;
      element      <= '0;
      address      <= '0;
      second       <= 1'b0;
      guard        <= '0;
      bist_enable  <= 1'b0;
      bist_busy    <= 1'b0;
      bist_done    <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      case (state)
        SWEEP: begin
          if (second) begin
            state       <= READY;
            test_active <= 1'b0;
            second      <= 1'b0;
            bist_done   <= bist_busy;
            bist_busy   <= 1'b0;
          end else if (address == 8'd255) begin
            second      <= 1'b1;
          end else begin
            address     <= address + 1'b1;
          end
        end

        READY: begin
          if (bist_start) begin
            bist_done    <= 1'b0;
            bist_refused <= !idle_seen;
            bist_busy    <= idle_seen;
            if (idle_seen) begin
              state       <= ENTER;
              test_active <= 1'b1;
              guard       <= '0;
            end
          end
        end

        ENTER: begin
          guard <= guard + 1'b1;
          if (guard == 2'd1) begin
            bist_enable <= 1'b1;
          end
          if (guard == 2'd3) begin
            state   <= MARCH;
            element <= '0;
            address <= '0;
            second  <= 1'b0;
          end
        end

        MARCH: begin
          second <= !single && !second;
          if (element_end) begin
            second  <= 1'b0;
            element <= element + 1'b1;
            address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
            if (element == ELEMENT_LAST) begin
              state <= LEAVE;
              guard <= '0;
            end
          end else if (single || second) begin
            address <= down ? address - 1'b1 : address + 1'b1;
          end
        end

        LEAVE: begin
          guard <= guard + 1'b1;
          if (guard == 2'd1) begin
            bist_enable <= 1'b0;
          end
          if (guard == 2'd3) begin
            state   <= SWEEP;
            address <= '0;
          end
        end

        default: begin
          state       <= READY;
          test_active <= 1'b0;
        end
      endcase

      // A start while busy is refused and leaves the run's result alone
      if (bist_start && state != READY) begin
        bist_refused <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // A read reaches the banks' compare flags four cycles after its command
  logic [3:0] check;
  logic [3:0] expected;
  logic       mismatch;

  // Expected value pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check    <= '0;
      expected <= '0;
    end else begin
      check    <= {check[2:0], state == MARCH && !test_write};
      expected <= {expected[2:0], expect_one};
    end
  end

  assign mismatch = check[3] && (expected[3] ? all_one != 4'b1111 : all_zero != 4'b1111);

  // Sticky fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_start && state == READY) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
      idle      <= 1'b0;
    end else begin
      idle_seen <= functional_idle;
      idle      <= functional_idle && state == READY;
    end
  end

endmodule
