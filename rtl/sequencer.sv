module sequencer #(
  parameter int FRAME = 15,
  parameter int LINK_DONE = 52,
  parameter int OUTPUT_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [1:0]  head_type,
  input  logic [7:0]  head_link,
  input  logic [31:0] head_data,
  input  logic [2:0]  config_m,
  input  logic [2:0]  config_h,
  input  logic [8:0]  config_n,
  output logic        pop,
  output logic        accept_enable,

  output logic        sweep_write,
  output logic [7:0]  sweep_address,
  output logic        read_start,
  output logic [7:0]  read_link,

  output logic        issue,
  output logic [7:0]  issue_link,
  output logic [31:0] issue_sample,
  output logic [2:0]  issue_m,
  output logic [2:0]  issue_h,

  input  logic        beat_taken
);

  localparam int FRAME_WIDTH = $clog2(FRAME);
  localparam int CREDIT_WIDTH = $clog2(OUTPUT_DEPTH + 1);
  // a link issued up to INTERLOCK_SLOTS frames back is still in flight at a frame start
  localparam int INTERLOCK_SLOTS = (LINK_DONE + FRAME - 1) / FRAME - 1;
  localparam int SLOTS = INTERLOCK_SLOTS > 0 ? INTERLOCK_SLOTS : 1;
  localparam logic [1:0] TYPE_PILOT = 2'd0;
  localparam logic [1:0] TYPE_CONFIG = 2'd1;
  localparam logic [15:0] FIELD_RESTART = 16'd4;

  // init sweep
  logic       sweeping;
  logic [7:0] sweep_counter;
  logic       restart_next;
  logic [7:0] restart_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_counter <= 8'd0;
    end else if (sweeping) begin
      sweep_counter <= sweep_counter + 8'd1;
      if (sweep_counter == 8'd255)
        sweeping <= 1'b0;
    end
  end

  // The init sweep and a restart write the same reset row; a restart writes it in the read slot of
  // a frame in which no pilot issues.
  assign sweep_write = sweeping || restart_next;
  assign sweep_address = sweeping ? sweep_counter : restart_link;
  assign accept_enable = !sweeping;

  // frame counter
  logic [FRAME_WIDTH-1:0] frame_cycle;
  logic                   frame_last;

  assign frame_last = frame_cycle == FRAME_WIDTH'(FRAME - 1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_cycle <= '0;
    else if (frame_last)
      frame_cycle <= '0;
    else
      frame_cycle <= frame_cycle + 1'b1;
  end

  // head of the input queue
  logic head_pilot;
  logic head_in_range;
  logic head_restart;
  logic head_discard;

  assign head_pilot = head_valid && head_type == TYPE_PILOT;
  assign head_in_range = {1'b0, head_link} < config_n;
  // a restart names a link below N in its value; any other value is dropped like a value out of range
  assign head_restart = head_valid && head_type == TYPE_CONFIG && head_data[31:16] == FIELD_RESTART
    && head_data[15:9] == 7'd0 && head_data[8:0] < config_n;
  assign restart_link = head_data[7:0];
  assign head_discard = head_valid && !(head_pilot && head_in_range) && !head_restart;

  // same-link interlock
  logic [SLOTS-1:0] slot_valid;
  logic [7:0]       slot_link [SLOTS];
  logic [SLOTS-1:0] slot_match;
  logic             link_in_flight;
  logic             issue_next;

  logic [7:0]       head_target;

  // the link that the head acts on: a pilot's own link, or the link that a restart names
  assign head_target = head_restart ? restart_link : head_link;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_match[slot] = slot < INTERLOCK_SLOTS && slot_valid[slot] && slot_link[slot] == head_target;
  end

  assign link_in_flight = |slot_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (frame_last) begin
      slot_valid[0] <= issue_next;
      for (int slot = 1; slot < SLOTS; slot++)
        slot_valid[slot] <= slot_valid[slot-1];
    end
  end

  always_ff @(posedge clk) begin
    if (frame_last) begin
      slot_link[0] <= head_link;
      for (int slot = 1; slot < SLOTS; slot++)
        slot_link[slot] <= slot_link[slot-1];
    end
  end

  // output credit
  logic [CREDIT_WIDTH-1:0] credit;
  logic [CREDIT_WIDTH+1:0] credit_next;

  assign credit_next = (CREDIT_WIDTH + 2)'(credit) + (CREDIT_WIDTH + 2)'(beat_taken) - (issue_next ? (CREDIT_WIDTH + 2)'(config_h) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= CREDIT_WIDTH'(OUTPUT_DEPTH);
    else
      credit <= credit_next[CREDIT_WIDTH-1:0];
  end

  // issue and restart at the start of a frame
  assign issue_next = head_pilot && head_in_range && frame_last && !sweeping && !link_in_flight && credit >= CREDIT_WIDTH'(config_h);
  assign restart_next = head_restart && frame_last && !sweeping && !link_in_flight;
  assign pop = head_discard || issue_next || restart_next;

  assign read_start = issue_next;
  assign read_link = head_link;

  // issue
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue <= 1'b0;
    else
      issue <= issue_next;
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      issue_link <= head_link;
      issue_sample <= head_data;
      issue_m <= config_m;
      issue_h <= config_h;
    end
  end

  // issue rules
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n)) begin
      assert (!issue || frame_cycle == '0)
        else $error("issue outside frame cycle 0");
      assert (!credit_next[CREDIT_WIDTH+1])
        else $error("output credit below zero");
      assert (credit_next <= (CREDIT_WIDTH + 2)'(OUTPUT_DEPTH))
        else $error("output credit above the output buffer depth");
    end
  end

  // verilator lint_off TICKCOUNT
  for (genvar back = 1; back <= INTERLOCK_SLOTS; back++) begin : g_in_flight_check
    localparam int DELAY = back * FRAME;
    always_ff @(posedge clk) begin
      if (rst_n && $past(rst_n) && issue)
        assert (!($past(issue, DELAY) && $past(issue_link, DELAY) == issue_link))
          else $error("link %0d issued again %0d cycles after its last issue", issue_link, back * FRAME);
      // a restart's row is written in the cycle after the frame start, as a pilot's read is requested
      if (rst_n && $past(rst_n) && $past(restart_next))
        assert (!($past(issue, DELAY) && $past(issue_link, DELAY) == $past(restart_link)))
          else $error("link %0d restarted %0d cycles after its last issue", $past(restart_link), back * FRAME);
    end
  end
  // verilator lint_on TICKCOUNT

endmodule
