module tb_mac_unit;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [31:0] a;
  logic [31:0] b;
  logic        conj_a;
  logic [5:0]  shift;
  logic        negate;
  logic [31:0] addend;
  logic        real_only;
  logic        result_valid;
  logic [31:0] result;
  logic [39:0] raw_re;

  always #5 clk = ~clk;

  mac_unit u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .term_valid   (term_valid),
    .term_first   (term_first),
    .term_last    (term_last),
    .a            (a),
    .b            (b),
    .conj_a       (conj_a),
    .shift        (shift),
    .negate       (negate),
    .addend       (addend),
    .real_only    (real_only),
    .result_valid (result_valid),
    .result       (result),
    .raw_re       (raw_re)
  );

  logic [107:0] stimulus [0:65535];
  logic [71:0]  expected [0:8191];
  int           due [$];
  int           checked = 0;
  int           errors = 0;

  initial begin
    string folder;
    int    cycles;
    int    sums;

    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "tb_mac_unit: no +vectors=FOLDER");
    $readmemh({folder, "/mac_unit.stimulus.hex"}, stimulus);
    $readmemh({folder, "/mac_unit.expected.hex"}, expected);
    cycles = int'(stimulus[0]);
    sums   = int'(expected[0]);

    {term_valid, term_first, term_last, conj_a, negate, real_only, shift, a, b, addend} = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 1; cycle <= cycles + 8; cycle++) begin
      @(negedge clk);

      // outputs of this cycle
      if (result_valid) begin
        if (due.size() == 0 || due[0] != cycle) begin
          errors++;
          $display("tb_mac_unit: cycle %0d: result_valid out of turn", cycle);
        end else begin
          void'(due.pop_front());
          checked++;
          if ({result, raw_re} !== expected[checked]) begin
            errors++;
            if (errors <= 10)
              $display("tb_mac_unit: sum %0d: result %h raw_re %h, expected %h", checked, result, raw_re,
                       expected[checked]);
          end
        end
      end else if (due.size() != 0 && due[0] == cycle) begin
        errors++;
        void'(due.pop_front());
        $display("tb_mac_unit: cycle %0d: result_valid missing", cycle);
      end

      // inputs of this cycle
      if (cycle <= cycles)
        {term_valid, term_first, term_last, conj_a, negate, real_only, shift, a, b, addend} = stimulus[cycle];
      else
        {term_valid, term_first, term_last, conj_a, negate, real_only, shift, a, b, addend} = '0;
      if (term_valid && term_last)
        due.push_back(cycle + 5);
    end

    if (checked != sums || errors != 0)
      $fatal(1, "tb_mac_unit: FAIL, %0d of %0d sums checked, %0d errors", checked, sums, errors);
    $display("tb_mac_unit: PASS, %0d sums", checked);
    $finish;
  end

endmodule
