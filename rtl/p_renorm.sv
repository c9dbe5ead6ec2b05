module p_renorm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [319:0] y,
  input  logic [4:0]   exponent,
  input  logic         invalid,
  output logic         done,
  output logic [319:0] m_out,
  output logic [4:0]   e_out
);

  localparam int LATENCY = 2;

  localparam int PARTS = 20;
  localparam logic [4:0] MAX_EXPONENT = 5'd25;
  localparam logic [4:0] RELOAD_EXPONENT = 5'd25;
  localparam logic signed [15:0] RELOAD_MANTISSA = 16'sd8192;
  localparam logic signed [15:0] DIAGONAL_LOAD = 16'sd32;

  // parts in y order, real part of entry i at 2i and imaginary part at 2i+1
  function automatic logic is_diagonal(input int entry);
    return entry == 0 || entry == 4 || entry == 7 || entry == 9;
  endfunction

  // The imaginary parts of the diagonal are zero, so they get no register.
  function automatic logic is_zero_part(input int part);
    is_zero_part = (part % 2 == 1) & is_diagonal(part / 2);
  endfunction

  // stage valid bits
  logic [LATENCY-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[LATENCY-2:0], start};
  end

  assign done = stage_valid[LATENCY-1];

  // largest magnitude
  // The magnitudes are ORed together because floor(log2 A) is the highest bit set in
  // any of them, and that is all the renormalization needs to know of A.
  logic signed [15:0] parts_in [PARTS];
  logic [15:0]        magnitude_any;

  always_comb begin
    magnitude_any = '0;
    for (int entry = 0; entry < PARTS / 2; entry++) begin
      parts_in[2 * entry]     = y[32 * entry + 16 +: 16];
      parts_in[2 * entry + 1] = is_diagonal(entry) ? 16'sd0 : y[32 * entry +: 16];
    end
    for (int part = 0; part < PARTS; part++)
      magnitude_any = magnitude_any | (parts_in[part][15] ? 16'(-parts_in[part]) : parts_in[part]);
  end

  // first stage, loaded only with a start
  // The stage is read only in the cycle after a start (stage_valid[0], when the result
  // registers load), so its clock is gated by start; in the shift mode the gate stays open.
  logic signed [15:0] parts1 [PARTS];
  logic [15:0]        magnitude1;
  logic [4:0]         exponent1;
  logic               invalid1;
  logic               stage1_clk;

  clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    for (int part = 0; part < PARTS; part++)
      if (!is_zero_part(part))
        parts1[part] <= parts_in[part];
    magnitude1 <= magnitude_any;
    exponent1  <= exponent;
    invalid1   <= invalid;
  end

  // step 9, halve or shift up
  function automatic logic signed [15:0] halve_rounded(input logic signed [15:0] value);
    logic signed [15:0] quotient;
    quotient = value >>> 1;
    return quotient + 16'(value[0] & quotient[0]);
  endfunction

  logic [3:0]         top_bit;
  logic               halve;
  logic               grow;
  logic [4:0]         grow_by;
  logic signed [15:0] parts_scaled [PARTS];
  logic [4:0]         exponent_scaled;

  always_comb begin
    top_bit = '0;
    for (int k = 0; k < 16; k++)
      if (magnitude1[k])
        top_bit = 4'(k);
    halve   = magnitude1[15] | magnitude1[14];
    grow    = (magnitude1 != '0) && (magnitude1[15:13] == 3'b000);
    grow_by = 5'(4'd13 - top_bit);
    if (grow_by > exponent1)
      grow_by = exponent1;
    for (int part = 0; part < PARTS; part++)
      if (is_zero_part(part))
        parts_scaled[part] = 16'sd0;
      else if (halve)
        parts_scaled[part] = halve_rounded(parts1[part]);
      else if (grow)
        parts_scaled[part] = parts1[part] <<< grow_by;
      else
        parts_scaled[part] = parts1[part];
    if (halve)
      exponent_scaled = (exponent1 >= MAX_EXPONENT) ? MAX_EXPONENT : exponent1 + 5'd1;
    else if (grow)
      exponent_scaled = exponent1 - grow_by;
    else
      exponent_scaled = exponent1;
  end

  // steps 10 and 11, diagonal load and reload
  function automatic logic signed [15:0] load_diagonal(input logic signed [15:0] value);
    logic signed [16:0] total;
    total = 17'(value) + 17'(DIAGONAL_LOAD);
    if (total > 17'sd32767)
      return 16'sh7fff;
    else
      return total[15:0];
  endfunction

  logic signed [15:0] parts_loaded [PARTS];
  logic               reload;
  logic signed [15:0] parts_next [PARTS];
  logic [4:0]         e_next;

  always_comb begin
    reload = invalid1;
    for (int part = 0; part < PARTS; part++)
      parts_loaded[part] = parts_scaled[part];
    for (int entry = 0; entry < PARTS / 2; entry++) begin
      if (is_diagonal(entry)) begin
        parts_loaded[2 * entry] = load_diagonal(parts_scaled[2 * entry]);
        if (parts_loaded[2 * entry] <= 16'sd0)
          reload = 1'b1;
      end
    end
    for (int part = 0; part < PARTS; part++)
      if (!reload)
        parts_next[part] = parts_loaded[part];
      else if (part % 2 == 0 && is_diagonal(part / 2))
        parts_next[part] = RELOAD_MANTISSA;
      else
        parts_next[part] = 16'sd0;
    e_next = reload ? RELOAD_EXPONENT : exponent_scaled;
  end

  // result, held until the next one
  logic signed [15:0] parts_out [PARTS];

  always_ff @(posedge clk) begin
    if (stage_valid[LATENCY-2]) begin
      for (int part = 0; part < PARTS; part++)
        if (!is_zero_part(part))
          parts_out[part] <= parts_next[part];
      e_out <= e_next;
    end
  end

  always_comb begin
    for (int entry = 0; entry < PARTS / 2; entry++)
      m_out[32 * entry +: 32] = {parts_out[2 * entry], is_diagonal(entry) ? 16'sd0 : parts_out[2 * entry + 1]};
  end

  // OR of magnitudes against the largest magnitude
  function automatic int highest_bit(input logic [16:0] value);
    highest_bit = -1;
    for (int k = 0; k < 17; k++)
      if (value[k])
        highest_bit = k;
  endfunction

  function automatic logic [16:0] largest_magnitude(input logic [319:0] row);
    logic signed [16:0] part;
    logic [16:0]        largest;
    largest = '0;
    for (int entry = 0; entry < PARTS / 2; entry++) begin
      part = 17'($signed(row[32 * entry + 16 +: 16]));
      if (part < 0)
        part = -part;
      if (17'(part) > largest)
        largest = 17'(part);
      if (!is_diagonal(entry)) begin
        part = 17'($signed(row[32 * entry +: 16]));
        if (part < 0)
          part = -part;
        if (17'(part) > largest)
          largest = 17'(part);
      end
    end
    return largest;
  endfunction

  // gated first stage against the free-running stage that it replaced
  // In every cycle that reads the stage, it holds what a register loaded at every edge
  // would hold: the stage's inputs at the last edge.
  logic [255:0] parts_in_kept;
  logic [255:0] parts1_kept;

  always_comb begin
    int kept;
    kept          = 0;
    parts_in_kept = '0;
    parts1_kept   = '0;
    for (int part = 0; part < PARTS; part++)
      if (!is_zero_part(part)) begin
        parts_in_kept[16 * kept +: 16] = parts_in[part];
        parts1_kept[16 * kept +: 16]   = parts1[part];
        kept++;
      end
  end

  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && stage_valid[0])
      assert ({parts1_kept, magnitude1, exponent1, invalid1} == $past({parts_in_kept, magnitude_any, exponent, invalid}))
      else $error("p_renorm: gated first stage read with a value that the free-running stage would have replaced");
  end

  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && start) begin
      assert (largest_magnitude(y) == '0 || highest_bit(17'(magnitude_any)) == highest_bit(largest_magnitude(y)))
      else $error("p_renorm: highest bit %0d of the magnitude OR, %0d of the largest magnitude",
                  highest_bit(17'(magnitude_any)), highest_bit(largest_magnitude(y)));
      assert ((magnitude_any == '0) == (largest_magnitude(y) == '0))
      else $error("p_renorm: magnitude OR %0h with the largest magnitude %0d", magnitude_any, largest_magnitude(y));
    end
  end

endmodule
