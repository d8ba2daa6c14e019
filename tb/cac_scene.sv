// ----------------------------------------------------------------------------
// cac_scene.sv
// Test scenes with a known chromatic displacement
// ----------------------------------------------------------------------------

package cac_scene_pkg;

  // Positions in 1/256 pixel
  localparam int SUB = 256;

  typedef enum int {
    SCENE_FLAT,
    SCENE_NOISE,
    SCENE_RINGS,
    SCENE_LINES,
    SCENE_BARS,
    SCENE_MIXED
  } kind_t;

  function automatic longint isqrt(longint value);
    longint root;
    longint bit_value;
    root = 0;
    bit_value = longint'(1) << 62;
    while (bit_value > value)
      bit_value = bit_value >> 2;
    while (bit_value != 0) begin
      if (value >= root + bit_value) begin
        value = value - root - bit_value;
        root = (root >> 1) + bit_value;
      end else begin
        root = root >> 1;
      end
      bit_value = bit_value >> 2;
    end
    return root;
  endfunction

  function automatic longint floor_mod(longint value, longint modulus);
    longint r;
    r = value % modulus;
    return (r < 0) ? r + modulus : r;
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    longint q;
    q = value / divisor;
    if ((value % divisor != 0) && ((value < 0) != (divisor < 0)))
      q = q - 1;
    return q;
  endfunction

  // Small deterministic hash for noise and idle data
  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    return h ^ (h >> 15);
  endfunction

  class cac_scene;
    kind_t     kind;
    int        width;
    int        height;

    // true aberration, s3.14, in register order
    int        k [4];
    int        cx;
    int        cy;

    // uniform extra shift of red and blue, 1/256 pixel, per band of rows
    int        shift_red [$];
    int        shift_blue [$];
    int        band_rows;

    // pattern
    longint    pattern_x;
    longint    pattern_y;
    longint    period;
    longint    ramp;
    int        slope_num;
    int        slope_den;
    int        low;
    int        high;
    int        offset [3];
    int        noise;
    int        seed;

    bit [29:0] image [];

    function new(kind_t scene_kind, int frame_width, int frame_height);
      kind       = scene_kind;
      width      = frame_width;
      height     = frame_height;
      foreach (k[i])
        k[i] = 0;
      cx         = frame_width / 2;
      cy         = frame_height / 2;
      band_rows  = 0;
      pattern_x  = longint'(cx) * SUB;
      pattern_y  = longint'(cy) * SUB;
      period     = 16 * SUB;
      ramp       = 2 * SUB;
      slope_num  = 0;
      slope_den  = 1;
      low        = 160;
      high       = 860;
      offset     = '{0, 0, 0};
      noise      = 0;
      seed       = 1;
    endfunction

    // Trapezoid of one period: ramp up, high, ramp down, low
    function int profile(longint t);
      longint phase;
      longint half;
      phase = floor_mod(t, period);
      half  = period / 2;
      if (phase < ramp)
        return low + int'(floor_div(longint'(high - low) * phase, ramp));
      if (phase < half)
        return high;
      if (phase < half + ramp)
        return high - int'(floor_div(longint'(high - low) * (phase - half), ramp));
      return low;
    endfunction

    function int intensity(longint px, longint py);
      longint ddx;
      longint ddy;
      case (kind)
        SCENE_FLAT:
          return (low + high) / 2;
        SCENE_RINGS: begin
          ddx = px - pattern_x;
          ddy = py - pattern_y;
          return profile(isqrt(ddx * ddx + ddy * ddy));
        end
        SCENE_LINES:
          return profile(px + floor_div(py * slope_num, slope_den) - pattern_x);
        SCENE_BARS:
          return profile(px - pattern_x);
        SCENE_MIXED: begin
          ddx = px - pattern_x;
          ddy = py - pattern_y;
          return (profile(isqrt(ddx * ddx + ddy * ddy))
                  + profile(px + floor_div(py * slope_num, slope_den) - pattern_x)) / 2;
        end
        default:
          return low;
      endcase
    endfunction

    // Radial displacement of one color at a pixel, 1/256 pixel
    function void true_shift(int x, int y, int color, output longint sx, output longint sy);
      longint dx;
      longint dy;
      longint r2;
      longint scale;
      int band;
      dx = x - cx;
      dy = y - cy;
      r2 = dx * dx + dy * dy;
      scale = longint'(k[2 * color]) * (longint'(1) << 20) + longint'(k[2 * color + 1]) * r2;
      sx = floor_div(scale * dx + (longint'(1) << 35), longint'(1) << 36);
      sy = floor_div(scale * dy + (longint'(1) << 35), longint'(1) << 36);
      band = (band_rows > 0) ? y / band_rows : 0;
      if (color == 0 && band < shift_red.size())
        sx += shift_red[band];
      if (color == 1 && band < shift_blue.size())
        sx += shift_blue[band];
    endfunction

    // Exact displacement in pixels, for comparison with a solved model
    function real model_shift(int x, int y, int color, real k1, real k2);
      real dx;
      real dy;
      real r2;
      dx = x - cx;
      dy = y - cy;
      r2 = (dx * dx + dy * dy) / 1048576.0;
      return (k1 + k2 * r2) * dx / 1024.0;
    endfunction

    function int level(int value, int x, int y, int index);
      int v;
      v = value + offset[index];
      if (noise > 0)
        v += int'(mix(x, y, index * 7919 + seed) % (2 * noise + 1)) - noise;
      if (v < 0)
        v = 0;
      if (v > 1023)
        v = 1023;
      return v;
    endfunction

    function bit [29:0] render_pixel(int x, int y);
      longint sx;
      longint sy;
      int red;
      int green;
      int blue;
      if (kind == SCENE_NOISE)
        return 30'(mix(x, y, seed));
      green = level(intensity(longint'(x) * SUB, longint'(y) * SUB), x, y, 1);
      true_shift(x, y, 0, sx, sy);
      red = level(intensity(longint'(x) * SUB - sx, longint'(y) * SUB - sy), x, y, 0);
      true_shift(x, y, 1, sx, sy);
      blue = level(intensity(longint'(x) * SUB - sx, longint'(y) * SUB - sy), x, y, 2);
      return {red[9:0], green[9:0], blue[9:0]};
    endfunction

    function void render();
      image = new[width * height];
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
          image[y * width + x] = render_pixel(x, y);
    endfunction
  endclass

endpackage
