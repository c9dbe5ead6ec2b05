module tb_p_renorm;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start;
  logic [319:0] y;
  logic [4:0]   exponent;
  logic         invalid;
  logic         done;
  logic [319:0] m_out;
  logic [4:0]   e_out;

  always #5 clk = ~clk;

  p_renorm u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .start    (start),
    .y        (y),
    .exponent (exponent),
    .invalid  (invalid),
    .done     (done),
    .m_out    (m_out),
    .e_out    (e_out)
  );

  logic [326:0] stimulus [0:16383];
  logic [326:0] expected [0:4095];
  int           due [$];
  int           checked = 0;
  int           errors = 0;

  initial begin
    string folder;
    int    cycles;
    int    results;

    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "tb_p_renorm: no +vectors=FOLDER");
    $readmemh({folder, "/p_renorm.stimulus.hex"}, stimulus);
    $readmemh({folder, "/p_renorm.expected.hex"}, expected);
    cycles  = int'(stimulus[0]);
    results = int'(expected[0]);

    {start, invalid, exponent, y} = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 1; cycle <= cycles + 6; cycle++) begin
      @(negedge clk);

      // done LATENCY cycles after start, result held until the next one
      if (done) begin
        if (due.size() == 0 || due[0] != cycle) begin
          errors++;
          $display("tb_p_renorm: cycle %0d: done out of turn", cycle);
        end else begin
          void'(due.pop_front());
          checked++;
        end
      end else if (due.size() != 0 && due[0] == cycle) begin
        errors++;
        void'(due.pop_front());
        $display("tb_p_renorm: cycle %0d: done missing", cycle);
      end
      if (checked > 0 && {e_out, m_out} !== expected[checked][324:0]) begin
        errors++;
        if (errors <= 10)
          $display("tb_p_renorm: cycle %0d, result %0d: e_out %0d m_out %h, expected %h", cycle, checked, e_out,
                   m_out, expected[checked]);
      end

      if (cycle <= cycles)
        {start, invalid, exponent, y} = stimulus[cycle];
      else
        {start, invalid, exponent, y} = '0;
      if (start)
        due.push_back(cycle + u_dut.LATENCY);
    end

    if (checked != results || errors != 0)
      $fatal(1, "tb_p_renorm: FAIL, %0d of %0d results checked, %0d errors", checked, results, errors);
    $display("tb_p_renorm: PASS, %0d results", checked);
    $finish;
  end

endmodule
