// ============================================================================
// rar_sram.sv : 256x64 bank SRAM behind one gated clock
// ============================================================================

module rar_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        access,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  input  logic        bist_enable,
  input  logic        bist_pattern,
  output logic [63:0] read_data
);

  logic        sram_clk;
  logic [63:0] data_in;
  logic        bist_access;
  logic        bist_write;
  logic        bist_read;

  // Bytes 3 and 7 hold no count, so their data and mask pins are tied low.
  localparam logic [63:0] BYTE_MASK = 64'h00FF_FFFF_00FF_FFFF;

  assign data_in = {8'h00, write_data[47:24], 8'h00, write_data[23:0]};

  // One gated net clocks both ports, since the Liberty times A_DOUT from A_CLK only.
  rar_clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_mode),
    .gated_clk   (sram_clk)
  );

  // The test port's strobes are active only in bist mode. The Liberty
  // charges an access on each clock pin whose strobes are active, whatever
  // A_BIST_EN selects, so strobes shared by both ports counted every
  // functional access twice in power analysis.
  assign bist_access = access & bist_enable;
  assign bist_write  = write & bist_enable;
  assign bist_read   = read & bist_enable;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (sram_clk),
    .A_MEN       (access),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (data_in),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (BYTE_MASK),
    .A_BIST_CLK  (sram_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (address),
    .A_BIST_DIN  ({64{bist_pattern}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ==========================================================================
  // Port switch check
  // ==========================================================================

  // A_BIST_EN may change only with the gate off for the cycles before, at
  // and after the change, so that no edge reaches the macro while it switches.
  // A reset clears the enable and the strobes together, so it is exempt.
  logic access_last;
  logic access_before;
  logic bist_enable_last;
  logic bist_enable_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_last        <= 1'b0;
      access_before      <= 1'b0;
      bist_enable_last   <= 1'b0;
      bist_enable_before <= 1'b0;
    end else begin
      access_last        <= access;
      access_before      <= access_last;
      bist_enable_last   <= bist_enable;
      bist_enable_before <= bist_enable_last;
    end
  end

  always @(posedge clk) begin
    if (rst_n && bist_enable_last != bist_enable_before) begin
      assert (!access_before && !access_last && !access);
    end
  end

endmodule
