// ============================================================================
// gating_sram_miter.sv : rar_sram against release 1.1
// ============================================================================

// The macro and its clock gate are cut out of both releases. Each release
// drives their input pins as outputs, and both read one shared A_DOUT and
// one shared gated clock.
module gating_sram_miter (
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
  input  logic [63:0] macro_read_data,
  input  logic        gated_clk
);

  // --------------------------------------------------------------------------
  // Pins of release 1.1 and release 1.2
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [63:0] read_data;
    logic        gate_clk;
    logic        gate_enable;
    logic        gate_test_enable;
    logic        macro_clk;
    logic        macro_access;
    logic        macro_write;
    logic        macro_read;
    logic [7:0]  macro_address;
    logic [63:0] macro_data;
    logic [63:0] macro_mask;
    logic        macro_delay;
    logic        bist_clk;
    logic        bist_mode;
    logic [7:0]  bist_address;
    logic [63:0] bist_data;
    logic [63:0] bist_mask;
  } pins_t;

  typedef struct packed {
    logic access;
    logic write;
    logic read;
  } strobes_t;

  pins_t    release_11;
  pins_t    release_12;
  strobes_t strobes_11;
  strobes_t strobes_12;

  gold u_release_11 (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_mode              (scan_mode),
    .access                 (access),
    .write                  (write),
    .read                   (read),
    .address                (address),
    .write_data             (write_data),
    .bist_enable            (bist_enable),
    .bist_pattern           (bist_pattern),
    .read_data              (release_11.read_data),
    .\u_gate.u_cell.CLK     (release_11.gate_clk),
    .\u_gate.u_cell.GATE    (release_11.gate_enable),
    .\u_gate.u_cell.SCE     (release_11.gate_test_enable),
    .\u_gate.u_cell.GCLK    (gated_clk),
    .\u_macro.A_CLK         (release_11.macro_clk),
    .\u_macro.A_MEN         (release_11.macro_access),
    .\u_macro.A_WEN         (release_11.macro_write),
    .\u_macro.A_REN         (release_11.macro_read),
    .\u_macro.A_ADDR        (release_11.macro_address),
    .\u_macro.A_DIN         (release_11.macro_data),
    .\u_macro.A_BM          (release_11.macro_mask),
    .\u_macro.A_DLY         (release_11.macro_delay),
    .\u_macro.A_DOUT        (macro_read_data),
    .\u_macro.A_BIST_CLK    (release_11.bist_clk),
    .\u_macro.A_BIST_EN     (release_11.bist_mode),
    .\u_macro.A_BIST_MEN    (strobes_11.access),
    .\u_macro.A_BIST_WEN    (strobes_11.write),
    .\u_macro.A_BIST_REN    (strobes_11.read),
    .\u_macro.A_BIST_ADDR   (release_11.bist_address),
    .\u_macro.A_BIST_DIN    (release_11.bist_data),
    .\u_macro.A_BIST_BM     (release_11.bist_mask)
  );

  gate u_release_12 (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_mode              (scan_mode),
    .access                 (access),
    .write                  (write),
    .read                   (read),
    .address                (address),
    .write_data             (write_data),
    .bist_enable            (bist_enable),
    .bist_pattern           (bist_pattern),
    .read_data              (release_12.read_data),
    .\u_gate.u_cell.CLK     (release_12.gate_clk),
    .\u_gate.u_cell.GATE    (release_12.gate_enable),
    .\u_gate.u_cell.SCE     (release_12.gate_test_enable),
    .\u_gate.u_cell.GCLK    (gated_clk),
    .\u_macro.A_CLK         (release_12.macro_clk),
    .\u_macro.A_MEN         (release_12.macro_access),
    .\u_macro.A_WEN         (release_12.macro_write),
    .\u_macro.A_REN         (release_12.macro_read),
    .\u_macro.A_ADDR        (release_12.macro_address),
    .\u_macro.A_DIN         (release_12.macro_data),
    .\u_macro.A_BM          (release_12.macro_mask),
    .\u_macro.A_DLY         (release_12.macro_delay),
    .\u_macro.A_DOUT        (macro_read_data),
    .\u_macro.A_BIST_CLK    (release_12.bist_clk),
    .\u_macro.A_BIST_EN     (release_12.bist_mode),
    .\u_macro.A_BIST_MEN    (strobes_12.access),
    .\u_macro.A_BIST_WEN    (strobes_12.write),
    .\u_macro.A_BIST_REN    (strobes_12.read),
    .\u_macro.A_BIST_ADDR   (release_12.bist_address),
    .\u_macro.A_BIST_DIN    (release_12.bist_data),
    .\u_macro.A_BIST_BM     (release_12.bist_mask)
  );

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  // The test port's strobes are release 1.1's in bist mode and low outside
  // it. Every other pin is release 1.1's.
  always_comb begin
    sram_pins_equal : assert (release_12 == release_11);
    sram_strobes_in_bist : assert (!bist_enable || strobes_12 == strobes_11);
    sram_strobes_low_outside_bist : assert (bist_enable || strobes_12 == '0);
  end

endmodule
