// The state memory of the derivative csi_predictor_ram32: the module and ports of the product's
// sram_256x256, built from eight fakeram7_256x32 slices. Slice s holds bits [32s+31:32s] of every
// word; all eight share the address, the enable, the write strobe and one clock gate, so the word is
// read and written in one access as in the product's single macro.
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
