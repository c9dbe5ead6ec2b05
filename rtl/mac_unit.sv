module mac_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        term_valid,
  input  logic        term_first,
  input  logic        term_last,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        conj_a,
  input  logic [5:0]  shift,
  input  logic        negate,
  input  logic [31:0] addend,
  input  logic        real_only,
  output logic        result_valid,
  output logic [31:0] result,
  output logic [39:0] raw_re
);

  localparam logic signed [39:0] ACC_MAX = {1'b0, {39{1'b1}}};
  localparam logic signed [39:0] ACC_MIN = {1'b1, {39{1'b0}}};

  // control pipeline
  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic combine_valid;
  logic combine_first;
  logic combine_last;
  logic sum_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      combine_valid <= 1'b0;
      combine_first <= 1'b0;
      combine_last  <= 1'b0;
      sum_done      <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      operand_valid <= term_valid;
      operand_first <= term_valid & term_first;
      operand_last  <= term_valid & term_last;
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last  <= operand_last;
      combine_valid <= product_valid;
      combine_first <= product_first;
      combine_last  <= product_last;
      sum_done      <= combine_valid & combine_last;
      result_valid  <= sum_done;
    end
  end

  // data clock
  // The gate stays open while any stage holds a term, so the combine registers load
  // zeros at the edge after their last term. The accumulators can then add zero
  // instead of holding across a gap between the terms of one sum.
  logic data_enable;
  logic data_clk;

  assign data_enable = term_valid | operand_valid | product_valid | combine_valid | sum_done;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // operand registers
  logic signed [15:0] operand_a_re;
  logic signed [15:0] operand_a_im;
  logic signed [15:0] operand_b_re;
  logic signed [15:0] operand_b_im;
  logic               operand_conj;
  logic [5:0]         operand_shift;
  logic               operand_negate;
  logic [31:0]        operand_addend;
  logic               operand_real_only;

  always_ff @(posedge data_clk) begin
    operand_a_re      <= a[31:16];
    operand_a_im      <= a[15:0];
    operand_b_re      <= b[31:16];
    operand_b_im      <= b[15:0];
    operand_conj      <= conj_a;
    operand_shift     <= shift;
    operand_negate    <= negate;
    operand_addend    <= addend;
    operand_real_only <= real_only;
  end

  // product registers
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;
  logic               product_conj;
  logic [5:0]         product_shift;
  logic               product_negate;
  logic [31:0]        product_addend;
  logic               product_real_only;

  always_ff @(posedge data_clk) begin
    product_rr        <= operand_a_re * operand_b_re;
    product_ii        <= operand_a_im * operand_b_im;
    product_ri        <= operand_a_re * operand_b_im;
    product_ir        <= operand_a_im * operand_b_re;
    product_conj      <= operand_conj;
    product_shift     <= operand_shift;
    product_negate    <= operand_negate;
    product_addend    <= operand_addend;
    product_real_only <= operand_real_only;
  end

  // complex combine
  logic signed [32:0] combine_re_next;
  logic signed [32:0] combine_im_next;

  always_comb begin
    if (!product_valid) begin
      combine_re_next = '0;
      combine_im_next = '0;
    end else if (product_conj) begin
      combine_re_next = 33'(product_rr) + 33'(product_ii);
      combine_im_next = 33'(product_ri) - 33'(product_ir);
    end else begin
      combine_re_next = 33'(product_rr) - 33'(product_ii);
      combine_im_next = 33'(product_ri) + 33'(product_ir);
    end
  end

  logic signed [32:0] combine_re;
  logic signed [32:0] combine_im;
  logic [5:0]         combine_shift;
  logic               combine_negate;
  logic [31:0]        combine_addend;
  logic               combine_real_only;

  always_ff @(posedge data_clk) begin
    combine_re        <= combine_re_next;
    combine_im        <= combine_im_next;
    combine_shift     <= product_shift;
    combine_negate    <= product_negate;
    combine_addend    <= product_addend;
    combine_real_only <= product_real_only;
  end

  // accumulate loop
  function automatic logic signed [39:0] accumulate(input logic signed [39:0] total,
                                                     input logic signed [32:0] term);
    logic signed [40:0] sum;
    sum = 41'(total) + 41'(term);
    if (sum[40] == sum[39])
      return sum[39:0];
    else if (sum[40])
      return ACC_MIN;
    else
      return ACC_MAX;
  endfunction

  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic [5:0]         sum_shift;
  logic               sum_negate;
  logic [31:0]        sum_addend;
  logic               sum_real_only;

  always_ff @(posedge data_clk) begin
    if (combine_first) begin
      acc_re <= 40'(combine_re);
      acc_im <= 40'(combine_im);
    end else begin
      acc_re <= accumulate(acc_re, combine_re);
      acc_im <= accumulate(acc_im, combine_im);
    end
    sum_shift     <= combine_shift;
    sum_negate    <= combine_negate;
    sum_addend    <= combine_addend;
    sum_real_only <= combine_real_only;
  end

  // first narrowing stage
  // The register keeps floor(acc / 2^shift) clamped to 17 bits and the round-up bit
  // apart, and the increment rides on the carry-in of the addend adder below. The
  // clamp cannot change the final sat_16 because the addend is only 16 bits wide.
  function automatic logic [17:0] round_split(input logic signed [39:0] value,
                                              input logic [5:0] amount);
    logic signed [48:0] extended;
    logic signed [48:0] shifted;
    logic [45:0]        low_bits;
    logic [45:0]        low_mask;
    logic signed [47:0] quotient;
    logic               half;
    logic               sticky;
    logic               round_up;
    logic [16:0]        clamped;
    extended = {{8{value[39]}}, value, 1'b0};
    shifted = extended >>> amount;
    quotient = shifted[48:1];
    half = shifted[0];
    low_bits = {{6{value[39]}}, value};
    for (int k = 0; k < 46; k++)
      low_mask[k] = (k + 1 < 32'(amount));
    sticky = |(low_bits & low_mask);
    round_up = half & (sticky | quotient[0]);
    if (!quotient[47] && (quotient[46:16] != '0))
      clamped = 17'h0ffff;
    else if (quotient[47] && (quotient[46:16] != '1))
      clamped = 17'h10000;
    else
      clamped = quotient[16:0];
    return {clamped, round_up};
  endfunction

  logic [17:0] narrow_re;
  logic [17:0] narrow_im;
  logic        narrow_negate;
  logic [31:0] narrow_addend;
  logic        narrow_real_only;

  always_ff @(posedge data_clk) begin
    narrow_re        <= round_split(acc_re, sum_shift);
    narrow_im        <= round_split(acc_im, sum_shift);
    raw_re           <= acc_re;
    narrow_negate    <= sum_negate;
    narrow_addend    <= sum_addend;
    narrow_real_only <= sum_real_only;
  end

  // addend and saturation, registered by the caller
  function automatic logic [15:0] finish(input logic [15:0] base,
                                         input logic [17:0] rounded,
                                         input logic subtract);
    logic signed [17:0] quotient;
    logic signed [17:0] total;
    quotient = 18'($signed(rounded[17:1]));
    if (subtract)
      quotient = ~quotient;
    total = 18'($signed(base)) + quotient + 18'(rounded[0] ^ subtract);
    if (total > 18'sd32767)
      return 16'h7fff;
    else if (total < -18'sd32768)
      return 16'h8000;
    else
      return total[15:0];
  endfunction

  assign result[31:16] = finish(narrow_addend[31:16], narrow_re, narrow_negate);
  assign result[15:0]  = narrow_real_only ? 16'h0000 : finish(narrow_addend[15:0], narrow_im, narrow_negate);

  // shift range
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && term_valid && term_last)
      assert (shift <= 6'd47)
      else $error("mac_unit: shift %0d above 47", shift);
  end

endmodule
