// ----------------------------------------------------------------------------
// cac_timing.sv
// Frame timing, slot counters and input checks
// ----------------------------------------------------------------------------

module cac_timing (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vin_valid,
  input  logic        vin_sof,
  input  logic        vin_eol,

  input  logic [10:0] next_width_m1,
  input  logic [10:0] next_height_m1,
  input  logic [12:0] next_period,

  output logic        frame_start,
  output logic        model_load,
  output logic        solve_start,
  output logic        err_line_length,
  output logic        err_line_period,
  output logic [10:0] width_m1,
  output logic [10:0] height_m1,

  output logic        lb_read,
  output logic        lb_write,
  output logic [9:0]  lb_word,
  output logic [1:0]  lb_target,

  output logic [14:0] row_select,
  output logic        col_load,
  output logic        win_advance,
  output logic        win_first,
  output logic        win_real,

  output logic        pre_valid,
  output logic        pre_sof,
  output logic [10:0] pre_x,
  output logic [10:0] pre_y,

  output logic        win_valid,
  output logic        win_sof,
  output logic        win_eol,
  output logic [10:0] win_x,
  output logic [10:0] win_y
);

  // --------------------------------------------------------------------------
  // Input flags
  // --------------------------------------------------------------------------

  logic valid_1;
  logic sof_1;
  logic eol_1;
  logic valid_2;
  logic eol_2;
  logic valid_3;
  logic eol_3;
  logic valid_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      sof_1   <= 1'b0;
      eol_1   <= 1'b0;
      valid_2 <= 1'b0;
      eol_2   <= 1'b0;
      valid_3 <= 1'b0;
      eol_3   <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= vin_valid;
      sof_1   <= vin_sof;
      eol_1   <= vin_eol;
      valid_2 <= valid_1;
      eol_2   <= eol_1;
      valid_3 <= valid_2;
      eol_3   <= eol_2;
      valid_4 <= valid_3;
    end
  end

  // --------------------------------------------------------------------------
  // Slot counters
  // --------------------------------------------------------------------------

  // The counters show the slot of the pixel that was on the input port two
  // cycles earlier. The frame geometry is loaded at the end of the
  // frame_start cycle, so in that cycle the counters sit at slot (0, 0),
  // where no comparison below depends on it, and the wrap is held off.

  logic [12:0] col;
  logic [11:0] row;
  logic        active;
  logic [12:0] period_m1;

  logic        col_wrap;
  logic        row_last;
  logic        frame_end;
  logic        accept;

  assign col_wrap  = active && !frame_start && (col == period_m1);
  assign row_last  = (row == {1'b0, height_m1} + 12'd2);
  assign frame_end = col_wrap && row_last;
  assign accept    = valid_1 && sof_1 && (!active || frame_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col    <= '0;
      row    <= '0;
      active <= 1'b0;
    end else if (accept) begin
      col    <= '0;
      row    <= '0;
      active <= 1'b1;
    end else if (frame_end) begin
      col    <= '0;
      row    <= '0;
      active <= 1'b0;
    end else if (col_wrap) begin
      col    <= '0;
      row    <= row + 12'd1;
    end else if (active) begin
      col    <= col + 13'd1;
    end
  end

  // Frame geometry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_m1  <= 11'd2047;
      height_m1 <= 11'd2047;
      period_m1 <= 13'd2199;
    end else if (frame_start) begin
      width_m1  <= next_width_m1;
      height_m1 <= next_height_m1;
      period_m1 <= next_period - 13'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Slot decode
  // --------------------------------------------------------------------------

  logic row_output;
  logic row_real;
  logic col_first;
  logic col_real;
  logic col_span;
  logic word_in_line;

  assign row_output   = active && (row >= 12'd2);
  assign row_real     = active && (row <= {1'b0, height_m1});
  assign col_first    = (col == 13'd0);
  assign col_real     = (col <= {2'b00, width_m1});
  assign col_span     = (col <= {2'b00, width_m1} + 13'd2);
  assign word_in_line = (col[12:1] <= {2'b00, width_m1[10:1]});

  // --------------------------------------------------------------------------
  // Frame events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      model_load  <= 1'b0;
      solve_start <= 1'b0;
    end else begin
      frame_start <= accept;
      model_load  <= col_wrap && (row == 12'd1);
      solve_start <= frame_end;
    end
  end

  // --------------------------------------------------------------------------
  // Line buffer strobes
  // --------------------------------------------------------------------------

  // Word j is read in the cycle after the counters show column 2j and
  // written in the cycle after column 2j + 1, so reads fall on even and
  // writes on odd cycles counted from the line start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_read   <= 1'b0;
      lb_write  <= 1'b0;
      lb_word   <= '0;
      lb_target <= '0;
    end else begin
      lb_read   <= row_output && !col[0] && word_in_line;
      lb_write  <= row_real && col[0] && word_in_line;
      lb_word   <= col[10:1];
      lb_target <= row[1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Window row sources
  // --------------------------------------------------------------------------

  // Window row k holds frame row s - 4 + k, clamped to the frame. Row r is
  // kept in buffer r mod 4, and the row of the current slot comes from the
  // input (source 4).
  logic [14:0] row_select_next;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [12:0] wanted;
      wanted = {1'b0, row} + 13'(k);
      if (wanted > {2'b00, height_m1} + 13'd4) begin
        row_select_next[3*k +: 3] = {1'b0, height_m1[1:0]};
      end else if (wanted < 13'd4) begin
        row_select_next[3*k +: 3] = (row == 12'd0) ? 3'd4 : 3'd0;
      end else if (k == 4) begin
        row_select_next[3*k +: 3] = 3'd4;
      end else begin
        row_select_next[3*k +: 3] = {1'b0, wanted[1:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_select <= '0;
    end else begin
      row_select <= row_select_next;
    end
  end

  // --------------------------------------------------------------------------
  // Column flags to the window
  // --------------------------------------------------------------------------

  // The flags follow the slot from stage 3 to stage 8 after the input port.
  // The column stage loads at the end of stage 7 and the window at the end
  // of stage 8.
  logic [2:0] span_pipe [3:8];
  logic [2:0] span_now;

  assign span_now = {row_output && col_span, col_first, col_real};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 3; stage <= 8; stage++) begin
        span_pipe[stage] <= '0;
      end
    end else begin
      span_pipe[3] <= span_now;
      for (int stage = 4; stage <= 8; stage++) begin
        span_pipe[stage] <= span_pipe[stage-1];
      end
    end
  end

  assign col_load    = span_pipe[7][2] && span_pipe[7][0];
  assign win_advance = span_pipe[8][2];
  assign win_first   = span_pipe[8][1];
  assign win_real    = span_pipe[8][0];

  // --------------------------------------------------------------------------
  // Pixel order for the coordinate generator
  // --------------------------------------------------------------------------

  // Slot (c + 2, s) is on the input port now, and its output pixel is
  // (c, s - 2).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
      pre_sof   <= 1'b0;
      pre_x     <= '0;
      pre_y     <= '0;
    end else begin
      pre_valid <= row_output && col_real;
      pre_sof   <= row_output && col_first && (row == 12'd2);
      pre_x     <= col[10:0];
      pre_y     <= 11'(row - 12'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Window bus timing
  // --------------------------------------------------------------------------

  // The window bus of slot (c, s) leaves nine cycles after that slot was on
  // the input port, when the counters show column c + 7.
  logic [12:0] win_col;

  assign win_col = col - 13'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_sof   <= 1'b0;
      win_eol   <= 1'b0;
      win_x     <= '0;
      win_y     <= '0;
    end else begin
      win_valid <= row_output && (col >= 13'd8) && (win_col <= {2'b00, width_m1});
      win_sof   <= row_output && (col == 13'd8) && (row == 12'd2);
      win_eol   <= row_output && (col >= 13'd8) && (win_col == {2'b00, width_m1});
      win_x     <= win_col[10:0];
      win_y     <= 11'(row - 12'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Input checks
  // --------------------------------------------------------------------------

  // The checks run one stage behind the counters, so that the geometry of a
  // new frame is already loaded for its first pixel.
  logic        run_start_3;
  logic        line_start_3;
  logic        active_3;
  logic [11:0] run_pos_3;
  logic        run_start_2;
  logic        sof_ignored;
  logic        length_error;
  logic        period_error;

  assign run_start_2 = valid_2 && (!valid_3 || frame_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start_3  <= 1'b0;
      line_start_3 <= 1'b0;
      active_3     <= 1'b0;
      run_pos_3    <= '0;
    end else begin
      run_start_3  <= run_start_2;
      line_start_3 <= col_first && row_real;
      active_3     <= active;
      if (run_start_2) begin
        run_pos_3 <= '0;
      end else if (valid_2 && !run_pos_3[11]) begin
        run_pos_3 <= run_pos_3 + 12'd1;
      end
    end
  end

  assign sof_ignored  = valid_1 && sof_1 && !accept;
  assign period_error = active_3 && run_start_3 && !line_start_3;
  assign length_error = active_3 &&
                        ((valid_3 && (run_pos_3 > {1'b0, width_m1})) ||
                         (valid_3 && (eol_3 != (run_pos_3 == {1'b0, width_m1}))) ||
                         (!valid_3 && valid_4 && (run_pos_3 != {1'b0, width_m1})));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_line_length <= 1'b0;
      err_line_period <= 1'b0;
    end else begin
      err_line_length <= length_error;
      err_line_period <= period_error || sof_ignored;
    end
  end

endmodule
