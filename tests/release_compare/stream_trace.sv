module stream_trace (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        in_valid,
  input logic        in_ready,
  input logic [31:0] in_data,
  input logic [7:0]  in_link,
  input logic [1:0]  in_type,
  input logic        out_valid,
  input logic        out_ready,
  input logic [31:0] out_data,
  input logic [7:0]  out_link,
  input logic [1:0]  out_horizon
);

  int     file;
  longint cycle = 0;

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path))
      path = "trace.txt";
    file = $fopen(path, "w");
  end

  // every port of both streams at every edge
  always @(posedge core_clk) begin
    $fdisplay(file, "%0d %b %b %b %h %h %h %b %b %h %h %h", cycle, core_rst_n, in_valid, in_ready, in_type, in_link,
              in_data, out_valid, out_ready, out_data, out_link, out_horizon);
    cycle++;
  end

  final $fclose(file);

endmodule

bind csi_predictor stream_trace u_stream_trace (.*);
