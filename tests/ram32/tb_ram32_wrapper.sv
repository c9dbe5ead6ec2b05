module tb_ram32_wrapper;

  logic         clk = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [255:0] write_data = '0;
  logic [255:0] product_data;
  logic [255:0] derivative_data;

  always #5 clk = ~clk;

  sram_256x256_product u_product (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (product_data)
  );

  sram_256x256 u_derivative (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (derivative_data)
  );

  logic [267:0] stimulus [0:65535];
  int           compared = 0;
  int           known = 0;
  int           errors = 0;

  initial begin
    string      folder;
    int         cycles;
    logic       last_enable;
    logic       last_write;
    logic [7:0] last_address;

    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "tb_ram32_wrapper: no +vectors=FOLDER");
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    if ($isunknown(stimulus[0]))
      $fatal(1, "tb_ram32_wrapper: stimulus.hex not read");
    cycles = int'(stimulus[0]);

    // inputs change on the falling edge, while the clock gate's latch is open
    for (int cycle = 1; cycle <= cycles + 1; cycle++) begin
      @(negedge clk);

      if (cycle > 1) begin
        compared++;
        if (!$isunknown(product_data))
          known++;
        if (product_data !== derivative_data) begin
          errors++;
          if (errors <= 10)
            for (int slice = 0; slice < 8; slice++)
              if (product_data[32 * slice +: 32] !== derivative_data[32 * slice +: 32])
                $display("tb_ram32_wrapper: cycle %0d (enable %b write %b address %0d): bits %0d:%0d %h, product %h",
                         cycle - 1, last_enable, last_write, last_address, 32 * slice + 31, 32 * slice,
                         derivative_data[32 * slice +: 32], product_data[32 * slice +: 32]);
        end
      end

      if (cycle <= cycles)
        {enable, write, address, write_data} = stimulus[cycle][265:0];
      else
        enable = 1'b0;
      {last_enable, last_write, last_address} = {enable, write, address};
    end

    $display("tb_ram32_wrapper: compared %0d known %0d mismatches %0d", compared, known, errors);
    $finish;
  end

endmodule
