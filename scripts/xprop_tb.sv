`timescale 1ns / 1ps

module xprop_tb;

  localparam int UNKNOWN_CYCLES = 2;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 700;

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic [7:0]  in_link;
  logic [1:0]  in_type;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic [7:0]  out_link;
  logic [1:0]  out_horizon;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  csi_predictor dut (.*);

  always #0.5 core_clk = ~core_clk;

  // one configuration word (H = 2), then pilots on three links
  localparam int BEATS = 9;
  logic [1:0]  beat_type [BEATS];
  logic [7:0]  beat_link [BEATS];
  logic [31:0] beat_data [BEATS];

  initial begin
    beat_type[0] = 2'd1; beat_link[0] = 8'd0; beat_data[0] = {16'd2, 16'd2};
    for (int beat = 1; beat < BEATS; beat++) begin
      beat_type[beat] = 2'd0;
      beat_link[beat] = 8'(beat % 3);
      beat_data[beat] = {16'(beat * 1021), 16'(-beat * 733)};
    end
  end

  // checker, armed by the first edge at which the reset is sampled low
  logic armed = 1'b0;
  int   unknown_count = 0;
  int   accepted = 0;
  int   delivered = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0)
      armed <= 1'b1;
  end

  always @(negedge core_clk) begin
    if (armed && ($isunknown(in_ready) || $isunknown(out_valid))) begin
      if (unknown_count < 10)
        $display("XPROP unknown at %0t: in_ready=%b out_valid=%b", $time, in_ready, out_valid);
      unknown_count++;
    end
  end

  always @(posedge core_clk) begin
    if (armed && in_valid === 1'b1 && in_ready === 1'b1)
      accepted++;
    if (armed && out_valid === 1'b1 && out_ready === 1'b1)
      delivered++;
  end

  // stimulus
  int next_beat = 0;

  initial begin
    core_rst_n = 1'bx;
    in_valid = 1'bx;
    in_data = 'x;
    in_link = 'x;
    in_type = 'x;
    out_ready = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;
    repeat (UNKNOWN_CYCLES) @(negedge core_clk);

    core_rst_n = 1'b0;
    in_valid = 1'b0;
    out_ready = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (in_valid === 1'b1 && in_ready === 1'b1)
        next_beat++;
      @(negedge core_clk);
      in_valid = next_beat < BEATS;
      if (next_beat < BEATS) begin
        in_type = beat_type[next_beat];
        in_link = beat_link[next_beat];
        in_data = beat_data[next_beat];
      end
      out_ready = cycle % 5 != 2;
    end

    $display("XPROP DONE unknown=%0d accepted=%0d delivered=%0d cycles=%0d", unknown_count, accepted, delivered,
             RESET_CYCLES + RUN_CYCLES);
    $finish;
  end

endmodule
