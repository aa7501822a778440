// ============================================================================
// rar_top_regs.sv : top ring registers and their clock crossings
// ============================================================================

module rar_top_regs (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [3:0] reg_addr,
  output logic [7:0] reg_read_data,

  input  logic       clk,
  input  logic       rst_n,
  input  logic       late_drop,
  input  logic       frame_slip,
  input  logic [2:0] tracker_state
);

  localparam logic [7:0] NODE_ID = 8'h52;

  logic [7:0] late_drops;
  logic [7:0] frame_slips;
  logic [2:0] tracker_ring;

  // Event counters
  rar_gray_sync #(
    .WIDTH (8)
  ) u_late_drops (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .increment (late_drop),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .count     (late_drops)
  );

  rar_gray_sync #(
    .WIDTH (8)
  ) u_frame_slips (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .increment (frame_slip),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .count     (frame_slips)
  );

  // The state bits are synchronized one by one, so a read that meets a
  // change of state can show no bit or two bits set.
  rar_sync #(
    .WIDTH (3)
  ) u_tracker_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (tracker_state),
    .q     (tracker_ring)
  );

  // Counter flags, from the same counts that a read returns
  logic late_dropped;
  logic slipped;

  assign late_dropped = |late_drops;
  assign slipped      = |frame_slips;

  // Readback
  always_comb begin
    case (reg_addr)
      4'h0:    reg_read_data = late_drops;
      4'h1:    reg_read_data = frame_slips;
      4'h2:    reg_read_data = {3'b000, slipped, late_dropped, tracker_ring};
      4'hF:    reg_read_data = NODE_ID;
      default: reg_read_data = 8'h00;
    endcase
  end

endmodule
