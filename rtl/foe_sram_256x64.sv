// ============================================================================
// foe_sram_256x64.sv
// Gated wrapper of the 256x64 SRAM macro
// ============================================================================

module foe_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic memory_clk;

  // The macro is clocked only on an access, so read_data holds between accesses
  foe_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (memory_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (memory_clk),
    .ce_in   (enable),
    .we_in   (enable && write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
