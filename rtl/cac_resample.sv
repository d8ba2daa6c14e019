// ----------------------------------------------------------------------------
// cac_resample.sv
// Bilinear resampling of red and blue
// ----------------------------------------------------------------------------

module cac_resample (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         win_valid,
  input  logic         win_sof,
  input  logic         win_eol,
  input  logic [10:0]  win_x,
  input  logic [10:0]  win_y,
  input  logic [249:0] win_red,
  input  logic [249:0] win_blue,
  input  logic [9:0]   win_green,
  input  logic         disp_valid,
  input  logic [5:0]   disp_red_x,
  input  logic [5:0]   disp_red_y,
  input  logic [5:0]   disp_blue_x,
  input  logic [5:0]   disp_blue_y,
  input  logic         act_bypass,
  output logic         out_valid,
  output logic         out_sof,
  output logic         out_eol,
  output logic [29:0]  out_data
);

  // --------------------------------------------------------------------------
  // Pixel timing and green
  // --------------------------------------------------------------------------

  logic [4:1] valid_stage;
  logic [4:1] sof_stage;
  logic [4:1] eol_stage;
  logic [9:0] green_stage [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      sof_stage   <= '0;
      eol_stage   <= '0;
      for (int stage = 1; stage <= 4; stage++) begin
        green_stage[stage] <= '0;
      end
    end else begin
      valid_stage    <= {valid_stage[3:1], win_valid};
      sof_stage      <= {sof_stage[3:1], win_sof};
      eol_stage      <= {eol_stage[3:1], win_eol};
      green_stage[1] <= win_green;
      for (int stage = 2; stage <= 4; stage++) begin
        green_stage[stage] <= green_stage[stage - 1];
      end

      // Displacements arrive in the cycle of their window
      assert (disp_valid == win_valid);

      // Start of frame is pixel (0, 0)
      assert (!(win_valid && win_sof) || (win_x == 11'd0 && win_y == 11'd0));
    end
  end

  // --------------------------------------------------------------------------
  // Red and blue
  // --------------------------------------------------------------------------

  logic [249:0] window [2];
  logic [5:0]   shift_x [2];
  logic [5:0]   shift_y [2];

  assign window[0]  = win_red;
  assign window[1]  = win_blue;
  assign shift_x[0] = disp_red_x;
  assign shift_x[1] = disp_blue_x;
  assign shift_y[0] = disp_red_y;
  assign shift_y[1] = disp_blue_y;

  for (genvar color = 0; color < 2; color++) begin : gen_color

    // Taps by row and column, index 0 for -2
    logic [9:0] tap [5][5];

    for (genvar row = 0; row < 5; row++) begin : gen_row
      for (genvar column = 0; column < 5; column++) begin : gen_column
        assign tap[row][column] = window[color][10 * (row * 5 + column) +: 10];
      end
    end

    // Bypass forces a zero displacement, which returns the centre tap exactly
    logic [5:0] offset_x;
    logic [5:0] offset_y;
    logic [1:0] column_select;

    assign offset_x      = act_bypass ? 6'd0 : shift_x[color];
    assign offset_y      = act_bypass ? 6'd0 : shift_y[color];
    assign column_select = {~offset_x[5], offset_x[4]};

    // Stage 1: columns floor(ex/16) and floor(ex/16) + 1 of every row
    logic [9:0] left_s1 [5];
    logic [9:0] right_s1 [5];
    logic [1:0] row_select_s1;
    logic [3:0] fraction_x_s1;
    logic [3:0] fraction_y_s1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int row = 0; row < 5; row++) begin
          left_s1[row]  <= '0;
          right_s1[row] <= '0;
        end
        row_select_s1 <= '0;
        fraction_x_s1 <= '0;
        fraction_y_s1 <= '0;
      end else begin
        for (int row = 0; row < 5; row++) begin
          case (column_select)
            2'd0: begin
              left_s1[row]  <= tap[row][0];
              right_s1[row] <= tap[row][1];
            end
            2'd1: begin
              left_s1[row]  <= tap[row][1];
              right_s1[row] <= tap[row][2];
            end
            2'd2: begin
              left_s1[row]  <= tap[row][2];
              right_s1[row] <= tap[row][3];
            end
            default: begin
              left_s1[row]  <= tap[row][3];
              right_s1[row] <= tap[row][4];
            end
          endcase
        end
        row_select_s1 <= {~offset_y[5], offset_y[4]};
        fraction_x_s1 <= offset_x[3:0];
        fraction_y_s1 <= offset_y[3:0];
      end
    end

    // Stage 2: rows floor(ey/16) and floor(ey/16) + 1
    logic [9:0] top_left_s2;
    logic [9:0] top_right_s2;
    logic [9:0] bottom_left_s2;
    logic [9:0] bottom_right_s2;
    logic [3:0] fraction_x_s2;
    logic [3:0] fraction_y_s2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        top_left_s2     <= '0;
        top_right_s2    <= '0;
        bottom_left_s2  <= '0;
        bottom_right_s2 <= '0;
        fraction_x_s2   <= '0;
        fraction_y_s2   <= '0;
      end else begin
        case (row_select_s1)
          2'd0: begin
            top_left_s2     <= left_s1[0];
            top_right_s2    <= right_s1[0];
            bottom_left_s2  <= left_s1[1];
            bottom_right_s2 <= right_s1[1];
          end
          2'd1: begin
            top_left_s2     <= left_s1[1];
            top_right_s2    <= right_s1[1];
            bottom_left_s2  <= left_s1[2];
            bottom_right_s2 <= right_s1[2];
          end
          2'd2: begin
            top_left_s2     <= left_s1[2];
            top_right_s2    <= right_s1[2];
            bottom_left_s2  <= left_s1[3];
            bottom_right_s2 <= right_s1[3];
          end
          default: begin
            top_left_s2     <= left_s1[3];
            top_right_s2    <= right_s1[3];
            bottom_left_s2  <= left_s1[4];
            bottom_right_s2 <= right_s1[4];
          end
        endcase
        fraction_x_s2 <= fraction_x_s1;
        fraction_y_s2 <= fraction_y_s1;
      end
    end

    // Stage 3: horizontal blend, 16*P0 + fx*(P1 - P0)
    logic signed [10:0] top_step;
    logic signed [10:0] bottom_step;
    logic signed [15:0] top_blend;
    logic signed [15:0] bottom_blend;

    assign top_step     = $signed({1'b0, top_right_s2}) - $signed({1'b0, top_left_s2});
    assign bottom_step  = $signed({1'b0, bottom_right_s2}) - $signed({1'b0, bottom_left_s2});
    assign top_blend    = $signed({2'b00, top_left_s2, 4'd0}) + top_step * $signed({1'b0, fraction_x_s2});
    assign bottom_blend = $signed({2'b00, bottom_left_s2, 4'd0}) + bottom_step * $signed({1'b0, fraction_x_s2});

    logic [13:0] top_s3;
    logic [13:0] bottom_s3;
    logic [3:0]  fraction_y_s3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        top_s3        <= '0;
        bottom_s3     <= '0;
        fraction_y_s3 <= '0;
      end else begin
        top_s3        <= top_blend[13:0];
        bottom_s3     <= bottom_blend[13:0];
        fraction_y_s3 <= fraction_y_s2;
      end
    end

    // Stage 4: vertical blend and rounding, (16*T + fy*(B - T) + 128) / 256
    logic signed [14:0] vertical_step;
    logic signed [19:0] vertical_blend;

    assign vertical_step  = $signed({1'b0, bottom_s3}) - $signed({1'b0, top_s3});
    assign vertical_blend = $signed({2'b00, top_s3, 4'd0}) + vertical_step * $signed({1'b0, fraction_y_s3})
                          + 20'sd128;

    logic [9:0] result_s4;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_s4 <= '0;
      end else begin
        result_s4 <= vertical_blend[17:8];
      end
    end

  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_eol   <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= valid_stage[4];
      out_sof   <= valid_stage[4] & sof_stage[4];
      out_eol   <= valid_stage[4] & eol_stage[4];
      out_data  <= valid_stage[4] ? {gen_color[0].result_s4, green_stage[4], gen_color[1].result_s4} : 30'd0;
    end
  end

endmodule
