module history #(
  parameter int WB_LATENCY = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sweep_write,
  input  logic [7:0]   sweep_address,
  input  logic         read_start,
  input  logic [7:0]   read_link,

  input  logic [1:0]   ring_position,
  output logic [127:0] regressor,

  input  logic         wb_valid,
  input  logic [7:0]   wb_link,
  input  logic [31:0]  wb_sample,
  input  logic [1:0]   wb_bank
);

  if (WB_LATENCY != 1) begin : g_latency_check
    $error("history write-back latency is 1, the schedule has %0d", WB_LATENCY);
  end

  // request registers
  logic [3:0]  bank_enable;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 4'b0000;
      request_write <= 1'b0;
    end else if (sweep_write) begin
      bank_enable <= 4'b1111;
      request_write <= 1'b1;
    end else if (read_start) begin
      bank_enable <= 4'b1111;
      request_write <= 1'b0;
    end else if (wb_valid) begin
      bank_enable <= 4'b0001 << wb_bank;
      request_write <= 1'b1;
    end else begin
      bank_enable <= 4'b0000;
      request_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_write) begin
      request_address <= sweep_address;
      request_data <= 32'd0;
    end else if (read_start) begin
      request_address <= read_link;
    end else if (wb_valid) begin
      request_address <= wb_link;
      request_data <= wb_sample;
    end
  end

  // banks
  logic [31:0] bank_read_data [4];
  logic [31:0] bank_sample [4];
  logic        read_pending;
  logic        read_capture;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x32 u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (request_write),
      .address    (request_address),
      .write_data (request_data),
      .read_data  (bank_read_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      read_pending <= read_start && !sweep_write;
      read_capture <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      for (int bank = 0; bank < 4; bank++)
        bank_sample[bank] <= bank_read_data[bank];
    end
  end

  // regressor, u_i from bank (count - 1 - i) mod 4
  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    logic [1:0] tap_bank;

    assign tap_bank = ring_position - 2'(tap + 1);
    assign regressor[32*tap +: 32] = bank_sample[tap_bank];
  end

  // one request a cycle
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n)) begin
      assert (!(read_start && (sweep_write || wb_valid)))
        else $error("history read request meets a write");
      assert (!(sweep_write && wb_valid))
        else $error("history write-back during the init sweep");
    end
  end

endmodule
