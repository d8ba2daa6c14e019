// ----------------------------------------------------------------------------
// cac_model.sv
// Bit-exact reference model of Mayapple-CAC
// ----------------------------------------------------------------------------

package cac_model_pkg;

  localparam int COEF_MIN  = -(1 << 17);
  localparam int COEF_MAX  = (1 << 17) - 1;
  localparam int COUNT_MAX = (1 << 19) - 1;
  localparam int MIN_SAMPLES = 16;

  // Coefficient index, in register order
  localparam int K1_RED  = 0;
  localparam int K2_RED  = 1;
  localparam int K1_BLUE = 2;
  localparam int K2_BLUE = 3;

  // Color index of the measurement
  localparam int RED  = 0;
  localparam int BLUE = 1;

  typedef logic signed [127:0] wide_t;

  // Why a fit failed
  typedef enum int {
    FIT_OK,
    FIT_FEW_SAMPLES,
    FIT_SINGULAR,
    FIT_RANGE
  } fit_result_t;

  typedef struct {
    int width;
    int height;
    int period;
    int cx;
    int cy;
    int threshold;
    int mode;
    int manual [4];
  } settings_t;

  typedef struct {
    int x;
    int y;
    int gx;
    bit valid [2];
    bit dropped [2];
    int u [2];
  } site_t;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  function automatic longint floor_shift(longint value, int bits);
    return value >>> bits;
  endfunction

  function automatic int clamp(longint value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return int'(value);
  endfunction

  function automatic int sign_extend18(int value);
    return int'(signed'(value[17:0]));
  endfunction

  // round(a / b) for b > 0, halves away from zero
  function automatic wide_t round_div(wide_t a, wide_t b);
    wide_t magnitude;
    wide_t quotient;
    magnitude = (a < 0) ? -a : a;
    quotient  = (2 * magnitude + b) / (2 * b);
    return (a < 0) ? -quotient : quotient;
  endfunction

  // Symmetric V fit of three costs around the minimum
  function automatic int vfit(longint cost_left, longint cost_centre, longint cost_right);
    longint num;
    longint den;
    longint magnitude;
    longint q;
    num = cost_left - cost_right;
    den = ((cost_left > cost_right) ? cost_left : cost_right) - cost_centre;
    if (den == 0)
      return 0;
    magnitude = (num < 0) ? -num : num;
    q = (16 * magnitude + den) / (2 * den);
    return int'((num < 0) ? -q : q);
  endfunction

  // Displacement of one color in 1/16 pixel, clamped to the window
  function automatic void displacement(int x, int y, int cx, int cy, int k1, int k2,
                                       output int ex, output int ey);
    longint dx;
    longint dy;
    longint r2;
    longint m;
    dx = x - cx;
    dy = y - cy;
    r2 = dx * dx + dy * dy;
    m  = longint'(k1) + floor_shift(longint'(k2) * r2, 20);
    ex = clamp(floor_shift(m * dx + (longint'(1) << 19), 20), -32, 31);
    ey = clamp(floor_shift(m * dy + (longint'(1) << 19), 20), -32, 31);
  endfunction

  function automatic int bilinear(int p00, int p01, int p10, int p11, int fx, int fy);
    int sum;
    sum = (16 - fx) * (16 - fy) * p00 + fx * (16 - fy) * p01
        + (16 - fx) * fy * p10 + fx * fy * p11 + 128;
    return sum >> 8;
  endfunction

  function automatic int channel(bit [29:0] pixel, int index);
    case (index)
      0:       return int'(pixel[29:20]);
      1:       return int'(pixel[19:10]);
      default: return int'(pixel[9:0]);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // One frame as the block takes it in
  // --------------------------------------------------------------------------

  class cac_frame;
    settings_t cfg;
    bit [29:0] pixels [];
    int        active [4];
    bit        bypass;
    int        number;

    function new(settings_t settings);
      cfg    = settings;
      pixels = new[settings.width * settings.height];
      foreach (pixels[i])
        pixels[i] = '0;
    endfunction

    function void set(int x, int y, bit [29:0] value);
      pixels[y * cfg.width + x] = value;
    endfunction

    // Border replication, row and column clamped separately
    function bit [29:0] at(int x, int y);
      int xc;
      int yc;
      xc = (x < 0) ? 0 : (x >= cfg.width) ? cfg.width - 1 : x;
      yc = (y < 0) ? 0 : (y >= cfg.height) ? cfg.height - 1 : y;
      return pixels[yc * cfg.width + xc];
    endfunction

    function int value(int x, int y, int index);
      return channel(at(x, y), index);
    endfunction

    function int resample(int x, int y, int index, int k1, int k2);
      int ex;
      int ey;
      int ix;
      int iy;
      int fx;
      int fy;
      displacement(x, y, cfg.cx, cfg.cy, k1, k2, ex, ey);
      ix = ex >>> 4;
      iy = ey >>> 4;
      fx = ex - 16 * ix;
      fy = ey - 16 * iy;
      return bilinear(value(x + ix,     y + iy,     index),
                      value(x + ix + 1, y + iy,     index),
                      value(x + ix,     y + iy + 1, index),
                      value(x + ix + 1, y + iy + 1, index), fx, fy);
    endfunction

    function bit [29:0] output_pixel(int x, int y);
      bit [29:0] centre;
      int red;
      int blue;
      centre = at(x, y);
      if (bypass)
        return centre;
      red  = resample(x, y, 0, active[K1_RED],  active[K2_RED]);
      blue = resample(x, y, 2, active[K1_BLUE], active[K2_BLUE]);
      return {red[9:0], centre[19:10], blue[9:0]};
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Measurement, least squares and the registers that follow
  // --------------------------------------------------------------------------

  class cac_model;
    int corr_win;

    // registers
    int solved [4];
    int samples [2];
    int dropped [2];
    int status;
    int unsigned frame_count;

    // model in use, which hold mode keeps
    int active [4];
    bit bypass;

    // last measured frame
    site_t  sites [$];
    longint s11 [2];
    longint s12 [2];
    longint s22 [2];
    longint b1 [2];
    longint b2 [2];
    int     count [2];
    int     drop_count [2];
    bit     over [2];
    int     fit [4];
    fit_result_t fit_result [2];

    function new(int window = 8);
      corr_win = window;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 4; i++)
        solved[i] = 0;
      for (int c = 0; c < 2; c++) begin
        samples[c] = 0;
        dropped[c] = 0;
      end
      status = 0;
      frame_count = 0;
      for (int i = 0; i < 4; i++)
        active[i] = 0;
      bypass = 1;
      sites.delete();
    endfunction

    // Model selection at the start of frame, mode 3 holding the last one
    function cac_frame begin_frame(settings_t settings);
      cac_frame frame;
      frame = new(settings);
      frame_count++;
      frame.number = frame_count;
      if (settings.mode != 3) begin
        bypass = (settings.mode == 0);
        for (int i = 0; i < 4; i++) begin
          if (settings.mode == 1)
            active[i] = solved[i];
          else if (settings.mode == 2)
            active[i] = sign_extend18(settings.manual[i]);
          else
            active[i] = 0;
        end
      end
      frame.bypass = bypass;
      for (int i = 0; i < 4; i++)
        frame.active[i] = active[i];
      return frame;
    endfunction

    // Sobel on green
    function void sobel(cac_frame frame, int x, int y, output int gx, output int gy);
      gx = (frame.value(x + 1, y - 1, 1) + 2 * frame.value(x + 1, y, 1) + frame.value(x + 1, y + 1, 1))
         - (frame.value(x - 1, y - 1, 1) + 2 * frame.value(x - 1, y, 1) + frame.value(x - 1, y + 1, 1));
      gy = (frame.value(x - 1, y + 1, 1) + 2 * frame.value(x, y + 1, 1) + frame.value(x + 1, y + 1, 1))
         - (frame.value(x - 1, y - 1, 1) + 2 * frame.value(x, y - 1, 1) + frame.value(x + 1, y - 1, 1));
    endfunction

    function bit candidate(cac_frame frame, int x, int y, output int strength);
      int h;
      int gx;
      int gy;
      int ax;
      int ay;
      h = corr_win / 2;
      strength = 0;
      if (y < 1 || y > frame.cfg.height - 2)
        return 0;
      if (x < h + 2 || x > frame.cfg.width - corr_win + h - 3)
        return 0;
      sobel(frame, x, y, gx, gy);
      ax = (gx < 0) ? -gx : gx;
      ay = (gy < 0) ? -gy : gy;
      strength = ax;
      return (ax >= frame.cfg.threshold) && (8 * ay <= ax);
    endfunction

    // Zero-mean SAD at shifts -2 to +2, index shift + 2
    function void costs(cac_frame frame, int x, int y, int index, output longint cost [5]);
      int h;
      int d [];
      int sum;
      h = corr_win / 2;
      d = new[corr_win];
      for (int s = -2; s <= 2; s++) begin
        sum = 0;
        for (int i = 0; i < corr_win; i++) begin
          d[i] = frame.value(x - h + i + s, y, index) - frame.value(x - h + i, y, 1);
          sum += d[i];
        end
        cost[s + 2] = 0;
        for (int i = 0; i < corr_win; i++) begin
          int term;
          term = corr_win * d[i] - sum;
          cost[s + 2] += (term < 0) ? -term : term;
        end
      end
    endfunction

    // Integer minimum in the order 0, -1, +1, -2, +2, then the V fit
    function void match(longint cost [5], output bit dropped_site, output int u);
      int order [5] = '{0, -1, 1, -2, 2};
      int best;
      best = 0;
      foreach (order[i])
        if (cost[order[i] + 2] < cost[best + 2])
          best = order[i];
      dropped_site = (best == 2) || (best == -2);
      u = 0;
      if (!dropped_site)
        u = 16 * best + vfit(cost[best + 1], cost[best + 2], cost[best + 3]);
    endfunction

    function site_t measure_site(cac_frame frame, int x, int y, int strength);
      site_t site;
      longint cost [5];
      site.x  = x;
      site.y  = y;
      site.gx = strength;
      for (int c = 0; c < 2; c++) begin
        costs(frame, x, y, (c == RED) ? 0 : 2, cost);
        match(cost, site.dropped[c], site.u[c]);
        site.valid[c] = !site.dropped[c];
      end
      return site;
    endfunction

    function void accumulate(cac_frame frame, site_t site);
      longint dx;
      longint dy;
      longint r2;
      longint a1;
      longint a2;
      dx = site.x - frame.cfg.cx;
      dy = site.y - frame.cfg.cy;
      r2 = dx * dx + dy * dy;
      a1 = dx;
      a2 = clamp(floor_shift(r2 * dx, 20), -32768, 32767);
      for (int c = 0; c < 2; c++) begin
        if (site.dropped[c]) begin
          if (drop_count[c] < COUNT_MAX)
            drop_count[c]++;
        end else if (count[c] >= COUNT_MAX) begin
          over[c] = 1;
        end else begin
          count[c]++;
          s11[c] += a1 * a1;
          s12[c] += a1 * a2;
          s22[c] += a2 * a2;
          b1[c]  += site.u[c] * a1;
          b2[c]  += site.u[c] * a2;
        end
      end
    endfunction

    // Edge sites, one per group of eight at most
    function void measure(cac_frame frame);
      int groups;
      int first;
      int last;
      int best_x;
      int best_strength;
      int strength;
      sites.delete();
      for (int c = 0; c < 2; c++) begin
        s11[c] = 0;
        s12[c] = 0;
        s22[c] = 0;
        b1[c]  = 0;
        b2[c]  = 0;
        count[c] = 0;
        drop_count[c] = 0;
        over[c] = 0;
      end
      groups = frame.cfg.width / 8;
      if (groups == 0)
        groups = 1;
      for (int y = 0; y < frame.cfg.height; y++) begin
        for (int k = 0; k < groups; k++) begin
          first = 8 * k;
          last  = (k == groups - 1) ? frame.cfg.width - 1 : 8 * k + 7;
          best_x = -1;
          best_strength = -1;
          for (int x = first; x <= last; x++)
            if (candidate(frame, x, y, strength) && strength > best_strength) begin
              best_x = x;
              best_strength = strength;
            end
          if (best_x >= 0) begin
            site_t site;
            site = measure_site(frame, best_x, y, best_strength);
            sites.push_back(site);
            accumulate(frame, site);
          end
        end
      end
    endfunction

    function void solve_color(int c);
      wide_t det;
      wide_t n1;
      wide_t n2;
      wide_t k1;
      wide_t k2;
      fit[2 * c]     = 0;
      fit[2 * c + 1] = 0;
      fit_result[c]  = FIT_FEW_SAMPLES;
      if (count[c] < MIN_SAMPLES)
        return;
      fit_result[c] = FIT_SINGULAR;
      det = wide_t'(s11[c]) * wide_t'(s22[c]) - wide_t'(s12[c]) * wide_t'(s12[c]);
      if (det == 0)
        return;
      fit_result[c] = FIT_RANGE;
      n1 = wide_t'(s22[c]) * wide_t'(b1[c]) - wide_t'(s12[c]) * wide_t'(b2[c]);
      n2 = wide_t'(s11[c]) * wide_t'(b2[c]) - wide_t'(s12[c]) * wide_t'(b1[c]);
      k1 = round_div(n1 <<< 20, det);
      k2 = round_div(n2 <<< 20, det);
      if (k1 < COEF_MIN || k1 > COEF_MAX || k2 < COEF_MIN || k2 > COEF_MAX)
        return;
      fit[2 * c]     = int'(k1);
      fit[2 * c + 1] = int'(k2);
      fit_result[c]  = FIT_OK;
    endfunction

    // STATUS: bits 0 and 1 come from the input checks
    function void flag(int status_bit);
      status |= 1 << status_bit;
    endfunction

    function void clear_status(int mask);
      status &= ~(mask & 6'h3F);
    endfunction

    // Solve in vertical blanking and update the registers together
    function void end_frame(cac_frame frame);
      measure(frame);
      for (int c = 0; c < 2; c++) begin
        solve_color(c);
        if (fit_result[c] == FIT_OK) begin
          solved[2 * c]     = fit[2 * c];
          solved[2 * c + 1] = fit[2 * c + 1];
        end else begin
          flag(2 + c);
        end
        samples[c] = count[c];
        dropped[c] = drop_count[c];
        if (over[c])
          flag(4 + c);
      end
    endfunction
  endclass

endpackage
