// ----------------------------------------------------------------------------
// cac_window.sv
// 5x5 red and blue, 3x3 green window
// ----------------------------------------------------------------------------

module cac_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [149:0] column,
  input  logic [14:0]  row_select,
  input  logic         col_load,
  input  logic         win_advance,
  input  logic         win_first,
  input  logic         win_real,

  output logic [249:0] win_red,
  output logic [249:0] win_blue,
  output logic [9:0]   win_green,
  output logic [9:0]   win_green_above,
  output logic [9:0]   win_green_below
);

  // --------------------------------------------------------------------------
  // Column stage
  // --------------------------------------------------------------------------

  // Rows 0 to 4 of the column are frame rows y - 2 to y + 2, already clamped
  // by the row select. Green is kept for rows 1 to 3 only.
  logic [9:0] col_red   [5];
  logic [9:0] col_blue  [5];
  logic [9:0] col_green [1:3];
  logic       col_clk;

  cac_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (col_load),
    .test_enable (scan_en),
    .gated_clk   (col_clk)
  );

  always_ff @(posedge col_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 5; k++) begin
        col_red[k]  <= '0;
        col_blue[k] <= '0;
      end
      for (int k = 1; k <= 3; k++) begin
        col_green[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 5; k++) begin
        logic [29:0] source;
        case (row_select[3*k +: 3])
          3'd0:    source = column[0   +: 30];
          3'd1:    source = column[30  +: 30];
          3'd2:    source = column[60  +: 30];
          3'd3:    source = column[90  +: 30];
          default: source = column[120 +: 30];
        endcase
        col_red[k]  <= source[29:20];
        col_blue[k] <= source[9:0];
        if (k >= 1 && k <= 3) begin
          col_green[k] <= source[19:10];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window shift
  // --------------------------------------------------------------------------

  // Columns enter at position 4. The first column of a line fills every
  // position, which replicates column 0 to the left, and the two slots past
  // the line end repeat the newest column, which replicates column W - 1.
  logic [9:0] red   [5][5];
  logic [9:0] blue  [5][5];
  logic [9:0] green [1:3][2:4];
  logic       window_clk;

  cac_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (win_advance),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 5; k++) begin
        for (int p = 0; p < 5; p++) begin
          red[k][p]  <= '0;
          blue[k][p] <= '0;
        end
      end
      for (int k = 1; k <= 3; k++) begin
        for (int p = 2; p <= 4; p++) begin
          green[k][p] <= '0;
        end
      end
    end else if (win_first) begin
      for (int k = 0; k < 5; k++) begin
        for (int p = 0; p < 5; p++) begin
          red[k][p]  <= col_red[k];
          blue[k][p] <= col_blue[k];
        end
      end
      for (int k = 1; k <= 3; k++) begin
        for (int p = 2; p <= 4; p++) begin
          green[k][p] <= col_green[k];
        end
      end
    end else begin
      for (int k = 0; k < 5; k++) begin
        for (int p = 0; p < 4; p++) begin
          red[k][p]  <= red[k][p+1];
          blue[k][p] <= blue[k][p+1];
        end
        if (win_real) begin
          red[k][4]  <= col_red[k];
          blue[k][4] <= col_blue[k];
        end
      end
      for (int k = 1; k <= 3; k++) begin
        for (int p = 2; p < 4; p++) begin
          green[k][p] <= green[k][p+1];
        end
        if (win_real) begin
          green[k][4] <= col_green[k];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window bus
  // --------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int p = 0; p < 5; p++) begin
        win_red[10*(5*k+p) +: 10]  = red[k][p];
        win_blue[10*(5*k+p) +: 10] = blue[k][p];
      end
    end
  end

  assign win_green       = green[2][2];
  assign win_green_above = green[1][2];
  assign win_green_below = green[3][2];

endmodule
