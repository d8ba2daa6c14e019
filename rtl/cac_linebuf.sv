// ----------------------------------------------------------------------------
// cac_linebuf.sv
// Four-line SRAM ring with two-pixel words
// ----------------------------------------------------------------------------

module cac_linebuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [29:0]  vin_data,

  input  logic         lb_read,
  input  logic         lb_write,
  input  logic [9:0]   lb_word,
  input  logic [1:0]   lb_target,

  output logic [149:0] column
);

  // --------------------------------------------------------------------------
  // Input pixel delay
  // --------------------------------------------------------------------------

  logic [29:0] pixel [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 4; stage++) begin
        pixel[stage] <= '0;
      end
    end else begin
      pixel[1] <= vin_data;
      for (int stage = 2; stage <= 4; stage++) begin
        pixel[stage] <= pixel[stage-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory control
  // --------------------------------------------------------------------------

  logic [8:0]  address;
  logic        write;
  logic [7:0]  enable;
  logic [63:0] write_data;
  logic [7:0]  enable_next;

  // Enables 0 to 3 are bank A of buffers 0 to 3, and 4 to 7 bank B
  always_comb begin
    enable_next = '0;
    if (lb_read) begin
      enable_next = lb_word[9] ? 8'hf0 : 8'h0f;
    end else if (lb_write) begin
      enable_next[{lb_word[9], lb_target}] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      write   <= 1'b0;
      enable  <= '0;
    end else begin
      if (lb_read || lb_write) begin
        address <= lb_word[8:0];
      end
      write  <= lb_write;
      enable <= enable_next;
    end
  end

  // Write data, gated to the write strobes
  logic write_clk;

  cac_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (lb_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= {4'b0000, pixel[3], pixel[4]};
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [63:0] read_a [4];
  logic [63:0] read_b [4];

  for (genvar n = 0; n < 4; n++) begin : gen_buffer
    cac_sram_512x64 u_bank_a (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable[n]),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_a[n])
    );

    cac_sram_512x64 u_bank_b (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable[n+4]),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_b[n])
    );
  end

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  // The macro output settles about 6.5 ns after the clock at the slow corner,
  // so it passes only the bank multiplexer before this register. Each buffer
  // has its own gate and bank select, so that both stand in its channel and
  // the clock can reach the channel from either end. The input row is held
  // beside the buffers as a fifth word so that all five rows leave together.
  logic        capture;
  logic        first_half;
  logic        second_half;
  logic [59:0] word [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture     <= 1'b0;
      first_half  <= 1'b0;
      second_half <= 1'b0;
    end else begin
      capture     <= (|enable) && !write;
      first_half  <= capture;
      second_half <= first_half;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : gen_capture
    logic        select_b;
    logic        capture_clk;
    logic [59:0] captured;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_b <= 1'b0;
      end else if (lb_read || lb_write) begin
        select_b <= lb_word[9];
      end
    end

    cac_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= select_b ? read_b[n][59:0] : read_a[n][59:0];
      end
    end

    assign word[n] = captured;
  end

  logic        input_clk;
  logic [59:0] input_word;

  cac_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_word <= '0;
    end else begin
      input_word <= write_data[59:0];
    end
  end

  assign word[4] = input_word;

  // --------------------------------------------------------------------------
  // Pixel select
  // --------------------------------------------------------------------------

  logic column_clk;

  cac_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (first_half || second_half),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
    end else begin
      for (int n = 0; n < 5; n++) begin
        column[30*n +: 30] <= first_half ? word[n][29:0] : word[n][59:30];
      end
    end
  end

endmodule
