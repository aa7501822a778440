// ============================================================================
// rar_part_regs.sv : partition ring registers and settings transfer
// ============================================================================

module rar_part_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [7:0]  reg_write_data,
  output logic [7:0]  reg_read_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] interval0,
  output logic [11:0] interval1,
  output logic [11:0] interval2,
  output logic [7:0]  floor,
  output logic [9:0]  threshold,
  output logic [1:0]  alias_width,
  output logic        settings_valid,
  output logic        bist_start,
  input  logic        idle,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_refused,
  input  logic        range_drop
);

  // Register map
  localparam logic [3:0]  ADDR_INTERVAL0_LO = 4'h0;
  localparam logic [3:0]  ADDR_INTERVAL0_HI = 4'h1;
  localparam logic [3:0]  ADDR_INTERVAL1_LO = 4'h2;
  localparam logic [3:0]  ADDR_INTERVAL1_HI = 4'h3;
  localparam logic [3:0]  ADDR_INTERVAL2_LO = 4'h4;
  localparam logic [3:0]  ADDR_INTERVAL2_HI = 4'h5;
  localparam logic [3:0]  ADDR_FLOOR        = 4'h6;
  localparam logic [3:0]  ADDR_THRESHOLD_LO = 4'h7;
  localparam logic [3:0]  ADDR_THRESHOLD_HI = 4'h8;
  localparam logic [3:0]  ADDR_ALIAS_WIDTH  = 4'h9;
  localparam logic [3:0]  ADDR_CONTROL      = 4'hA;
  localparam logic [3:0]  ADDR_STATUS       = 4'hB;
  localparam logic [3:0]  ADDR_RANGE_DROPS  = 4'hC;
  localparam logic [3:0]  ADDR_ID           = 4'hF;

  localparam logic [7:0]  NODE_ID           = 8'h50;
  localparam logic [11:0] INTERVAL_MIN      = 12'd3712;

  // Defaults
  localparam logic [11:0] DEFAULT_INTERVAL0 = 12'd3840;
  localparam logic [11:0] DEFAULT_INTERVAL1 = 12'd3936;
  localparam logic [11:0] DEFAULT_INTERVAL2 = 12'd4032;
  localparam logic [7:0]  DEFAULT_FLOOR     = 8'd4;
  localparam logic [9:0]  DEFAULT_THRESHOLD = 10'd24;
  localparam logic [1:0]  DEFAULT_ALIAS     = 2'd2;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic [11:0] ring_interval0;
  logic [11:0] ring_interval1;
  logic [11:0] ring_interval2;
  logic [7:0]  ring_floor;
  logic [9:0]  ring_threshold;
  logic [1:0]  ring_alias_width;
  logic        settings_write;
  logic        start_write;

  assign settings_write = reg_write && reg_addr <= ADDR_ALIAS_WIDTH;
  assign start_write    = reg_write && reg_addr == ADDR_CONTROL && reg_write_data[0];

  // Settings registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_interval0   <= DEFAULT_INTERVAL0;
      ring_interval1   <= DEFAULT_INTERVAL1;
      ring_interval2   <= DEFAULT_INTERVAL2;
      ring_floor       <= DEFAULT_FLOOR;
      ring_threshold   <= DEFAULT_THRESHOLD;
      ring_alias_width <= DEFAULT_ALIAS;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_INTERVAL0_LO: ring_interval0[7:0]  <= reg_write_data;
        ADDR_INTERVAL0_HI: ring_interval0[11:8] <= reg_write_data[3:0];
        ADDR_INTERVAL1_LO: ring_interval1[7:0]  <= reg_write_data;
        ADDR_INTERVAL1_HI: ring_interval1[11:8] <= reg_write_data[3:0];
        ADDR_INTERVAL2_LO: ring_interval2[7:0]  <= reg_write_data;
        ADDR_INTERVAL2_HI: ring_interval2[11:8] <= reg_write_data[3:0];
        ADDR_FLOOR:        ring_floor           <= reg_write_data;
        ADDR_THRESHOLD_LO: ring_threshold[7:0]  <= reg_write_data;
        ADDR_THRESHOLD_HI: ring_threshold[9:8]  <= reg_write_data[1:0];
        ADDR_ALIAS_WIDTH:  ring_alias_width     <= reg_write_data[1:0];
        default: ;
      endcase
    end
  end

  // Transfer handshake, ring half
  logic        request;
  logic        loaded;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        settings_ask;
  logic        ask_seen;
  logic        settings_dirty;
  logic        start_pending;
  logic        start_transfer;
  logic        pending;

  rar_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  rar_sync u_ask_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (settings_ask),
    .q     (ask_seen)
  );

  // After a ring reset no transfer can start before the third edge, because
  // the ask flag crosses in a synchronizer of the same depth and a ring write
  // lands on the third edge at the earliest. The acknowledge synchronizer has
  // settled by then, so it needs no separate wait.
  assign start_transfer = !loaded && !request && !acknowledge_seen &&
                          (settings_dirty || start_pending || ask_seen);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      loaded         <= 1'b0;
      request        <= 1'b0;
      settings_dirty <= 1'b0;
      start_pending  <= 1'b0;
    end else begin
      loaded         <= start_transfer;
      request        <= loaded || (request && !acknowledge_seen);
      settings_dirty <= settings_write || (settings_dirty && !start_transfer);
      start_pending  <= start_write || (start_pending && !start_transfer);
    end
  end

  assign pending = settings_dirty || start_pending || ask_seen || loaded || request;

  // Holding register
  // Kept out of ring_rst_n on purpose: the core may still be loading from it
  // when a ring reset lands, and it changes only at the start of a transfer.
  logic [11:0] holding_interval0;
  logic [11:0] holding_interval1;
  logic [11:0] holding_interval2;
  logic [7:0]  holding_floor;
  logic [9:0]  holding_threshold;
  logic [1:0]  holding_alias_width;
  logic        holding_start;

  always_ff @(posedge ring_clk) begin
    if (start_transfer) begin
      holding_interval0   <= ring_interval0 < INTERVAL_MIN ? INTERVAL_MIN : ring_interval0;
      holding_interval1   <= ring_interval1 < INTERVAL_MIN ? INTERVAL_MIN : ring_interval1;
      holding_interval2   <= ring_interval2 < INTERVAL_MIN ? INTERVAL_MIN : ring_interval2;
      holding_floor       <= ring_floor;
      holding_threshold   <= ring_threshold;
      holding_alias_width <= ring_alias_width;
      holding_start       <= start_pending;
    end
  end

  // Status and counter crossings
  logic [4:0] status_core;
  logic [4:0] status_seen;
  logic [7:0] range_drops;

  rar_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_core),
    .q     (status_seen)
  );

  rar_gray_sync #(
    .WIDTH (8)
  ) u_range_drops (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .increment (range_drop),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .count     (range_drops)
  );

  // Drop flag, from the same count that a read of RANGE_DROPS returns
  logic dropped;

  assign dropped = |range_drops;

  // Readback
  always_comb begin
    case (reg_addr)
      ADDR_INTERVAL0_LO: reg_read_data = ring_interval0[7:0];
      ADDR_INTERVAL0_HI: reg_read_data = {4'd0, ring_interval0[11:8]};
      ADDR_INTERVAL1_LO: reg_read_data = ring_interval1[7:0];
      ADDR_INTERVAL1_HI: reg_read_data = {4'd0, ring_interval1[11:8]};
      ADDR_INTERVAL2_LO: reg_read_data = ring_interval2[7:0];
      ADDR_INTERVAL2_HI: reg_read_data = {4'd0, ring_interval2[11:8]};
      ADDR_FLOOR:        reg_read_data = ring_floor;
      ADDR_THRESHOLD_LO: reg_read_data = ring_threshold[7:0];
      ADDR_THRESHOLD_HI: reg_read_data = {6'd0, ring_threshold[9:8]};
      ADDR_ALIAS_WIDTH:  reg_read_data = {6'd0, ring_alias_width};
      ADDR_STATUS:       reg_read_data = {1'b0, dropped, pending, status_seen};
      ADDR_RANGE_DROPS:  reg_read_data = range_drops;
      ADDR_ID:           reg_read_data = NODE_ID;
      default:           reg_read_data = 8'd0;
    endcase
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_seen;
  logic take;

  rar_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign take = request_seen && !acknowledge;

  // Handshake and settings request
  // The ask flag resets high so that every core reset fetches the settings.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge    <= 1'b0;
      settings_ask   <= 1'b1;
      settings_valid <= 1'b0;
      bist_start     <= 1'b0;
    end else begin
      acknowledge    <= request_seen;
      settings_ask   <= settings_ask && !take;
      settings_valid <= settings_valid || take;
      bist_start     <= take && holding_start;
    end
  end

  // Settings copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval0   <= DEFAULT_INTERVAL0;
      interval1   <= DEFAULT_INTERVAL1;
      interval2   <= DEFAULT_INTERVAL2;
      floor       <= DEFAULT_FLOOR;
      threshold   <= DEFAULT_THRESHOLD;
      alias_width <= DEFAULT_ALIAS;
    end else if (take) begin
      interval0   <= holding_interval0;
      interval1   <= holding_interval1;
      interval2   <= holding_interval2;
      floor       <= holding_floor;
      threshold   <= holding_threshold;
      alias_width <= holding_alias_width;
    end
  end

  // Status levels, registered before the crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_core <= '0;
    end else begin
      status_core <= {bist_refused, bist_fail, bist_done, bist_busy, idle};
    end
  end

endmodule
