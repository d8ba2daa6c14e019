// ----------------------------------------------------------------------------
// cac_regs.sv
// Register file in the pixel-clock domain
// ----------------------------------------------------------------------------

module cac_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        acc_valid,
  input  logic        acc_wr,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,

  input  logic        frame_start,
  input  logic        model_load,
  input  logic        err_line_length,
  input  logic        err_line_period,
  input  logic        solve_done,
  input  logic        fit_fail_red,
  input  logic        fit_fail_blue,
  input  logic        saturated_red,
  input  logic        saturated_blue,
  input  logic [17:0] solved_k1_red,
  input  logic [17:0] solved_k2_red,
  input  logic [17:0] solved_k1_blue,
  input  logic [17:0] solved_k2_blue,
  input  logic [18:0] samples_red,
  input  logic [18:0] samples_blue,
  input  logic [18:0] dropped_red,
  input  logic [18:0] dropped_blue,

  output logic [10:0] next_width_m1,
  output logic [10:0] next_height_m1,
  output logic [12:0] next_period,
  output logic [10:0] cfg_cx,
  output logic [10:0] cfg_cy,
  output logic [11:0] cfg_threshold,
  output logic [1:0]  cfg_mode,
  output logic [17:0] act_k1_red,
  output logic [17:0] act_k2_red,
  output logic [17:0] act_k1_blue,
  output logic [17:0] act_k2_blue,
  output logic        act_bypass
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID             = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL        = 8'h01;
  localparam logic [7:0]  ADDR_FRAME_SIZE     = 8'h02;
  localparam logic [7:0]  ADDR_LINE_PERIOD    = 8'h03;
  localparam logic [7:0]  ADDR_CENTRE         = 8'h04;
  localparam logic [7:0]  ADDR_EDGE_THRESHOLD = 8'h05;
  localparam logic [7:0]  ADDR_MANUAL_K1_RED  = 8'h08;
  localparam logic [7:0]  ADDR_MANUAL_K2_RED  = 8'h09;
  localparam logic [7:0]  ADDR_MANUAL_K1_BLUE = 8'h0A;
  localparam logic [7:0]  ADDR_MANUAL_K2_BLUE = 8'h0B;
  localparam logic [7:0]  ADDR_ACTIVE_K1_RED  = 8'h10;
  localparam logic [7:0]  ADDR_ACTIVE_K2_RED  = 8'h11;
  localparam logic [7:0]  ADDR_ACTIVE_K1_BLUE = 8'h12;
  localparam logic [7:0]  ADDR_ACTIVE_K2_BLUE = 8'h13;
  localparam logic [7:0]  ADDR_SOLVED_K1_RED  = 8'h14;
  localparam logic [7:0]  ADDR_SOLVED_K2_RED  = 8'h15;
  localparam logic [7:0]  ADDR_SOLVED_K1_BLUE = 8'h16;
  localparam logic [7:0]  ADDR_SOLVED_K2_BLUE = 8'h17;
  localparam logic [7:0]  ADDR_SAMPLES_RED    = 8'h18;
  localparam logic [7:0]  ADDR_SAMPLES_BLUE   = 8'h19;
  localparam logic [7:0]  ADDR_DROPPED_RED    = 8'h1A;
  localparam logic [7:0]  ADDR_DROPPED_BLUE   = 8'h1B;
  localparam logic [7:0]  ADDR_FRAME_COUNT    = 8'h1C;
  localparam logic [7:0]  ADDR_STATUS         = 8'h1D;

  localparam logic [31:0] ID_VALUE            = 32'h4341_4303;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic        write;
  logic        config_clk;
  logic [1:0]  mode;
  logic [10:0] centre_x;
  logic [10:0] centre_y;
  logic [11:0] threshold;
  logic [17:0] manual_k1_red;
  logic [17:0] manual_k2_red;
  logic [17:0] manual_k1_blue;
  logic [17:0] manual_k2_blue;

  assign write = acc_valid && acc_wr;

  cac_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode           <= 2'd0;
      next_width_m1  <= 11'd2047;
      next_height_m1 <= 11'd2047;
      next_period    <= 13'd2200;
      centre_x       <= 11'd1024;
      centre_y       <= 11'd1024;
      threshold      <= 12'd256;
      manual_k1_red  <= '0;
      manual_k2_red  <= '0;
      manual_k1_blue <= '0;
      manual_k2_blue <= '0;
    end else begin
      case (acc_addr)
        ADDR_CONTROL: begin
          mode <= acc_wdata[1:0];
        end
        ADDR_FRAME_SIZE: begin
          next_width_m1  <= acc_wdata[10:0];
          next_height_m1 <= acc_wdata[26:16];
        end
        ADDR_LINE_PERIOD: begin
          next_period <= acc_wdata[12:0];
        end
        ADDR_CENTRE: begin
          centre_x <= acc_wdata[10:0];
          centre_y <= acc_wdata[26:16];
        end
        ADDR_EDGE_THRESHOLD: begin
          threshold <= acc_wdata[11:0];
        end
        ADDR_MANUAL_K1_RED: begin
          manual_k1_red <= acc_wdata[17:0];
        end
        ADDR_MANUAL_K2_RED: begin
          manual_k2_red <= acc_wdata[17:0];
        end
        ADDR_MANUAL_K1_BLUE: begin
          manual_k1_blue <= acc_wdata[17:0];
        end
        ADDR_MANUAL_K2_BLUE: begin
          manual_k2_blue <= acc_wdata[17:0];
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Frame shadows and frame count
  // --------------------------------------------------------------------------

  logic        shadow_clk;
  logic [17:0] shadow_k1_red;
  logic [17:0] shadow_k2_red;
  logic [17:0] shadow_k1_blue;
  logic [17:0] shadow_k2_blue;
  logic [31:0] frame_count;

  cac_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // A write in the frame_start cycle reaches the next frame, not this one
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_mode       <= 2'd0;
      cfg_cx         <= 11'd1024;
      cfg_cy         <= 11'd1024;
      cfg_threshold  <= 12'd256;
      shadow_k1_red  <= '0;
      shadow_k2_red  <= '0;
      shadow_k1_blue <= '0;
      shadow_k2_blue <= '0;
      frame_count    <= '0;
    end else begin
      cfg_mode       <= mode;
      cfg_cx         <= centre_x;
      cfg_cy         <= centre_y;
      cfg_threshold  <= threshold;
      shadow_k1_red  <= manual_k1_red;
      shadow_k2_red  <= manual_k2_red;
      shadow_k1_blue <= manual_k1_blue;
      shadow_k2_blue <= manual_k2_blue;
      frame_count    <= frame_count + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Active model
  // --------------------------------------------------------------------------

  logic active_clk;
  logic active_load;

  // Hold mode keeps the active set as it stands
  assign active_load = model_load && cfg_mode != 2'd3;

  cac_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_k1_red  <= '0;
      act_k2_red  <= '0;
      act_k1_blue <= '0;
      act_k2_blue <= '0;
      act_bypass  <= 1'b1;
    end else begin
      case (cfg_mode)
        2'd1: begin
          act_k1_red  <= solved_k1_red;
          act_k2_red  <= solved_k2_red;
          act_k1_blue <= solved_k1_blue;
          act_k2_blue <= solved_k2_blue;
          act_bypass  <= 1'b0;
        end
        2'd2: begin
          act_k1_red  <= shadow_k1_red;
          act_k2_red  <= shadow_k2_red;
          act_k1_blue <= shadow_k1_blue;
          act_k2_blue <= shadow_k2_blue;
          act_bypass  <= 1'b0;
        end
        default: begin
          act_k1_red  <= '0;
          act_k2_red  <= '0;
          act_k1_blue <= '0;
          act_k2_blue <= '0;
          act_bypass  <= 1'b1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic [5:0] status;
  logic [5:0] status_set;
  logic [5:0] status_clear;

  assign status_set = {saturated_blue && solve_done,
                       saturated_red  && solve_done,
                       fit_fail_blue  && solve_done,
                       fit_fail_red   && solve_done,
                       err_line_period,
                       err_line_length};

  assign status_clear = (write && acc_addr == ADDR_STATUS) ? acc_wdata[5:0] : 6'd0;

  // Hardware set wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  always_comb begin
    case (acc_addr)
      ADDR_ID:             acc_rdata = ID_VALUE;
      ADDR_CONTROL:        acc_rdata = {30'd0, mode};
      ADDR_FRAME_SIZE:     acc_rdata = {5'd0, next_height_m1, 5'd0, next_width_m1};
      ADDR_LINE_PERIOD:    acc_rdata = {19'd0, next_period};
      ADDR_CENTRE:         acc_rdata = {5'd0, centre_y, 5'd0, centre_x};
      ADDR_EDGE_THRESHOLD: acc_rdata = {20'd0, threshold};
      ADDR_MANUAL_K1_RED:  acc_rdata = {14'd0, manual_k1_red};
      ADDR_MANUAL_K2_RED:  acc_rdata = {14'd0, manual_k2_red};
      ADDR_MANUAL_K1_BLUE: acc_rdata = {14'd0, manual_k1_blue};
      ADDR_MANUAL_K2_BLUE: acc_rdata = {14'd0, manual_k2_blue};
      ADDR_ACTIVE_K1_RED:  acc_rdata = {{14{act_k1_red[17]}}, act_k1_red};
      ADDR_ACTIVE_K2_RED:  acc_rdata = {{14{act_k2_red[17]}}, act_k2_red};
      ADDR_ACTIVE_K1_BLUE: acc_rdata = {{14{act_k1_blue[17]}}, act_k1_blue};
      ADDR_ACTIVE_K2_BLUE: acc_rdata = {{14{act_k2_blue[17]}}, act_k2_blue};
      ADDR_SOLVED_K1_RED:  acc_rdata = {{14{solved_k1_red[17]}}, solved_k1_red};
      ADDR_SOLVED_K2_RED:  acc_rdata = {{14{solved_k2_red[17]}}, solved_k2_red};
      ADDR_SOLVED_K1_BLUE: acc_rdata = {{14{solved_k1_blue[17]}}, solved_k1_blue};
      ADDR_SOLVED_K2_BLUE: acc_rdata = {{14{solved_k2_blue[17]}}, solved_k2_blue};
      ADDR_SAMPLES_RED:    acc_rdata = {13'd0, samples_red};
      ADDR_SAMPLES_BLUE:   acc_rdata = {13'd0, samples_blue};
      ADDR_DROPPED_RED:    acc_rdata = {13'd0, dropped_red};
      ADDR_DROPPED_BLUE:   acc_rdata = {13'd0, dropped_blue};
      ADDR_FRAME_COUNT:    acc_rdata = frame_count;
      ADDR_STATUS:         acc_rdata = {26'd0, status};
      default:             acc_rdata = '0;
    endcase
  end

endmodule
