module tb_p_forget;

  logic [15:0] x;
  logic [2:0]  m;
  logic [15:0] y;

  p_forget u_dut (
    .x (x),
    .m (m),
    .y (y)
  );

  logic [19:0] expected [0:524288];
  int          errors = 0;

  // every x at every m
  initial begin
    string folder;

    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "tb_p_forget: no +vectors=FOLDER");
    $readmemh({folder, "/p_forget.expected.hex"}, expected);
    if (expected[0] !== 20'd524288)
      $fatal(1, "tb_p_forget: expected 524288 entries");

    for (int index = 0; index < 524288; index++) begin
      {m, x} = 19'(index);
      #1;
      if (y !== expected[index + 1][15:0]) begin
        errors++;
        if (errors <= 10)
          $display("tb_p_forget: m %0d x %h: y %h, expected %h", m, x, y, expected[index + 1]);
      end
    end

    if (errors != 0)
      $fatal(1, "tb_p_forget: FAIL, %0d errors", errors);
    $display("tb_p_forget: PASS, 524288 inputs");
    $finish;
  end

endmodule
