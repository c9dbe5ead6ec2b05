module occupancy_probe;

  import csi_schedule_pkg::*;

  localparam int NUM_MAC = 4;
  localparam int F = FRAME[NUM_MAC - 3];
  localparam int D = DEPTH[NUM_MAC - 3];
  localparam int PATTERNS = 1 << D;

  csi_predictor_tb bench ();

  initial begin
    if ($bits(bench.dut.u_mac_array.valid) != D || $bits(bench.dut.u_mac_array.frame_hot) != F)
      $fatal(1, "probe built for NUM_MAC %0d, the array has %0d depths and a frame of %0d",
             NUM_MAC, $bits(bench.dut.u_mac_array.valid), $bits(bench.dut.u_mac_array.frame_hot));
  end

  // view into the array
  logic         array_reset_n;
  logic [F-1:0] frame_hot;
  logic [D-1:0] valid;
  logic         combine_valid [NUM_MAC];
  logic         combine_first [NUM_MAC];
  logic         combine_last [NUM_MAC];

  assign array_reset_n = bench.dut.u_mac_array.rst_n;
  assign frame_hot     = bench.dut.u_mac_array.frame_hot;
  assign valid         = bench.dut.u_mac_array.valid;

  for (genvar u = 0; u < NUM_MAC; u++) begin : g_unit
    assign combine_valid[u] = bench.dut.u_mac_array.g_unit[u].u_mac.combine_valid;
    assign combine_first[u] = bench.dut.u_mac_array.g_unit[u].u_mac.combine_first;
    assign combine_last[u]  = bench.dut.u_mac_array.g_unit[u].u_mac.combine_last;
  end

  // counts
  longint unsigned pattern_cycles [F][PATTERNS];
  longint unsigned sums [NUM_MAC];
  longint unsigned idle_terms [NUM_MAC];
  bit              open_sum [NUM_MAC];
  longint unsigned frame_errors = 0;

  // values before the edge, that is those of the cycle that it ends
  always @(posedge bench.core_clk) begin
    if (array_reset_n === 1'b1) begin
      if ($countones(frame_hot) != 1 || $isunknown({frame_hot, valid})) begin
        frame_errors++;
      end else begin
        for (int t = 0; t < F; t++)
          if (frame_hot[t])
            pattern_cycles[t][valid]++;
      end

      // an idle combine value inside an open sum is added by the accumulator
      for (int u = 0; u < NUM_MAC; u++) begin
        if (combine_valid[u] === 1'b1) begin
          if (combine_first[u])
            sums[u]++;
          open_sum[u] = !combine_last[u];
        end else if (open_sum[u]) begin
          idle_terms[u]++;
        end
      end
    end else begin
      for (int u = 0; u < NUM_MAC; u++)
        open_sum[u] = 1'b0;
    end
  end

  final begin
    for (int t = 0; t < F; t++) begin
      string line;
      line = $sformatf("PROBE frame_cycle %0d", t);
      for (int pattern = 0; pattern < PATTERNS; pattern++)
        line = {line, $sformatf(" %0d", pattern_cycles[t][pattern])};
      $display("%s", line);
    end
    for (int u = 0; u < NUM_MAC; u++)
      $display("PROBE unit %0d sums %0d idle_terms %0d", u, sums[u], idle_terms[u]);
    $display("PROBE frame_errors %0d", frame_errors);
  end

endmodule
