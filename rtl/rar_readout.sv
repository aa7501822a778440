// ============================================================================
// rar_readout.sv : read and clear of a closed half
// ============================================================================

module rar_readout (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             close_valid,
  input  logic             close_half,
  input  logic [1:0][13:0] close_group,
  input  logic [1:0]       pending,
  input  logic             readout_allow,

  output logic             readout_issue,
  output logic [7:0]       readout_address,

  output logic             read_valid,
  output logic [5:0]       read_word,
  output logic             read_pair,
  output logic [13:0]      read_group,

  output logic             readout_done,
  output logic             readout_half,
  output logic             busy
);

  // ==========================================================================
  // Quad phase
  // ==========================================================================

  // Every bank runs the same read, read, write, write quad from a phase
  // counter that leaves reset with this one. Reads are set up in phases 3
  // and 0.
  logic [1:0] phase;
  logic       read_next;

  assign read_next = phase == 2'd2 || phase == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // ==========================================================================
  // Closed halves
  // ==========================================================================

  logic [1:0] waiting;
  logic       oldest;
  logic       next_half;

  // Two closed halves are read out in the order of their close markers
  assign next_half = waiting == 2'b11 ? oldest : waiting[1];

  // Halves still waiting once this cycle's readout is done
  logic [1:0] waiting_left;

  assign waiting_left = waiting & ~({1'b0, readout_done} << readout_half);

  // Waiting halves. The oldest is the half that closed first among those
  // that wait: a close makes its own half the oldest only when the other
  // half does not wait, and the end of a readout makes the other half the
  // oldest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      oldest  <= 1'b0;
    end else begin
      if (readout_done) begin
        waiting[readout_half] <= 1'b0;
      end

      if (close_valid) begin
        waiting[close_half] <= 1'b1;
        oldest              <= waiting_left[!close_half] ? !close_half : close_half;
      end else if (readout_done) begin
        oldest              <= !readout_half;
      end
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  // A readout starts in phase 2 so that its first read takes the next quad,
  // and only after the previous readout's last step has left.
  logic            reading;
  logic            reading_next;
  logic [6:0]      step;
  logic            start;
  logic [2:0]      delay_valid;
  logic [2:0]      delay_last;
  logic [2:0][6:0] delay_step;

  assign start = !reading && delay_valid == 3'b000 && waiting[next_half] && !pending[next_half]
                 && readout_allow && phase == 2'd2;

  assign reading_next    = start || (reading && !(readout_issue && step == 7'd127));
  assign readout_address = {readout_half, step};

  // Step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      readout_issue <= 1'b0;
      readout_half  <= 1'b0;
      step          <= '0;
    end else begin
      reading       <= reading_next;
      readout_issue <= reading_next && read_next;
      if (start) begin
        readout_half <= next_half;
        step         <= '0;
      end else if (readout_issue) begin
        step         <= step + 1'b1;
      end
    end
  end

  // Group of the readout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_group <= '0;
    end else if (start) begin
      read_group <= close_group[next_half];
    end
  end

  // ==========================================================================
  // Step delay
  // ==========================================================================

  // Data of an issued read reaches the bank read registers three cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_last  <= '0;
      delay_step  <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], readout_issue};
      delay_last  <= {delay_last[1:0], readout_issue && step == 7'd127};
      delay_step  <= {delay_step[1:0], step};
    end
  end

  // Step to the pixel path
  assign read_valid   = delay_valid[2];
  assign read_pair    = delay_step[2][6];
  assign read_word    = delay_step[2][5:0];
  assign readout_done = delay_valid[2] && delay_last[2];

  assign busy = |waiting || reading || |delay_valid;

endmodule
