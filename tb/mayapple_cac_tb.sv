// ----------------------------------------------------------------------------
// mayapple_cac_tb.sv
// Self-checking top-level testbench of Mayapple-CAC
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mayapple_cac_tb;
  import cac_model_pkg::*;
  import cac_scene_pkg::*;
  import cac_bench_pkg::*;

  // Correlation window of the block as built
  localparam int CORR_WIN = 6;

  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS  = 3.137;

  // Tolerance of a solved model against the scene, in pixels at the largest
  // sample radius
  localparam real SOLVE_TOLERANCE_PX = 3.0 / 32.0;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real         pix_period_ns = 8.658;
  logic        pix_clk   = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;

  logic        vin_valid = 1'b0;
  logic        vin_sof   = 1'b0;
  logic        vin_eol   = 1'b0;
  logic [29:0] vin_data  = '0;
  logic        vout_valid;
  logic        vout_sof;
  logic        vout_eol;
  logic [29:0] vout_data;

  logic        reg_req   = 1'b0;
  logic        reg_wr    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  mayapple_cac dut (
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_n),
    .vin_valid  (vin_valid),
    .vin_sof    (vin_sof),
    .vin_eol    (vin_eol),
    .vin_data   (vin_data),
    .vout_valid (vout_valid),
    .vout_sof   (vout_sof),
    .vout_eol   (vout_eol),
    .vout_data  (vout_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period_ns))
      pix_period_ns = 8.658;
    forever begin
      #(pix_period_ns / 2.0) pix_clk = ~pix_clk;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef bit [29:0] pixel_array_t [];

  cac_model    model;
  string       test;
  int          errors;
  longint      cycle;
  longint      watchdog_cycles;

  int unsigned config_shadow [256];

  // driver
  video_plan   plans [$];
  video_plan   current_plan;
  longint      plan_base;

  // framing as the block sees it
  frame_record in_record;
  frame_record out_queue [$];
  frame_record last_record;
  bit          prev_valid;
  bit          run_active;
  int          run_length;
  bit          run_eol;
  bit          run_early_eol;
  longint      next_sof_allowed;
  longint      release_cycle;
  bit          pix_low_prev;
  int          pixel_resets;
  int          reg_resets;

  // registers that follow the frames
  int          active_current [4];
  int          active_pending [4];
  longint      active_switch;
  results_t    solve_before;
  longint      solve_window_end;

  // figures
  longint      pixels_sent;
  longint      pixels_matched;
  bit          latency_seen;
  int          latency_first;
  int          latency_max;
  int          mismatch_reports;

  // register host and monitor
  bit          host_busy;
  int          requests;
  int          acked_request;
  bit          ack_prev;
  bit          req_prev;
  bit          reg_low_prev;
  int          pix_low_edges;
  int          early_acks;
  int          idle_addr;
  realtime     pix_edge_ns;

  // clamp coverage of the manual run
  int          clamp_hits [4];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0s] %s", test, message);
  endfunction

  function automatic bit armed();
    return pixel_resets > 0 && reg_resets > 0;
  endfunction

  // ==========================================================================
  // Settings and registers
  // ==========================================================================

  function automatic void reset_config();
    for (int a = 0; a < 256; a++)
      config_shadow[a] = config_reset(a);
  endfunction

  function automatic settings_t current_settings();
    settings_t cfg;
    cfg.width     = int'(config_shadow[REG_FRAME_SIZE][10:0]) + 1;
    cfg.height    = int'(config_shadow[REG_FRAME_SIZE][26:16]) + 1;
    cfg.period    = int'(config_shadow[REG_LINE_PERIOD][12:0]);
    cfg.cx        = int'(config_shadow[REG_CENTRE][10:0]);
    cfg.cy        = int'(config_shadow[REG_CENTRE][26:16]);
    cfg.threshold = int'(config_shadow[REG_EDGE_THRESHOLD][11:0]);
    cfg.mode      = int'(config_shadow[REG_CONTROL][1:0]);
    for (int i = 0; i < 4; i++)
      cfg.manual[i] = int'(config_shadow[REG_MANUAL_K1_RED + i][17:0]);
    return cfg;
  endfunction

  function automatic settings_t make_settings(int width, int height, int period, int mode);
    settings_t cfg;
    cfg.width     = width;
    cfg.height    = height;
    cfg.period    = period;
    cfg.cx        = width / 2;
    cfg.cy        = height / 2;
    cfg.threshold = 256;
    cfg.mode      = mode;
    for (int i = 0; i < 4; i++)
      cfg.manual[i] = 0;
    return cfg;
  endfunction

  // Assignment patterns to a struct member array are avoided, since the
  // simulator kept only the first element
  function automatic void set_manual(inout settings_t cfg, input int k1_red, input int k2_red,
                                     input int k1_blue, input int k2_blue);
    cfg.manual[K1_RED]  = k1_red;
    cfg.manual[K2_RED]  = k2_red;
    cfg.manual[K1_BLUE] = k1_blue;
    cfg.manual[K2_BLUE] = k2_blue;
  endfunction

  function automatic results_t snapshot();
    results_t r;
    for (int i = 0; i < 4; i++)
      r.solved[i] = model.solved[i];
    for (int c = 0; c < 2; c++) begin
      r.samples[c] = model.samples[c];
      r.dropped[c] = model.dropped[c];
    end
    r.status = model.status;
    return r;
  endfunction

  // Expected value of a register now, and a second value that a read may
  // also return because an update is in progress
  function automatic void expected_register(int addr, output int unsigned first, output int unsigned second);
    bit in_window;
    in_window = cycle < solve_window_end;
    first  = 0;
    second = 0;
    if (is_config(addr))
      first = config_shadow[addr];
    else if (addr == REG_ID)
      first = ID_VALUE;
    else if (addr >= REG_ACTIVE_K1_RED && addr < REG_ACTIVE_K1_RED + 4)
      first = active_current[addr - REG_ACTIVE_K1_RED];
    else if (addr >= REG_SOLVED_K1_RED && addr < REG_SOLVED_K1_RED + 4)
      first = model.solved[addr - REG_SOLVED_K1_RED];
    else if (addr == REG_SAMPLES_RED || addr == REG_SAMPLES_BLUE)
      first = model.samples[addr - REG_SAMPLES_RED];
    else if (addr == REG_DROPPED_RED || addr == REG_DROPPED_BLUE)
      first = model.dropped[addr - REG_DROPPED_RED];
    else if (addr == REG_FRAME_COUNT)
      first = model.frame_count;
    else if (addr == REG_STATUS)
      first = model.status;
    second = first;

    if (addr >= REG_ACTIVE_K1_RED && addr < REG_ACTIVE_K1_RED + 4 && cycle < active_switch
        && cycle >= active_switch - ACTIVE_LEAD_MAX)
      second = active_pending[addr - REG_ACTIVE_K1_RED];
    if (in_window) begin
      if (addr >= REG_SOLVED_K1_RED && addr < REG_SOLVED_K1_RED + 4)
        second = solve_before.solved[addr - REG_SOLVED_K1_RED];
      else if (addr == REG_SAMPLES_RED || addr == REG_SAMPLES_BLUE)
        second = solve_before.samples[addr - REG_SAMPLES_RED];
      else if (addr == REG_DROPPED_RED || addr == REG_DROPPED_BLUE)
        second = solve_before.dropped[addr - REG_DROPPED_RED];
      else if (addr == REG_STATUS)
        second = (model.status & 3) | (solve_before.status & ~3);
    end
  endfunction

  // ==========================================================================
  // Pixel-clock process: outputs, driver and input framing in one place, so
  // that no two processes race on the same edge
  // ==========================================================================

  always @(posedge pix_clk)
    cycle <= cycle + 1;

  always @(posedge pix_clk)
    pix_edge_ns = $realtime;

  always @(negedge pix_clk) begin
    longint c;
    bit     valid;
    bit     sof;
    bit     eol;
    bit [29:0] data;
    c = cycle + 1;

    if (c > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s ran past %0d cycles", test, watchdog_cycles));
      finish_run();
    end

    if (!pix_rst_n) begin
      if (!pix_low_prev)
        pixel_reset_begin();
      release_cycle = c;
    end

    check_outputs(c);
    drive_inputs(c, valid, sof, eol, data);
    monitor_inputs(c, valid, sof, eol, data);

    if (c >= active_switch)
      for (int i = 0; i < 4; i++)
        active_current[i] = active_pending[i];

    pix_low_prev = !pix_rst_n;
  end

  function automatic void pixel_reset_begin();
    pixel_resets++;
    if (in_record != null)
      in_record.abandoned = 1;
    foreach (out_queue[i])
      out_queue[i].abandoned = 1;
    out_queue.delete();
    in_record = null;
    model.reset();
    reset_config();
    for (int i = 0; i < 4; i++) begin
      active_current[i] = 0;
      active_pending[i] = 0;
    end
    active_switch    = 0;
    solve_window_end = 0;
    run_active       = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Output side
  // --------------------------------------------------------------------------

  function automatic void check_outputs(longint c);
    frame_record rec;
    int x;
    int y;
    int excess;
    bit [29:0] expected;
    bit ok;

    if (!armed())
      return;

    if (!pix_rst_n) begin
      if (pix_low_prev && (vout_valid !== 1'b0 || vout_sof !== 1'b0 || vout_eol !== 1'b0 || vout_data !== '0))
        fail("video outputs not low during pix_rst_n");
      return;
    end

    if (armed() && $isunknown({vout_valid, vout_sof, vout_eol, vout_data, scan_out}))
      fail($sformatf("unknown on video or scan outputs: valid %b sof %b eol %b data %h scan %h",
                     vout_valid, vout_sof, vout_eol, vout_data, scan_out));
    // The scan chains reach scan_out while scan_mode is high
    if (armed() && !scan_mode && scan_out !== '0)
      fail("scan_out not low in functional mode");

    if (vout_valid !== 1'b1) begin
      if (armed() && (vout_sof !== 1'b0 || vout_eol !== 1'b0 || vout_data !== '0))
        fail($sformatf("vout_sof, vout_eol or vout_data not zero while vout_valid is low (%b %b %h)",
                       vout_sof, vout_eol, vout_data));
      return;
    end

    if (out_queue.size() == 0) begin
      fail("vout_valid high with no output frame due");
      return;
    end

    rec = out_queue[0];
    x = rec.out_count % rec.width;
    y = rec.out_count / rec.width;
    expected = rec.frame.output_pixel(x, y);

    excess = int'(c - rec.input_cycle(x, y)) - 2 * rec.period;
    if (!latency_seen) begin
      latency_seen  = 1;
      latency_first = excess;
      latency_max   = excess;
      if (excess != LATENCY_EXCESS)
        fail($sformatf("latency is 2P + %0d, the specification fixes 2P + %0d", excess, LATENCY_EXCESS));
    end else if (excess != latency_first) begin
      if (excess > latency_max)
        latency_max = excess;
      fail($sformatf("latency varies: pixel (%0d, %0d) of frame %0d at 2P + %0d, first pixel at 2P + %0d",
                     x, y, rec.frame.number, excess, latency_first));
    end

    ok = (vout_data === expected) && (vout_sof === (x == 0 && y == 0)) && (vout_eol === (x == rec.width - 1));
    rec.received[rec.out_count] = vout_data;
    if (ok) begin
      rec.matched++;
    end else begin
      rec.mismatches++;
      mismatch_reports++;
      if (mismatch_reports <= 12)
        fail($sformatf("frame %0d pixel (%0d, %0d): got %h sof %b eol %b, model %h sof %b eol %b",
                       rec.frame.number, x, y, vout_data, vout_sof, vout_eol, expected,
                       x == 0 && y == 0, x == rec.width - 1));
      else
        errors++;
    end

    rec.out_count++;
    if (rec.out_count == rec.width * rec.height) begin
      rec.complete = 1;
      void'(out_queue.pop_front());
      if (!rec.abandoned)
        pixels_matched += rec.matched;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  function automatic void drive_inputs(longint c, output bit valid, output bit sof, output bit eol,
                                       output bit [29:0] data);
    valid = 0;
    sof   = 0;
    eol   = 0;
    data  = 30'(mix(c, 17, 3));

    if (current_plan != null && c - plan_base >= longint'(current_plan.height) * current_plan.period) begin
      current_plan.done = 1;
      current_plan = null;
    end

    if (current_plan == null && plans.size() > 0 && c >= plans[0].start && pix_rst_n && c > release_cycle + 16) begin
      current_plan = plans.pop_front();
      plan_base = c;
      current_plan.started = c;
    end

    if (current_plan != null) begin
      longint rel;
      int x;
      int y;
      rel = c - plan_base;
      y = int'(rel / current_plan.period);
      x = int'(rel % current_plan.period) - current_plan.offset[y];
      if (current_plan.quiet)
        data = '0;
      if (x >= 0 && x < current_plan.length[y]) begin
        valid = 1;
        sof   = (x == 0) && ((y == 0 && current_plan.sof_row != -2) || y == current_plan.sof_row);
        eol   = (x == current_plan.length[y] - 1) && !current_plan.drop_eol[y] || x == current_plan.early_eol[y];
        if (x < current_plan.width)
          data = current_plan.image[y * current_plan.width + x];
      end
    end

    vin_valid = valid;
    vin_sof   = sof;
    vin_eol   = eol;
    vin_data  = data;
  endfunction

  // --------------------------------------------------------------------------
  // Input framing and checks, as the block must apply them
  // --------------------------------------------------------------------------

  function automatic void monitor_inputs(longint c, bit valid, bit sof, bit eol, bit [29:0] data);
    longint rel;

    if (!pix_rst_n || c <= release_cycle + 4) begin
      prev_valid = valid;
      return;
    end

    if (in_record != null && c >= in_record.end_cycle)
      end_framing();

    if (in_record != null) begin
      rel = c - in_record.t0;
      if (valid && sof)
        model.flag(LINE_PERIOD_ERROR);
      if (valid && !prev_valid) begin
        if (rel % in_record.period != 0 || rel / in_record.period >= in_record.height)
          model.flag(LINE_PERIOD_ERROR);
        run_active = 1;
        run_length = 0;
      end
      if (valid && run_active) begin
        run_length++;
        run_eol = eol;
        if (eol && run_length != in_record.width)
          run_early_eol = 1;
      end
      if (!valid && prev_valid && run_active) begin
        if (run_length != in_record.width || !run_eol || run_early_eol)
          model.flag(LINE_LENGTH_ERROR);
        run_active    = 0;
        run_early_eol = 0;
      end
      if (rel / in_record.period < in_record.height && rel % in_record.period < in_record.width)
        in_record.frame.set(int'(rel % in_record.period), int'(rel / in_record.period), data);
    end else if (valid && sof) begin
      begin_framing(c);
      run_active    = 1;
      run_length    = 1;
      run_eol       = eol;
      run_early_eol = eol && in_record.width != 1;
      in_record.frame.set(0, 0, data);
    end

    prev_valid = valid;
  endfunction

  function automatic void begin_framing(longint c);
    settings_t   cfg;
    cac_frame    frame;
    frame_record rec;
    cfg   = current_settings();
    frame = model.begin_frame(cfg);
    rec   = new(frame, c);
    rec.number = frame.number;
    in_record   = rec;
    last_record = rec;
    out_queue.push_back(rec);
    next_sof_allowed = c + longint'(cfg.height + blanking_lines(cfg.period)) * cfg.period;
    for (int i = 0; i < 4; i++)
      active_pending[i] = frame.active[i];
    active_switch = rec.first_output();
    if (current_plan != null && current_plan.started == c)
      current_plan.record = rec;
  endfunction

  function automatic void end_framing();
    frame_record rec;
    rec = in_record;
    in_record = null;
    rec.pre_solve = snapshot();
    model.end_frame(rec.frame);
    rec.post_solve = snapshot();
    rec.ended = 1;
    solve_before     = rec.pre_solve;
    solve_window_end = rec.deadline;
    pixels_sent += longint'(rec.width) * rec.height;
    run_active = 0;
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Nothing is judged before both resets have acted once, because the design
  // may start in any state
  always @(posedge reg_clk) begin
    if (armed() && !reg_rst_n && reg_low_prev && reg_ack !== 1'b0)
      fail("reg_ack high while reg_rst_n is asserted");
    if (armed() && $isunknown({reg_ack, reg_rdata}))
      fail("unknown on reg_ack or reg_rdata");
    if (armed() && reg_ack === 1'b0 && reg_rdata !== '0 && reg_rst_n)
      fail($sformatf("reg_rdata %h not zero while reg_ack is low", reg_rdata));
    if (armed() && reg_ack === 1'b1 && !ack_prev) begin
      if (!req_prev)
        fail("reg_ack raised with no request");
      else if (acked_request == requests)
        fail("second reg_ack for one request");
      acked_request = requests;
      if (pix_low_edges >= 3)
        fail($sformatf("reg_ack raised %0d reg_clk edges into pix_rst_n", pix_low_edges));
      else if (pix_low_edges > 0)
        early_acks++;
    end
    if (armed() && reg_ack === 1'b0 && ack_prev && req_prev && reg_rst_n && reg_low_prev == 0)
      fail("reg_ack fell while reg_req was still high");
    ack_prev      = (reg_ack === 1'b1);
    req_prev      = reg_req;
    reg_low_prev  = !reg_rst_n;
    pix_low_edges = !pix_rst_n ? pix_low_edges + 1 : 0;
  end

  task automatic host_lock();
    while (host_busy)
      @(negedge reg_clk);
    host_busy = 1;
  endtask

  task automatic host_unlock();
    host_busy = 0;
  endtask

  // One four-phase access. The request is raised at once when now is set,
  // which the caller uses on the edge that releases a reset, and held for
  // hold cycles after reg_ack to open the phase in which both are high.
  task automatic bus_access(input bit write, input int addr, input int unsigned wdata,
                            output int unsigned rdata, output bit acked, input bit now = 0,
                            input int hold = 0);
    int waited;
    if (!now)
      @(negedge reg_clk);
    reg_addr  = 8'(addr);
    reg_wr    = write;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    requests++;
    acked  = 0;
    rdata  = 0;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n)
        break;
      if (reg_ack === 1'b1) begin
        acked = 1;
        rdata = reg_rdata;
        break;
      end
      if (waited > 400) begin
        fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", addr));
        break;
      end
    end
    for (int i = 0; i < hold && acked && reg_rst_n; i++)
      @(negedge reg_clk);
    reg_req   = 1'b0;

    // Drive other values once the request has dropped, as a host may, so
    // that a front end which does not hold its own copy is seen
    reg_addr  = 8'(idle_addr);
    reg_wr    = ~write;
    reg_wdata = mix(requests, addr, 7);
    if (acked && write && rdata != 0)
      fail($sformatf("reg_rdata %h not zero during the acknowledge of a write", rdata));
    if (acked && write) begin
      if (is_config(addr))
        config_shadow[addr] = wdata & config_mask(addr);
      if (addr == REG_STATUS)
        model.clear_status(wdata);
    end
    waited = 0;
    while (acked && reg_ack === 1'b1 && reg_rst_n) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail("reg_ack stays high after reg_req fell");
        break;
      end
    end
  endtask

  task automatic reg_write(int addr, int unsigned value);
    int unsigned rdata;
    bit acked;
    longint frames_before;
    host_lock();
    frames_before = model.frame_count;
    bus_access(1, addr, value, rdata, acked);
    if (!acked)
      fail($sformatf("write of %h to %h not acknowledged", value, addr));
    if (is_config(addr) && model.frame_count != frames_before && pix_rst_n)
      fail("bench: a configuration write met a start of frame");
    host_unlock();
  endtask

  task automatic reg_read(int addr, output int unsigned value);
    bit acked;
    host_lock();
    bus_access(0, addr, 0, value, acked);
    if (!acked)
      fail($sformatf("read of %h not acknowledged", addr));
    host_unlock();
  endtask

  task automatic reg_check(int addr, string what = "");
    int unsigned value;
    int unsigned first0;
    int unsigned second0;
    int unsigned first1;
    int unsigned second1;
    bit acked;
    host_lock();
    expected_register(addr, first0, second0);
    bus_access(0, addr, 0, value, acked);
    expected_register(addr, first1, second1);
    host_unlock();
    if (!acked)
      fail($sformatf("read of %h not acknowledged", addr));
    else if (value != first0 && value != second0 && value != first1 && value != second1)
      fail($sformatf("register %h %s reads %h, expected %h", addr, what, value, first1));
  endtask

  task automatic configure(settings_t cfg);
    int unsigned value [256];
    int order [9] = '{REG_CONTROL, REG_FRAME_SIZE, REG_LINE_PERIOD, REG_CENTRE, REG_EDGE_THRESHOLD,
                      REG_MANUAL_K1_RED, REG_MANUAL_K2_RED, REG_MANUAL_K1_BLUE, REG_MANUAL_K2_BLUE};
    value[REG_CONTROL]        = cfg.mode;
    value[REG_FRAME_SIZE]     = ((cfg.height - 1) << 16) | (cfg.width - 1);
    value[REG_LINE_PERIOD]    = cfg.period;
    value[REG_CENTRE]         = (cfg.cy << 16) | cfg.cx;
    value[REG_EDGE_THRESHOLD] = cfg.threshold;
    for (int i = 0; i < 4; i++)
      value[REG_MANUAL_K1_RED + i] = cfg.manual[i] & 32'h3FFFF;
    foreach (order[i])
      if ((value[order[i]] & config_mask(order[i])) != config_shadow[order[i]])
        reg_write(order[i], value[order[i]]);
  endtask

  // ==========================================================================
  // Frame sequencing
  // ==========================================================================

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(negedge pix_clk);
  endtask

  function automatic video_plan plan_from(bit [29:0] image [], settings_t cfg);
    video_plan plan;
    plan = new(cfg.width, cfg.height, cfg.period);
    plan.image = image;
    return plan;
  endfunction

  // Queue a plan and wait for the block to take its start of frame
  task automatic start_plan(video_plan plan, bit expect_frame = 1);
    if (plan.start == 0)
      plan.start = (next_sof_allowed > cycle + 4) ? next_sof_allowed : cycle + 4;
    plans.push_back(plan);
    while (plan.started < 0 || (cycle <= plan.started + 1))
      @(negedge pix_clk);
    if (expect_frame && plan.record == null)
      fail("bench: start of frame not taken");
  endtask

  task automatic wait_done(video_plan plan);
    while (!plan.done)
      @(negedge pix_clk);
  endtask

  task automatic check_active(frame_record rec);
    // Row slot 1 still shows the last frame's model. The read takes about
    // 15 cycles and is left out on short lines.
    wait_cycle(rec.t0 + rec.period + 8);
    if (cycle + 40 < rec.first_output() - ACTIVE_LEAD_MAX)
      reg_check(REG_ACTIVE_K1_RED, "ahead of the frame's output");

    wait_cycle(rec.first_output() + 4);
    for (int i = 0; i < 4; i++)
      reg_check(REG_ACTIVE_K1_RED + i, "ACTIVE");
  endtask

  task automatic check_results(frame_record rec);
    while (!rec.ended && !rec.abandoned)
      @(negedge pix_clk);
    wait_cycle(rec.deadline);
    for (int i = 0; i < 4; i++)
      reg_check(REG_SOLVED_K1_RED + i, "SOLVED");
    reg_check(REG_SAMPLES_RED, "SAMPLES_RED");
    reg_check(REG_SAMPLES_BLUE, "SAMPLES_BLUE");
    reg_check(REG_DROPPED_RED, "DROPPED_RED");
    reg_check(REG_DROPPED_BLUE, "DROPPED_BLUE");
    reg_check(REG_STATUS, "STATUS");
    reg_check(REG_FRAME_COUNT, "FRAME_COUNT");

    // A solve must not reach the model of the frame already out
    for (int i = 0; i < 4; i++)
      reg_check(REG_ACTIVE_K1_RED + i, "ACTIVE after the solve");
  endtask

  // Whole frame with gaps for the register checks
  task automatic run_frame(settings_t cfg, bit [29:0] image [], output frame_record rec);
    video_plan plan;
    configure(cfg);
    plan = plan_from(image, cfg);
    start_plan(plan);
    rec = plan.record;
    if (rec == null)
      return;
    check_active(rec);
    check_results(rec);
    wait_done(plan);
  endtask

  task automatic run_scene(settings_t cfg, cac_scene scene, output frame_record rec);
    scene.render();
    run_frame(cfg, scene.image, rec);
  endtask

  // Frames back to back at the least vertical blanking, checked on the fly
  task automatic run_back_to_back(settings_t cfg, cac_scene scenes [$], output frame_record records [$]);
    video_plan queued [$];
    longint start;
    configure(cfg);
    start = (next_sof_allowed > cycle + 4) ? next_sof_allowed : cycle + 4;
    foreach (scenes[i]) begin
      video_plan plan;
      scenes[i].render();
      plan = plan_from(scenes[i].image, cfg);
      plan.start = start;
      plan.quiet = 1;
      start += longint'(cfg.height + blanking_lines(cfg.period)) * cfg.period;
      plans.push_back(plan);
      queued.push_back(plan);
    end
    records.delete();
    foreach (queued[i]) begin
      while (queued[i].started < 0 || cycle <= queued[i].started + 1)
        @(negedge pix_clk);
      if (queued[i].record == null) begin
        fail("bench: start of frame not taken");
        continue;
      end
      records.push_back(queued[i].record);
      if (queued[i].started != queued[i].start)
        fail("bench: back-to-back frame started late");
      check_active(queued[i].record);
      if (i > 0)
        check_results(records[i - 1]);
    end
    check_results(records[records.size() - 1]);
    wait_done(queued[queued.size() - 1]);
  endtask

  // ==========================================================================
  // Scenes
  // ==========================================================================

  function automatic int q14(real value);
    return int'(value * 16384.0);
  endfunction

  function automatic cac_scene scene_for(kind_t kind, settings_t cfg);
    cac_scene scene;
    scene = new(kind, cfg.width, cfg.height);
    scene.cx = cfg.cx;
    scene.cy = cfg.cy;
    scene.pattern_x = longint'(cfg.cx) * SUB;
    scene.pattern_y = longint'(cfg.cy) * SUB;
    scene.seed = cfg.width * 7 + cfg.height;
    return scene;
  endfunction

  function automatic void set_aberration(cac_scene scene, real k1_red, real k2_red, real k1_blue, real k2_blue);
    scene.k[K1_RED]  = q14(k1_red);
    scene.k[K2_RED]  = q14(k2_red);
    scene.k[K1_BLUE] = q14(k1_blue);
    scene.k[K2_BLUE] = q14(k2_blue);
  endfunction

  function automatic real coefficient(int unsigned value);
    int signed_value;
    signed_value = value;
    return signed_value / 16384.0;
  endfunction

  // Displacement of a model at a radius, in pixels, along the horizontal axis
  function automatic real radial(real k1, real k2, real r);
    return k1 * r + k2 * r * r * r;
  endfunction

  // Solved model read from the block against the scene at the largest radius
  // of the samples
  task automatic check_solution(frame_record rec, cac_scene scene, string what);
    real r_max;
    int unsigned value;
    for (int c = 0; c < 2; c++) begin
      real k1;
      real k2;
      real truth;
      real solved;
      r_max = 0.0;
      foreach (model.sites[i]) begin
        real dx;
        real dy;
        real r;
        if (!model.sites[i].valid[c])
          continue;
        dx = model.sites[i].x - rec.frame.cfg.cx;
        dy = model.sites[i].y - rec.frame.cfg.cy;
        r  = $sqrt(dx * dx + dy * dy) / 1024.0;
        if (r > r_max)
          r_max = r;
      end
      reg_read(REG_SOLVED_K1_RED + 2 * c, value);
      k1 = coefficient(value);
      reg_read(REG_SOLVED_K1_RED + 2 * c + 1, value);
      k2 = coefficient(value);
      truth  = radial(scene.k[2 * c] / 16384.0, scene.k[2 * c + 1] / 16384.0, r_max);
      solved = radial(k1, k2, r_max);
      note($sformatf("%s %s: solved k1 %0.4f k2 %0.4f, scene k1 %0.4f k2 %0.4f, at r %0.3f %0.4f px against %0.4f px",
                     what, c == 0 ? "red" : "blue", k1, k2, scene.k[2 * c] / 16384.0, scene.k[2 * c + 1] / 16384.0,
                     r_max, solved, truth));
      if (solved - truth > SOLVE_TOLERANCE_PX || truth - solved > SOLVE_TOLERANCE_PX)
        fail($sformatf("%s %s: solved displacement %0.4f px at r %0.3f is more than %0.4f px from the scene's %0.4f px",
                       what, c == 0 ? "red" : "blue", solved, r_max, SOLVE_TOLERANCE_PX, truth));
    end
  endtask

  // ==========================================================================
  // Model self-check on cases worked by hand
  // ==========================================================================

  function automatic void model_selfcheck();
    int ex;
    int ey;
    cac_frame frame;
    settings_t cfg;

    // V fit: minimum in the middle, offsets toward the cheaper side
    if (vfit(10, 0, 30) != -5)  fail("model: vfit(10, 0, 30) is not -5");
    if (vfit(30, 0, 10) != 5)   fail("model: vfit(30, 0, 10) is not 5");
    if (vfit(20, 10, 20) != 0)  fail("model: vfit(20, 10, 20) is not 0");
    if (vfit(5, 5, 5) != 0)     fail("model: vfit with den 0 is not 0");
    if (vfit(40, 0, 0) != 8)    fail("model: vfit(40, 0, 0) is not 8");

    // k1 = 1.0 moves one pixel at dx = 1024, half a pixel at dx = 512
    displacement(1024, 0, 0, 0, 16384, 0, ex, ey);
    if (ex != 16 || ey != 0) fail($sformatf("model: k1 = 1.0 at dx = 1024 gives %0d, %0d", ex, ey));
    displacement(512, 0, 0, 0, 16384, 0, ex, ey);
    if (ex != 8) fail($sformatf("model: k1 = 1.0 at dx = 512 gives %0d", ex));
    displacement(0, 0, 1024, 0, 16384, 0, ex, ey);
    if (ex != -16) fail($sformatf("model: k1 = 1.0 at dx = -1024 gives %0d", ex));

    // Clamp to -32 and +31
    displacement(2047, 2047, 0, 0, 131071, 0, ex, ey);
    if (ex != 31 || ey != 31) fail("model: positive clamp");
    displacement(0, 0, 2047, 2047, 131071, 0, ex, ey);
    if (ex != -32 || ey != -32) fail("model: negative clamp");

    // k1 = 2.2, k2 = -0.75 peaks at 1.45 px near r = 0.99
    displacement(1014, 0, 0, 0, q14(2.2), q14(-0.75), ex, ey);
    if (ex != 23) fail($sformatf("model: k1 2.2 k2 -0.75 at dx 1014 gives %0d", ex));

    // Bilinear weights sum to 256 and zero offset returns the centre
    if (bilinear(100, 200, 300, 400, 0, 0) != 100) fail("model: bilinear at zero offset");
    if (bilinear(100, 200, 300, 400, 8, 0) != 150) fail("model: bilinear half a pixel right");
    if (bilinear(1023, 1023, 1023, 1023, 15, 15) != 1023) fail("model: bilinear full scale");
    if (bilinear(0, 1, 0, 0, 8, 0) != 1) fail("model: bilinear rounding");

    // Replication at the borders
    cfg = make_settings(3, 2, 20, MODE_MANUAL);
    frame = model.begin_frame(cfg);
    for (int i = 0; i < 6; i++)
      frame.pixels[i] = 30'(i * 16'h0401);
    if (frame.at(-2, -5) != frame.pixels[0] || frame.at(7, 9) != frame.pixels[5] || frame.at(1, 4) != frame.pixels[4])
      fail("model: border replication");
    model.reset();
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained full-width video in automatic mode, the model changing from
  // frame to frame
  task automatic test_workload();
    settings_t cfg;
    cac_scene scenes [$];
    frame_record records [$];
    real k [4][4] = '{'{1.0, 0.25, -0.6, 0.1}, '{1.4, -0.3, -0.8, 0.2},
                      '{0.6, 0.5, -0.4, -0.2}, '{-0.5, 0.3, 0.7, -0.25}};
    cfg = make_settings(2048, 40, 2200, MODE_AUTOMATIC);
    foreach (k[f]) begin
      cac_scene scene;
      scene = scene_for(SCENE_MIXED, cfg);
      scene.slope_num = 3;
      scene.slope_den = 64;
      scene.period = (14 + 2 * f) * SUB;
      scene.ramp = 3 * SUB;
      scene.noise = 2;
      scene.seed = f + 11;
      set_aberration(scene, k[f][0], k[f][1], k[f][2], k[f][3]);
      scenes.push_back(scene);
    end
    run_back_to_back(cfg, scenes, records);
    for (int f = 1; f < records.size(); f++)
      if (records[f].frame.active[K1_RED] == records[f - 1].frame.active[K1_RED])
        fail("bench: the active model did not change between frames");
  endtask

  // An edge site in every group of a full-width line, both colors valid
  task automatic test_dense();
    settings_t cfg;
    frame_record rec;
    real k [2][4] = '{'{0.8, 0.3, -0.9, 0.2}, '{-0.7, 0.4, 1.0, -0.1}};
    cfg = make_settings(2048, 12, 2200, MODE_AUTOMATIC);
    foreach (k[f]) begin
      cac_scene scene;
      int per_row [];
      scene = scene_for(SCENE_BARS, cfg);
      scene.period = 8 * SUB;
      scene.ramp = 2 * SUB;
      scene.pattern_x = 3 * SUB / 2;
      scene.noise = 1;
      scene.seed = 5 + f;
      set_aberration(scene, k[f][0], k[f][1], k[f][2], k[f][3]);
      run_scene(cfg, scene, rec);
      per_row = new[cfg.height];
      foreach (model.sites[i])
        if (model.sites[i].valid[RED] && model.sites[i].valid[BLUE])
          per_row[model.sites[i].y]++;
      for (int y = 1; y < cfg.height - 1; y++)
        if (per_row[y] != cfg.width / 8)
          fail($sformatf("bench: dense scene row %0d has %0d sites with both colors, not %0d", y, per_row[y], cfg.width / 8));
      note($sformatf("dense frame %0d: %0d samples red, %0d blue", f, model.samples[RED], model.samples[BLUE]));
    end
  endtask

  // Concentric rings and oblique edges with a known aberration
  task automatic test_rings();
    settings_t cfg;
    frame_record rec;
    cac_scene scene;

    cfg = make_settings(2048, 32, 2200, MODE_AUTOMATIC);
    scene = scene_for(SCENE_RINGS, cfg);
    scene.period = 16 * SUB;
    scene.ramp = 4 * SUB;
    scene.noise = 2;
    set_aberration(scene, 2.2, -0.75, -1.3, 0.4);
    run_scene(cfg, scene, rec);
    check_solution(rec, scene, "rings on the axis");

    // Centre below the frame, so that sites reach the gate's angle
    cfg.cy = cfg.height + 99;
    scene = scene_for(SCENE_RINGS, cfg);
    scene.period = 16 * SUB;
    scene.ramp = 4 * SUB;
    scene.noise = 2;
    set_aberration(scene, 1.0, 0.0, -0.7, 0.3);
    run_scene(cfg, scene, rec);
    check_solution(rec, scene, "rings off the axis");

    cfg.cy = cfg.height / 2;
    scene = scene_for(SCENE_LINES, cfg);
    scene.period = 16 * SUB;
    scene.ramp = 4 * SUB;
    scene.slope_num = 6;
    scene.slope_den = 64;
    scene.noise = 2;
    set_aberration(scene, 1.2, 0.2, -1.0, 0.1);
    run_scene(cfg, scene, rec);
    check_solution(rec, scene, "edges at 5 degrees");

    // Edges at 14 degrees fail the gate, so the fit keeps the last model
    scene = scene_for(SCENE_LINES, cfg);
    scene.period = 16 * SUB;
    scene.ramp = 4 * SUB;
    scene.slope_num = 16;
    scene.slope_den = 64;
    scene.noise = 2;
    set_aberration(scene, 1.2, 0.2, -1.0, 0.1);
    run_scene(cfg, scene, rec);
    if (model.fit_result[RED] != FIT_FEW_SAMPLES || model.fit_result[BLUE] != FIT_FEW_SAMPLES)
      fail("bench: edges at 14 degrees passed the gate");
    reg_write(REG_STATUS, 32'h3F);
    reg_check(REG_STATUS, "STATUS after clearing");
  endtask

  // Measured shift against known uniform shifts, band by band. The edges
  // lean by 1/16 px a row, so each band of 16 rows covers every sub-pixel
  // phase once.
  task automatic test_vfit();
    settings_t cfg;
    frame_record rec;
    cac_scene scene;
    int red [8]  = '{-320, -224, -128, -64, 32, 64, 160, 256};
    int blue [8] = '{-256, -160, -96, -32, 16, 96, 192, 320};
    cfg = make_settings(256, 16 * 8, 272, MODE_AUTOMATIC);
    scene = scene_for(SCENE_LINES, cfg);
    scene.period = 16 * SUB;
    scene.ramp = 3 * SUB;
    scene.slope_num = 1;
    scene.slope_den = 16;
    scene.noise = 2;
    scene.band_rows = 16;
    foreach (red[b]) begin
      scene.shift_red.push_back(red[b]);
      scene.shift_blue.push_back(blue[b]);
    end
    run_scene(cfg, scene, rec);
    for (int c = 0; c < 2; c++)
      foreach (red[b]) begin
        real sum;
        real worst;
        real truth;
        int n;
        sum = 0.0;
        worst = 0.0;
        n = 0;
        truth = ((c == 0) ? red[b] : blue[b]) / real'(SUB);
        foreach (model.sites[i]) begin
          real error;
          if (model.sites[i].y / 16 != b || !model.sites[i].valid[c])
            continue;
          error = model.sites[i].u[c] / 16.0 - truth;
          sum += error;
          if (error > worst || -error > worst)
            worst = (error < 0) ? -error : error;
          n++;
        end
        if (n == 0) begin
          fail($sformatf("bench: no %s samples in band %0d", c == 0 ? "red" : "blue", b));
          continue;
        end
        note($sformatf("%s shift %0.4f px: mean error %0.4f px, worst %0.4f px over %0d sites",
                       c == 0 ? "red" : "blue", truth, sum / n, worst, n));
        if (sum / n > 1.0 / 32.0 || sum / n < -1.0 / 32.0)
          fail($sformatf("%s shift %0.4f px measured %0.4f px on average over %0d sites",
                         c == 0 ? "red" : "blue", truth, truth + sum / n, n));
      end
  endtask

  // Manual model: one pixel at dx = 1024, and the clamp on all four sides
  task automatic test_manual();
    settings_t cfg;
    frame_record rec;
    cac_scene scene;
    bit [29:0] in_pixel;
    bit [29:0] out_pixel;
    int centres [4][2] = '{'{2047, 2047}, '{0, 2047}, '{2047, 0}, '{1024, 1400}};

    cfg = make_settings(1100, 4, 1116, MODE_MANUAL);
    cfg.cx = 0;
    cfg.cy = 1;
    set_manual(cfg, 16384, 0, -16384, 0);
    scene = scene_for(SCENE_NOISE, cfg);
    run_scene(cfg, scene, rec);
    while (!rec.complete)
      @(negedge pix_clk);
    out_pixel = rec.received[1 * 1100 + 1024];
    if (out_pixel[29:20] != scene.image[1 * 1100 + 1025][29:20])
      fail($sformatf("k1 = 1.0: red at (1024, 1) is %h, red of (1025, 1) is %h",
                     out_pixel[29:20], scene.image[1 * 1100 + 1025][29:20]));
    if (out_pixel[9:0] != scene.image[1 * 1100 + 1023][9:0])
      fail("k1 = -1.0: blue at (1024, 1) is not blue of (1023, 1)");
    if (out_pixel[19:10] != scene.image[1 * 1100 + 1024][19:10])
      fail("green at (1024, 1) changed");
    out_pixel = rec.received[1 * 1100 + 512];
    if (out_pixel[29:20] != (scene.image[1100 + 512][29:20] + scene.image[1100 + 513][29:20] + 1) / 2)
      fail("k1 = 1.0: red at (512, 1) is not the mean of columns 512 and 513");

    // Centres far off the frame drive the displacement into the clamp
    foreach (centres[i])
      for (int sign = 0; sign < 2; sign++) begin
        cfg = make_settings(48, 10, 64, MODE_MANUAL);
        cfg.cx = centres[i][0];
        cfg.cy = centres[i][1];
        if (sign == 0)
          set_manual(cfg, q14(2.0), q14(0.5), q14(-1.5), q14(-1.0));
        else
          set_manual(cfg, q14(-0.3), q14(-7.0), q14(0.9), q14(3.5));
        scene = scene_for(SCENE_NOISE, cfg);
        scene.seed = 100 + 2 * i + sign;
        run_scene(cfg, scene, rec);
        count_clamps(rec);
        note($sformatf("clamp frame centre %0d %0d active %0d %0d %0d %0d hits %0d %0d %0d %0d", cfg.cx, cfg.cy,
          rec.frame.active[0], rec.frame.active[1], rec.frame.active[2], rec.frame.active[3], clamp_hits[0], clamp_hits[1], clamp_hits[2], clamp_hits[3]));
      end

    // Moderate models with the centre in the frame
    for (int i = 0; i < 3; i++) begin
      cfg = make_settings(64, 12, 80, MODE_MANUAL);
      cfg.cx = 10 + 20 * i;
      cfg.cy = 3 + 3 * i;
      set_manual(cfg, q14(7.9 - 5.0 * i), q14(-7.9 + 4.0 * i), q14(-6.1 + 4.5 * i), q14(2.5 * i));
      scene = scene_for(SCENE_NOISE, cfg);
      scene.seed = 200 + i;
      run_scene(cfg, scene, rec);
    end

    // Far centre, so that k2 * R2 is large, with a model that stays inside the
    // clamp; the coefficients are even in one frame and odd in the other
    for (int parity = 0; parity < 2; parity++) begin
      cfg = make_settings(256, 16, 272, MODE_MANUAL);
      cfg.cx = 2047;
      cfg.cy = 1800;
      set_manual(cfg, (q14(0.2) & ~1) | parity, (q14(0.08) & ~1) | parity,
                 (q14(-0.3) & ~1) | parity, (q14(-0.05) & ~1) | parity);
      scene = scene_for(SCENE_NOISE, cfg);
      scene.seed = 210 + parity;
      run_scene(cfg, scene, rec);
    end

    foreach (clamp_hits[i])
      if (clamp_hits[i] == 0)
        fail($sformatf("bench: clamp side %0d never reached", i));
    note($sformatf("clamped pixels: ex -32 %0d, ex +31 %0d, ey -32 %0d, ey +31 %0d",
                   clamp_hits[0], clamp_hits[1], clamp_hits[2], clamp_hits[3]));
  endtask

  function automatic void count_clamps(frame_record rec);
    int ex;
    int ey;
    for (int y = 0; y < rec.height; y++)
      for (int x = 0; x < rec.width; x++)
        for (int c = 0; c < 2; c++) begin
          displacement(x, y, rec.frame.cfg.cx, rec.frame.cfg.cy, rec.frame.active[2 * c],
                       rec.frame.active[2 * c + 1], ex, ey);
          if (ex == -32) clamp_hits[0]++;
          if (ex == 31)  clamp_hits[1]++;
          if (ey == -32) clamp_hits[2]++;
          if (ey == 31)  clamp_hits[3]++;
        end
  endfunction

  // Steps at dx = -128, 0 and +128 whose red and blue sit exactly one pixel
  // off green, so that u = -a1 / 8 (direction -1) or +a1 / 8 at every site
  // and the fit is exactly k1 = -8.0 or +8.0 with k2 = 0
  function automatic pixel_array_t boundary_image(settings_t cfg, int direction);
    pixel_array_t image;
    int edges [3];
    image = new[cfg.width * cfg.height];
    for (int j = 0; j < 3; j++)
      edges[j] = cfg.cx - 128 + 128 * j;
    for (int y = 0; y < cfg.height; y++)
      for (int x = 0; x < cfg.width; x++) begin
        int green;
        int color;
        green = 200;
        color = 200;
        for (int j = 0; j < 3; j++) begin
          int offset;
          offset = direction * (j - 1);
          if (x > edges[j])
            green += (j == 1) ? -300 : 300;
          if (x > edges[j] + offset)
            color += (j == 1) ? -300 : 300;
        end
        image[y * cfg.width + x] = {10'(color), 10'(green), 10'(color)};
      end
    return image;
  endfunction

  // Coefficients above 2, displacements past 1.5 px and failed fits
  task automatic test_range();
    settings_t cfg;
    frame_record rec;
    cac_scene scene;
    int kept [4];
    int dropped_far;
    int valid_near;

    cfg = make_settings(2048, 32, 2200, MODE_AUTOMATIC);
    scene = scene_for(SCENE_RINGS, cfg);
    scene.period = 16 * SUB;
    scene.ramp = 4 * SUB;
    scene.noise = 2;
    set_aberration(scene, 2.2, -0.75, -2.2, 0.75);
    run_scene(cfg, scene, rec);
    check_solution(rec, scene, "k1 2.2 k2 -0.75");
    if (model.solved[K1_RED] <= q14(2.0) || model.solved[K1_BLUE] >= q14(-2.0))
      fail("bench: the solve did not give coefficients beyond 2");

    // Uses that solve, and measures past the correlator's range
    scene = scene_for(SCENE_RINGS, cfg);
    scene.period = 16 * SUB;
    scene.ramp = 4 * SUB;
    scene.noise = 2;
    set_aberration(scene, 1.75, 0.0, -1.75, 0.0);
    run_scene(cfg, scene, rec);
    if (rec.frame.active[K1_RED] <= q14(2.0))
      fail("bench: the frame did not use the model beyond 2");
    dropped_far = 0;
    valid_near = 0;
    foreach (model.sites[i])
      for (int c = 0; c < 2; c++) begin
        longint sx;
        longint sy;
        real shift;
        scene.true_shift(model.sites[i].x, model.sites[i].y, c, sx, sy);
        shift = ((sx < 0) ? -sx : sx) / real'(SUB);
        if (shift >= 1.6 && !model.sites[i].dropped[c])
          fail($sformatf("site (%0d, %0d) at %0.3f px not dropped", model.sites[i].x, model.sites[i].y, shift));
        if (shift <= 1.4 && model.sites[i].dropped[c])
          fail($sformatf("site (%0d, %0d) at %0.3f px dropped", model.sites[i].x, model.sites[i].y, shift));
        if (shift >= 1.6)
          dropped_far++;
        else if (shift <= 1.4)
          valid_near++;
      end
    note($sformatf("past 1.5 px: %0d red and %0d blue sites dropped, %0d far, %0d near",
                   model.dropped[RED], model.dropped[BLUE], dropped_far, valid_near));
    if (model.dropped[RED] == 0 || model.dropped[BLUE] == 0)
      fail("bench: no site dropped");

    // Coefficients out of range: a uniform shift near the centre
    for (int i = 0; i < 4; i++)
      kept[i] = model.solved[i];
    cfg = make_settings(128, 16, 144, MODE_AUTOMATIC);
    cfg.cx = 0;
    cfg.cy = 0;
    scene = scene_for(SCENE_BARS, cfg);
    scene.period = 16 * SUB;
    scene.ramp = 3 * SUB;
    scene.shift_red.push_back(SUB);
    scene.shift_blue.push_back(-SUB);
    scene.noise = 1;
    run_scene(cfg, scene, rec);
    if (model.fit_result[RED] != FIT_RANGE || model.fit_result[BLUE] != FIT_RANGE)
      fail($sformatf("bench: the range frame failed as %0d, %0d", model.fit_result[RED], model.fit_result[BLUE]));

    // An exact fit of +8.0 is out of range and -8.0 is in range. The +8.0
    // frame comes first, with the FIT_FAIL bits cleared and SOLVED_K1_* other
    // than -8.0, the value that +8.0 takes in 18 bits: its failure must show
    // in STATUS, in SOLVED_* kept, and in the next frame's ACTIVE_* and pixels.
    reg_write(REG_STATUS, (1 << FIT_FAIL_RED) | (1 << FIT_FAIL_BLUE));
    reg_check(REG_STATUS, "STATUS before the +8.0 frame");
    if (model.status[FIT_FAIL_RED] || model.status[FIT_FAIL_BLUE])
      fail("bench: a FIT_FAIL bit is set before the +8.0 frame");
    if (model.solved[K1_RED] == -131072 || model.solved[K1_BLUE] == -131072)
      fail("bench: SOLVED_K1 is already -8.0 before the +8.0 frame");
    for (int sign = 1; sign >= 0; sign--) begin
      bit [29:0] image [];
      cfg = make_settings(300, 10, 316, MODE_AUTOMATIC);
      cfg.cx = 140;
      cfg.cy = 4;
      image = boundary_image(cfg, sign == 0 ? -1 : 1);
      run_frame(cfg, image, rec);
      if (sign == 0 && (model.fit_result[RED] != FIT_OK || model.solved[K1_RED] != -131072
                        || model.solved[K2_RED] != 0 || model.solved[K1_BLUE] != -131072))
        fail($sformatf("bench: the boundary frame solved %0d, %0d", model.solved[K1_RED], model.solved[K2_RED]));
      if (sign == 0 && (rec.frame.active[K1_RED] == -131072 || rec.frame.active[K1_BLUE] == -131072))
        fail("bench: the frame after the +8.0 frame uses -8.0");
      if (sign == 1 && (model.fit_result[RED] != FIT_RANGE || model.fit_result[BLUE] != FIT_RANGE))
        fail("bench: the fit of +8.0 did not fail for its range");
      if (sign == 1 && (!model.status[FIT_FAIL_RED] || !model.status[FIT_FAIL_BLUE]))
        fail("bench: the +8.0 frame did not set both FIT_FAIL bits");
    end
    reg_write(REG_STATUS, 32'h3F);
    for (int i = 0; i < 4; i++)
      kept[i] = model.solved[i];

    // Singular system: no regressor a2 near the centre
    cfg = make_settings(96, 8, 112, MODE_AUTOMATIC);
    cfg.cx = 0;
    cfg.cy = 4;
    scene = scene_for(SCENE_BARS, cfg);
    scene.period = 16 * SUB;
    scene.ramp = 3 * SUB;
    scene.shift_red.push_back(SUB / 4);
    scene.shift_blue.push_back(-SUB / 4);
    run_scene(cfg, scene, rec);
    if (model.fit_result[RED] != FIT_SINGULAR || model.fit_result[BLUE] != FIT_SINGULAR)
      fail($sformatf("bench: the singular frame failed as %0d, %0d", model.fit_result[RED], model.fit_result[BLUE]));

    // Too few samples
    cfg = make_settings(64, 8, 80, MODE_AUTOMATIC);
    scene = scene_for(SCENE_FLAT, cfg);
    scene.noise = 3;
    run_scene(cfg, scene, rec);
    if (model.fit_result[RED] != FIT_FEW_SAMPLES)
      fail("bench: the flat frame did not fail for too few samples");
    for (int i = 0; i < 4; i++)
      if (model.solved[i] != kept[i])
        fail("bench: a failed fit changed the model");

    // The kept model is still the one in use
    reg_write(REG_STATUS, 1 << FIT_FAIL_RED);
    reg_check(REG_STATUS, "STATUS after clearing FIT_FAIL_RED");
    reg_write(REG_STATUS, 1 << FIT_FAIL_BLUE);
    reg_check(REG_STATUS, "STATUS after clearing FIT_FAIL_BLUE");
    cfg = make_settings(64, 8, 80, MODE_AUTOMATIC);
    scene = scene_for(SCENE_NOISE, cfg);
    run_scene(cfg, scene, rec);
    for (int i = 0; i < 4; i++)
      if (rec.frame.active[i] != kept[i])
        fail("bench: the kept model is not the active one");
  endtask

  // Widths and heights at the edges of the range, and broken input timing
  task automatic test_shapes();
    settings_t cfg;
    frame_record rec;
    cac_scene scene;
    video_plan plan;
    int widths [6] = '{1025, 1031, 7, 9, 13, 15};

    foreach (widths[i]) begin
      cfg = make_settings(widths[i], 6, widths[i] + 16, MODE_MANUAL);
      set_manual(cfg, q14(0.9), q14(-0.4), q14(-1.1), q14(0.6));
      cfg.threshold = 100;
      scene = scene_for(SCENE_BARS, cfg);
      scene.period = 8 * SUB;
      scene.ramp = 2 * SUB;
      scene.pattern_x = 3 * SUB / 2;
      scene.noise = 2;
      set_aberration(scene, 0.5, 0.0, -0.5, 0.0);
      scene.shift_red.push_back(SUB / 3);
      scene.shift_blue.push_back(-SUB / 5);
      run_scene(cfg, scene, rec);
      note($sformatf("width %0d: %0d sites, %0d samples red, %0d blue", widths[i], model.sites.size(),
                     model.samples[RED], model.samples[BLUE]));
    end

    // Heights of one and two rows
    for (int h = 1; h <= 2; h++) begin
      cfg = make_settings(64, h, 80, MODE_MANUAL);
      set_manual(cfg, q14(3.0), q14(1.0), q14(-2.5), q14(-1.0));
      cfg.cx = 5;
      cfg.cy = 900;
      scene = scene_for(SCENE_NOISE, cfg);
      run_scene(cfg, scene, rec);
    end

    // Lines off the LINE_PERIOD grid
    cfg = make_settings(64, 6, 80, MODE_MANUAL);
    set_manual(cfg, q14(1.0), 0, q14(-1.0), 0);
    configure(cfg);
    scene = scene_for(SCENE_NOISE, cfg);
    scene.render();
    plan = plan_from(scene.image, cfg);
    plan.period = 83;
    start_plan(plan);
    check_results(plan.record);
    wait_done(plan);
    if (!model.status[LINE_PERIOD_ERROR] || model.status[LINE_LENGTH_ERROR])
      fail("bench: the broken period did not give LINE_PERIOD_ERROR alone");
    reg_write(REG_STATUS, 1 << LINE_PERIOD_ERROR);
    reg_check(REG_STATUS, "STATUS after clearing LINE_PERIOD_ERROR");

    // A short line, a line without vin_eol, and a line with an early vin_eol
    // that must not end it
    for (int i = 0; i < 3; i++) begin
      scene.seed = 300 + i;
      scene.render();
      plan = plan_from(scene.image, cfg);
      if (i == 0)
        plan.length[2] = cfg.width - 1;
      else if (i == 1)
        plan.drop_eol[3] = 1;
      else
        plan.early_eol[4] = cfg.width / 2;
      start_plan(plan);
      check_results(plan.record);
      wait_done(plan);
      if (!model.status[LINE_LENGTH_ERROR] || model.status[LINE_PERIOD_ERROR])
        fail("bench: the bad line did not give LINE_LENGTH_ERROR alone");
      reg_write(REG_STATUS, 1 << LINE_LENGTH_ERROR);
      reg_check(REG_STATUS, "STATUS after clearing LINE_LENGTH_ERROR");
    end

    // A second vin_sof inside the frame is ignored
    scene.seed = 310;
    scene.render();
    plan = plan_from(scene.image, cfg);
    plan.sof_row = 2;
    start_plan(plan);
    check_results(plan.record);
    wait_done(plan);
    if (!model.status[LINE_PERIOD_ERROR])
      fail("bench: the second start of frame was not flagged");
    reg_write(REG_STATUS, 32'h3F);

    // Lines without a start of frame are ignored and flag nothing
    plan = plan_from(scene.image, cfg);
    plan.sof_row = -2;
    start_plan(plan, 0);
    wait_done(plan);
    wait_cycle(cycle + 4 * cfg.period);
    reg_check(REG_STATUS, "STATUS after lines outside a frame");
    reg_check(REG_FRAME_COUNT, "FRAME_COUNT after lines outside a frame");
  endtask

  // A frame of 2048 rows
  task automatic test_tall();
    settings_t cfg;
    frame_record rec;
    cac_scene scene;
    cfg = make_settings(20, 2048, 36, MODE_MANUAL);
    cfg.cx = 10;
    cfg.cy = 1024;
    set_manual(cfg, q14(1.5), q14(0.5), q14(-1.2), q14(-0.3));
    scene = scene_for(SCENE_BARS, cfg);
    scene.period = 8 * SUB;
    scene.ramp = 2 * SUB;
    scene.noise = 2;
    set_aberration(scene, 0.9, 0.2, -0.8, 0.1);
    run_scene(cfg, scene, rec);
    note($sformatf("2048 rows: %0d samples red, %0d blue", model.samples[RED], model.samples[BLUE]));
  endtask

  // Register map, bypass, mid-frame writes, the least blanking and too little
  task automatic test_regmap();
    int unsigned patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0000};
    settings_t cfg;
    frame_record rec;
    frame_record records [$];
    cac_scene scenes [$];
    cac_scene scene;
    video_plan plan;
    int unsigned value;

    for (int a = 0; a < 256; a++)
      reg_check(a, "at reset");

    foreach (patterns[p])
      for (int a = 0; a < 256; a++)
        if (is_config(a)) begin
          reg_write(a, patterns[p]);
          reg_check(a, "read back");
        end
    for (int a = 0; a < 256; a++)
      if (!is_config(a) && a != REG_STATUS)
        reg_write(a, 32'hFFFF_FFFF);
    for (int a = 0; a < 256; a++)
      reg_check(a, "after writes to read-only addresses");
    for (int a = 0; a < 256; a++)
      if (is_config(a))
        reg_write(a, config_reset(a));

    // Bypass, and hold after bypass, ignore a manual model
    for (int p = 0; p < 2; p++) begin
      cfg = make_settings(96, 6, 112, (p == 0) ? MODE_BYPASS : MODE_HOLD);
      set_manual(cfg, q14(1.5), q14(-1.0), q14(-1.5), q14(1.0));
      scene = scene_for(SCENE_NOISE, cfg);
      scene.seed = 400 + p;
      run_scene(cfg, scene, rec);
      for (int i = 0; i < rec.width * rec.height; i++)
        if (rec.received[i] != scene.image[i]) begin
          fail($sformatf("bypass: pixel %0d changed", i));
          break;
        end
    end

    // A write in mid-frame is taken by the next frame
    cfg = make_settings(96, 6, 112, MODE_MANUAL);
    set_manual(cfg, q14(0.5), 0, q14(-0.5), 0);
    configure(cfg);
    scene = scene_for(SCENE_NOISE, cfg);
    scene.render();
    plan = plan_from(scene.image, cfg);
    start_plan(plan);
    wait_cycle(plan.record.t0 + 3 * cfg.period);
    reg_write(REG_MANUAL_K1_RED, q14(3.0));
    reg_check(REG_MANUAL_K1_RED, "read back in mid-frame");
    reg_write(REG_CONTROL, MODE_AUTOMATIC);
    check_active(plan.record);
    check_results(plan.record);
    wait_done(plan);
    cfg.mode = MODE_MANUAL;
    cfg.manual[K1_RED] = q14(3.0);
    scene.seed = 410;
    run_scene(cfg, scene, rec);
    if (rec.frame.active[K1_RED] != q14(3.0))
      fail("bench: the mid-frame write did not reach the next frame");

    // W1C on the sticky bits
    cfg = make_settings(64, 8, 80, MODE_AUTOMATIC);
    configure(cfg);
    scene = scene_for(SCENE_FLAT, cfg);
    scene.render();
    plan = plan_from(scene.image, cfg);
    plan.length[3] = 60;
    start_plan(plan);
    check_results(plan.record);
    wait_done(plan);
    plan = plan_from(scene.image, cfg);
    plan.offset[4] = 2;
    start_plan(plan);
    check_results(plan.record);
    wait_done(plan);
    reg_read(REG_STATUS, value);
    if (value != 32'hF)
      fail($sformatf("STATUS reads %h, expected f", value));
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS, "after W1C of bit 0");
    reg_write(REG_STATUS, 32'h0);
    reg_check(REG_STATUS, "after W1C of nothing");
    reg_write(REG_STATUS, 32'h4);
    reg_check(REG_STATUS, "after W1C of bit 2");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS, "after W1C of all");

    // Least horizontal and vertical blanking, automatic mode
    cfg = make_settings(256, 8, 272, MODE_AUTOMATIC);
    for (int f = 0; f < 3; f++) begin
      scene = scene_for(SCENE_RINGS, cfg);
      scene.period = 10 * SUB;
      scene.ramp = 3 * SUB;
      scene.noise = 2;
      scene.seed = 420 + f;
      set_aberration(scene, 4.0 - 3.0 * f, 2.0 * f - 2.0, 3.0 * f - 5.0, 1.0);
      scenes.push_back(scene);
    end
    run_back_to_back(cfg, scenes, records);

    cfg = make_settings(2048, 4, 2064, MODE_MANUAL);
    set_manual(cfg, q14(1.3), q14(0.2), q14(-1.1), q14(-0.2));
    scenes.delete();
    for (int f = 0; f < 2; f++) begin
      scene = scene_for(SCENE_NOISE, cfg);
      scene.seed = 430 + f;
      scenes.push_back(scene);
    end
    run_back_to_back(cfg, scenes, records);

    // Too little blanking. It runs here, and alone as its own test, because
    // the sign-off command takes twelve runs at most.
    test_short_blanking();
  endtask

  // --------------------------------------------------------------------------
  // Short vertical blanking
  // --------------------------------------------------------------------------

  // Bars on a 43-pixel line with the centre far off the frame, an edge in
  // every group
  function automatic cac_scene narrow_bars(settings_t cfg, int seed, real k1_red, real k2_red,
                                           real k1_blue, real k2_blue);
    cac_scene scene;
    scene = scene_for(SCENE_BARS, cfg);
    scene.period = 8 * SUB;
    scene.ramp = 2 * SUB;
    scene.pattern_x = 5 * SUB;
    scene.noise = 2;
    scene.seed = seed;
    set_aberration(scene, k1_red, k2_red, k1_blue, k2_blue);
    return scene;
  endfunction

  // A frame with two lines of vertical blanking, then a frame with long
  // blanking. The first frame's solve is not defined and is not checked, and
  // the second frame's results must come from its own samples alone.
  task automatic test_short_blanking();
    int addresses [9] = '{REG_SOLVED_K1_RED, REG_SOLVED_K1_RED + 1, REG_SOLVED_K1_RED + 2, REG_SOLVED_K1_RED + 3,
                          REG_SAMPLES_RED, REG_SAMPLES_BLUE, REG_DROPPED_RED, REG_DROPPED_BLUE, REG_STATUS};
    string names [9] = '{"SOLVED_K1_RED", "SOLVED_K2_RED", "SOLVED_K1_BLUE", "SOLVED_K2_BLUE",
                         "SAMPLES_RED", "SAMPLES_BLUE", "DROPPED_RED", "DROPPED_BLUE", "STATUS"};
    int unsigned expected [9];
    int unsigned earlier [9];
    int unsigned value;
    settings_t cfg;
    cac_scene scene;
    frame_record rec;
    frame_record short_rec;
    frame_record next_rec;
    video_plan short_plan;
    video_plan next_plan;
    results_t prior;
    results_t fresh;
    longint first_read;

    // Preamble with dropped sites, so that every result register is set
    cfg = make_settings(43, 12, 59, MODE_BYPASS);
    cfg.cx = 1550;
    cfg.cy = 1354;
    cfg.threshold = 326;
    scene = narrow_bars(cfg, 700, 0.2, 0.0, -0.2, 0.0);
    scene.band_rows = 1;
    for (int y = 0; y < cfg.height; y++) begin
      scene.shift_red.push_back((y == 4) ? -7 * SUB / 4 : 0);
      scene.shift_blue.push_back((y == 7) ? 7 * SUB / 4 : 0);
    end
    run_scene(cfg, scene, rec);
    reg_write(REG_STATUS, 32'h3F);
    prior = snapshot();

    // Short frame
    cfg.height = 7;
    configure(cfg);
    scene = narrow_bars(cfg, 701, 0.5, -0.06, -0.4, 0.05);
    scene.render();
    short_plan = plan_from(scene.image, cfg);
    start_plan(short_plan);
    short_rec = short_plan.record;
    if (short_rec == null)
      return;

    // The next frame's size is written during the short frame
    cfg.height = 6;
    reg_write(REG_FRAME_SIZE, ((cfg.height - 1) << 16) | (cfg.width - 1));
    if (cycle >= short_rec.end_cycle)
      fail("bench: the FRAME_SIZE write ended after the short frame");

    // Next frame exactly at the end of row slot H + 1
    scene = narrow_bars(cfg, 702, -0.8, 0.1, 0.6, -0.065);
    scene.render();
    next_plan = plan_from(scene.image, cfg);
    next_plan.start = short_rec.end_cycle;
    plans.push_back(next_plan);
    while (next_plan.started < 0 || cycle <= next_plan.started + 1)
      @(negedge pix_clk);
    next_rec = next_plan.record;
    if (next_rec == null || next_plan.started != short_rec.end_cycle) begin
      fail($sformatf("bench: the next frame started at %0d, not %0d", next_plan.started, short_rec.end_cycle));
      return;
    end
    for (int c = 0; c < 2; c++)
      if (short_rec.post_solve.samples[c] < MIN_SAMPLES || model.fit_result[c] != FIT_OK)
        fail($sformatf("bench: the short frame's %s fit has %0d samples and result %0d",
                       c == 0 ? "red" : "blue", short_rec.post_solve.samples[c], model.fit_result[c]));

    // Model of the next frame alone
    while (!next_rec.ended)
      @(negedge pix_clk);
    fresh = next_rec.post_solve;
    for (int c = 0; c < 2; c++)
      if (fresh.samples[c] < MIN_SAMPLES || model.fit_result[c] != FIT_OK)
        fail($sformatf("bench: the next frame's %s fit has %0d samples and result %0d",
                       c == 0 ? "red" : "blue", fresh.samples[c], model.fit_result[c]));
    note($sformatf("next frame: red k1 %0d k2 %0d, blue k1 %0d k2 %0d, samples %0d %0d, dropped %0d %0d",
                   fresh.solved[K1_RED], fresh.solved[K2_RED], fresh.solved[K1_BLUE], fresh.solved[K2_BLUE],
                   fresh.samples[RED], fresh.samples[BLUE], fresh.dropped[RED], fresh.dropped[BLUE]));
    note($sformatf("before the short frame: red k1 %0d k2 %0d, blue k1 %0d k2 %0d, samples %0d %0d, dropped %0d %0d",
                   prior.solved[K1_RED], prior.solved[K2_RED], prior.solved[K1_BLUE], prior.solved[K2_BLUE],
                   prior.samples[RED], prior.samples[BLUE], prior.dropped[RED], prior.dropped[BLUE]));

    // Expected values against those held before the short frame
    for (int i = 0; i < 4; i++) begin
      expected[i] = fresh.solved[i];
      earlier[i]  = prior.solved[i];
    end
    for (int c = 0; c < 2; c++) begin
      expected[4 + c] = fresh.samples[c];
      earlier[4 + c]  = prior.samples[c];
      expected[6 + c] = fresh.dropped[c];
      earlier[6 + c]  = prior.dropped[c];
    end
    expected[8] = fresh.status;
    for (int i = 0; i < 8; i++)
      if (expected[i] == earlier[i])
        fail($sformatf("bench: %s of the next frame equals the value before the short frame", names[i]));
    for (int i = 0; i < 4; i++)
      if (fresh.solved[i] == short_rec.post_solve.solved[i])
        fail($sformatf("bench: %s of the next frame equals the short frame's", names[i]));
    for (int c = 0; c < 2; c++)
      if (fresh.samples[c] == short_rec.post_solve.samples[c])
        fail($sformatf("bench: %s of the next frame equals the short frame's", names[4 + c]));
    if (fresh.status[FIT_FAIL_RED] || fresh.status[FIT_FAIL_BLUE])
      fail("bench: a FIT_FAIL bit is expected set");

    // Every result register, read from the deadline on
    wait_cycle(next_rec.deadline);
    first_read = cycle;
    foreach (addresses[i]) begin
      reg_read(addresses[i], value);
      if (value != expected[i])
        fail($sformatf("%s reads %h after the short frame, the next frame alone gives %h",
                       names[i], value, expected[i]));
    end
    note($sformatf("results read from cycle %0d to %0d, deadline %0d", first_read, cycle, next_rec.deadline));
  endtask

  // --------------------------------------------------------------------------
  // Resets in mid-traffic
  // --------------------------------------------------------------------------

  // Video frames that keep coming while a reset test runs
  task automatic reset_traffic_frame(output video_plan plan);
    settings_t cfg;
    cac_scene scene;
    cfg = make_settings(96, 6, 112, MODE_MANUAL);
    set_manual(cfg, q14(1.1), q14(0.7), q14(-0.9), q14(-0.4));
    cfg.cy = 40;
    configure(cfg);
    scene = scene_for(SCENE_RINGS, cfg);
    scene.period = 10 * SUB;
    scene.ramp = 3 * SUB;
    scene.noise = 3;
    scene.seed = 500 + pixel_resets + reg_resets;
    scene.render();
    plan = plan_from(scene.image, cfg);
    start_plan(plan);
  endtask

  // Pixel reset at every phase of an access
  task automatic test_reset_pix();
    int unsigned value;
    bit acked;
    int steps;
    steps = 32;
    for (int step = 0; step < steps; step++) begin
      video_plan plan;
      bit write;
      int addr;
      int unsigned data;
      int unsigned old_value;
      write = step % 2;
      addr  = write ? REG_EDGE_THRESHOLD : REG_CENTRE;
      data  = (step % 4 == 1) ? 32'hA5A : 32'h5A5;

      reset_traffic_frame(plan);
      wait_cycle(plan.record.t0 + 2 * plan.period + plan.period / 2);

      old_value = config_shadow[addr];
      host_lock();
      fork
        begin
          #(7.1 + 10.0 * step);
          pix_rst_n = 1'b0;
          #(300.0);
          @(negedge reg_clk);
          pix_rst_n = 1'b1;
        end
        bus_access(write, addr, data, value, acked, 0, (step % 4 >= 2) ? 3 : 0);
      join
      if (!acked)
        fail($sformatf("step %0d: access across pix_rst_n not acknowledged", step));
      if (!write && value != old_value && value != config_reset(addr))
        fail($sformatf("step %0d: read across pix_rst_n returns %h, neither %h nor the reset value",
                       step, value, old_value));
      while (pix_rst_n !== 1'b1)
        @(negedge reg_clk);

      // Outcome of the write: the new value or the reset value
      bus_access(0, addr, 0, value, acked);
      if (write && value != data && value != config_reset(addr))
        fail($sformatf("step %0d: write across pix_rst_n left %h", step, value));
      if (!write && value != config_reset(addr))
        fail($sformatf("step %0d: %h reads %h after pix_rst_n", step, addr, value));
      config_shadow[addr] = value;
      host_unlock();
      wait_done(plan);

      // Another reset with the port idle, and an access in the first cycle after
      @(negedge reg_clk);
      #(3.3);
      pix_rst_n = 1'b0;
      repeat (6) @(negedge reg_clk);
      pix_rst_n = 1'b1;
      host_lock();
      bus_access(0, REG_LINE_PERIOD, 0, value, acked, 1);
      if (!acked || value != config_reset(REG_LINE_PERIOD))
        fail($sformatf("step %0d: read in the first cycle after pix_rst_n gives %h", step, value));
      host_unlock();
      reg_check(REG_FRAME_COUNT, "after pix_rst_n");
      reg_check(REG_SOLVED_K1_RED, "after pix_rst_n");
    end
    note($sformatf("%0d pixel resets, %0d acknowledges inside the two-edge window", pixel_resets, early_acks));

    // In scan mode pix_rst_n bypasses the synchronizer and must still reset
    // the pixel domain, here during the output of a frame
    begin
      video_plan plan;
      reset_traffic_frame(plan);
      wait_cycle(plan.record.t0 + 2 * plan.period + plan.period / 2);
      scan_mode = 1'b1;
      repeat (2) @(negedge pix_clk);
      #(3.3);
      pix_rst_n = 1'b0;
      repeat (6) @(negedge reg_clk);
      @(negedge pix_clk);
      pix_rst_n = 1'b1;
      repeat (4) @(negedge pix_clk);
      scan_mode = 1'b0;
      wait_done(plan);
      for (int a = 0; a < 32; a++)
        reg_check(a, "after pix_rst_n in scan mode");
    end

    // Video resumes with the first frame after the reset
    begin
      video_plan plan;
      frame_record rec;
      reset_traffic_frame(plan);
      rec = plan.record;
      check_active(rec);
      check_results(rec);
      wait_done(plan);
    end
  endtask

  // Register reset at every phase of an access, video running. The idle bus
  // carries the address of a second register and other data, and both
  // registers are read back after each reset.
  task automatic test_reset_reg();
    int targets [3] = '{REG_EDGE_THRESHOLD, REG_MANUAL_K2_RED, REG_CENTRE};
    int unsigned value;
    bit acked;
    int steps;
    int step;
    steps = 40;
    step = 0;
    while (step < steps) begin
      video_plan plan;
      reset_traffic_frame(plan);
      check_active(plan.record);
      for (int inner = 0; inner < 6 && step < steps; inner++) begin
        bit write;
        int addr;
        int other;
        int unsigned data;
        int unsigned old_value;
        int unsigned old_other;
        write = (step % 3) != 2;
        addr  = targets[step % 3];
        other = targets[(step + 1) % 3];
        old_value = config_shadow[addr];
        old_other = config_shadow[other];
        data = ~old_value & config_mask(addr);
        host_lock();
        idle_addr = other;
        fork
          begin
            #(4.9 + 5.0 * step);
            reg_rst_n = 1'b0;
            reg_resets++;
            repeat (3) @(negedge reg_clk);
            reg_rst_n = 1'b1;
          end
          begin
            bus_access(write, addr, data, value, acked, 0, (step % 8 >= 4) ? 3 : 0);
            if (acked && !write && value != old_value)
              fail($sformatf("step %0d: read before reg_rst_n returns %h, not %h", step, value, old_value));
          end
        join
        idle_addr = 8'hE7;
        while (reg_rst_n !== 1'b1)
          @(negedge reg_clk);

        // An access in the first cycle after the reset, then the outcome
        bus_access(0, REG_ID, 0, value, acked, 1);
        if (!acked || value != ID_VALUE)
          fail($sformatf("step %0d: read of ID in the first cycle after reg_rst_n gives %h", step, value));
        bus_access(0, addr, 0, value, acked);
        if (value != old_value && !(write && value == data))
          fail($sformatf("step %0d: write interrupted by reg_rst_n left %h (old %h, new %h)",
                         step, value, old_value, data));
        config_shadow[addr] = value;
        bus_access(0, other, 0, value, acked);
        if (value != old_other)
          fail($sformatf("step %0d: register %h beside the interrupted access changed to %h", step, other, value));
        config_shadow[other] = value;
        host_unlock();
        step++;
      end
      check_results(plan.record);
      wait_done(plan);
    end
    note($sformatf("%0d register resets", reg_resets));
  endtask

  // --------------------------------------------------------------------------
  // Hold mode
  // --------------------------------------------------------------------------

  // One access placed against a start of frame: the frame's first pixel is
  // taken lead cycles after the cycle count at the reg_clk edge that starts
  // the access. The frame is queued three reg_clk cycles ahead of that edge,
  // so that lead may be negative. An edge of either clock within 0.5 ns of a
  // pixel-clock edge is passed over, because the cycle count there would
  // depend on the order of the events. With taken set, the frame is modelled
  // with the write applied.
  task automatic access_at_frame(input bit write, input int addr, input int unsigned wdata,
                                 input bit taken, input video_plan plan, input int lead,
                                 output int unsigned rdata);
    bit acked;
    longint launch;
    wait_cycle(next_sof_allowed);
    host_lock();
    repeat (4) @(negedge reg_clk);
    forever begin
      real since;
      real gap;
      since = $realtime - pix_edge_ns;
      gap = since + 3.5 * REG_PERIOD_NS;
      gap = gap - pix_period_ns * $floor(gap / pix_period_ns);
      if (since > 0.5 && since < pix_period_ns - 0.5 && gap > 0.5 && gap < pix_period_ns - 0.5) begin
        launch = cycle + longint'($floor((since + 3.5 * REG_PERIOD_NS) / pix_period_ns));
        break;
      end
      @(negedge reg_clk);
    end
    plan.start = launch + lead;
    if (write && taken)
      config_shadow[addr] = wdata & config_mask(addr);
    plans.push_back(plan);
    repeat (3) @(negedge reg_clk);
    fork
      bus_access(write, addr, wdata, rdata, acked, 1);
      begin
        @(posedge reg_clk);
        if (cycle != launch)
          fail($sformatf("bench: access launched at cycle %0d, not %0d", cycle, launch));
      end
    join
    host_unlock();
    if (!acked)
      fail($sformatf("access to %h at a start of frame not acknowledged", addr));
    while (plan.started < 0 || cycle <= plan.started + 1)
      @(negedge pix_clk);
    if (plan.record == null || plan.started != plan.start)
      fail($sformatf("bench: frame for lead %0d started at %0d, not %0d", lead, plan.started, plan.start));
  endtask

  task automatic expect_model(frame_record rec, int model [4], bit bypass, string what);
    if (rec == null)
      return;
    if (rec.frame.bypass != bypass)
      fail($sformatf("bench: %s: frame %0d bypass %0d, expected %0d", what, rec.number, rec.frame.bypass, bypass));
    for (int i = 0; i < 4; i++)
      if (rec.frame.active[i] != model[i])
        fail($sformatf("bench: %s: frame %0d coefficient %0d is %0d, expected %0d", what, rec.number, i,
                       rec.frame.active[i], model[i]));
  endtask

  task automatic expect_unchanged(frame_record rec, cac_scene scene, string what);
    while (!rec.complete && !rec.abandoned)
      @(negedge pix_clk);
    for (int i = 0; i < rec.width * rec.height; i++)
      if (rec.received[i] != scene.image[i]) begin
        fail($sformatf("%s: pixel %0d changed", what, i));
        break;
      end
  endtask

  // Hold after reset, manual and automatic mode, mode changes in mid-frame and
  // in the start-of-frame cycle, and each reset in hold mode
  task automatic test_hold();
    int zero [4] = '{0, 0, 0, 0};
    int first [4];
    int second [4];
    int third [4];
    int expected [4];
    int solved_before [4];
    int unsigned value;
    int sof_lead;
    bit sof_found;
    bit old_count [-1:5];
    bit acked;
    settings_t cfg;
    frame_record rec;
    cac_scene scene;
    video_plan plan;

    reg_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h, not %h", value, ID_VALUE));

    // Straight after reset hold keeps bypass and the zero model
    cfg = make_settings(96, 6, 112, MODE_HOLD);
    set_manual(cfg, q14(1.5), q14(-1.0), q14(-1.5), q14(1.0));
    for (int f = 0; f < 2; f++) begin
      scene = scene_for(SCENE_NOISE, cfg);
      scene.seed = 600 + f;
      run_scene(cfg, scene, rec);
      expect_model(rec, zero, 1, "hold after reset");
      expect_unchanged(rec, scene, "hold after reset");
    end

    // After manual mode the manual model stays, whatever MANUAL_* then hold
    cfg = make_settings(48, 6, 64, MODE_MANUAL);
    cfg.cx = 1024;
    set_manual(cfg, q14(0.6), q14(0.1), q14(-0.7), q14(-0.1));
    for (int i = 0; i < 4; i++)
      first[i] = sign_extend18(cfg.manual[i]);
    scene = scene_for(SCENE_NOISE, cfg);
    scene.seed = 610;
    run_scene(cfg, scene, rec);
    expect_model(rec, first, 0, "manual");
    cfg.mode = MODE_HOLD;
    set_manual(cfg, q14(-0.5), q14(0.2), q14(0.4), q14(0.3));
    for (int f = 0; f < 2; f++) begin
      scene.seed = 611 + f;
      run_scene(cfg, scene, rec);
      expect_model(rec, first, 0, "hold after manual");
    end

    // After automatic mode the model in use stays, not the later solves
    cfg = make_settings(256, 8, 272, MODE_AUTOMATIC);
    cfg.cx = 900;
    for (int f = 0; f < 4; f++) begin
      scene = scene_for(SCENE_RINGS, cfg);
      scene.period = 10 * SUB;
      scene.ramp = 3 * SUB;
      scene.noise = 2;
      scene.seed = 620 + f;
      set_aberration(scene, 0.8 - 0.5 * f, 0.1 * f, 0.5 * f - 0.9, -0.1);
      if (f == 2) begin
        cfg.mode = MODE_HOLD;
        for (int i = 0; i < 4; i++)
          solved_before[i] = model.solved[i];
      end
      run_scene(cfg, scene, rec);
      if (f == 1)
        for (int i = 0; i < 4; i++)
          second[i] = rec.frame.active[i];
      if (f >= 2)
        expect_model(rec, second, 0, "hold after automatic");
    end
    note($sformatf("held k1 red %0d, solved before the hold %0d, after it %0d", second[K1_RED],
                   solved_before[K1_RED], model.solved[K1_RED]));
    if (second[K1_RED] == solved_before[K1_RED] || second[K1_RED] == model.solved[K1_RED])
      fail("bench: the solves did not move the model away from the one held");
    for (int i = 0; i < 4; i++)
      reg_check(REG_ACTIVE_K1_RED + i, "ACTIVE in hold after automatic");

    // Into and out of hold in mid-frame, ahead of the frame's model load and
    // after it; each change reaches the next frame
    cfg = make_settings(96, 6, 112, MODE_MANUAL);
    cfg.cx = 1024;
    set_manual(cfg, q14(0.3), q14(-0.2), q14(-0.4), q14(0.2));
    for (int i = 0; i < 4; i++)
      third[i] = sign_extend18(cfg.manual[i]);
    configure(cfg);
    scene = scene_for(SCENE_NOISE, cfg);
    scene.seed = 630;
    scene.render();
    plan = plan_from(scene.image, cfg);
    start_plan(plan);
    reg_write(REG_CONTROL, MODE_HOLD);
    if (cycle >= plan.record.t0 + cfg.period)
      fail("bench: the change into hold came after the model load");
    check_active(plan.record);
    check_results(plan.record);
    wait_done(plan);
    expect_model(plan.record, third, 0, "manual frame changed into hold");

    cfg.mode = MODE_HOLD;
    set_manual(cfg, q14(-0.6), q14(0.3), q14(0.5), q14(-0.3));
    configure(cfg);
    scene.seed = 631;
    scene.render();
    plan = plan_from(scene.image, cfg);
    start_plan(plan);
    wait_cycle(plan.record.t0 + 3 * cfg.period);
    reg_write(REG_CONTROL, MODE_MANUAL);
    check_active(plan.record);
    check_results(plan.record);
    wait_done(plan);
    expect_model(plan.record, third, 0, "hold frame changed to manual");
    cfg.mode = MODE_MANUAL;
    scene.seed = 632;
    run_scene(cfg, scene, rec);
    for (int i = 0; i < 4; i++)
      first[i] = sign_extend18(cfg.manual[i]);
    expect_model(rec, first, 0, "manual after hold");

    // The start-of-frame cycle as the register port sees it: the last cycle
    // in which FRAME_COUNT still reads the count from before the frame
    cfg = make_settings(48, 6, 64, MODE_MANUAL);
    cfg.cx = 1024;
    configure(cfg);
    sof_found = 0;
    for (int lead = -1; lead <= 5; lead++) begin
      int unsigned count_before;
      scene = scene_for(SCENE_NOISE, cfg);
      scene.seed = 645 + lead;
      scene.render();
      plan = plan_from(scene.image, cfg);
      count_before = model.frame_count;
      access_at_frame(0, REG_FRAME_COUNT, 0, 0, plan, lead, value);
      if (value != count_before && value != count_before + 1)
        fail($sformatf("FRAME_COUNT reads %0d at a start of frame, not %0d or %0d", value, count_before, count_before + 1));
      old_count[lead] = (value == count_before);
      if (old_count[lead] && !sof_found) begin
        sof_lead = lead;
        sof_found = 1;
      end
      if (!old_count[lead] && sof_found)
        fail($sformatf("FRAME_COUNT read at lead %0d after the start of frame returned the old count", lead));
      wait_done(plan);
    end
    if (!sof_found || sof_lead < 0 || sof_lead > 4)
      fail($sformatf("bench: start-of-frame cycle at lead %0d, not inside the sweep", sof_lead));
    note($sformatf("start-of-frame cycle at lead %0d", sof_lead));

    // A CONTROL write in the start-of-frame cycle goes to the next frame, and
    // one a cycle earlier to this frame, into hold and out of it
    for (int lead = sof_lead - 1; lead <= sof_lead + 1 && sof_found; lead++) begin
      bit taken;
      taken = lead > sof_lead;

      cfg = make_settings(48, 6, 64, MODE_MANUAL);
      cfg.cx = 1024;
      set_manual(cfg, q14(0.5) + lead, 0, q14(-0.5), 0);
      for (int i = 0; i < 4; i++)
        first[i] = sign_extend18(cfg.manual[i]);
      scene = scene_for(SCENE_NOISE, cfg);
      scene.seed = 650 + lead;
      run_scene(cfg, scene, rec);
      set_manual(cfg, q14(-0.5), 0, q14(0.5) + lead, 0);
      for (int i = 0; i < 4; i++)
        second[i] = sign_extend18(cfg.manual[i]);
      configure(cfg);
      scene.seed = 660 + lead;
      scene.render();
      plan = plan_from(scene.image, cfg);
      access_at_frame(1, REG_CONTROL, MODE_HOLD, taken, plan, lead, value);
      check_active(plan.record);
      check_results(plan.record);
      wait_done(plan);
      for (int i = 0; i < 4; i++)
        expected[i] = taken ? first[i] : second[i];
      expect_model(plan.record, expected, 0, $sformatf("into hold at lead %0d", lead));

      cfg.mode = MODE_HOLD;
      set_manual(cfg, q14(0.25), q14(0.25), q14(-0.25) - lead, q14(-0.25));
      for (int i = 0; i < 4; i++)
        third[i] = sign_extend18(cfg.manual[i]);
      configure(cfg);
      scene.seed = 670 + lead;
      scene.render();
      plan = plan_from(scene.image, cfg);
      access_at_frame(1, REG_CONTROL, MODE_MANUAL, taken, plan, lead, value);
      check_active(plan.record);
      check_results(plan.record);
      wait_done(plan);
      for (int i = 0; i < 4; i++)
        expected[i] = taken ? third[i] : second[i];
      expect_model(plan.record, expected, 0, $sformatf("out of hold at lead %0d", lead));
      reg_check(REG_CONTROL, "after the write at the start of frame");
    end

    // Register reset alone in mid-frame: hold and its model stay, and an
    // access in the first cycle after the reset is served
    cfg = make_settings(96, 6, 112, MODE_MANUAL);
    cfg.cx = 1024;
    set_manual(cfg, q14(0.7), q14(-0.3), q14(-0.8), q14(0.3));
    for (int i = 0; i < 4; i++)
      first[i] = sign_extend18(cfg.manual[i]);
    scene = scene_for(SCENE_NOISE, cfg);
    scene.seed = 680;
    run_scene(cfg, scene, rec);
    cfg.mode = MODE_HOLD;
    set_manual(cfg, 0, 0, 0, 0);
    configure(cfg);
    scene.seed = 681;
    scene.render();
    plan = plan_from(scene.image, cfg);
    start_plan(plan);
    wait_cycle(plan.record.t0 + 2 * cfg.period + cfg.period / 2);
    host_lock();
    @(negedge reg_clk);
    #(4.9);
    reg_rst_n = 1'b0;
    reg_resets++;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    bus_access(0, REG_CONTROL, 0, value, acked, 1);
    if (!acked || value != MODE_HOLD)
      fail($sformatf("read of CONTROL in the first cycle after reg_rst_n gives %h", value));
    host_unlock();
    for (int i = 0; i < 4; i++)
      reg_check(REG_ACTIVE_K1_RED + i, "after reg_rst_n in hold");
    check_results(plan.record);
    wait_done(plan);
    expect_model(plan.record, first, 0, "hold across reg_rst_n");
    scene.seed = 682;
    run_scene(cfg, scene, rec);
    expect_model(rec, first, 0, "hold after reg_rst_n");

    // Pixel reset alone in mid-frame: the held model is lost, CONTROL reads
    // zero in the first cycle after, and hold then keeps bypass
    scene.seed = 683;
    scene.render();
    plan = plan_from(scene.image, cfg);
    start_plan(plan);
    wait_cycle(plan.record.t0 + 2 * cfg.period + cfg.period / 2);
    host_lock();
    @(negedge reg_clk);
    #(3.3);
    pix_rst_n = 1'b0;
    repeat (6) @(negedge reg_clk);
    pix_rst_n = 1'b1;
    bus_access(0, REG_CONTROL, 0, value, acked, 1);
    if (!acked || value != 0)
      fail($sformatf("read of CONTROL in the first cycle after pix_rst_n gives %h", value));
    host_unlock();
    wait_done(plan);
    for (int i = 0; i < 4; i++)
      reg_check(REG_ACTIVE_K1_RED + i, "after pix_rst_n in hold");
    cfg.mode = MODE_HOLD;
    set_manual(cfg, q14(0.9), q14(0.4), q14(-0.9), q14(-0.4));
    scene.seed = 684;
    run_scene(cfg, scene, rec);
    expect_model(rec, zero, 1, "hold after pix_rst_n");
    expect_unchanged(rec, scene, "hold after pix_rst_n");
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  function automatic void finish_run();
    real rate;
    foreach (out_queue[i])
      if (!out_queue[i].abandoned)
        fail($sformatf("frame %0d: %0d of %0d output pixels missing", out_queue[i].number,
                       out_queue[i].width * out_queue[i].height - out_queue[i].out_count,
                       out_queue[i].width * out_queue[i].height));
    if (pixels_sent == 0)
      fail("bench: no whole frame was sent");
    rate = (pixels_sent == 0) ? 0.0 : 100.0 * pixels_matched / pixels_sent;
    if (pixels_matched == pixels_sent)
      $display("FIGURE pixel_rate_pct 100");
    else
      $display("FIGURE pixel_rate_pct %0.3f", rate);
    $display("FIGURE latency_excess_cycles %0d", latency_seen ? latency_max : 0);
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d pixels in whole frames, %0d matched, %0d errors", pixels_sent, pixels_matched, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  endfunction

  initial begin
    // The design's own assertions judge a running pipeline: they are off
    // until both resets have acted, since before the first reset a
    // four-state simulation holds every stage unknown
    $assertoff(0, dut);
    model = new(CORR_WIN);
    reset_config();
    watchdog_cycles = 64'd4_000_000;
    idle_addr = 8'hE7;
    next_sof_allowed = 0;
    if (!$value$plusargs("test=%s", test))
      test = "regmap";

    model_selfcheck();

    // Resets fall only once the clocks run, because a reset that is low from
    // time zero gives the simulator no edge, and registers behind a stopped
    // clock gate would then keep their start values
    #(61.0);
    reg_rst_n = 1'b0;
    pix_rst_n = 1'b0;

    // Both resets at the start, released out of phase
    #(97.0);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_resets++;
    #(41.3);
    pix_rst_n = 1'b1;
    $asserton(0, dut);
    repeat (8) @(negedge reg_clk);

    case (test)
      "workload":       begin watchdog_cycles = 600_000;  test_workload();       end
      "dense":          begin watchdog_cycles = 200_000;  test_dense();          end
      "rings":          begin watchdog_cycles = 500_000;  test_rings();          end
      "vfit":           begin watchdog_cycles = 200_000;  test_vfit();           end
      "manual":         begin watchdog_cycles = 200_000;  test_manual();         end
      "range":          begin watchdog_cycles = 400_000;  test_range();          end
      "shapes":         begin watchdog_cycles = 400_000;  test_shapes();         end
      "tall":           begin watchdog_cycles = 200_000;  test_tall();           end
      "regmap":         begin watchdog_cycles = 400_000;  test_regmap();         end
      "reset_pix":      begin watchdog_cycles = 400_000;  test_reset_pix();      end
      "reset_reg":      begin watchdog_cycles = 400_000;  test_reset_reg();      end
      "hold":           begin watchdog_cycles = 400_000;  test_hold();           end
      "short_blanking": begin watchdog_cycles = 40_000;   test_short_blanking(); end
      default:          fail($sformatf("unknown test %s", test));
    endcase

    wait_cycle(cycle + 64);
    finish_run();
  end

endmodule
