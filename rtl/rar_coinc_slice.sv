// ============================================================================
// rar_coinc_slice.sv : coincidence scores of one bank's two units
// ============================================================================
//
// One slice serves bank b, whose read register holds unit b (slot 0, bits
// 23:0) and unit 4+b (slot 1, bits 55:32). The slice keeps its own copy of
// the floor and threshold, one cycle behind the settings registers, so that
// neither setting crosses the SRAM stack inside a cycle. The copies follow a
// settings change one cycle after the acknowledge is raised; settings are
// changed only while no frame is running (doc/interface.rst, section 7.4),
// and no readout runs within the clear sweep that follows rst_n.
// Hierarchical synthesis keeps each slice a module of its own, so the four
// copies are not merged into one register.

module rar_coinc_slice (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [63:0]     read_data,
  input  logic [7:0]      floor,
  input  logic [9:0]      threshold,
  output logic [1:0][9:0] score,
  output logic [1:0]      qualify,
  output logic [1:0]      full
);

  logic [7:0]      floor_copy;
  logic [9:0]      threshold_copy;
  logic [1:0][9:0] score_next;
  logic [1:0]      qualify_next;
  logic [1:0]      full_next;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [7:0] train0;
      logic [7:0] train1;
      logic [7:0] train2;

      train0 = read_data[32 * slot +: 8];
      train1 = read_data[32 * slot + 8 +: 8];
      train2 = read_data[32 * slot + 16 +: 8];

      score_next[slot]   = {2'd0, train0} + {2'd0, train1} + {2'd0, train2};
      qualify_next[slot] = train0 >= floor_copy && train1 >= floor_copy && train2 >= floor_copy
                           && score_next[slot] >= threshold_copy;
      full_next[slot]    = &train0 || &train1 || &train2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_copy     <= '0;
      threshold_copy <= '0;
      score          <= '0;
      qualify        <= '0;
      full           <= '0;
    end else begin
      floor_copy     <= floor;
      threshold_copy <= threshold;
      score          <= score_next;
      qualify        <= qualify_next;
      full           <= full_next;
    end
  end

endmodule
