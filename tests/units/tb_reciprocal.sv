module tb_reciprocal;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start;
  logic [39:0] q;
  logic [4:0]  exponent;
  logic [2:0]  m;
  logic        done;
  logic [14:0] rh;
  logic [4:0]  sr;
  logic        invalid;

  always #5 clk = ~clk;

  reciprocal u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .start    (start),
    .q        (q),
    .exponent (exponent),
    .m        (m),
    .done     (done),
    .rh       (rh),
    .sr       (sr),
    .invalid  (invalid)
  );

  logic [48:0] stimulus [0:65535];
  logic [20:0] expected [0:8191];
  int          due [$];
  int          checked = 0;
  int          errors = 0;

  initial begin
    string folder;
    int    cycles;
    int    results;

    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "tb_reciprocal: no +vectors=FOLDER");
    $readmemh({folder, "/reciprocal.stimulus.hex"}, stimulus);
    $readmemh({folder, "/reciprocal.expected.hex"}, expected);
    cycles  = int'(stimulus[0]);
    results = int'(expected[0]);

    {start, q, exponent, m} = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 1; cycle <= cycles + 12; cycle++) begin
      @(negedge clk);

      // done exactly 10 cycles after start, result held until the next one
      if (done) begin
        if (due.size() == 0 || due[0] != cycle) begin
          errors++;
          $display("tb_reciprocal: cycle %0d: done out of turn", cycle);
        end else begin
          void'(due.pop_front());
          checked++;
        end
      end else if (due.size() != 0 && due[0] == cycle) begin
        errors++;
        void'(due.pop_front());
        $display("tb_reciprocal: cycle %0d: done missing", cycle);
      end
      if (checked > 0 && {rh, sr, invalid} !== expected[checked]) begin
        errors++;
        if (errors <= 10)
          $display("tb_reciprocal: cycle %0d, result %0d: rh %h sr %0d invalid %b, expected %h", cycle, checked,
                   rh, sr, invalid, expected[checked]);
      end

      if (cycle <= cycles)
        {start, q, exponent, m} = stimulus[cycle];
      else
        {start, q, exponent, m} = '0;
      if (start)
        due.push_back(cycle + 10);
    end

    if (checked != results || errors != 0)
      $fatal(1, "tb_reciprocal: FAIL, %0d of %0d results checked, %0d errors", checked, results, errors);
    $display("tb_reciprocal: PASS, %0d results", checked);
    $finish;
  end

endmodule
