// ============================================================================
// power_probe.sv : SRAM strobes and inputs at every clock edge
// ============================================================================

`timescale 1ns / 1ps

package power_probe_index;
  int next = 0;
endpackage

module power_probe (
  input logic        clk,
  input logic        access,
  input logic        write,
  input logic        read,
  input logic [7:0]  address,
  input logic [47:0] write_data,
  input logic        bist_enable,
  input logic        bist_pattern
);

  int index;

  initial begin
    index = power_probe_index::next;
    power_probe_index::next++;
    $display("PROBE %0d %m", index);
  end

  // The values read at the edge are the ones the macro captures there, since
  // the registers that drive them update after it.
  always @(posedge clk) begin
    $display("EDGE %0d %0d %b%b%b %h %h %b%b", index, longint'($realtime * 1000.0), access, write, read,
             address, write_data, bist_enable, bist_pattern);
  end

endmodule

bind rar_sram power_probe u_power_probe (
  .clk          (clk),
  .access       (access),
  .write        (write),
  .read         (read),
  .address      (address),
  .write_data   (write_data),
  .bist_enable  (bist_enable),
  .bist_pattern (bist_pattern)
);
