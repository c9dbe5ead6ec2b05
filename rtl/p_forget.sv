module p_forget (
  input  logic [15:0] x,
  input  logic [2:0]  m,
  output logic [15:0] y
);

  // series terms x 2^(18 - j m) for j = 1 to 6, zero where j m > 18
  // An m outside 3 to 7 never arrives, and it leaves only the j = 0 term, so y = x.
  logic signed [34:0] terms [1:6];

  always_comb begin
    for (int j = 1; j <= 6; j++) begin
      terms[j] = '0;
      for (int k = 3; k <= 7; k++)
        if (32'(m) == k && j * k <= 18)
          terms[j] = 35'($signed(x)) <<< (18 - j * k);
    end
  end

  // sum, rne by 18, sat_16
  logic signed [34:0] total;
  logic signed [16:0] quotient;
  logic               half;
  logic               sticky;
  logic               round_up;
  logic signed [17:0] rounded;

  always_comb begin
    total = (35'($signed(x)) <<< 18) + terms[1] + terms[2] + terms[3] + terms[4] + terms[5] + terms[6];
    quotient = total[34:18];
    half     = total[17];
    sticky   = |total[16:0];
    round_up = half & (sticky | quotient[0]);
    rounded  = 18'(quotient) + 18'(round_up);
    if (rounded > 18'sd32767)
      y = 16'h7fff;
    else if (rounded < -18'sd32768)
      y = 16'h8000;
    else
      y = rounded[15:0];
  end

endmodule
