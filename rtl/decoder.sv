module decoder #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [7:0]  in_link,
  input  logic [1:0]  in_type,

  input  logic        accept_enable,
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_type,
  output logic [7:0]  head_link,
  output logic [31:0] head_data,

  output logic [2:0]  config_m,
  output logic [2:0]  config_h,
  output logic [8:0]  config_n
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_WIDTH = 42;
  localparam logic [1:0] TYPE_CONFIG = 2'd1;

  if (QUEUE_DEPTH != 2 ** POINTER_WIDTH || QUEUE_DEPTH < 4) begin : g_depth_check
    $error("QUEUE_DEPTH must be a power of two and at least 4");
  end

  // input register
  logic        beat_valid;
  logic [1:0]  beat_type;
  logic [7:0]  beat_link;
  logic [31:0] beat_data;

  always_ff @(posedge clk) begin
    beat_type <= in_type;
    beat_link <= in_link;
    beat_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= in_valid && in_ready;
  end

  // in-order queue
  logic [ENTRY_WIDTH-1:0]   queue_entry [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   queue_count;

  always_ff @(posedge clk) begin
    if (beat_valid)
      queue_entry[write_pointer] <= {beat_type, beat_link, beat_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (beat_valid)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      queue_count <= queue_count + (POINTER_WIDTH + 1)'(beat_valid) - (POINTER_WIDTH + 1)'(pop);
    end
  end

  assign head_valid = queue_count != '0;
  assign {head_type, head_link, head_data} = queue_entry[read_pointer];

  // ready
  // A beat accepted now reaches the queue two edges later, so room is counted
  // for the beat in the input register, the one that in_ready may be taking at
  // this edge and one more, and pops are ignored.
  logic [POINTER_WIDTH+1:0] queue_claimed;

  assign queue_claimed = (POINTER_WIDTH + 2)'(queue_count) + (POINTER_WIDTH + 2)'(beat_valid) + (POINTER_WIDTH + 2)'(in_ready);

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= rst_n && accept_enable && queue_claimed < (POINTER_WIDTH + 2)'(QUEUE_DEPTH);
  end

  // configuration at the head
  logic [15:0] field_code;
  logic [15:0] field_value;
  logic        config_pop;

  assign field_code = head_data[31:16];
  assign field_value = head_data[15:0];
  assign config_pop = pop && head_type == TYPE_CONFIG;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_m <= 3'd4;
      config_h <= 3'd4;
      config_n <= 9'd256;
    end else if (config_pop) begin
      // m is clamped to the supported 3 to 7, where the other fields drop a value out of range
      if (field_code == 16'd1)
        config_m <= field_value > 16'd7 ? 3'd7 : field_value < 16'd3 ? 3'd3 : field_value[2:0];
      if (field_code == 16'd2 && field_value >= 16'd1 && field_value <= 16'd4)
        config_h <= field_value[2:0];
      if (field_code == 16'd3 && field_value >= 16'd1 && field_value <= 16'd256)
        config_n <= field_value[8:0];
    end
  end

  // queue rules
  // a reset drops every queued beat, so the queue is empty when the reset ends
  always_ff @(posedge clk) begin
    if (rst_n && !$past(rst_n))
      assert (queue_count == '0)
        else $error("input queue holds %0d beats as the reset ends", queue_count);
  end

  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n)) begin
      assert (!(beat_valid && queue_count == (POINTER_WIDTH + 1)'(QUEUE_DEPTH)))
        else $error("input queue written while full");
      assert (!(pop && !head_valid))
        else $error("input queue popped while empty");
    end
  end

endmodule
