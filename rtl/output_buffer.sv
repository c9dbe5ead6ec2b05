module output_buffer #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        pred_valid,
  input  logic [7:0]  pred_link,
  input  logic [1:0]  pred_horizon,
  input  logic [31:0] pred_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [7:0]  out_link,
  output logic [1:0]  out_horizon,

  output logic        beat_taken
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  if (DEPTH != 2 ** POINTER_WIDTH) begin : g_depth_check
    $error("DEPTH must be a power of two");
  end

  // fifo
  logic [41:0]              fifo_entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   fifo_count;
  logic                     fifo_valid;
  logic                     fifo_pop;

  assign fifo_valid = fifo_count != '0;
  assign fifo_pop = fifo_valid && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (pred_valid)
      fifo_entry[write_pointer] <= {pred_link, pred_horizon, pred_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (pred_valid)
        write_pointer <= write_pointer + 1'b1;
      if (fifo_pop)
        read_pointer <= read_pointer + 1'b1;
      fifo_count <= fifo_count + (POINTER_WIDTH + 1)'(pred_valid) - (POINTER_WIDTH + 1)'(fifo_pop);
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (fifo_pop)
      {out_link, out_horizon, out_data} <= fifo_entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= rst_n && (fifo_valid || (out_valid && !out_ready));
  end

  assign beat_taken = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n))
      assert (!(pred_valid && fifo_count == (POINTER_WIDTH + 1)'(DEPTH)))
        else $error("output buffer written while full");
  end

endmodule
