// ============================================================================
// gating_echo_steer_miter.sv : rar_echo_steer against release 1.1
// ============================================================================

// gating_echo_steer_pairs holds both releases, with one assertion for each
// output and each pair of registers of the same name (scripts/gating.sby).
module gating_echo_steer_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         echo0_valid,
  input  logic [31:0]  echo0_data,
  input  logic         echo1_valid,
  input  logic [31:0]  echo1_data,
  input  logic [3:0]   part_ready
);

  gating_echo_steer_pairs u_pairs (
    .clk         (clk),
    .rst_n       (rst_n),
    .echo0_valid (echo0_valid),
    .echo0_data  (echo0_data),
    .echo1_valid (echo1_valid),
    .echo1_data  (echo1_data),
    .part_ready  (part_ready)
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      reset_first : assume (!rst_n);
    end
  end

endmodule
