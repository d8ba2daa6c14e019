// ----------------------------------------------------------------------------
// cac_corr.sv
// Zero-mean SAD correlation, site choice and sub-pixel fit
// ----------------------------------------------------------------------------

module cac_corr #(
  parameter int CORR_WIN = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              frame_start,
  input  logic [10:0]       width_m1,
  input  logic [9:0]        cor_red,
  input  logic [9:0]        cor_green,
  input  logic [9:0]        cor_blue,
  input  logic              edge_valid,
  input  logic              edge_last,
  input  logic [10:0]       edge_x,
  input  logic [10:0]       edge_y,
  input  logic              edge_candidate,
  input  logic [11:0]       edge_magnitude,
  output logic              smp_valid,
  output logic [10:0]       smp_x,
  output logic [10:0]       smp_y,
  output logic              smp_red_ok,
  output logic signed [5:0] smp_red_u,
  output logic              smp_red_drop,
  output logic              smp_blue_ok,
  output logic signed [5:0] smp_blue_u,
  output logic              smp_blue_drop
);

  function automatic int bits_for(int value);
    int width;
    width = 1;
    for (int k = 1; k < 31; k++)
      if ((1 << k) <= value)
        width = k + 1;
    return width;
  endfunction

  function automatic int odd_part(int value);
    int odd;
    odd = value;
    for (int k = 0; k < 4; k++)
      if (odd % 2 == 0)
        odd = odd / 2;
    return odd;
  endfunction

  localparam int PIXEL_MAX = 1023;
  localparam int HALF      = CORR_WIN / 2;
  localparam int LEAD      = CORR_WIN - HALF + 1;
  localparam int PAIRS     = (CORR_WIN + 1) / 2;
  localparam int FULL      = CORR_WIN / 2;
  localparam int TERM_MAX  = 2 * (CORR_WIN - 1) * PIXEL_MAX;
  localparam int COST_MAX  = CORR_WIN * CORR_WIN * PIXEL_MAX;
  localparam int PAIR_MAX  = (2 * TERM_MAX < COST_MAX) ? 2 * TERM_MAX : COST_MAX;
  localparam int ODD       = odd_part(CORR_WIN);
  localparam int SCALE     = CORR_WIN / ODD;

  localparam int QW = bits_for(CORR_WIN * PIXEL_MAX);
  localparam int SW = QW + 1;
  localparam int DW = bits_for(ODD * PIXEL_MAX) + 1;
  localparam int TW = bits_for(2 * CORR_WIN * PIXEL_MAX) + 1;
  localparam int AW = bits_for(TERM_MAX);
  localparam int PW = bits_for(PAIR_MAX);
  localparam int CW = bits_for(COST_MAX);
  localparam int RW = CW + 5;

  localparam int RED  = 0;
  localparam int BLUE = 1;

  // --------------------------------------------------------------------------
  // Centre-row window
  // --------------------------------------------------------------------------

  // Column k holds the pixel that arrived k + 1 cycles ago. The window
  // shifts every cycle, so the later stages find the columns of their pixel
  // further along the same registers.
  logic [9:0] chroma_col [2][CORR_WIN];
  logic [9:0] green_col  [CORR_WIN];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CORR_WIN; k++) begin
        chroma_col[RED][k]  <= '0;
        chroma_col[BLUE][k] <= '0;
        green_col[k]        <= '0;
      end
    end else begin
      chroma_col[RED][0]  <= cor_red;
      chroma_col[BLUE][0] <= cor_blue;
      green_col[0]        <= cor_green;
      for (int k = 1; k < CORR_WIN; k++) begin
        chroma_col[RED][k]  <= chroma_col[RED][k-1];
        chroma_col[BLUE][k] <= chroma_col[BLUE][k-1];
        green_col[k]        <= green_col[k-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Differences
  // --------------------------------------------------------------------------

  // A difference r_s[i] - g[i] depends only on the two columns, so it is
  // formed once, for the green column in column 3, and then shifted along
  // with the window. It is kept as ODD * d, and the rest of the factor
  // CORR_WIN is a shift where it is used. Entry k serves green column k + 4,
  // index j is the shift s + 2.
  logic signed [DW-1:0] scaled_diff [2][5][CORR_WIN];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++)
        for (int j = 0; j < 5; j++)
          for (int k = 0; k < CORR_WIN; k++)
            scaled_diff[c][j][k] <= '0;
    end else begin
      for (int c = 0; c < 2; c++)
        for (int j = 0; j < 5; j++) begin
          scaled_diff[c][j][0] <= DW'(ODD) * (DW'($signed({1'b0, chroma_col[c][5-j]}))
                                              - DW'($signed({1'b0, green_col[3]})));
          for (int k = 1; k < CORR_WIN; k++)
            scaled_diff[c][j][k] <= scaled_diff[c][j][k-1];
        end
    end
  end

  // --------------------------------------------------------------------------
  // Window sums
  // --------------------------------------------------------------------------

  // The sum over CORR_WIN columns ending at each new column is formed once
  // and kept for five columns. The mean terms of the five shifts are then
  // taken from that history.
  logic [QW-1:0] chroma_total [2];
  logic [QW-1:0] green_total;
  logic [QW-1:0] chroma_sum   [2][5];
  logic [QW-1:0] green_sum    [3];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      chroma_total[c] = '0;
      for (int k = 0; k < CORR_WIN; k++)
        chroma_total[c] = chroma_total[c] + QW'(chroma_col[c][k]);
    end
    green_total = '0;
    for (int k = 0; k < CORR_WIN; k++)
      green_total = green_total + QW'(green_col[k]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++)
        for (int k = 0; k < 5; k++)
          chroma_sum[c][k] <= '0;
      for (int k = 0; k < 3; k++)
        green_sum[k] <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        chroma_sum[c][0] <= chroma_total[c];
        for (int k = 1; k < 5; k++)
          chroma_sum[c][k] <= chroma_sum[c][k-1];
      end
      green_sum[0] <= green_total;
      for (int k = 1; k < 3; k++)
        green_sum[k] <= green_sum[k-1];
    end
  end

  // Sum of d over the window, for shift index j = s + 2
  logic signed [SW-1:0] diff_sum [2][5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++)
        for (int j = 0; j < 5; j++)
          diff_sum[c][j] <= '0;
    end else begin
      for (int c = 0; c < 2; c++)
        for (int j = 0; j < 5; j++)
          diff_sum[c][j] <= $signed({1'b0, chroma_sum[c][4-j]}) - $signed({1'b0, green_sum[2]});
    end
  end

  // --------------------------------------------------------------------------
  // Absolute terms
  // --------------------------------------------------------------------------

  // The absolute value is taken as the one's complement, and the missing
  // ones are added back later: that of the first term of a pair as the carry
  // into the pair sum, that of the second in the cost sum.
  logic signed [TW-1:0] term      [2][5][CORR_WIN];
  logic        [AW-1:0] term_flip [2][5][CORR_WIN];
  logic                 term_neg  [2][5][CORR_WIN];
  logic        [PW-1:0] pair_next [2][5][PAIRS];

  always_comb begin
    for (int c = 0; c < 2; c++)
      for (int j = 0; j < 5; j++) begin
        for (int i = 0; i < CORR_WIN; i++) begin
          term[c][j][i] = TW'(SCALE) * TW'(scaled_diff[c][j][CORR_WIN-1-i]) - TW'(diff_sum[c][j]);
          term_neg[c][j][i]  = term[c][j][i][TW-1];
          term_flip[c][j][i] = AW'(term[c][j][i] ^ {TW{term_neg[c][j][i]}});
        end
        for (int p = 0; p < PAIRS; p++) begin
          pair_next[c][j][p] = PW'(term_flip[c][j][2*p]) + PW'(term_neg[c][j][2*p]);
          if (2 * p + 1 < CORR_WIN)
            pair_next[c][j][p] = pair_next[c][j][p] + PW'(term_flip[c][j][2*p+1]);
        end
      end
  end

  logic [PW-1:0] pair_sum   [2][5][PAIRS];
  logic          pair_carry [2][5][FULL];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++)
        for (int j = 0; j < 5; j++)
          for (int p = 0; p < PAIRS; p++)
            pair_sum[c][j][p] <= '0;
      for (int c = 0; c < 2; c++)
        for (int j = 0; j < 5; j++)
          for (int p = 0; p < FULL; p++)
            pair_carry[c][j][p] <= 1'b0;
    end else begin
      pair_sum <= pair_next;
      for (int c = 0; c < 2; c++)
        for (int j = 0; j < 5; j++)
          for (int p = 0; p < FULL; p++)
            pair_carry[c][j][p] <= term_neg[c][j][2*p+1];
    end
  end

  // --------------------------------------------------------------------------
  // Costs
  // --------------------------------------------------------------------------

  // The costs are not registered here. Only the site registers below take
  // them, through one multiplexer.
  logic [CW-1:0] cost [2][5];

  always_comb begin
    for (int c = 0; c < 2; c++)
      for (int j = 0; j < 5; j++) begin
        cost[c][j] = '0;
        for (int p = 0; p < PAIRS; p++)
          cost[c][j] = cost[c][j] + CW'(pair_sum[c][j][p]);
        for (int p = 0; p < FULL; p++)
          cost[c][j] = cost[c][j] + CW'(pair_carry[c][j][p]);
      end
  end

  // --------------------------------------------------------------------------
  // Group tracking
  // --------------------------------------------------------------------------

  // Sites are chosen on the edge stream, which runs LEAD cycles ahead of the
  // costs. The choice is carried along to meet the costs of its pixel.
  logic [8:0]  group_count;
  logic        group_close;
  logic        better;
  logic        best_valid;
  logic [11:0] best_magnitude;

  assign group_count = 9'((12'(width_m1) + 12'd1) >> 3);
  assign group_close = edge_valid
                     & (edge_last | ((edge_x[2:0] == 3'b111)
                                     & ({1'b0, edge_x[10:3]} + 9'd1 < group_count)));
  assign better      = edge_valid & edge_candidate
                     & (~best_valid | (edge_magnitude > best_magnitude));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid     <= 1'b0;
      best_magnitude <= '0;
    end else begin
      if (frame_start | group_close)
        best_valid <= 1'b0;
      else if (better)
        best_valid <= 1'b1;
      if (better)
        best_magnitude <= edge_magnitude;
    end
  end

  logic        take_pipe  [LEAD];
  logic        close_pipe [LEAD];
  logic [10:0] x_pipe     [LEAD];
  logic [10:0] y_pipe     [LEAD];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LEAD; k++) begin
        take_pipe[k]  <= 1'b0;
        close_pipe[k] <= 1'b0;
        x_pipe[k]     <= '0;
        y_pipe[k]     <= '0;
      end
    end else begin
      take_pipe[0]  <= better;
      close_pipe[0] <= group_close & (better | best_valid);
      x_pipe[0]     <= edge_x;
      y_pipe[0]     <= edge_y;
      for (int k = 1; k < LEAD; k++) begin
        take_pipe[k]  <= take_pipe[k-1];
        close_pipe[k] <= close_pipe[k-1];
        x_pipe[k]     <= x_pipe[k-1];
        y_pipe[k]     <= y_pipe[k-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Site costs
  // --------------------------------------------------------------------------

  logic          take;
  logic          close;
  logic [CW-1:0] site_cost [2][5];
  logic [10:0]   site_x;
  logic [10:0]   site_y;

  assign take  = take_pipe[LEAD-1];
  assign close = close_pipe[LEAD-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++)
        for (int j = 0; j < 5; j++)
          site_cost[c][j] <= '0;
      site_x <= '0;
      site_y <= '0;
    end else if (take) begin
      site_cost <= cost;
      site_x    <= x_pipe[LEAD-1];
      site_y    <= y_pipe[LEAD-1];
    end
  end

  // The fit holds the costs of the closed group. The next group closes at
  // least eight cycles later, so the stages below read them in place.
  logic          fit_valid [4:1];
  logic [CW-1:0] fit_cost  [2][5];
  logic [10:0]   fit_x;
  logic [10:0]   fit_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++)
        for (int j = 0; j < 5; j++)
          fit_cost[c][j] <= '0;
      fit_x <= '0;
      fit_y <= '0;
    end else if (close) begin
      fit_cost <= take ? cost : site_cost;
      fit_x    <= take ? x_pipe[LEAD-1] : site_x;
      fit_y    <= take ? y_pipe[LEAD-1] : site_y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 4; k++)
        fit_valid[k] <= 1'b0;
    end else begin
      fit_valid[1] <= close;
      for (int k = 2; k <= 4; k++)
        fit_valid[k] <= fit_valid[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Integer minimum
  // --------------------------------------------------------------------------

  // Ties go to the shift met first in the order 0, -1, +1, -2, +2. Pairing
  // (0, -1) and (+1, -2) and letting a later entry win only when strictly
  // lower keeps that order. Index j = 2 is shift 0. The comparison of the
  // two neighbours is made here for each possible centre, ahead of the fit.
  logic         pick_minus1 [2];
  logic         pick_minus2 [2];
  logic [3:1]   left_high   [2];
  logic [2:0]   centre      [2];
  logic [2:0]   centre_next [2];
  logic [CW-1:0] cost_a     [2];
  logic [CW-1:0] cost_b     [2];
  logic [CW-1:0] cost_ab    [2];
  logic          take_b     [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      cost_a[c]  = pick_minus1[c] ? fit_cost[c][1] : fit_cost[c][2];
      cost_b[c]  = pick_minus2[c] ? fit_cost[c][0] : fit_cost[c][3];
      take_b[c]  = cost_b[c] < cost_a[c];
      cost_ab[c] = take_b[c] ? cost_b[c] : cost_a[c];
      if (fit_cost[c][4] < cost_ab[c])
        centre_next[c] = 3'd4;
      else if (take_b[c])
        centre_next[c] = pick_minus2[c] ? 3'd0 : 3'd3;
      else
        centre_next[c] = pick_minus1[c] ? 3'd1 : 3'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        pick_minus1[c] <= 1'b0;
        pick_minus2[c] <= 1'b0;
        left_high[c]   <= '0;
        centre[c]      <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        pick_minus1[c] <= fit_cost[c][1] < fit_cost[c][2];
        pick_minus2[c] <= fit_cost[c][0] < fit_cost[c][3];
        for (int k = 1; k <= 3; k++)
          left_high[c][k] <= fit_cost[c][k-1] >= fit_cost[c][k+1];
        centre[c]      <= centre_next[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // V fit
  // --------------------------------------------------------------------------

  logic [CW-1:0] cost_left   [2];
  logic [CW-1:0] cost_mid    [2];
  logic [CW-1:0] cost_right  [2];
  logic [CW-1:0] cost_high   [2];
  logic [CW-1:0] cost_low    [2];
  logic          high_left   [2];
  logic [CW-1:0] slope       [2];
  logic [CW-1:0] depth       [2];
  logic          slope_neg   [1:0];
  logic [2:0]    fit_centre  [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      case (centre[c])
        3'd1:    begin
                   cost_left[c]  = fit_cost[c][0];
                   cost_mid[c]   = fit_cost[c][1];
                   cost_right[c] = fit_cost[c][2];
                   high_left[c]  = left_high[c][1];
                 end
        3'd3:    begin
                   cost_left[c]  = fit_cost[c][2];
                   cost_mid[c]   = fit_cost[c][3];
                   cost_right[c] = fit_cost[c][4];
                   high_left[c]  = left_high[c][3];
                 end
        default: begin
                   cost_left[c]  = fit_cost[c][1];
                   cost_mid[c]   = fit_cost[c][2];
                   cost_right[c] = fit_cost[c][3];
                   high_left[c]  = left_high[c][2];
                 end
      endcase
      cost_high[c] = high_left[c] ? cost_left[c] : cost_right[c];
      cost_low[c]  = high_left[c] ? cost_right[c] : cost_left[c];
    end
  end

  // num = C_L - C_R is kept as sign and magnitude, den = max(C_L, C_R) - C_0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        slope[c]      <= '0;
        depth[c]      <= '0;
        slope_neg[c]  <= 1'b0;
        fit_centre[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        slope[c]      <= cost_high[c] - cost_low[c];
        depth[c]      <= cost_high[c] - cost_mid[c];
        slope_neg[c]  <= ~high_left[c];
        fit_centre[c] <= centre[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Division
  // --------------------------------------------------------------------------

  // q = floor((16*|num| + den) / (2*den)) is at most 8, so four restoring
  // steps give it, one a cycle, well inside the eight cycles between sites.
  logic [RW-1:0] div_rem     [2];
  logic [RW-1:0] div_step    [2];
  logic [3:0]    div_quot    [2];
  logic          div_zero    [1:0];
  logic          div_neg     [2];
  logic [2:0]    div_centre  [2];
  logic [10:0]   div_x;
  logic [10:0]   div_y;
  logic [2:0]    div_count;
  logic          div_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        div_rem[c]    <= '0;
        div_step[c]   <= '0;
        div_quot[c]   <= '0;
        div_zero[c]   <= 1'b0;
        div_neg[c]    <= 1'b0;
        div_centre[c] <= '0;
      end
      div_x     <= '0;
      div_y     <= '0;
      div_count <= '0;
      div_done  <= 1'b0;
    end else begin
      if (fit_valid[4]) begin
        for (int c = 0; c < 2; c++) begin
          div_rem[c]    <= {slope[c], 4'b0000} + RW'(depth[c]);
          div_step[c]   <= {1'b0, depth[c], 4'b0000};
          div_quot[c]   <= '0;
          div_zero[c]   <= depth[c] == '0;
          div_neg[c]    <= slope_neg[c];
          div_centre[c] <= fit_centre[c];
        end
        div_x     <= fit_x;
        div_y     <= fit_y;
        div_count <= 3'd4;
      end else if (div_count != 3'd0) begin
        for (int c = 0; c < 2; c++) begin
          if (div_rem[c] >= div_step[c]) begin
            div_rem[c]  <= div_rem[c] - div_step[c];
            div_quot[c] <= {div_quot[c][2:0], 1'b1};
          end else begin
            div_quot[c] <= {div_quot[c][2:0], 1'b0};
          end
          div_step[c] <= div_step[c] >> 1;
        end
        div_count <= div_count - 3'd1;
      end
      div_done <= div_count == 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Sample output
  // --------------------------------------------------------------------------

  logic              drop   [2];
  logic signed [5:0] offset [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      drop[c]   = (div_centre[c] == 3'd0) | (div_centre[c] == 3'd4);
      offset[c] = div_zero[c] ? 6'sd0 : $signed({2'b00, div_quot[c]});
      if (div_neg[c])
        offset[c] = -offset[c];
      offset[c] = offset[c] + $signed({div_centre[c][1:0] - 2'd2, 4'b0000});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid     <= 1'b0;
      smp_x         <= '0;
      smp_y         <= '0;
      smp_red_ok    <= 1'b0;
      smp_red_u     <= '0;
      smp_red_drop  <= 1'b0;
      smp_blue_ok   <= 1'b0;
      smp_blue_u    <= '0;
      smp_blue_drop <= 1'b0;
    end else begin
      smp_valid <= div_done;
      if (div_done) begin
        smp_x         <= div_x;
        smp_y         <= div_y;
        smp_red_ok    <= ~drop[RED];
        smp_red_u     <= drop[RED] ? 6'sd0 : offset[RED];
        smp_red_drop  <= drop[RED];
        smp_blue_ok   <= ~drop[BLUE];
        smp_blue_u    <= drop[BLUE] ? 6'sd0 : offset[BLUE];
        smp_blue_drop <= drop[BLUE];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample spacing
  // --------------------------------------------------------------------------

  logic [3:0] smp_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_gap <= 4'd15;
    end else if (smp_valid) begin
      assert (smp_gap >= 4'd8);
      smp_gap <= 4'd1;
    end else if (smp_gap != 4'd15) begin
      smp_gap <= smp_gap + 4'd1;
    end
  end

endmodule
