// ----------------------------------------------------------------------------
// cac_bench_pkg.sv
// Video plans and frame records of the testbench
// ----------------------------------------------------------------------------

package cac_bench_pkg;
  import cac_model_pkg::*;

  // Register addresses
  localparam int REG_ID              = 8'h00;
  localparam int REG_CONTROL         = 8'h01;
  localparam int REG_FRAME_SIZE      = 8'h02;
  localparam int REG_LINE_PERIOD     = 8'h03;
  localparam int REG_CENTRE          = 8'h04;
  localparam int REG_EDGE_THRESHOLD  = 8'h05;
  localparam int REG_MANUAL_K1_RED   = 8'h08;
  localparam int REG_MANUAL_K2_RED   = 8'h09;
  localparam int REG_MANUAL_K1_BLUE  = 8'h0A;
  localparam int REG_MANUAL_K2_BLUE  = 8'h0B;
  localparam int REG_ACTIVE_K1_RED   = 8'h10;
  localparam int REG_SOLVED_K1_RED   = 8'h14;
  localparam int REG_SAMPLES_RED     = 8'h18;
  localparam int REG_SAMPLES_BLUE    = 8'h19;
  localparam int REG_DROPPED_RED     = 8'h1A;
  localparam int REG_DROPPED_BLUE    = 8'h1B;
  localparam int REG_FRAME_COUNT     = 8'h1C;
  localparam int REG_STATUS          = 8'h1D;

  localparam int unsigned ID_VALUE   = 32'h4341_4303;

  localparam int MODE_BYPASS    = 0;
  localparam int MODE_AUTOMATIC = 1;
  localparam int MODE_MANUAL    = 2;
  localparam int MODE_HOLD      = 3;

  // STATUS bits
  localparam int LINE_LENGTH_ERROR = 0;
  localparam int LINE_PERIOD_ERROR = 1;
  localparam int FIT_FAIL_RED      = 2;
  localparam int FIT_FAIL_BLUE     = 3;
  localparam int SATURATED_RED     = 4;
  localparam int SATURATED_BLUE    = 5;

  localparam int SOLVE_CYCLES = 4096;
  localparam int LATENCY_EXCESS = 16;

  // The active model loads a fixed number of cycles before the first output
  // pixel. That lead can't exceed the latency at the shortest line period
  // (W = 1, P = 17), so ACTIVE_* keep the last frame's model until then.
  localparam int ACTIVE_LEAD_MAX = 2 * 17 + LATENCY_EXCESS;

  function automatic int unsigned config_mask(int addr);
    case (addr)
      REG_CONTROL:        return 32'h0000_0003;
      REG_FRAME_SIZE:     return 32'h07FF_07FF;
      REG_LINE_PERIOD:    return 32'h0000_1FFF;
      REG_CENTRE:         return 32'h07FF_07FF;
      REG_EDGE_THRESHOLD: return 32'h0000_0FFF;
      REG_MANUAL_K1_RED,
      REG_MANUAL_K2_RED,
      REG_MANUAL_K1_BLUE,
      REG_MANUAL_K2_BLUE: return 32'h0003_FFFF;
      default:            return 0;
    endcase
  endfunction

  function automatic int unsigned config_reset(int addr);
    case (addr)
      REG_FRAME_SIZE:     return 32'h07FF_07FF;
      REG_LINE_PERIOD:    return 2200;
      REG_CENTRE:         return 32'h0400_0400;
      REG_EDGE_THRESHOLD: return 256;
      default:            return 0;
    endcase
  endfunction

  function automatic bit is_config(int addr);
    return config_mask(addr) != 0;
  endfunction

  // Least vertical blanking in lines
  function automatic int blanking_lines(int period);
    return 2 + (SOLVE_CYCLES + period - 1) / period;
  endfunction

  // --------------------------------------------------------------------------
  // Registers that a solve updates, kept to judge a read near the update
  // --------------------------------------------------------------------------

  typedef struct {
    int solved [4];
    int samples [2];
    int dropped [2];
    int status;
  } results_t;

  // --------------------------------------------------------------------------
  // One frame as the block frames it
  // --------------------------------------------------------------------------

  class frame_record;
    cac_frame  frame;
    int        number;
    longint    t0;
    int        width;
    int        height;
    int        period;
    longint    end_cycle;
    longint    deadline;
    bit        ended;
    bit        abandoned;
    bit        complete;

    // output side
    int        out_count;
    int        matched;
    int        mismatches;
    bit [29:0] received [];

    // solve
    results_t  pre_solve;
    results_t  post_solve;

    function new(cac_frame taken, longint start);
      frame     = taken;
      t0        = start;
      width     = taken.cfg.width;
      height    = taken.cfg.height;
      period    = taken.cfg.period;
      end_cycle = start + longint'(height + 2) * period;
      deadline  = end_cycle + SOLVE_CYCLES;
      received  = new[width * height];
    endfunction

    function longint input_cycle(int x, int y);
      return t0 + longint'(y) * period + x;
    endfunction

    function longint first_output();
      return t0 + 2 * longint'(period) + LATENCY_EXCESS;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // What the video driver sends for one frame
  // --------------------------------------------------------------------------

  class video_plan;
    bit [29:0]   image [];
    int          width;
    int          height;
    int          period;
    longint      start;
    int          offset [];
    int          length [];
    bit          drop_eol [];
    int          early_eol [];
    int          sof_row;
    bit          quiet;
    longint      started;
    bit          done;
    frame_record record;

    function new(int frame_width, int frame_height, int line_period);
      width    = frame_width;
      height   = frame_height;
      period   = line_period;
      start    = 0;
      offset   = new[frame_height];
      length   = new[frame_height];
      drop_eol  = new[frame_height];
      early_eol = new[frame_height];
      foreach (length[y]) begin
        offset[y]    = 0;
        length[y]    = frame_width;
        drop_eol[y]  = 0;
        early_eol[y] = -1;
      end
      sof_row  = -1;
      quiet    = 0;
      started  = -1;
      done     = 0;
      record   = null;
    endfunction
  endclass

endpackage
