// ============================================================================
// rar_top.sv : resolver top level with four partitions
// ============================================================================

module rar_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        echo0_valid,
  output logic        echo0_ready,
  input  logic [31:0] echo0_data,
  input  logic        echo1_valid,
  output logic        echo1_ready,
  input  logic [31:0] echo1_data,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,

  // Chains 20 to 24 are the top's own and are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0] scan_out
);

  logic             core_sync_n;
  logic             core_local_rst_n;
  logic             ring_sync_n;
  logic             ring_local_rst_n;

  logic [3:0]       echo_valid;
  logic [3:0]       echo_ready;
  logic [3:0][31:0] echo_data;
  logic [3:0]       part_result_valid;
  logic [3:0]       part_result_ready;
  logic [3:0][63:0] part_result_data;

  logic [4:0]       ring_valid;
  logic [4:0][7:0]  ring_data;
  logic [3:0]       reg_addr;
  logic [7:0]       reg_read_data;

  logic             late_drop;
  logic             frame_slip;
  logic [2:0]       tracker_state;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  rar_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  rar_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (1'b1),
    .q     (ring_sync_n)
  );

  assign core_local_rst_n = scan_mode ? rst_n : core_sync_n;
  assign ring_local_rst_n = scan_mode ? ring_rst_n : ring_sync_n;

  // ==========================================================================
  // Echo steering and result merge
  // ==========================================================================

  rar_echo_steer u_echo_steer (
    .clk           (clk),
    .rst_n         (core_local_rst_n),
    .scan_mode     (scan_mode),
    .echo0_valid   (echo0_valid),
    .echo0_ready   (echo0_ready),
    .echo0_data    (echo0_data),
    .echo1_valid   (echo1_valid),
    .echo1_ready   (echo1_ready),
    .echo1_data    (echo1_data),
    .part_valid    (echo_valid),
    .part_ready    (echo_ready),
    .part_data     (echo_data),
    .late_drop     (late_drop),
    .frame_slip    (frame_slip),
    .tracker_state (tracker_state)
  );

  rar_result_merge u_result_merge (
    .clk          (clk),
    .rst_n        (core_local_rst_n),
    .part_valid   (part_result_valid),
    .part_ready   (part_result_ready),
    .part_data    (part_result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // The node's input register is the ring_in pin register. The top's
  // registers are read-only, and the partitions' scan outputs are joined by
  // the flow, so those outputs are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  rar_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_local_rst_n),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_valid[0]),
    .out_data       (ring_data[0]),
    .reg_write      (),
    .reg_addr       (reg_addr),
    .reg_write_data (),
    .reg_read_data  (reg_read_data)
  );

  rar_top_regs u_top_regs (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_local_rst_n),
    .reg_addr      (reg_addr),
    .reg_read_data (reg_read_data),
    .clk           (clk),
    .rst_n         (core_local_rst_n),
    .late_drop     (late_drop),
    .frame_slip    (frame_slip),
    .tracker_state (tracker_state)
  );

  // Pin register after the last partition
  always_ff @(posedge ring_clk or negedge ring_local_rst_n) begin
    if (!ring_local_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_valid[4];
      ring_out_data  <= ring_data[4];
    end
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Each partition synchronizes its own resets from the pins.

  rar_part u_part0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .echo_valid     (echo_valid[0]),
    .echo_ready     (echo_ready[0]),
    .echo_data      (echo_data[0]),
    .result_valid   (part_result_valid[0]),
    .result_ready   (part_result_ready[0]),
    .result_data    (part_result_data[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[4:0]),
    .scan_out       ()
  );

  rar_part u_part1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .echo_valid     (echo_valid[1]),
    .echo_ready     (echo_ready[1]),
    .echo_data      (echo_data[1]),
    .result_valid   (part_result_valid[1]),
    .result_ready   (part_result_ready[1]),
    .result_data    (part_result_data[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[9:5]),
    .scan_out       ()
  );

  rar_part u_part2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .echo_valid     (echo_valid[2]),
    .echo_ready     (echo_ready[2]),
    .echo_data      (echo_data[2]),
    .result_valid   (part_result_valid[2]),
    .result_ready   (part_result_ready[2]),
    .result_data    (part_result_data[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[14:10]),
    .scan_out       ()
  );

  rar_part u_part3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .echo_valid     (echo_valid[3]),
    .echo_ready     (echo_ready[3]),
    .echo_data      (echo_data[3]),
    .result_valid   (part_result_valid[3]),
    .result_ready   (part_result_ready[3]),
    .result_data    (part_result_data[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[19:15]),
    .scan_out       ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out = '0;

endmodule
