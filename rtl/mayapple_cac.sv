// ----------------------------------------------------------------------------
// mayapple_cac.sv
// Lateral chromatic aberration corrector, top level
// ----------------------------------------------------------------------------

module mayapple_cac #(
  parameter int CORR_WIN = 6
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,

  input  logic        vin_valid,
  input  logic        vin_sof,
  input  logic        vin_eol,
  input  logic [29:0] vin_data,

  output logic        vout_valid,
  output logic        vout_sof,
  output logic        vout_eol,
  output logic [29:0] vout_data,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic pix_rst_sync_n;
  logic reg_rst_sync_n;

  cac_reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (pix_rst_sync_n)
  );

  cac_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // Chains are stitched in the layout
  assign scan_out = 8'b0;

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  logic        acc_valid;
  logic        acc_wr;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  cac_regif u_regif (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_sync_n),
    .reg_req       (reg_req),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_sync_n),
    .pix_rst_raw_n (pix_rst_n),
    .acc_valid     (acc_valid),
    .acc_wr        (acc_wr),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (acc_rdata)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic        frame_start;
  logic        model_load;
  logic        solve_start;
  logic        err_line_length;
  logic        err_line_period;

  logic        solve_done;
  logic        fit_fail_red;
  logic        fit_fail_blue;
  logic        saturated_red;
  logic        saturated_blue;
  logic [17:0] solved_k1_red;
  logic [17:0] solved_k2_red;
  logic [17:0] solved_k1_blue;
  logic [17:0] solved_k2_blue;
  logic [18:0] samples_red;
  logic [18:0] samples_blue;
  logic [18:0] dropped_red;
  logic [18:0] dropped_blue;

  logic [10:0] next_width_m1;
  logic [10:0] next_height_m1;
  logic [12:0] next_period;
  logic [10:0] cfg_cx;
  logic [10:0] cfg_cy;
  logic [11:0] cfg_threshold;
  logic [17:0] act_k1_red;
  logic [17:0] act_k2_red;
  logic [17:0] act_k1_blue;
  logic [17:0] act_k2_blue;
  logic        act_bypass;

  cac_regs u_regs (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .scan_en         (scan_en),
    .acc_valid       (acc_valid),
    .acc_wr          (acc_wr),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .frame_start     (frame_start),
    .model_load      (model_load),
    .err_line_length (err_line_length),
    .err_line_period (err_line_period),
    .solve_done      (solve_done),
    .fit_fail_red    (fit_fail_red),
    .fit_fail_blue   (fit_fail_blue),
    .saturated_red   (saturated_red),
    .saturated_blue  (saturated_blue),
    .solved_k1_red   (solved_k1_red),
    .solved_k2_red   (solved_k2_red),
    .solved_k1_blue  (solved_k1_blue),
    .solved_k2_blue  (solved_k2_blue),
    .samples_red     (samples_red),
    .samples_blue    (samples_blue),
    .dropped_red     (dropped_red),
    .dropped_blue    (dropped_blue),
    .next_width_m1   (next_width_m1),
    .next_height_m1  (next_height_m1),
    .next_period     (next_period),
    .cfg_cx          (cfg_cx),
    .cfg_cy          (cfg_cy),
    .cfg_threshold   (cfg_threshold),
    .cfg_mode        (),
    .act_k1_red      (act_k1_red),
    .act_k2_red      (act_k2_red),
    .act_k1_blue     (act_k1_blue),
    .act_k2_blue     (act_k2_blue),
    .act_bypass      (act_bypass)
  );

  // --------------------------------------------------------------------------
  // Frame timing
  // --------------------------------------------------------------------------

  logic [10:0]  width_m1;
  logic [10:0]  height_m1;
  logic         lb_read;
  logic         lb_write;
  logic [9:0]   lb_word;
  logic [1:0]   lb_target;
  logic [14:0]  row_select;
  logic         col_load;
  logic         win_advance;
  logic         win_first;
  logic         win_real;
  logic         pre_valid;
  logic         pre_sof;
  logic [10:0]  pre_x;
  logic [10:0]  pre_y;
  logic         win_valid;
  logic         win_sof;
  logic         win_eol;
  logic [10:0]  win_x;
  logic [10:0]  win_y;

  cac_timing u_timing (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .vin_valid       (vin_valid),
    .vin_sof         (vin_sof),
    .vin_eol         (vin_eol),
    .next_width_m1   (next_width_m1),
    .next_height_m1  (next_height_m1),
    .next_period     (next_period),
    .frame_start     (frame_start),
    .model_load      (model_load),
    .solve_start     (solve_start),
    .err_line_length (err_line_length),
    .err_line_period (err_line_period),
    .width_m1        (width_m1),
    .height_m1       (height_m1),
    .lb_read         (lb_read),
    .lb_write        (lb_write),
    .lb_word         (lb_word),
    .lb_target       (lb_target),
    .row_select      (row_select),
    .col_load        (col_load),
    .win_advance     (win_advance),
    .win_first       (win_first),
    .win_real        (win_real),
    .pre_valid       (pre_valid),
    .pre_sof         (pre_sof),
    .pre_x           (pre_x),
    .pre_y           (pre_y),
    .win_valid       (win_valid),
    .win_sof         (win_sof),
    .win_eol         (win_eol),
    .win_x           (win_x),
    .win_y           (win_y)
  );

  // --------------------------------------------------------------------------
  // Line buffers and window
  // --------------------------------------------------------------------------

  logic [149:0] column;
  logic [249:0] win_red;
  logic [249:0] win_blue;
  logic [9:0]   win_green;
  logic [9:0]   win_green_above;
  logic [9:0]   win_green_below;

  cac_linebuf u_linebuf (
    .clk       (pix_clk),
    .rst_n     (pix_rst_sync_n),
    .scan_en   (scan_en),
    .vin_data  (vin_data),
    .lb_read   (lb_read),
    .lb_write  (lb_write),
    .lb_word   (lb_word),
    .lb_target (lb_target),
    .column    (column)
  );

  cac_window u_window (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .scan_en         (scan_en),
    .column          (column),
    .row_select      (row_select),
    .col_load        (col_load),
    .win_advance     (win_advance),
    .win_first       (win_first),
    .win_real        (win_real),
    .win_red         (win_red),
    .win_blue        (win_blue),
    .win_green       (win_green),
    .win_green_above (win_green_above),
    .win_green_below (win_green_below)
  );

  // --------------------------------------------------------------------------
  // Measurement
  // --------------------------------------------------------------------------

  // The correlator stream is the centre column of the window bus, so it
  // carries every real pixel and lags the bus by zero cycles.
  logic [9:0]  cor_red;
  logic [9:0]  cor_blue;

  assign cor_red  = win_red[120 +: 10];
  assign cor_blue = win_blue[120 +: 10];

  logic        edge_valid;
  logic        edge_last;
  logic [10:0] edge_x;
  logic [10:0] edge_y;
  logic        edge_candidate;
  logic [11:0] edge_magnitude;

  cac_edge #(
    .CORR_WIN (CORR_WIN)
  ) u_edge (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .cor_valid       (win_valid),
    .cor_eol         (win_eol),
    .cor_x           (win_x),
    .cor_y           (win_y),
    .cor_green_above (win_green_above),
    .cor_green       (win_green),
    .cor_green_below (win_green_below),
    .width_m1        (width_m1),
    .height_m1       (height_m1),
    .cfg_threshold   (cfg_threshold),
    .edge_valid      (edge_valid),
    .edge_last       (edge_last),
    .edge_x          (edge_x),
    .edge_y          (edge_y),
    .edge_candidate  (edge_candidate),
    .edge_magnitude  (edge_magnitude)
  );

  logic        smp_valid;
  logic [10:0] smp_x;
  logic [10:0] smp_y;
  logic        smp_red_ok;
  logic [5:0]  smp_red_u;
  logic        smp_red_drop;
  logic        smp_blue_ok;
  logic [5:0]  smp_blue_u;
  logic        smp_blue_drop;

  cac_corr #(
    .CORR_WIN (CORR_WIN)
  ) u_corr (
    .clk            (pix_clk),
    .rst_n          (pix_rst_sync_n),
    .frame_start    (frame_start),
    .width_m1       (width_m1),
    .cor_red        (cor_red),
    .cor_green      (win_green),
    .cor_blue       (cor_blue),
    .edge_valid     (edge_valid),
    .edge_last      (edge_last),
    .edge_x         (edge_x),
    .edge_y         (edge_y),
    .edge_candidate (edge_candidate),
    .edge_magnitude (edge_magnitude),
    .smp_valid      (smp_valid),
    .smp_x          (smp_x),
    .smp_y          (smp_y),
    .smp_red_ok     (smp_red_ok),
    .smp_red_u      (smp_red_u),
    .smp_red_drop   (smp_red_drop),
    .smp_blue_ok    (smp_blue_ok),
    .smp_blue_u     (smp_blue_u),
    .smp_blue_drop  (smp_blue_drop)
  );

  cac_lsq u_lsq (
    .clk            (pix_clk),
    .rst_n          (pix_rst_sync_n),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .solve_start    (solve_start),
    .cfg_cx         (cfg_cx),
    .cfg_cy         (cfg_cy),
    .smp_valid      (smp_valid),
    .smp_x          (smp_x),
    .smp_y          (smp_y),
    .smp_red_ok     (smp_red_ok),
    .smp_red_u      (smp_red_u),
    .smp_red_drop   (smp_red_drop),
    .smp_blue_ok    (smp_blue_ok),
    .smp_blue_u     (smp_blue_u),
    .smp_blue_drop  (smp_blue_drop),
    .solve_done     (solve_done),
    .solved_k1_red  (solved_k1_red),
    .solved_k2_red  (solved_k2_red),
    .solved_k1_blue (solved_k1_blue),
    .solved_k2_blue (solved_k2_blue),
    .fit_fail_red   (fit_fail_red),
    .fit_fail_blue  (fit_fail_blue),
    .saturated_red  (saturated_red),
    .saturated_blue (saturated_blue),
    .samples_red    (samples_red),
    .samples_blue   (samples_blue),
    .dropped_red    (dropped_red),
    .dropped_blue   (dropped_blue)
  );

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------

  logic       disp_valid;
  logic [5:0] disp_red_x;
  logic [5:0] disp_red_y;
  logic [5:0] disp_blue_x;
  logic [5:0] disp_blue_y;

  cac_coord u_coord (
    .clk         (pix_clk),
    .rst_n       (pix_rst_sync_n),
    .scan_en     (scan_en),
    .pre_valid   (pre_valid),
    .pre_sof     (pre_sof),
    .pre_x       (pre_x),
    .pre_y       (pre_y),
    .cfg_cx      (cfg_cx),
    .cfg_cy      (cfg_cy),
    .act_k1_red  (act_k1_red),
    .act_k2_red  (act_k2_red),
    .act_k1_blue (act_k1_blue),
    .act_k2_blue (act_k2_blue),
    .disp_valid  (disp_valid),
    .disp_red_x  (disp_red_x),
    .disp_red_y  (disp_red_y),
    .disp_blue_x (disp_blue_x),
    .disp_blue_y (disp_blue_y)
  );

  cac_resample u_resample (
    .clk         (pix_clk),
    .rst_n       (pix_rst_sync_n),
    .win_valid   (win_valid),
    .win_sof     (win_sof),
    .win_eol     (win_eol),
    .win_x       (win_x),
    .win_y       (win_y),
    .win_red     (win_red),
    .win_blue    (win_blue),
    .win_green   (win_green),
    .disp_valid  (disp_valid),
    .disp_red_x  (disp_red_x),
    .disp_red_y  (disp_red_y),
    .disp_blue_x (disp_blue_x),
    .disp_blue_y (disp_blue_y),
    .act_bypass  (act_bypass),
    .out_valid   (vout_valid),
    .out_sof     (vout_sof),
    .out_eol     (vout_eol),
    .out_data    (vout_data)
  );

endmodule
