// Eight 256x32 slices stand in for the product's 256x256 macro, slice s holding bits 32s+31 to 32s. The module
// keeps the product's name, so that the state pipeline instantiates it unchanged.
/* verilator lint_off DECLFILENAME */
module sram_256x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  // the clock pins draw most of the slices' power, so they see an edge only on an access
  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  // The high word's top slice holds bits that no reader uses, and synthesis that follows the loads drops
  // it; every slice is kept so that the memory is the same eight macros wherever it is read.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    (* keep *)
    fakeram7_256x32 u_macro (
      .clk     (macro_clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data[32 * slice +: 32]),
      .rd_out  (read_data[32 * slice +: 32])
    );
  end

endmodule
/* verilator lint_on DECLFILENAME */
