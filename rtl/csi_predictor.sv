module csi_predictor #(
  parameter int NUM_MAC = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [7:0]  in_link,
  input  logic [1:0]  in_type,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [7:0]  out_link,
  output logic [1:0]  out_horizon,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  if (NUM_MAC < 3 || NUM_MAC > 6) begin : g_num_mac_check
    $error("NUM_MAC must lie in 3 to 6");
  end

  // schedule of this NUM_MAC
  localparam int SCHEDULE = NUM_MAC - 3;
  localparam int FRAME = csi_schedule_pkg::FRAME[SCHEDULE];
  localparam int LINK_DONE = csi_schedule_pkg::LINK_DONE[SCHEDULE];
  localparam int READ_READY = csi_schedule_pkg::READ_READY[SCHEDULE];
  localparam int STATE_WB_LATENCY = csi_schedule_pkg::STATE_WB_LATENCY[SCHEDULE];
  localparam int HISTORY_WB_LATENCY = csi_schedule_pkg::HISTORY_WB_LATENCY[SCHEDULE];
  localparam int OUTPUT_DEPTH = 32;

  if (READ_READY != 2) begin : g_read_ready_check
    $error("state and regressor are usable from chain cycle 2, the schedule has %0d", READ_READY);
  end

  // core reset register
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // driven by scan stitching
  assign scan_out = 8'd0;

  // input stream
  logic        accept_enable;
  logic        pop;
  logic        head_valid;
  logic [1:0]  head_type;
  logic [7:0]  head_link;
  logic [31:0] head_data;
  logic [2:0]  config_m;
  logic [2:0]  config_h;
  logic [8:0]  config_n;

  decoder u_decoder (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .port_rst_n    (core_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_link       (in_link),
    .in_type       (in_type),
    .accept_enable (accept_enable),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_type     (head_type),
    .head_link     (head_link),
    .head_data     (head_data),
    .config_m      (config_m),
    .config_h      (config_h),
    .config_n      (config_n)
  );

  // issue
  logic        sweep_write;
  logic [7:0]  sweep_address;
  logic        read_start;
  logic [7:0]  read_link;
  logic        issue;
  logic [7:0]  issue_link;
  logic [31:0] issue_sample;
  logic [2:0]  issue_m;
  logic [2:0]  issue_h;
  logic        beat_taken;

  sequencer #(
    .FRAME        (FRAME),
    .LINK_DONE    (LINK_DONE),
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_sequencer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .head_valid    (head_valid),
    .head_type     (head_type),
    .head_link     (head_link),
    .head_data     (head_data),
    .config_m      (config_m),
    .config_h      (config_h),
    .config_n      (config_n),
    .pop           (pop),
    .accept_enable (accept_enable),
    .sweep_write   (sweep_write),
    .sweep_address (sweep_address),
    .read_start    (read_start),
    .read_link     (read_link),
    .issue         (issue),
    .issue_link    (issue_link),
    .issue_sample  (issue_sample),
    .issue_m       (issue_m),
    .issue_h       (issue_h),
    .beat_taken    (beat_taken)
  );

  // state and history
  logic [511:0] state_row;
  logic [127:0] regressor;
  logic         wb_valid;
  logic [7:0]   wb_link;
  logic [127:0] wb_w;
  logic [319:0] wb_x;
  logic [4:0]   wb_exponent;
  logic [2:0]   wb_m;
  logic         wb_invalid;
  logic [15:0]  wb_count;
  logic [31:0]  wb_sample;
  logic [1:0]   wb_bank;

  state_pipeline #(
    .WB_LATENCY (STATE_WB_LATENCY)
  ) u_state (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .sweep_write   (sweep_write),
    .sweep_address (sweep_address),
    .read_start    (read_start),
    .read_link     (read_link),
    .state_row     (state_row),
    .wb_valid      (wb_valid),
    .wb_link       (wb_link),
    .wb_w          (wb_w),
    .wb_x          (wb_x),
    .wb_exponent   (wb_exponent),
    .wb_m          (wb_m),
    .wb_invalid    (wb_invalid),
    .wb_count      (wb_count)
  );

  // ring position is the low two bits of the stored count
  history #(
    .WB_LATENCY (HISTORY_WB_LATENCY)
  ) u_history (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .sweep_write   (sweep_write),
    .sweep_address (sweep_address),
    .read_start    (read_start),
    .read_link     (read_link),
    .ring_position (state_row[454:453]),
    .regressor     (regressor),
    .wb_valid      (wb_valid),
    .wb_link       (wb_link),
    .wb_sample     (wb_sample),
    .wb_bank       (wb_bank)
  );

  // arithmetic
  logic         pred_valid;
  logic [7:0]   pred_link;
  logic [1:0]   pred_horizon;
  logic [31:0]  pred_data;
  logic         recip_start;
  logic [39:0]  recip_q;
  logic [4:0]   recip_exponent;
  logic [2:0]   recip_m;
  logic         recip_done;
  logic [14:0]  recip_rh;
  logic [4:0]   recip_sr;
  logic         recip_invalid;

  mac_array #(
    .NUM_MAC (NUM_MAC)
  ) u_mac_array (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .issue          (issue),
    .issue_link     (issue_link),
    .issue_sample   (issue_sample),
    .issue_m        (issue_m),
    .issue_h        (issue_h),
    .state_row      (state_row),
    .regressor      (regressor),
    .wb_valid       (wb_valid),
    .wb_link        (wb_link),
    .wb_w           (wb_w),
    .wb_x           (wb_x),
    .wb_exponent    (wb_exponent),
    .wb_m           (wb_m),
    .wb_invalid     (wb_invalid),
    .wb_count       (wb_count),
    .wb_sample      (wb_sample),
    .wb_bank        (wb_bank),
    .pred_valid     (pred_valid),
    .pred_link      (pred_link),
    .pred_horizon   (pred_horizon),
    .pred_data      (pred_data),
    .recip_start    (recip_start),
    .recip_q        (recip_q),
    .recip_exponent (recip_exponent),
    .recip_m        (recip_m),
    .recip_done     (recip_done),
    .recip_rh       (recip_rh),
    .recip_sr       (recip_sr),
    .recip_invalid  (recip_invalid)
  );

  reciprocal u_reciprocal (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .start    (recip_start),
    .q        (recip_q),
    .exponent (recip_exponent),
    .m        (recip_m),
    .done     (recip_done),
    .rh       (recip_rh),
    .sr       (recip_sr),
    .invalid  (recip_invalid)
  );

  // output stream
  output_buffer #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .port_rst_n   (core_rst_n),
    .pred_valid   (pred_valid),
    .pred_link    (pred_link),
    .pred_horizon (pred_horizon),
    .pred_data    (pred_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_link     (out_link),
    .out_horizon  (out_horizon),
    .beat_taken   (beat_taken)
  );

  // no beat is taken at an edge that resets the core
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      assert (!(in_valid && in_ready))
        else $error("input beat taken while the core is in reset");
  end

endmodule
