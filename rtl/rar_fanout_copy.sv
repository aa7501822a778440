// ============================================================================
// rar_fanout_copy.sv : one copy of a register replicated for fan-out
// ============================================================================

module rar_fanout_copy (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

endmodule
