module state_pipeline #(
  parameter int WB_LATENCY = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sweep_write,
  input  logic [7:0]   sweep_address,
  input  logic         read_start,
  input  logic [7:0]   read_link,

  output logic [511:0] state_row,

  input  logic         wb_valid,
  input  logic [7:0]   wb_link,
  input  logic [127:0] wb_w,
  input  logic [319:0] wb_x,
  input  logic [4:0]   wb_exponent,
  input  logic [2:0]   wb_m,
  input  logic         wb_invalid,
  input  logic [15:0]  wb_count
);

  // must equal LATENCY in p_renorm
  localparam int RENORM_LATENCY = 2;
  localparam logic [31:0] DIAGONAL_INIT = {16'd8192, 16'd0};
  localparam logic [4:0] EXPONENT_INIT = 5'd25;
  // state row after reset
  localparam logic [255:0] ROW_LO_INIT = {96'd0, DIAGONAL_INIT, 128'd0};
  localparam logic [255:0] ROW_HI_INIT = {59'd0, EXPONENT_INIT, DIAGONAL_INIT, 32'd0, DIAGONAL_INIT, 64'd0, DIAGONAL_INIT};

  if (WB_LATENCY != RENORM_LATENCY + 3) begin : g_latency_check
    $error("state write-back latency is %0d, the schedule has %0d", RENORM_LATENCY + 3, WB_LATENCY);
  end

  // write-back capture
  logic         capture_clk;
  logic [7:0]   update_link;
  logic [127:0] update_w;
  logic [4:0]   update_exponent;
  logic [2:0]   update_m;
  logic         update_invalid;
  logic [15:0]  update_count;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (wb_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    update_link <= wb_link;
    update_w <= wb_w;
    update_exponent <= wb_exponent;
    update_m <= wb_m;
    update_invalid <= wb_invalid;
    update_count <= wb_count;
  end

  logic forget_valid;
  logic renorm_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forget_valid <= 1'b0;
      renorm_start <= 1'b0;
    end else begin
      forget_valid <= wb_valid;
      renorm_start <= forget_valid;
    end
  end

  // forgetting
  // The diagonal's imaginary parts are zero from step 7, so they are neither
  // captured nor forgotten.
  logic         forget_clk;
  logic [319:0] forgotten;
  logic [319:0] forget_result;

  for (genvar entry = 0; entry < 10; entry++) begin : g_entry
    logic [15:0] update_re;

    always_ff @(posedge capture_clk) begin
      update_re <= wb_x[32*entry+16 +: 16];
    end

    p_forget u_forget_re (
      .x (update_re),
      .m (update_m),
      .y (forgotten[32*entry+16 +: 16])
    );

    if (entry == 0 || entry == 4 || entry == 7 || entry == 9) begin : g_diagonal
      assign forgotten[32*entry +: 16] = 16'd0;

      always_ff @(posedge clk) begin
        if (rst_n && $past(rst_n) && wb_valid)
          assert (wb_x[32*entry +: 16] == 16'd0)
            else $error("diagonal entry %0d written back with an imaginary part", entry);
      end
    end else begin : g_off_diagonal
      logic [15:0] update_im;

      always_ff @(posedge capture_clk) begin
        update_im <= wb_x[32*entry +: 16];
      end

      p_forget u_forget_im (
        .x (update_im),
        .m (update_m),
        .y (forgotten[32*entry +: 16])
      );
    end
  end

  clock_gate u_gate_forget (
    .clk         (clk),
    .enable      (forget_valid),
    .test_enable (scan_en),
    .gated_clk   (forget_clk)
  );

  always_ff @(posedge forget_clk) begin
    forget_result <= forgotten;
  end

  // renormalization, diagonal load and reload
  logic         renorm_done;
  logic [319:0] renorm_mantissa;
  logic [4:0]   renorm_exponent;

  p_renorm u_renorm (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (renorm_start),
    .y        (forget_result),
    .exponent (update_exponent),
    .invalid  (update_invalid),
    .done     (renorm_done),
    .m_out    (renorm_mantissa),
    .e_out    (renorm_exponent)
  );

  // request registers
  logic         request_enable;
  logic         request_write;
  logic [7:0]   request_address;
  logic         write_clk;
  logic [255:0] write_lo;
  logic [255:0] write_hi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_enable <= sweep_write || read_start || renorm_done;
      request_write <= sweep_write || (renorm_done && !read_start);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_write)
      request_address <= sweep_address;
    else if (read_start)
      request_address <= read_link;
    else if (renorm_done)
      request_address <= update_link;
  end

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (sweep_write || renorm_done),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (sweep_write) begin
      write_lo <= ROW_LO_INIT;
      write_hi <= ROW_HI_INIT;
    end else begin
      write_lo <= {renorm_mantissa[127:0], update_w};
      write_hi <= {43'd0, update_count, renorm_exponent, renorm_mantissa[319:128]};
    end
  end

  // state macros
  logic [255:0] read_lo;
  logic [255:0] read_hi;

  sram_256x256 u_state_lo (
    .clk        (clk),
    .enable     (request_enable),
    .write      (request_write),
    .address    (request_address),
    .write_data (write_lo),
    .read_data  (read_lo)
  );

  sram_256x256 u_state_hi (
    .clk        (clk),
    .enable     (request_enable),
    .write      (request_write),
    .address    (request_address),
    .write_data (write_hi),
    .read_data  (read_hi)
  );

  // read registers
  logic read_pending;
  logic read_capture;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      read_pending <= read_start && !sweep_write;
      read_capture <= read_pending;
    end
  end

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    state_row <= {read_hi, read_lo};
  end

  // request and latency rules
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n)) begin
      assert (!(read_start && (sweep_write || renorm_done)))
        else $error("state read request meets a write");
      assert (!(sweep_write && (wb_valid || renorm_done)))
        else $error("state write-back during the init sweep");
      assert (renorm_done == $past(renorm_start, RENORM_LATENCY))
        else $error("renormalization latency differs from %0d cycles", RENORM_LATENCY);
    end
  end

  for (genvar back = 1; back <= RENORM_LATENCY + 2; back++) begin : g_overlap_check
    always_ff @(posedge clk) begin
      if (rst_n && $past(rst_n) && wb_valid)
        assert (!$past(wb_valid, back))
          else $error("write-back request %0d cycles after the previous one", back);
    end
  end

endmodule
