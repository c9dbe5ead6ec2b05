module mac_array
  import csi_schedule_pkg::*;
#(
  parameter int NUM_MAC = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue,
  input  logic [7:0]   issue_link,
  input  logic [31:0]  issue_sample,
  input  logic [2:0]   issue_m,
  input  logic [2:0]   issue_h,
  input  logic [511:0] state_row,
  input  logic [127:0] regressor,

  output logic         recip_start,
  output logic [39:0]  recip_q,
  output logic [4:0]   recip_exponent,
  output logic [2:0]   recip_m,
  input  logic         recip_done,
  input  logic [14:0]  recip_rh,
  input  logic [4:0]   recip_sr,
  input  logic         recip_invalid,

  output logic         wb_valid,
  output logic [7:0]   wb_link,
  output logic [127:0] wb_w,
  output logic [319:0] wb_x,
  output logic [4:0]   wb_exponent,
  output logic [2:0]   wb_m,
  output logic         wb_invalid,
  output logic [15:0]  wb_count,
  output logic [31:0]  wb_sample,
  output logic [1:0]   wb_bank,

  output logic         pred_valid,
  output logic [7:0]   pred_link,
  output logic [1:0]   pred_horizon,
  output logic [31:0]  pred_data
);

  localparam int F = FRAME[NUM_MAC - 3];
  localparam int D = DEPTH[NUM_MAC - 3];
  localparam int RECIP_AT = RECIP_START[NUM_MAC - 3];
  localparam int RECIP_DONE_AT = RECIP_AT + 10;
  localparam int WB_AT = WB_REQ[NUM_MAC - 3];
  localparam int OUT_AT = OUT_START[NUM_MAC - 3];
  localparam int Q_AT = Q_UNIT[NUM_MAC - 3];
  localparam int W = WORD_FIELDS;

  if (D != (CHAIN[NUM_MAC - 3] + F - 1) / F) begin : g_depth_check
    $error("the schedule holds %0d links in flight for a chain of %0d", D, CHAIN[NUM_MAC - 3]);
  end

  function automatic bit on_bus(int field);
    return field <= int'(F_M33) || (field >= int'(F_U0) && field <= int'(F_U3));
  endfunction

  // frame position
  // The counter restarts on every issue, so the first issue after idle sets the frame.
  // Later issues land on frame cycle 0, which the assertion below holds.
  logic [F-1:0] frame_hot;
  logic         frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_hot <= F'(1);
    else if (issue)
      frame_hot <= F'(2);
    else
      frame_hot <= {frame_hot[F-2:0], frame_hot[F-1]};
  end

  assign frame_end = frame_hot[F-1];

  // links in flight, one per depth
  logic [D-1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      if (frame_end)
        valid <= {valid[D-2:0], 1'b0};
      if (issue)
        valid[0] <= 1'b1;
    end
  end

  // read registers as context words
  logic [31:0] bus_word [W];
  logic [4:0]  bus_exponent;
  logic [15:0] bus_count;

  always_comb begin
    for (int f = 0; f < W; f++)
      bus_word[f] = '0;
    bus_word[F_W0]  = state_row[31:0];
    bus_word[F_W1]  = state_row[63:32];
    bus_word[F_W2]  = state_row[95:64];
    bus_word[F_W3]  = state_row[127:96];
    bus_word[F_M00] = {state_row[159:144], 16'h0000};
    bus_word[F_M01] = state_row[191:160];
    bus_word[F_M02] = state_row[223:192];
    bus_word[F_M03] = state_row[255:224];
    bus_word[F_M11] = {state_row[287:272], 16'h0000};
    bus_word[F_M12] = state_row[319:288];
    bus_word[F_M13] = state_row[351:320];
    bus_word[F_M22] = {state_row[383:368], 16'h0000};
    bus_word[F_M23] = state_row[415:384];
    bus_word[F_M33] = {state_row[447:432], 16'h0000};
    bus_word[F_U0]  = regressor[31:0];
    bus_word[F_U1]  = regressor[63:32];
    bus_word[F_U2]  = regressor[95:64];
    bus_word[F_U3]  = regressor[127:96];
  end

  assign bus_exponent = state_row[452:448];
  assign bus_count    = state_row[468:453];

  // stored diagonal imaginary parts and the zero field are never read
  logic unused_state;
  assign unused_state = ^{state_row[271:256], state_row[143:128], state_row[367:352],
                          state_row[431:416], state_row[511:469]};

  // gain operand, zero for an invalid update so that w' = w
  // It is read straight from the reciprocal, which holds its result until the next
  // link's result, so every gain term must sit within one frame of done.
  logic [31:0] rh_word;
  assign rh_word = recip_invalid ? 32'h0000_0000 : {1'b0, recip_rh, 16'h0000};

  // unit results
  logic [31:0] unit_result [NUM_MAC];
  logic [39:0] unit_raw_re [NUM_MAC];
  logic        unit_result_valid [NUM_MAC];

  // context clocks, one gate per depth
  // A depth's clock runs only for its own loads: the shift at the frame end, the
  // result captures that the table puts into it and, in depth 0, the issue.
  function automatic logic [F-1:0] capture_mask(int depth);
    logic [F-1:0] mask;
    mask = '0;
    for (int f = 0; f < W; f++) begin
      if (capture_cycle(NUM_MAC, field_t'(f)) >= 0
          && (capture_cycle(NUM_MAC, field_t'(f)) + 1) / F == depth
          && held(NUM_MAC, depth, field_t'(f)))
        mask[capture_cycle(NUM_MAC, field_t'(f)) % F] = 1'b1;
    end
    if (held(NUM_MAC, depth, F_SR) && depth == first_depth(NUM_MAC, F_SR))
      mask[RECIP_DONE_AT % F] = 1'b1;
    if (held(NUM_MAC, depth, F_INVALID) && depth == first_depth(NUM_MAC, F_INVALID))
      mask[RECIP_DONE_AT % F] = 1'b1;
    return mask;
  endfunction

  logic         active;
  logic [D-1:0] context_enable;
  logic         context_clk [D];

  assign active = issue | (valid != '0);

  for (genvar d = 0; d < D; d++) begin : g_context_gate
    localparam logic [F-1:0] CAPTURE_MASK = capture_mask(d);
    if (d == 0) begin : g_first
      assign context_enable[d] = issue | (active & |(frame_hot & CAPTURE_MASK));
    end else begin : g_later
      assign context_enable[d] = active & (frame_end | |(frame_hot & CAPTURE_MASK));
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (context_enable[d]),
      .test_enable (scan_en),
      .gated_clk   (context_clk[d])
    );
  end

  // context words
  logic [31:0] context_word [D][W];

  for (genvar d = 0; d < D; d++) begin : g_word_depth
    logic [31:0] word [W];

    for (genvar f = 0; f < W; f++) begin : g_word
      localparam field_t FIELD = field_t'(f);
      localparam int CAPTURE = capture_cycle(NUM_MAC, FIELD);
      localparam int CAPTURE_UNIT = capture_unit(NUM_MAC, FIELD);
      if (held(NUM_MAC, d, FIELD)) begin : g_held
        if (FIELD == F_SAMPLE) begin : g_issue
          always_ff @(posedge context_clk[d]) begin
            if (d == 0) begin
              if (issue)
                word[f] <= issue_sample;
            end else if (frame_end) begin
              word[f] <= context_word[d == 0 ? 0 : d - 1][f];
            end
          end
        end else if (CAPTURE >= 0 && (CAPTURE + 1) / F == d) begin : g_capture
          always_ff @(posedge context_clk[d]) begin
            if (frame_hot[CAPTURE % F])
              word[f] <= unit_result[CAPTURE_UNIT];
          end

          // Checks also need the reset register high at the previous edge. At the first
          // edge it still holds its power-up value, and $past gives 0 there.
          always_ff @(posedge clk) begin
            if (rst_n && $past(rst_n) && frame_hot[CAPTURE % F] && valid[CAPTURE / F])
              assert (unit_result_valid[CAPTURE_UNIT])
              else $error("mac_array: result of %s missing in chain cycle %0d", FIELD.name(), CAPTURE);
          end
        end else if (on_bus(f) && d == 1) begin : g_bus
          always_ff @(posedge context_clk[d]) begin
            if (frame_end)
              word[f] <= bus_word[f];
          end
        end else begin : g_shift
          always_ff @(posedge context_clk[d]) begin
            if (frame_end)
              word[f] <= context_word[d == 0 ? 0 : d - 1][f];
          end
        end
      end
    end
  
    assign context_word[d] = word;
  end

  // operand view: live read registers in depth 0, live reciprocal result, else context
  logic [31:0] view [D][W];

  for (genvar d = 0; d < D; d++) begin : g_view_depth
    for (genvar f = 0; f < W; f++) begin : g_view
      if (f == int'(F_RH)) begin : g_rh
        assign view[d][f] = rh_word;
      end else if (on_bus(f) && d == 0) begin : g_bus
        assign view[d][f] = bus_word[f];
      end else if (held(NUM_MAC, d, field_t'(f))) begin : g_held
        assign view[d][f] = context_word[d][f];
      end else begin : g_none
        assign view[d][f] = '0;
      end
    end
  end

  // context scalars
  logic [7:0]  context_link [D];
  logic [2:0]  context_m [D];
  logic [2:0]  context_horizon [D];
  logic [15:0] context_count [D];
  logic [4:0]  context_exponent [D];
  logic [4:0]  context_sr [D];
  logic        context_invalid [D];

  logic [15:0] view_count [D];
  logic [4:0]  view_exponent [D];

  for (genvar d = 0; d < D; d++) begin : g_scalar
    if (held(NUM_MAC, d, F_LINK)) begin : g_link
      logic [7:0] link;
      logic [2:0] horizon;

      always_ff @(posedge context_clk[d]) begin
        if (d == 0) begin
          if (issue) begin
            link <= issue_link;
            horizon <= issue_h;
          end
        end else if (frame_end) begin
          link <= context_link[d == 0 ? 0 : d - 1];
          horizon <= context_horizon[d == 0 ? 0 : d - 1];
        end
      end

      assign context_link[d]    = link;
      assign context_horizon[d] = horizon;
    end

    if (held(NUM_MAC, d, F_MVALUE)) begin : g_m
      logic [2:0] m;

      always_ff @(posedge context_clk[d]) begin
        if (d == 0) begin
          if (issue)
            m <= issue_m;
        end else if (frame_end) begin
          m <= context_m[d == 0 ? 0 : d - 1];
        end
      end

      assign context_m[d] = m;
    end

    if (held(NUM_MAC, d, F_EXPONENT)) begin : g_exponent
      logic [4:0] exponent;

      always_ff @(posedge context_clk[d]) begin
        if (frame_end)
          exponent <= d == 1 ? bus_exponent : context_exponent[d == 0 ? 0 : d - 1];
      end

      assign context_exponent[d] = exponent;
    end
    assign view_exponent[d] = d == 0 ? bus_exponent : context_exponent[d];

    if (held(NUM_MAC, d, F_COUNT)) begin : g_count
      logic [15:0] count;

      always_ff @(posedge context_clk[d]) begin
        if (frame_end)
          count <= d == 1 ? bus_count : context_count[d == 0 ? 0 : d - 1];
      end

      assign context_count[d] = count;
    end
    assign view_count[d] = d == 0 ? bus_count : context_count[d];

    if (held(NUM_MAC, d, F_SR)) begin : g_sr
      logic [4:0] sr;

      always_ff @(posedge context_clk[d]) begin
        if (d == first_depth(NUM_MAC, F_SR)) begin
          if (frame_hot[RECIP_DONE_AT % F])
            sr <= recip_sr;
        end else if (frame_end) begin
          sr <= context_sr[d == 0 ? 0 : d - 1];
        end
      end

      assign context_sr[d] = sr;
    end

    if (held(NUM_MAC, d, F_INVALID)) begin : g_invalid
      logic invalid;

      always_ff @(posedge context_clk[d]) begin
        if (d == first_depth(NUM_MAC, F_INVALID)) begin
          if (frame_hot[RECIP_DONE_AT % F])
            invalid <= recip_invalid;
        end else if (frame_end) begin
          invalid <= context_invalid[d == 0 ? 0 : d - 1];
        end
      end

      assign context_invalid[d] = invalid;
    end
  end

  // MAC units
  for (genvar u = 0; u < NUM_MAC; u++) begin : g_unit
    logic [F-1:0] select_valid;
    logic [F-1:0] select_first;
    logic [F-1:0] select_last;
    logic [F-1:0] select_conj;
    logic [F-1:0] select_negate;
    logic [F-1:0] select_real_only;
    logic [31:0]  choice_a [F];
    logic [31:0]  choice_b [F];
    logic [31:0]  choice_addend [F];
    logic [5:0]   choice_shift [F];

    for (genvar t = 0; t < F; t++) begin : g_cycle
      localparam term_t ENTRY = term_at(NUM_MAC, t, u);
      localparam int DEPTH_AT = int'(ENTRY.depth);
      if (ENTRY.valid) begin : g_term
        assign select_valid[t]     = frame_hot[t] & valid[DEPTH_AT];
        assign select_first[t]     = ENTRY.first;
        assign select_last[t]      = ENTRY.last;
        assign select_conj[t]      = ENTRY.conj_a;
        assign select_negate[t]    = ENTRY.negate;
        assign select_real_only[t] = ENTRY.real_only;
        assign choice_a[t]         = view[DEPTH_AT][ENTRY.a];
        assign choice_b[t]         = view[DEPTH_AT][ENTRY.b];
        if (ENTRY.addend == F_NONE) begin : g_no_addend
          assign choice_addend[t] = '0;
        end else begin : g_addend
          assign choice_addend[t] = view[DEPTH_AT][ENTRY.addend];
        end
        case (ENTRY.shift)
          SHIFT_S12: begin : g_s12
            assign choice_shift[t] = 6'd12;
          end
          SHIFT_S15: begin : g_s15
            assign choice_shift[t] = 6'd15;
          end
          SHIFT_S17: begin : g_s17
            assign choice_shift[t] = 6'd17;
          end
          SHIFT_SW: begin : g_sw
            assign choice_shift[t] = 6'(7'd30 + 7'(context_sr[DEPTH_AT]) - 7'(view_exponent[DEPTH_AT]));
          end
          SHIFT_SP: begin : g_sp
            assign choice_shift[t] = 6'(7'd25 + 7'(context_sr[DEPTH_AT]) - 7'(view_exponent[DEPTH_AT]));
          end
          default: begin : g_s0
            assign choice_shift[t] = 6'd0;
          end
        endcase
      end else begin : g_idle
        assign select_valid[t]     = 1'b0;
        assign select_first[t]     = 1'b0;
        assign select_last[t]      = 1'b0;
        assign select_conj[t]      = 1'b0;
        assign select_negate[t]    = 1'b0;
        assign select_real_only[t] = 1'b0;
        assign choice_a[t]         = '0;
        assign choice_b[t]         = '0;
        assign choice_addend[t]    = '0;
        assign choice_shift[t]     = '0;
      end
    end

    // operand select
    logic        term_valid;
    logic        term_first;
    logic        term_last;
    logic        conj_a;
    logic        negate;
    logic        real_only;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] addend;
    logic [5:0]  shift;

    always_comb begin
      term_valid = |select_valid;
      term_first = |(frame_hot & select_first);
      term_last  = |(frame_hot & select_last);
      conj_a     = |(frame_hot & select_conj);
      negate     = |(frame_hot & select_negate);
      real_only  = |(frame_hot & select_real_only);
      operand_a  = '0;
      operand_b  = '0;
      addend     = '0;
      shift      = '0;
      for (int t = 0; t < F; t++) begin
        if (frame_hot[t]) begin
          operand_a = operand_a | choice_a[t];
          operand_b = operand_b | choice_b[t];
          addend    = addend | choice_addend[t];
          shift     = shift | choice_shift[t];
        end
      end
    end

    mac_unit u_mac (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .term_valid   (term_valid),
      .term_first   (term_first),
      .term_last    (term_last),
      .a            (operand_a),
      .b            (operand_b),
      .conj_a       (conj_a),
      .shift        (shift),
      .negate       (negate),
      .addend       (addend),
      .real_only    (real_only),
      .result_valid (unit_result_valid[u]),
      .result       (unit_result[u]),
      .raw_re       (unit_raw_re[u])
    );
  end

  // reciprocal request
  always_ff @(posedge clk) begin
    if (!rst_n)
      recip_start <= 1'b0;
    else
      recip_start <= frame_hot[(RECIP_AT - 1) % F] & valid[(RECIP_AT - 1) / F];
  end

  assign recip_q        = unit_raw_re[Q_AT];
  assign recip_exponent = view_exponent[RECIP_AT / F];
  assign recip_m        = context_m[RECIP_AT / F];

  // write-back request
  // The data come straight from the context and hold only in the cycle of wb_valid,
  // because the context shifts at the next frame end.
  localparam int WB_DEPTH = WB_AT / F;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_valid <= 1'b0;
    else
      wb_valid <= frame_hot[(WB_AT - 1) % F] & valid[(WB_AT - 1) / F];
  end

  assign wb_link     = context_link[WB_DEPTH];
  assign wb_w        = {context_word[WB_DEPTH][F_WN3], context_word[WB_DEPTH][F_WN2],
                        context_word[WB_DEPTH][F_WN1], context_word[WB_DEPTH][F_WN0]};
  assign wb_x        = {context_word[WB_DEPTH][F_X33], context_word[WB_DEPTH][F_X23],
                        context_word[WB_DEPTH][F_X22], context_word[WB_DEPTH][F_X13],
                        context_word[WB_DEPTH][F_X12], context_word[WB_DEPTH][F_X11],
                        context_word[WB_DEPTH][F_X03], context_word[WB_DEPTH][F_X02],
                        context_word[WB_DEPTH][F_X01], context_word[WB_DEPTH][F_X00]};
  assign wb_exponent = view_exponent[WB_DEPTH];
  assign wb_m        = context_m[WB_DEPTH];
  assign wb_invalid  = context_invalid[WB_DEPTH];
  assign wb_count    = view_count[WB_DEPTH] + 16'd1;
  assign wb_sample   = context_word[WB_DEPTH][F_SAMPLE];
  assign wb_bank     = view_count[WB_DEPTH][1:0];

  // predictions, beat k loaded in chain cycle OUT_AT + k - 1
  logic        beat_valid [4];
  logic [7:0]  beat_link [4];
  logic [31:0] beat_data [4];

  for (genvar k = 0; k < 4; k++) begin : g_beat
    localparam int LOAD = OUT_AT + k - 1;
    localparam int LOAD_DEPTH = LOAD / F;
    localparam field_t HAT = field_t'(int'(F_HAT1) + k);
    assign beat_valid[k] = frame_hot[LOAD % F] & valid[LOAD_DEPTH]
                           & (context_horizon[LOAD_DEPTH] > 3'(k));
    assign beat_link[k]  = context_link[LOAD_DEPTH];
    assign beat_data[k]  = context_word[LOAD_DEPTH][HAT];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= beat_valid[0] | beat_valid[1] | beat_valid[2] | beat_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (beat_valid[k]) begin
        pred_link    <= beat_link[k];
        pred_horizon <= 2'(k);
        pred_data    <= beat_data[k];
      end
    end
  end

  // schedule rules
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n)) begin
      if (issue && (valid != '0))
        assert (frame_hot[0])
        else $error("mac_array: issue outside frame cycle 0 with links in flight");
      if (valid[RECIP_DONE_AT / F] && frame_hot[RECIP_DONE_AT % F])
        assert (recip_done)
        else $error("mac_array: reciprocal not done 10 cycles after its start");
      if (recip_done)
        assert (valid[RECIP_DONE_AT / F] && frame_hot[RECIP_DONE_AT % F])
        else $error("mac_array: reciprocal done outside its chain cycle");
    end
  end

  // narrowing shift of every sum
  // Sw and SP stay at or under 30 and 25 because sr never exceeds E, so no sum reaches
  // the sticky mask bits for shifts of 31 and more. A unit takes the shift with the last
  // term of its sum. The units themselves accept any shift, so the check sits here.
  for (genvar u = 0; u < NUM_MAC; u++) begin : g_shift_check
    always_ff @(posedge clk) begin
      if (rst_n && $past(rst_n) && g_unit[u].term_valid && g_unit[u].term_last)
        assert (g_unit[u].shift <= 6'd30)
        else $error("mac_array: unit %0d narrows a sum by %0d, above 30", u, g_unit[u].shift);
    end
  end

  // reciprocal result against the exponent that formed G
  // sr > E needs G of at least 2^(20+E), so q of at least 2^36, while q stays below 2^33.
  // The reciprocal registers its inputs at the start and is done 10 cycles later.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && $past(rst_n, 10) && recip_done)
      assert (recip_sr <= $past(recip_exponent, 10))
      else $error("mac_array: sr %0d above the exponent %0d", recip_sr, $past(recip_exponent, 10));
  end

  // sr against the exponent of the same link
  // Depth first_depth(F_SR) holds the previous link's sr until the reciprocal is done.
  function automatic logic [F-1:0] sr_loaded(int depth);
    logic [F-1:0] mask;
    for (int t = 0; t < F; t++)
      mask[t] = depth * F + t > RECIP_DONE_AT;
    return mask;
  endfunction

  for (genvar d = 0; d < D; d++) begin : g_sr_check
    if (held(NUM_MAC, d, F_SR) && held(NUM_MAC, d, F_EXPONENT)) begin : g_held
      localparam logic [F-1:0] LOADED = sr_loaded(d);

      always_ff @(posedge clk) begin
        if (rst_n && $past(rst_n) && valid[d] && |(frame_hot & LOADED))
          assert (context_sr[d] <= context_exponent[d])
          else $error("mac_array: sr %0d above the exponent %0d in depth %0d", context_sr[d], context_exponent[d], d);
      end
    end
  end

  // unbroken sums
  // A unit qualifies when every term after the first of its sum has a term of the
  // same operation, not the last, on the same unit one chain cycle earlier. The check
  // reads the unit's select, which its combine stage follows three cycles later, since
  // a read through the unit's ports would cross a module boundary that sign-off keeps.
  function automatic bit sums_unbroken(int unit);
    int cycle;
    for (int t = 0; t < F; t++) begin
      if (term_at(NUM_MAC, t, unit).valid && !term_at(NUM_MAC, t, unit).first) begin
        cycle = int'(term_at(NUM_MAC, t, unit).depth) * F + t - 1;
        if (cycle < 0
            || !term_at(NUM_MAC, cycle % F, unit).valid
            || term_at(NUM_MAC, cycle % F, unit).last
            || term_at(NUM_MAC, cycle % F, unit).op != term_at(NUM_MAC, t, unit).op
            || int'(term_at(NUM_MAC, cycle % F, unit).depth) != cycle / F)
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  for (genvar u = 0; u < NUM_MAC; u++) begin : g_sum_check
    if (sums_unbroken(u)) begin : g_unbroken
      always_ff @(posedge clk) begin
        if (rst_n && $past(rst_n) && g_unit[u].term_valid && !g_unit[u].term_first)
          assert ($past(g_unit[u].term_valid) && !$past(g_unit[u].term_last))
          else $error("mac_array: unit %0d takes a term that follows no open term of its sum", u);
      end
    end
  end

  // context fields against the link that loaded them
  // Nothing stalls once a link is issued, because the frame counter turns every cycle and
  // the depths shift at every frame end. A field read in chain cycle c must therefore have
  // been loaded for the same link exactly c minus its load cycle earlier.
  function automatic int loaded_at(field_t field, int depth);
    if (field == F_SAMPLE)
      return 0;
    if (field == F_SR || field == F_INVALID)
      return RECIP_DONE_AT;
    if (on_bus(int'(field)))
      return depth == 0 ? -1 : F - 1;
    return capture_cycle(NUM_MAC, field);
  endfunction

  function automatic field_t operand_field(int cycle, int unit, int index);
    case (index)
      0: return term_at(NUM_MAC, cycle, unit).a;
      1: return term_at(NUM_MAC, cycle, unit).b;
      2: return term_at(NUM_MAC, cycle, unit).addend;
      default: return term_at(NUM_MAC, cycle, unit).shift inside {SHIFT_SW, SHIFT_SP} ? F_SR : F_NONE;
    endcase
  endfunction

  // verilator lint_off TICKCOUNT
  // operands
  for (genvar u = 0; u < NUM_MAC; u++) begin : g_operand_check
    for (genvar t = 0; t < F; t++) begin : g_cycle
      localparam term_t ENTRY = term_at(NUM_MAC, t, u);
      localparam int DEPTH_AT = int'(ENTRY.depth);
      localparam int CYCLE = DEPTH_AT * F + t;

      for (genvar k = 0; k < 4; k++) begin : g_field
        localparam field_t FIELD = operand_field(t, u, k);
        localparam int LOAD = loaded_at(FIELD, DEPTH_AT);
        localparam int BACK = CYCLE - LOAD;

        if (ENTRY.valid && LOAD >= 0 && BACK < 1) begin : g_order
          $error("field %0d is read in chain cycle %0d, before its load in chain cycle %0d", int'(FIELD), CYCLE, LOAD);
        end else if (ENTRY.valid && LOAD >= 0) begin : g_loaded
          always_ff @(posedge clk) begin
            if (rst_n && $past(rst_n) && $past(rst_n, BACK) && frame_hot[t] && valid[DEPTH_AT])
              assert ($past(LOAD == 0 ? issue : frame_hot[LOAD % F] && valid[LOAD / F], BACK)
                      && $past(LOAD == 0 ? issue_link : context_link[LOAD / F], BACK) == context_link[DEPTH_AT])
              else $error("mac_array: %s read by unit %0d in chain cycle %0d was not loaded for its link in chain cycle %0d",
                          FIELD.name(), u, CYCLE, LOAD);
          end
        end
      end
    end
  end

  // reciprocal input, every term of q
  for (genvar t = 0; t < F; t++) begin : g_q_check
    localparam term_t ENTRY = term_at(NUM_MAC, t, Q_AT);
    localparam int CYCLE = int'(ENTRY.depth) * F + t;
    localparam int BACK = RECIP_AT - CYCLE;

    if (ENTRY.valid && ENTRY.op == OP_Q) begin : g_term
      always_ff @(posedge clk) begin
        if (rst_n && $past(rst_n) && $past(rst_n, BACK) && recip_start)
          assert ($past(frame_hot[t] && valid[int'(ENTRY.depth)], BACK)
                  && $past(context_link[int'(ENTRY.depth)], BACK) == context_link[RECIP_AT / F])
          else $error("mac_array: q taken in chain cycle %0d without its term of chain cycle %0d", RECIP_AT, CYCLE);
      end
    end
  end

  // write-back fields
  for (genvar f = 0; f < W + 2; f++) begin : g_write_check
    localparam field_t FIELD = f == W ? F_INVALID : f == W + 1 ? F_SAMPLE : field_t'(f);
    localparam int LOAD = loaded_at(FIELD, WB_DEPTH);
    localparam int BACK = WB_AT - LOAD;

    if (FIELD == F_INVALID || FIELD == F_SAMPLE || (FIELD >= F_WN0 && FIELD <= F_X33)) begin : g_stored
      always_ff @(posedge clk) begin
        if (rst_n && $past(rst_n) && $past(rst_n, BACK) && wb_valid)
          assert ($past(LOAD == 0 ? issue : frame_hot[LOAD % F] && valid[LOAD / F], BACK)
                  && $past(LOAD == 0 ? issue_link : context_link[LOAD / F], BACK) == wb_link)
          else $error("mac_array: %s written back in chain cycle %0d was not loaded for its link in chain cycle %0d",
                      FIELD.name(), WB_AT, LOAD);
      end
    end
  end

  // predictions
  for (genvar k = 0; k < 4; k++) begin : g_beat_check
    localparam int CYCLE = OUT_AT + k - 1;
    localparam field_t FIELD = field_t'(int'(F_HAT1) + k);
    localparam int LOAD = loaded_at(FIELD, CYCLE / F);
    localparam int BACK = CYCLE - LOAD;

    always_ff @(posedge clk) begin
      if (rst_n && $past(rst_n) && $past(rst_n, BACK) && beat_valid[k])
        assert ($past(frame_hot[LOAD % F] && valid[LOAD / F], BACK)
                && $past(context_link[LOAD / F], BACK) == beat_link[k])
        else $error("mac_array: %s sent in chain cycle %0d was not loaded for its link in chain cycle %0d",
                    FIELD.name(), CYCLE, LOAD);
    end
  end
  // verilator lint_on TICKCOUNT

endmodule
