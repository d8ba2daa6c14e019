// ----------------------------------------------------------------------------
// cac_coord.sv
// Red and blue displacement of each output pixel
// ----------------------------------------------------------------------------

module cac_coord (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pre_valid,
  input  logic               pre_sof,
  input  logic        [10:0] pre_x,
  input  logic        [10:0] pre_y,
  input  logic        [10:0] cfg_cx,
  input  logic        [10:0] cfg_cy,
  input  logic signed [17:0] act_k1_red,
  input  logic signed [17:0] act_k2_red,
  input  logic signed [17:0] act_k1_blue,
  input  logic signed [17:0] act_k2_blue,
  output logic               disp_valid,
  output logic signed [5:0]  disp_red_x,
  output logic signed [5:0]  disp_red_y,
  output logic signed [5:0]  disp_blue_x,
  output logic signed [5:0]  disp_blue_y
);

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  // The gain is stepped from pixel to pixel, so the pixels of a row must come
  // in consecutive cycles from x = 0, with at least five idle cycles ahead of
  // each row for the row start sequence below.
  logic       line_start;
  logic [4:1] row_step;
  logic [7:1] valid_stage;
  logic       pixel_step;

  assign line_start = pre_valid & (pre_x == 11'd0);
  assign pixel_step = valid_stage[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      row_step    <= '0;
      disp_valid  <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[6:1], pre_valid};
      row_step    <= {row_step[3:1], line_start};
      disp_valid  <= valid_stage[7];

      // Pixel order
      assert (!pre_sof || (pre_valid && pre_x == 11'd0 && pre_y == 11'd0));
      assert (!pre_valid || pre_x == 11'd0 || valid_stage[1]);
      assert (!line_start || valid_stage[5:1] == 5'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic row_clk;
  logic radius_clk;
  logic product_clk;
  logic red_slope_clk;
  logic blue_slope_clk;
  logic red_gain_clk;
  logic blue_gain_clk;
  logic offset_clk;
  logic pipeline_clk;

  cac_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (line_start),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  cac_clock_gate u_radius_gate (
    .clk         (clk),
    .enable      (line_start | row_step[1]),
    .test_enable (scan_en),
    .gated_clk   (radius_clk)
  );

  cac_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (line_start | (|row_step[3:1])),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  cac_clock_gate u_red_slope_gate (
    .clk         (clk),
    .enable      (pixel_step | row_step[1]),
    .test_enable (scan_en),
    .gated_clk   (red_slope_clk)
  );

  cac_clock_gate u_blue_slope_gate (
    .clk         (clk),
    .enable      (pixel_step | row_step[2]),
    .test_enable (scan_en),
    .gated_clk   (blue_slope_clk)
  );

  cac_clock_gate u_red_gain_gate (
    .clk         (clk),
    .enable      (pixel_step | row_step[3]),
    .test_enable (scan_en),
    .gated_clk   (red_gain_clk)
  );

  cac_clock_gate u_blue_gain_gate (
    .clk         (clk),
    .enable      (pixel_step | row_step[4]),
    .test_enable (scan_en),
    .gated_clk   (blue_gain_clk)
  );

  cac_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (pixel_step | line_start),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  cac_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (valid_stage[6] | valid_stage[7]),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // --------------------------------------------------------------------------
  // Row start radius cx^2 + dy^2
  // --------------------------------------------------------------------------

  logic signed [11:0] row_dy;
  logic        [22:0] row_radius;
  logic signed [11:0] square_in;
  logic        [21:0] square;

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_dy <= '0;
    end else begin
      row_dy <= $signed({1'b0, pre_y}) - $signed({1'b0, cfg_cy});
    end
  end

  // cx^2 in the row start cycle, dy^2 added in the next
  assign square_in = row_step[1] ? row_dy : $signed({1'b0, cfg_cx});
  assign square    = 22'(square_in * square_in);

  always_ff @(posedge radius_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_radius <= '0;
    end else begin
      row_radius <= (row_step[1] ? row_radius : 23'd0) + {1'b0, square};
    end
  end

  // --------------------------------------------------------------------------
  // Row start products
  // --------------------------------------------------------------------------

  // One multiplier serves both colors in the four cycles after the row start:
  // k2 * (1 - 2cx) for red and blue, then k1 * 2^20 + k2 * (cx^2 + dy^2) for
  // red and blue. The model changes in the cycle of pre_sof, which is the
  // first cycle that reads it.
  logic               use_radius;
  logic               use_blue;
  logic signed [17:0] factor;
  logic signed [23:0] slope_operand;
  logic signed [23:0] operand;

  assign use_radius    = row_step[2] | row_step[3];
  assign use_blue      = row_step[1] | row_step[3];
  assign factor        = use_blue ? act_k2_blue : act_k2_red;
  assign slope_operand = 24'sd1 - $signed({12'd0, cfg_cx, 1'b0});
  assign operand       = use_radius ? $signed({1'b0, row_radius}) : slope_operand;

  logic signed [41:0] product;

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= 42'(factor * operand);
    end
  end

  logic signed [17:0] gain_base;
  logic signed [41:0] product_sum;

  always_comb begin
    if (row_step[3]) begin
      gain_base = act_k1_red;
    end else if (row_step[4]) begin
      gain_base = act_k1_blue;
    end else begin
      gain_base = '0;
    end
  end

  assign product_sum = product + 42'($signed({gain_base, 20'd0}));

  // --------------------------------------------------------------------------
  // Gain k1 * 2^20 + k2 * R2 along the row
  // --------------------------------------------------------------------------

  // R2 grows by 2dx + 1 from one pixel to the next, so the gain grows by the
  // slope k2 * (2dx + 1), and the slope by 2k2. Both sums are exact, and the
  // floor of the gain is its upper bits.
  logic signed [29:0] red_slope;
  logic signed [29:0] blue_slope;
  logic signed [41:0] red_gain;
  logic signed [41:0] blue_gain;
  logic signed [11:0] column_dx;

  always_ff @(posedge red_slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      red_slope <= '0;
    end else if (row_step[1]) begin
      red_slope <= product_sum[29:0];
    end else begin
      red_slope <= red_slope + 30'($signed({act_k2_red, 1'b0}));
    end
  end

  always_ff @(posedge blue_slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      blue_slope <= '0;
    end else if (row_step[2]) begin
      blue_slope <= product_sum[29:0];
    end else begin
      blue_slope <= blue_slope + 30'($signed({act_k2_blue, 1'b0}));
    end
  end

  always_ff @(posedge red_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      red_gain <= '0;
    end else if (row_step[3]) begin
      red_gain <= product_sum;
    end else begin
      red_gain <= red_gain + 42'(red_slope);
    end
  end

  always_ff @(posedge blue_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      blue_gain <= '0;
    end else if (row_step[4]) begin
      blue_gain <= product_sum;
    end else begin
      blue_gain <= blue_gain + 42'(blue_slope);
    end
  end

  // The last pixel of a row may step dx in the cycle of the next row start.
  // The row start wins.
  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_dx <= '0;
    end else if (line_start) begin
      column_dx <= -$signed({1'b0, cfg_cx});
    end else begin
      column_dx <= column_dx + 12'sd1;
    end
  end

  // --------------------------------------------------------------------------
  // Displacement floor((m * d + 2^19) / 2^20)
  // --------------------------------------------------------------------------

  function automatic logic signed [13:0] offset(input logic signed [21:0] gain,
                                                 input logic signed [11:0] distance);
    return 14'((gain * distance + 34'sd524288) >>> 20);
  endfunction

  logic signed [21:0] red_m;
  logic signed [21:0] blue_m;

  assign red_m  = red_gain[41:20];
  assign blue_m = blue_gain[41:20];

  logic signed [13:0] red_x_s7;
  logic signed [13:0] red_y_s7;
  logic signed [13:0] blue_x_s7;
  logic signed [13:0] blue_y_s7;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      red_x_s7  <= '0;
      red_y_s7  <= '0;
      blue_x_s7 <= '0;
      blue_y_s7 <= '0;
    end else begin
      red_x_s7  <= offset(red_m, column_dx);
      red_y_s7  <= offset(red_m, row_dy);
      blue_x_s7 <= offset(blue_m, column_dx);
      blue_y_s7 <= offset(blue_m, row_dy);
    end
  end

  // --------------------------------------------------------------------------
  // Clamp to -32..+31
  // --------------------------------------------------------------------------

  function automatic logic signed [5:0] clamp(input logic signed [13:0] value);
    if (value > 14'sd31) begin
      return 6'sd31;
    end else if (value < -14'sd32) begin
      return 6'b100000;
    end else begin
      return value[5:0];
    end
  endfunction

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_red_x  <= '0;
      disp_red_y  <= '0;
      disp_blue_x <= '0;
      disp_blue_y <= '0;
    end else begin
      disp_red_x  <= clamp(red_x_s7);
      disp_red_y  <= clamp(red_y_s7);
      disp_blue_x <= clamp(blue_x_s7);
      disp_blue_y <= clamp(blue_y_s7);
    end
  end

endmodule
