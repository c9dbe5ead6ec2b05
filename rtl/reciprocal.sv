module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [39:0] q,
  input  logic [4:0]  exponent,
  input  logic [2:0]  m,
  output logic        done,
  output logic [14:0] rh,
  output logic [4:0]  sr,
  output logic        invalid
);

  // seed table, x0 = floor(2^23 / (129 + 2i))
  function automatic logic [15:0] seed(input logic [5:0] index);
    return 16'(24'h800000 / (24'd129 + 24'(index) * 24'd2));
  endfunction

  // stage valid bits
  logic [8:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      done        <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[7:0], start};
      done        <= stage_valid[8];
    end
  end

  // stage clocks
  // The input register and the first two stages are read only in the cycle after they
  // load with the start travelling down stage_valid, so each loads only then; in the
  // shift mode the gates stay open.
  logic input_clk;
  logic g1_clk;
  logic g2_clk;

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  clock_gate u_gate_g1 (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (g1_clk)
  );

  clock_gate u_gate_g2 (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (g2_clk)
  );

  // input register
  logic signed [39:0] in_q;
  logic [4:0]         in_exponent;
  logic [2:0]         in_m;

  always_ff @(posedge input_clk) begin
    in_q        <= q;
    in_exponent <= exponent;
    in_m        <= m;
  end

  // 4a: G = floor(max(q, 0) 2^E / 2^23) + 2^20 - 2^(20-m)
  // G is kept at 48 bits so that every value the ports can carry gives the exact
  // result, although q and E in range keep it below 2^36.
  logic [20:0] lambda_offset;
  logic [47:0] g_next;

  assign lambda_offset = 21'h100000 - (21'h100000 >> in_m);
  assign g_next        = 48'((70'(in_q[38:0] & {39{~in_q[39]}}) << in_exponent) >> 23) + 48'(lambda_offset);

  logic [47:0] g1;
  logic        invalid1;

  always_ff @(posedge g1_clk) begin
    g1       <= g_next;
    invalid1 <= in_q[39];
  end

  // 4b: t = floor(log2 G)
  logic [5:0] t_next;

  always_comb begin
    t_next = '0;
    for (int k = 0; k < 48; k++)
      if (g1[k])
        t_next = 6'(k);
  end

  logic [47:0] g2;
  logic [5:0]  t2;
  logic        invalid2;

  always_ff @(posedge g2_clk) begin
    g2       <= g1;
    t2       <= t_next;
    invalid2 <= invalid1;
  end

  // 4b: gn = floor(G / 2^(t-15))
  logic [5:0]  normalize_amount;
  logic [15:0] normalized;

  assign normalize_amount = t2 - 6'd15;
  assign normalized       = 16'(g2 >> normalize_amount);

  logic [15:0] gn3;
  logic [5:0]  t3;
  logic        invalid3;

  always_ff @(posedge clk) begin
    gn3      <= normalized;
    t3       <= t2;
    invalid3 <= invalid2;
  end

  // 4c and 4d: seed, then two Newton-Raphson steps on one multiplier
  // The four products take the multiplier in the four cycles after the seed is
  // registered, so starts must be at least 4 cycles apart. One start a frame always is.
  logic [15:0] nr_gn;
  logic [15:0] nr_x;
  logic [17:0] nr_error;
  logic        error_step;
  logic [17:0] multiplicand;
  logic [33:0] product;
  logic [17:0] quotient;
  logic [15:0] x_next;

  assign error_step   = stage_valid[4] | stage_valid[6];
  assign multiplicand = error_step ? 18'(nr_gn) : nr_error;
  assign product      = 34'(multiplicand) * 34'(nr_x);
  assign quotient     = 18'(product >> 16);
  assign x_next       = (quotient[17:16] != 2'b00) ? 16'hffff : quotient[15:0];

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      nr_gn <= gn3;
      nr_x  <= seed(gn3[14:9]);
    end else if (stage_valid[5]) begin
      nr_x <= x_next;
    end
    if (error_step)
      nr_error <= 18'h20000 - 18'(product >> 15);
  end

  logic [5:0] t4;
  logic [5:0] t5;
  logic [5:0] t6;
  logic [5:0] t7;
  logic [5:0] t8;
  logic [4:0] invalid_delay;
  logic [14:0] rh8;

  always_ff @(posedge clk) begin
    t4            <= t3;
    t5            <= t4;
    t6            <= t5;
    t7            <= t6;
    t8            <= t7;
    invalid_delay <= {invalid_delay[3:0], invalid3};
    rh8           <= x_next[15:1];
  end

  // 4e: result, held until the next one
  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      rh      <= rh8;
      sr      <= 5'(t8 - 6'd19);
      invalid <= invalid_delay[4];
    end
  end

  // gated stages against the free-running stages that they replaced
  // In every cycle that reads a stage, it holds what a register loaded at every edge
  // would hold: its inputs at the last edge. The input register is read in stage 0,
  // g1 in stage 1 and g2 in stage 2.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n)) begin
      if (stage_valid[0])
        assert ({in_q, in_exponent, in_m} == $past({q, exponent, m}))
        else $error("reciprocal: gated input register read with a value that the free-running register would have replaced");
      if (stage_valid[1])
        assert ({g1, invalid1} == $past({g_next, in_q[39]}))
        else $error("reciprocal: gated g1 read with a value that the free-running register would have replaced");
      if (stage_valid[2])
        assert ({g2, t2, invalid2} == $past({g1, t_next, invalid1}))
        else $error("reciprocal: gated g2 read with a value that the free-running register would have replaced");
    end
  end

  // start spacing and forgetting exponent range
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && start) begin
      assert (stage_valid[2:0] == 3'b000)
      else $error("reciprocal: start within 3 cycles of the previous one");
      assert (m >= 3'd3)
      else $error("reciprocal: m %0d below 3", m);
    end
  end

endmodule
