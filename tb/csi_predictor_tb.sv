module csi_predictor_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 1 << 15;
  localparam int RESET_CYCLES = 4;
  localparam int INIT_CYCLES = 256;
  localparam int INIT_SLACK = 8;
  localparam int IDLE_LIMIT = 12000;
  localparam int MAX_CYCLES = 1000000;
  localparam int TAIL_CYCLES = 300;
  localparam int SWEEP_BEATS = 1024;
  localparam int LONG_STALL = 5000;
  localparam int FULL_WAIT = 64;
  localparam int FILL_TIMEOUT = 2000;

  // smallest LINK_DONE of the schedule table, and a window 4 cycles shorter for the input
  // register and the queue
  localparam int LINK_DONE_MIN = 52;
  localparam int QUEUED_WINDOW = LINK_DONE_MIN - 4;

  // restart rows
  localparam int ROW_QUEUED = 0;
  localparam int ROW_IN_FLIGHT = 1;
  localparam int ROW_TWO_SAME = 2;
  localparam int ROW_TWO_OTHER = 3;
  localparam int ROW_DROPPED = 4;
  localparam int ROW_PILOT_BEHIND = 5;
  localparam int ROW_RESET = 6;
  localparam int ROWS = 7;

  // m clamp rows
  localparam int CLAMP_LOW = 0;
  localparam int CLAMP_HIGH = 1;
  localparam int CLAMP_QUEUED = 2;
  localparam int CLAMP_ROWS = 3;

  // policies
  localparam int IN_BACK_TO_BACK = 0;
  localparam int IN_RANDOM = 1;
  localparam int IN_SLOW = 2;
  localparam int OUT_ALWAYS = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_FILL = 2;
  localparam int OUT_LONG = 3;

  logic        core_clk;
  logic        core_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [7:0]  in_link = '0;
  logic [1:0]  in_type = '0;
  logic        out_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire         in_ready;
  wire         out_valid;
  wire  [31:0] out_data;
  wire  [7:0]  out_link;
  wire  [1:0]  out_horizon;
  wire  [7:0]  scan_out;

  csi_predictor dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_link     (in_link),
    .in_type     (in_type),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_link    (out_link),
    .out_horizon (out_horizon),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clock
  real period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b1;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // stimulus random numbers, the same in every simulator
  int unsigned random_state = 32'h1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random() % limit;
  endfunction

  // case files
  string case_dir = "tests/cases";
  string test_name = "workload";
  string current_case = "";
  logic [43:0] in_memory [MAX_BEATS + 1];
  logic [43:0] out_memory [MAX_BEATS + 1];
  int in_count = 0;
  int out_count = 0;

  // run state
  int errors = 0;
  int cycle = 0;
  bit reset_seen = 1'b0;
  bit reset_last = 1'b0;
  int reset_left = RESET_CYCLES;
  int release_edge = -1;
  bit init_measured = 1'b1;
  int in_policy = IN_RANDOM;
  int out_policy = OUT_RANDOM;
  bit in_moved = 1'b0;
  int in_index = 0;
  int in_gap = 0;
  int out_index = 0;
  int idle_cycles = 0;
  bit hold_out = 1'b0;
  logic [41:0] held_beat;

  // output ready state
  int ready_low_left = 0;
  int ready_high_left = 0;
  int blocked_cycles = 0;
  int fill_events = 0;
  bit long_stall_done = 1'b0;

  // mid-traffic reset
  bit reset_armed = 1'b0;
  int reset_at_beat = 0;
  bit reset_with_ready = 1'b0;
  int reset_wait = 0;
  bit switch_pending = 1'b0;
  bit drop_held = 1'b0;
  int reset_a_outputs = 0;
  bit taken_at_reset_edge = 1'b0;

  // first beat after the init sweep
  bit first_beat_wait = 1'b0;

  // cases read after the first, each after a minimum-length reset, with their own policies
  string follow_case [$];
  int follow_in_policy [$];
  int follow_out_policy [$];

  // stream order as the block must see it
  localparam int KIND_OTHER = 0;
  localparam int KIND_PILOT = 1;
  localparam int KIND_RESTART = 2;
  localparam int KIND_CLAMP = 3;
  int stream_m = 4;
  int stream_h = 4;
  int stream_n = 256;
  int pilot_last [256];
  int pilot_before_last [256];
  int previous_kind = KIND_OTHER;
  int previous_link = 0;

  // reset marks
  int mark_beats = 0;
  bit mark_hold = 1'b0;
  int marks_applied = 0;
  int cut_link = -1;
  bit cut_queued = 1'b0;
  int cut_m = 0;
  int cut_h = 0;
  int cut_pilots = 0;

  // restart rows reached, by m and H
  int restart_rows [ROWS][8][5];
  bit restart_read = 1'b0;

  // m clamp rows reached, by H
  int clamp_rows [CLAMP_ROWS][5];
  bit clamp_read = 1'b0;
  bit clamp_queued_required = 1'b0;
  int clamp_row = 0;
  bit clamp_queued = 1'b0;

  // workload figures
  int first_pilot_edge = -1;
  int sweep_edge [3] = '{-1, -1, -1};

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    $error("%s", message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic load_case(string name);
    string path;
    in_memory[0] = '1;
    out_memory[0] = '1;
    path = {case_dir, "/", name, ".in.hex"};
    $readmemh(path, in_memory);
    path = {case_dir, "/", name, ".out.hex"};
    $readmemh(path, out_memory);
    if ($isunknown(in_memory[0]) || in_memory[0] >= 44'(MAX_BEATS) || $isunknown(out_memory[0]) || out_memory[0] >= 44'(MAX_BEATS)) begin
      fail($sformatf("case %s could not be read from %s", name, case_dir));
      $display("BENCH FAIL");
      $finish;
    end
    in_count = int'(in_memory[0]);
    out_count = int'(out_memory[0]);
    in_index = 0;
    out_index = 0;
    in_gap = 0;
    in_moved = 1'b0;
    current_case = name;
    if (name == "restart")
      restart_read = 1'b1;
    // a held output can stall the input past the queued window, so the queued row is required only
    // where the output is always ready
    if (name == "config_queue") begin
      clamp_read = 1'b1;
      clamp_queued_required |= out_policy == OUT_ALWAYS;
    end
    $display("case %s: %0d input beats, %0d output beats", name, in_count, out_count);
  endtask

  function automatic int draw_gap();
    int unsigned roll;
    if (in_policy == IN_BACK_TO_BACK)
      return 0;
    if (in_policy == IN_SLOW)
      return 5 + random_below(40);
    roll = random_below(100);
    if (roll < 50)
      return 0;
    if (roll < 90)
      return 1 + random_below(3);
    return 4 + random_below(40);
  endfunction

  // dut outputs after the last edge
  task automatic observe();
    int since_release;

    if (reset_seen && $isunknown({in_ready, out_valid}))
      fail($sformatf("control output unknown: in_ready %b out_valid %b", in_ready, out_valid));

    if (reset_seen && !reset_last && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("in_ready %b out_valid %b after an edge that sampled core_rst_n low", in_ready, out_valid));

    if (hold_out && (out_valid !== 1'b1 || {out_link, out_horizon, out_data} !== held_beat))
      fail($sformatf("output beat changed while out_valid and not out_ready: held link %0d horizon %0d data %h, now valid %b link %0d horizon %0d data %h",
                     held_beat[41:34], held_beat[33:32], held_beat[31:0], out_valid, out_link, out_horizon, out_data));

    if (reset_seen && out_valid === 1'b1 && $isunknown({out_link, out_horizon, out_data}))
      fail("output beat unknown while out_valid");

    if (!init_measured && release_edge >= 0 && reset_last) begin
      since_release = cycle - release_edge;
      if (in_ready === 1'b1) begin
        init_measured = 1'b1;
        $display("init sweep: in_ready rose %0d cycles after the reset ended", since_release);
        if (since_release <= INIT_CYCLES)
          fail($sformatf("in_ready rose %0d cycles after the reset ended, inside the %0d-cycle init sweep", since_release, INIT_CYCLES));
      end else if (since_release > INIT_CYCLES + INIT_SLACK) begin
        init_measured = 1'b1;
        fail($sformatf("in_ready still low %0d cycles after the reset ended", since_release));
      end
    end

    if (first_beat_wait && in_ready === 1'b1 && reset_last)
      first_beat_wait = 1'b0;
  endtask

  task automatic drive_input();
    logic [41:0] word;

    // a beat held across a reset is withdrawn when the reset ends
    if (in_valid && !in_moved && !(drop_held && reset_left == 0))
      return;

    drop_held = 1'b0;
    in_moved = 1'b0;
    in_valid = 1'b0;
    in_data = next_random();
    in_link = 8'(next_random());
    in_type = 2'(next_random());

    if (first_beat_wait || in_index >= in_count || reset_left > 0)
      return;

    // at a reset mark drain the output, then hold it and offer the marked beats back to back
    if (in_memory[1 + in_index][42]) begin
      if (out_index < int'(in_memory[1 + in_index][31:0]))
        return;
      mark_beats = int'(in_memory[1 + in_index][39:32]);
      mark_hold = 1'b1;
      in_gap = 0;
      in_index++;
      if (mark_beats == 0 || in_index + mark_beats > in_count) begin
        fail($sformatf("case %s: reset mark before input beat %0d holds %0d beats", current_case, in_index, mark_beats));
        mark_beats = 0;
      end
    end

    if (in_gap > 0 && mark_beats == 0) begin
      in_gap--;
      return;
    end

    word = in_memory[1 + in_index][41:0];
    in_valid = 1'b1;
    in_type = word[41:40];
    in_link = word[39:32];
    in_data = word[31:0];
    in_gap = mark_beats > 0 ? 0 : draw_gap();
  endtask

  task automatic drive_reset();
    // the seed asks for a cycle with in_ready high or with the beat waiting, and the last beat takes the reset in any case
    if (reset_armed && in_index >= reset_at_beat)
      reset_wait++;
    if (reset_armed && in_valid && reset_wait > 0
        && ((out_index > 0 && in_ready === reset_with_ready && random_below(3) == 0) || in_index >= in_count - 1 || reset_wait > 2000)) begin
      reset_armed = 1'b0;
      reset_left = RESET_CYCLES;
      $display("reset asserted at input beat %0d of %s, in_ready %b, %0d output beats taken", in_index, current_case, in_ready, out_index);
    end

    if (reset_left > 0) begin
      core_rst_n = 1'b0;
      reset_left--;
      stream_defaults();
    end else begin
      if (!core_rst_n) begin
        release_edge = cycle;
        init_measured = 1'b0;
        mark_hold = 1'b0;
      end
      core_rst_n = 1'b1;
    end
  endtask

  task automatic drive_output_ready();
    if (!reset_seen || mark_hold) begin
      out_ready = 1'b0;
      return;
    end

    case (out_policy)
      OUT_ALWAYS: out_ready = 1'b1;

      OUT_FILL: begin
        // hold the output until the input has been refused for a while, so the queue behind it is full
        if (ready_high_left > 0) begin
          ready_high_left--;
          out_ready = 1'b1;
        end else begin
          out_ready = 1'b0;
          ready_low_left++;
          if (blocked_cycles >= FULL_WAIT || ready_low_left > FILL_TIMEOUT) begin
            if (blocked_cycles >= FULL_WAIT)
              fill_events++;
            ready_low_left = 0;
            ready_high_left = 20 + random_below(300);
          end
        end
      end

      default: begin
        if (out_policy == OUT_LONG && !long_stall_done && out_index >= out_count / 2) begin
          long_stall_done = 1'b1;
          ready_low_left = LONG_STALL;
          $display("output held back for %0d cycles after %0d beats", LONG_STALL, out_index);
        end else if (ready_low_left == 0 && random_below(64) == 0) begin
          ready_low_left = 10 + random_below(60);
        end

        if (ready_low_left > 0) begin
          ready_low_left--;
          out_ready = 1'b0;
        end else begin
          out_ready = random_below(4) != 0;
        end
      end
    endcase
  endtask

  task automatic take_input();
    in_moved = 1'b1;
    idle_cycles = 0;
    if (in_type == 2'd0 && first_pilot_edge < 0)
      first_pilot_edge = cycle;
    if (in_index == 0 && release_edge >= 0)
      $display("first beat of %s taken %0d cycles after the reset ended", current_case, cycle - release_edge);
    in_index++;
    if (core_rst_n)
      classify_input();

    if (mark_beats > 0) begin
      mark_beats--;
      if (mark_beats == 0)
        cut_at_mark();
    end
  endtask

  task automatic stream_defaults();
    stream_m = 4;
    stream_h = 4;
    stream_n = 256;
    previous_kind = KIND_OTHER;
    foreach (pilot_last[link]) begin
      pilot_last[link] = -1;
      pilot_before_last[link] = -1;
    end
  endtask

  // a pilot cannot issue before the write-back of the pilot of its link ahead of it, which
  // comes LINK_DONE cycles after that one's issue at the earliest, so the last pilot of a link
  // is still queued inside the window after the pilot of the link before it was taken
  function automatic bit pilot_queued(int link);
    return pilot_before_last[link] >= 0 && cycle - pilot_before_last[link] < QUEUED_WINDOW;
  endfunction

  task automatic count_row(int row);
    restart_rows[row][stream_m][stream_h]++;
  endtask

  // rows of the interface's table that a restart or a clamped m meets, from the stream order and the
  // times at the input
  task automatic classify_input();
    int field;
    int value;
    int kind;
    int link;
    int clamped;

    kind = KIND_OTHER;
    link = int'(in_link);
    field = int'(in_data[31:16]);
    value = int'(in_data[15:0]);

    if (in_type == 2'd0 && link < stream_n) begin
      kind = KIND_PILOT;
      if (previous_kind == KIND_RESTART && previous_link == link)
        count_row(ROW_PILOT_BEHIND);
      // a link without a pilot since the reset would not show the new m
      if (previous_kind == KIND_CLAMP && pilot_last[link] >= 0) begin
        clamp_rows[clamp_row][stream_h]++;
        if (clamp_queued)
          clamp_rows[CLAMP_QUEUED][stream_h]++;
      end
      pilot_before_last[link] = pilot_last[link];
      pilot_last[link] = cycle;
      if (link == cut_link) begin
        cut_pilots++;
        if (cut_pilots == 2) begin
          if (cut_queued)
            restart_rows[ROW_RESET][cut_m][cut_h]++;
          cut_link = -1;
        end
      end
    end

    if (in_type == 2'd1) begin
      if (field == 1) begin
        clamped = value < 3 ? 3 : value > 7 ? 7 : value;
        if (clamped != value && clamped != stream_m) begin
          kind = KIND_CLAMP;
          clamp_row = value < 3 ? CLAMP_LOW : CLAMP_HIGH;
          clamp_queued = previous_kind == KIND_PILOT && pilot_queued(previous_link);
        end
        stream_m = clamped;
      end
      if (field == 2 && value >= 1 && value <= 4)
        stream_h = value;
      if (field == 3 && value >= 1 && value <= 256)
        stream_n = value;
      if (field == 4 && value >= stream_n)
        count_row(ROW_DROPPED);
      if (field == 4 && value < stream_n) begin
        kind = KIND_RESTART;
        link = value;
        if (pilot_queued(link))
          count_row(ROW_QUEUED);
        if (previous_kind == KIND_PILOT && previous_link == link && pilot_queued(link))
          count_row(ROW_IN_FLIGHT);
        if (previous_kind == KIND_RESTART)
          count_row(previous_link == link ? ROW_TWO_SAME : ROW_TWO_OTHER);
      end
    end

    previous_kind = kind;
    previous_link = link;
  endtask

  // the marked beats end with a restart behind a pilot of its link, which is still queued at
  // the reset's first edge if that edge falls inside the window after the pilot was taken
  task automatic cut_at_mark();
    reset_left = RESET_CYCLES;
    marks_applied++;
    cut_link = -1;
    cut_queued = 1'b0;
    if (previous_kind == KIND_RESTART && pilot_last[previous_link] >= 0) begin
      cut_link = previous_link;
      cut_queued = cycle + 1 - pilot_last[previous_link] < QUEUED_WINDOW;
      cut_m = stream_m;
      cut_h = stream_h;
      cut_pilots = 0;
    end
    $display("reset mark: reset asserted behind input beat %0d of %s, restart of link %0d queued %b",
             in_index, current_case, cut_link, cut_queued);
  endtask

  task automatic report_restart_rows();
    string names [ROWS] = '{"behind queued pilots of its link", "its link in flight", "two back to back, one link",
                            "two back to back, two links", "value at or above N", "pilot of its link behind",
                            "queued at a reset"};
    string line;
    int missing;

    $display("restart rows reached, by m (3 to 7) and H (1 to 4):");
    for (int row = 0; row < ROWS; row++) begin
      line = "";
      missing = 0;
      for (int m = 3; m <= 7; m++)
        for (int horizon = 1; horizon <= 4; horizon++) begin
          line = {line, $sformatf("%3d", restart_rows[row][m][horizon])};
          if (restart_rows[row][m][horizon] == 0)
            missing++;
        end
      $display("%s  %s", line, names[row]);
      if (missing > 0)
        fail($sformatf("restart row '%s' not reached at %0d of the 20 pairs of m and H", names[row], missing));
    end
  endtask

  task automatic report_clamp_rows();
    string names [CLAMP_ROWS] = '{"m of 0 to 2 taken as 3", "m of 8 or more taken as 7", "clamped m behind a queued pilot"};
    string line;
    int missing;

    $display("m clamp rows reached, by H (1 to 4):");
    for (int row = 0; row < CLAMP_ROWS; row++) begin
      line = "";
      missing = 0;
      for (int horizon = 1; horizon <= 4; horizon++) begin
        line = {line, $sformatf("%3d", clamp_rows[row][horizon])};
        if (clamp_rows[row][horizon] == 0)
          missing++;
      end
      $display("%s  %s", line, names[row]);
      if (missing > 0 && (row != CLAMP_QUEUED || clamp_queued_required))
        fail($sformatf("m clamp row '%s' not reached at %0d of the 4 values of H", names[row], missing));
    end
  endtask

  task automatic take_output();
    logic [41:0] word;
    idle_cycles = 0;

    if (out_index >= out_count) begin
      fail($sformatf("case %s: output beat %0d beyond the expected %0d: link %0d horizon %0d data %h",
                     current_case, out_index, out_count, out_link, out_horizon, out_data));
      out_index++;
      return;
    end

    word = out_memory[1 + out_index][41:0];
    if ({out_link, out_horizon, out_data} !== word)
      fail($sformatf("case %s: output beat %0d expected link %0d horizon %0d data %h, got link %0d horizon %0d data %h",
                     current_case, out_index, word[41:34], word[33:32], word[31:0], out_link, out_horizon, out_data));

    for (int sweep = 0; sweep < 3; sweep++)
      if (out_index == (sweep + 1) * SWEEP_BEATS - 1)
        sweep_edge[sweep] = cycle;

    out_index++;
  endtask

  // transfers at the coming edge
  task automatic commit();
    bit in_transfer;
    bit out_transfer;
    bit core_in_reset;

    in_transfer = in_valid === 1'b1 && in_ready === 1'b1;
    out_transfer = out_valid === 1'b1 && out_ready === 1'b1;
    core_in_reset = !core_rst_n && !reset_last;

    if (in_valid && !in_ready && core_rst_n && init_measured)
      blocked_cycles++;
    else
      blocked_cycles = 0;

    if (reset_seen && core_in_reset && (in_transfer || out_transfer))
      fail($sformatf("transfer (input %b, output %b) at an edge where the core is in reset", in_transfer, out_transfer));

    if (reset_seen && test_name == "first_beat" && in_valid && in_index == 0 && !in_transfer)
      fail("first beat after the init sweep not taken in the first cycle with in_ready high");

    if (reset_seen) begin
      if (in_transfer)
        take_input();
      if (out_transfer)
        take_output();
    end

    if (reset_seen && !core_rst_n && reset_last) begin
      taken_at_reset_edge = in_transfer;
      if (test_name == "reset")
        switch_pending = 1'b1;
    end

    hold_out = reset_seen && core_rst_n && out_valid === 1'b1 && out_ready !== 1'b1;
    if (hold_out)
      held_beat = {out_link, out_horizon, out_data};

    if (!core_rst_n)
      reset_seen = 1'b1;
    reset_last = core_rst_n;
  endtask

  task automatic step();
    @(negedge core_clk);
    cycle++;
    idle_cycles++;

    observe();
    drive_input();
    drive_reset();
    drive_output_ready();
    commit();

    if (cycle > MAX_CYCLES) begin
      fail($sformatf("run longer than %0d cycles", MAX_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end

    if (idle_cycles > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, case %s at input beat %0d of %0d and output beat %0d of %0d",
                     IDLE_LIMIT, current_case, in_index, in_count, out_index, out_count));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic run_to_end();
    while (in_index < in_count || out_index < out_count) begin
      step();
      if (switch_pending)
        return;
    end

    // nothing more may leave
    out_policy = OUT_ALWAYS;
    repeat (TAIL_CYCLES) step();

    if (out_index != out_count)
      fail($sformatf("case %s: %0d output beats, expected %0d", current_case, out_index, out_count));
  endtask

  task automatic follow_on(string name, int in_next, int out_next);
    reset_left = RESET_CYCLES;
    in_policy = in_next;
    out_policy = out_next;
    ready_low_left = 0;
    ready_high_left = 0;
    $display("reset for %0d cycles, then case %s", RESET_CYCLES, name);
    load_case(name);
    run_to_end();
  endtask

  task automatic report_workload();
    int sweep_cycles;
    int steady_cycles;
    int sweep_limit;

    if (first_pilot_edge < 0 || sweep_edge[0] < 0) begin
      fail($sformatf("workload: sweep not measured, %0d output beats", out_index));
      return;
    end

    sweep_cycles = sweep_edge[0] - first_pilot_edge;
    $display("FIGURE sweep_cycles %0d", sweep_cycles);
    if ($value$plusargs("sweep_limit=%d", sweep_limit) && sweep_cycles > sweep_limit)
      fail($sformatf("sweep from idle took %0d cycles, over %0d", sweep_cycles, sweep_limit));

    if (sweep_edge[2] >= 0) begin
      steady_cycles = (sweep_edge[2] - sweep_edge[0]) / 2;
      $display("FIGURE steady_sweep_cycles %0d", steady_cycles);
    end
  endtask

  initial begin
    int seed;
    string case_name;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ (seed * 32'h2545f491);
    if (random_state == 0)
      random_state = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));

    case (test_name)
      "workload": begin
        case_name = "workload";
        in_policy = IN_BACK_TO_BACK;
        out_policy = OUT_ALWAYS;
      end
      "config_queue": begin
        case_name = "config_queue";
        in_policy = IN_BACK_TO_BACK;
        out_policy = OUT_FILL;
      end
      "config_interlock": begin
        case_name = "config_queue";
        in_policy = IN_BACK_TO_BACK;
        out_policy = OUT_ALWAYS;
        follow_case = '{"restart"};
        follow_in_policy = '{IN_BACK_TO_BACK};
        follow_out_policy = '{OUT_ALWAYS};
      end
      "backpressure": begin
        case_name = "modes";
        out_policy = OUT_LONG;
      end
      "reset": case_name = "reset_a";
      "first_beat": case_name = "links";
      "same_link": begin
        case_name = "same_link";
        follow_case = '{"occupancy", "occupancy"};
        follow_in_policy = '{IN_BACK_TO_BACK, IN_SLOW};
        follow_out_policy = '{OUT_ALWAYS, OUT_RANDOM};
      end
      "rounding": begin
        case_name = "rounding";
        follow_case = '{"shift"};
        follow_in_policy = '{IN_RANDOM};
        follow_out_policy = '{OUT_RANDOM};
      end
      "modes", "links", "constant": case_name = test_name;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    if ($value$plusargs("case=%s", case_name))
      follow_case.delete();
    $display("test %s, case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);

    // reset from time zero
    reset_left = RESET_CYCLES + random_below(5);
    load_case(case_name);
    first_beat_wait = test_name == "first_beat";

    if (test_name == "reset") begin
      reset_armed = 1'b1;
      reset_at_beat = in_count / 2 + random_below(in_count / 4 + 1);
      reset_with_ready = random_below(2) == 1;
      in_policy = reset_with_ready ? IN_SLOW : IN_BACK_TO_BACK;
      run_to_end();
      if (!switch_pending) begin
        fail("reset_a ended before the mid-traffic reset was applied");
      end else begin
        reset_a_outputs = out_index;
        $display("reset_a: %0d of %0d output beats matched before the reset, input beat taken at the first reset edge: %b",
                 reset_a_outputs, out_count, taken_at_reset_edge);
        load_case("reset_b");
        switch_pending = 1'b0;
        drop_held = 1'b1;
        in_policy = IN_RANDOM;
        run_to_end();
      end
    end else begin
      run_to_end();
      foreach (follow_case[index])
        follow_on(follow_case[index], follow_in_policy[index], follow_out_policy[index]);
    end

    if (test_name == "workload")
      report_workload();
    if (restart_read) begin
      $display("%0d reset marks applied", marks_applied);
      report_restart_rows();
    end
    if (clamp_read)
      report_clamp_rows();
    if (test_name == "config_queue" && fill_events == 0)
      fail("the input queue never filled behind the held output");
    if (test_name == "config_queue")
      $display("input queue filled %0d times behind the held output", fill_events);

    $display("test %s: %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
