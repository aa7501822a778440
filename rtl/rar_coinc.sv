// ============================================================================
// rar_coinc.sv : coincidence scores of one readout step
// ============================================================================

module rar_coinc (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            read_valid,
  input  logic [255:0]    read_data,
  input  logic [5:0]      read_word,
  input  logic            read_pair,
  input  logic [13:0]     read_group,
  input  logic [7:0]      floor,
  input  logic [9:0]      threshold,
  output logic            step_valid,
  output logic [5:0]      step_word,
  output logic            step_pair,
  output logic [13:0]     step_group,
  output logic [7:0][9:0] step_score,
  output logic [7:0]      step_qualify,
  output logic [1:0]      step_saturated
);

  // Unit u = 4*slot + bank. Each bank's slice scores its two units next to
  // the bank's read register and registers them with the step.
  logic [3:0][1:0][9:0] slice_score;
  logic [3:0][1:0]      slice_qualify;
  logic [3:0][1:0]      slice_full;

  for (genvar bank = 0; bank < 4; bank++) begin : g_slice
    rar_coinc_slice u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .read_data (read_data[64 * bank +: 64]),
      .floor     (floor),
      .threshold (threshold),
      .score     (slice_score[bank]),
      .qualify   (slice_qualify[bank]),
      .full      (slice_full[bank])
    );
  end

  for (genvar u = 0; u < 8; u++) begin : g_unit
    assign step_score[u]   = slice_score[u % 4][u / 4];
    assign step_qualify[u] = slice_qualify[u % 4][u / 4];
  end

  assign step_saturated = {|{slice_full[3][1], slice_full[2][1], slice_full[1][1], slice_full[0][1]},
                           |{slice_full[3][0], slice_full[2][0], slice_full[1][0], slice_full[0][0]}};

  // Step register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_word  <= '0;
      step_pair  <= 1'b0;
      step_group <= '0;
    end else begin
      step_valid <= read_valid;
      step_word  <= read_word;
      step_pair  <= read_pair;
      step_group <= read_group;
    end
  end

endmodule
