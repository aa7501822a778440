// ============================================================================
// rar_fifo_stage.sv : one partition FIFO's copy of the staged writes
// ============================================================================
//
// The tracker's writes are registered once for each partition FIFO, so that
// the register sits at its FIFO, under the partition's pins, and the long
// wire from the tracker across the spine has a cycle to itself.
// Hierarchical synthesis keeps each copy a module of its own, so the four
// equal copies are not merged into one register.

module rar_fifo_stage (
  input  logic             clk,
  input  logic [1:0][29:0] lane_word,
  input  logic [29:0]      marker_word,
  output logic [1:0][29:0] staged_word,
  output logic [29:0]      staged_marker
);

  always_ff @(posedge clk) begin
    staged_word   <= lane_word;
    staged_marker <= marker_word;
  end

endmodule
