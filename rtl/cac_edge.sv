// ----------------------------------------------------------------------------
// cac_edge.sv
// Sobel gradients and edge-site test on green
// ----------------------------------------------------------------------------

module cac_edge #(
  parameter int CORR_WIN = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cor_valid,
  input  logic        cor_eol,
  input  logic [10:0] cor_x,
  input  logic [10:0] cor_y,
  input  logic [9:0]  cor_green_above,
  input  logic [9:0]  cor_green,
  input  logic [9:0]  cor_green_below,
  input  logic [10:0] width_m1,
  input  logic [10:0] height_m1,
  input  logic [11:0] cfg_threshold,
  output logic        edge_valid,
  output logic        edge_last,
  output logic [10:0] edge_x,
  output logic [10:0] edge_y,
  output logic        edge_candidate,
  output logic [11:0] edge_magnitude
);

  localparam int HALF     = CORR_WIN / 2;
  localparam int X_FIRST  = HALF + 2;
  localparam int X_MARGIN = CORR_WIN - HALF + 2;

  // --------------------------------------------------------------------------
  // Column terms
  // --------------------------------------------------------------------------

  // Gx takes the smoothed column sums two columns apart and Gy the weighted
  // vertical differences of three columns, so each column is reduced to one
  // sum and one difference as it arrives.
  logic        [11:0] column_sum  [3];
  logic signed [10:0] column_diff [3];
  logic               column_valid [2];
  logic               column_last  [2];
  logic        [10:0] column_x     [2];
  logic        [10:0] column_y     [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        column_sum[k]  <= '0;
        column_diff[k] <= '0;
      end
      for (int k = 0; k < 2; k++) begin
        column_valid[k] <= 1'b0;
        column_last[k]  <= 1'b0;
        column_x[k]     <= '0;
        column_y[k]     <= '0;
      end
    end else begin
      // The window shifts every cycle, so the pixels of a line must come on
      // consecutive cycles.
      if (column_valid[0] && column_x[0] != 11'd0)
        assert (column_valid[1] && column_x[1] + 11'd1 == column_x[0]);

      column_sum[0]   <= {2'b00, cor_green_above} + {1'b0, cor_green, 1'b0} + {2'b00, cor_green_below};
      column_diff[0]  <= $signed({1'b0, cor_green_below}) - $signed({1'b0, cor_green_above});
      column_sum[1]   <= column_sum[0];
      column_sum[2]   <= column_sum[1];
      column_diff[1]  <= column_diff[0];
      column_diff[2]  <= column_diff[1];
      column_valid[0] <= cor_valid;
      column_last[0]  <= cor_eol;
      column_x[0]     <= cor_x;
      column_y[0]     <= cor_y;
      column_valid[1] <= column_valid[0];
      column_last[1]  <= column_last[0];
      column_x[1]     <= column_x[0];
      column_y[1]     <= column_y[0];
    end
  end

  // --------------------------------------------------------------------------
  // Gradients
  // --------------------------------------------------------------------------

  // Pixel x is taken when column x + 1 is at the head of the window
  logic signed [12:0] gradient_x;
  logic signed [12:0] gradient_y;
  logic        [11:0] magnitude_x;
  logic        [11:0] magnitude_y;
  logic               in_frame;

  assign gradient_x = $signed({1'b0, column_sum[0]}) - $signed({1'b0, column_sum[2]});
  assign gradient_y = 13'(column_diff[2]) + 13'(column_diff[1]) + 13'(column_diff[1]) + 13'(column_diff[0]);

  assign magnitude_x = gradient_x[12] ? 12'(-gradient_x) : gradient_x[11:0];
  assign magnitude_y = gradient_y[12] ? 12'(-gradient_y) : gradient_y[11:0];

  assign in_frame = (column_x[1] >= 11'(X_FIRST))
                & ({1'b0, column_x[1]} + 12'(X_MARGIN) <= {1'b0, width_m1})
                & (column_y[1] != 11'd0)
                & (column_y[1] < height_m1);

  logic        grad_valid;
  logic        grad_last;
  logic        grad_in_frame;
  logic [10:0] grad_x;
  logic [10:0] grad_y;
  logic [11:0] grad_magnitude_x;
  logic [11:0] grad_magnitude_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grad_valid       <= 1'b0;
      grad_last        <= 1'b0;
      grad_in_frame    <= 1'b0;
      grad_x           <= '0;
      grad_y           <= '0;
      grad_magnitude_x <= '0;
      grad_magnitude_y <= '0;
    end else begin
      grad_valid       <= column_valid[1];
      grad_last        <= column_last[1];
      grad_in_frame    <= in_frame;
      grad_x           <= column_x[1];
      grad_y           <= column_y[1];
      grad_magnitude_x <= magnitude_x;
      grad_magnitude_y <= magnitude_y;
    end
  end

  // --------------------------------------------------------------------------
  // Site test
  // --------------------------------------------------------------------------

  // 8*|Gy| <= |Gx| is tested as |Gy| <= floor(|Gx| / 8), which is the same
  // for integers and needs no wider compare.
  logic above_threshold;
  logic near_vertical;

  assign above_threshold = grad_magnitude_x >= cfg_threshold;
  assign near_vertical   = grad_magnitude_y <= {3'b000, grad_magnitude_x[11:3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid     <= 1'b0;
      edge_last      <= 1'b0;
      edge_x         <= '0;
      edge_y         <= '0;
      edge_candidate <= 1'b0;
      edge_magnitude <= '0;
    end else begin
      edge_valid     <= grad_valid;
      edge_last      <= grad_last;
      edge_x         <= grad_x;
      edge_y         <= grad_y;
      edge_candidate <= grad_valid & grad_in_frame & above_threshold & near_vertical;
      edge_magnitude <= grad_magnitude_x;
    end
  end

endmodule
