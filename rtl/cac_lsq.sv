// ----------------------------------------------------------------------------
// cac_lsq.sv
// Least-squares sums per color and model solve
// ----------------------------------------------------------------------------

module cac_lsq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        frame_start,
  input  logic        solve_start,
  input  logic [10:0] cfg_cx,
  input  logic [10:0] cfg_cy,

  input  logic        smp_valid,
  input  logic [10:0] smp_x,
  input  logic [10:0] smp_y,
  input  logic        smp_red_ok,
  input  logic [5:0]  smp_red_u,
  input  logic        smp_red_drop,
  input  logic        smp_blue_ok,
  input  logic [5:0]  smp_blue_u,
  input  logic        smp_blue_drop,

  output logic        solve_done,
  output logic [17:0] solved_k1_red,
  output logic [17:0] solved_k2_red,
  output logic [17:0] solved_k1_blue,
  output logic [17:0] solved_k2_blue,
  output logic        fit_fail_red,
  output logic        fit_fail_blue,
  output logic        saturated_red,
  output logic        saturated_blue,
  output logic [18:0] samples_red,
  output logic [18:0] samples_blue,
  output logic [18:0] dropped_red,
  output logic [18:0] dropped_blue
);

  // Sum widths hold 524,287 samples at |dx| = 2047, |a2| = 16,360 and
  // |u| = 32. The product a1*a2 is never negative, because a2 = floor(R2*dx /
  // 2^20) has the sign of dx, so S12 is kept unsigned.
  localparam int S11_WIDTH = 41;
  localparam int S12_WIDTH = 44;
  localparam int S22_WIDTH = 47;
  localparam int B1_WIDTH  = 36;
  localparam int B2_WIDTH  = 39;

  // ---------------------------------------------------------------------------
  // Sample counts
  // ---------------------------------------------------------------------------

  logic [18:0] count_red;
  logic [18:0] count_blue;
  logic [18:0] drops_red;
  logic [18:0] drops_blue;
  logic        full_red;
  logic        full_blue;
  logic        take_red;
  logic        take_blue;
  logic        launch;

  assign take_red  = smp_valid && smp_red_ok && !(&count_red);
  assign take_blue = smp_valid && smp_blue_ok && !(&count_blue);
  assign launch    = (take_red || take_blue) && !frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_red  <= '0;
      count_blue <= '0;
      drops_red  <= '0;
      drops_blue <= '0;
      full_red   <= 1'b0;
      full_blue  <= 1'b0;
    end else if (frame_start) begin
      count_red  <= '0;
      count_blue <= '0;
      drops_red  <= '0;
      drops_blue <= '0;
      full_red   <= 1'b0;
      full_blue  <= 1'b0;
    end else begin
      if (take_red)
        count_red <= count_red + 19'd1;
      if (take_blue)
        count_blue <= count_blue + 19'd1;

      if (smp_valid && smp_red_drop && !(&drops_red))
        drops_red <= drops_red + 19'd1;
      if (smp_valid && smp_blue_drop && !(&drops_blue))
        drops_blue <= drops_blue + 19'd1;

      if (smp_valid && smp_red_ok && (&count_red))
        full_red <= 1'b1;
      if (smp_valid && smp_blue_ok && (&count_blue))
        full_blue <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample capture
  // ---------------------------------------------------------------------------

  // A launched sample walks through positions 0 to 9, one per cycle. Samples
  // are at least eight cycles apart and every multiplier slot lies in
  // positions 0 to 7, so two samples never claim the same slot.
  logic        [9:0]  red_token;
  logic        [9:0]  blue_token;
  logic        [7:0]  active;
  logic signed [11:0] dx;
  logic signed [11:0] dy;
  logic signed [5:0]  u_red;
  logic signed [5:0]  u_blue;
  logic        [10:0] last_y;
  logic               line_seen;
  logic               new_line;

  assign active = red_token[7:0] | blue_token[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      red_token  <= '0;
      blue_token <= '0;
    end else if (frame_start) begin
      red_token  <= '0;
      blue_token <= '0;
    end else begin
      red_token  <= {red_token[8:0], take_red};
      blue_token <= {blue_token[8:0], take_blue};
    end
  end

  // dy changes only between lines, so dy^2 is formed for the first sample
  // launched with a new y and reused after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dx        <= '0;
      dy        <= '0;
      u_red     <= '0;
      u_blue    <= '0;
      last_y    <= '0;
      line_seen <= 1'b0;
      new_line  <= 1'b0;
    end else if (frame_start) begin
      line_seen <= 1'b0;
    end else if (launch) begin
      dx        <= $signed({1'b0, smp_x}) - $signed({1'b0, cfg_cx});
      dy        <= $signed({1'b0, smp_y}) - $signed({1'b0, cfg_cy});
      u_red     <= smp_red_u;
      u_blue    <= smp_blue_u;
      last_y    <= smp_y;
      line_seen <= 1'b1;
      new_line  <= !line_seen || (smp_y != last_y);
    end
  end

  // ---------------------------------------------------------------------------
  // Geometry multiplier
  // ---------------------------------------------------------------------------

  // Slots: 0 dy^2 (new line only), 1 dx^2, 4 R2*dx, 6 a1*a2, 7 a2^2.
  // Each product is in geometry_product two cycles after its slot.
  logic signed [23:0] geometry_a;
  logic signed [14:0] geometry_b;
  logic signed [26:0] partial_low;
  logic        [22:0] partial_high;
  logic        [34:0] geometry_sum;
  logic signed [34:0] geometry_product;
  logic        [21:0] dy_square;
  logic        [22:0] r2;
  logic signed [14:0] a2_now;
  logic signed [14:0] a2_held;
  logic               pick_dy;

  // a2 needs no clamp and fits 15 bits: |R2*dx| < 2^34, so |a2| <= 16,360.
  assign a2_now  = geometry_product[34:20];
  assign pick_dy = active[0] && new_line;

  always_comb begin
    geometry_a = ({24{pick_dy}}   & 24'(dy))
               | ({24{active[1]}} & 24'(dx))
               | ({24{active[4]}} & {1'b0, r2})
               | ({24{active[6]}} & 24'(a2_now))
               | ({24{active[7]}} & 24'(a2_held));
    geometry_b = ({15{pick_dy}}   & 15'(dy))
               | ({15{active[1]}} & 15'(dx))
               | ({15{active[4]}} & 15'(dx))
               | ({15{active[6]}} & 15'(dx))
               | ({15{active[7]}} & a2_held);
  end

  assign geometry_sum = {partial_high, 12'd0} + 35'(partial_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low      <= '0;
      partial_high     <= '0;
      geometry_product <= '0;
    end else begin
      partial_low      <= $signed({1'b0, geometry_a[11:0]}) * geometry_b;
      partial_high     <= 23'($signed(geometry_a[23:12]) * geometry_b);
      geometry_product <= geometry_sum;
    end
  end

  // Radius and a2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dy_square <= '0;
      r2        <= '0;
      a2_held   <= '0;
    end else begin
      if (active[2] && new_line)
        dy_square <= geometry_product[21:0];
      if (active[3])
        r2 <= {1'b0, geometry_product[21:0]} + {1'b0, dy_square};
      if (active[6])
        a2_held <= a2_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Data multiplier
  // ---------------------------------------------------------------------------

  // Slots: 2 u_red*a1, 5 u_blue*a1, 6 u_red*a2, 7 u_blue*a2.
  // Each product is in data_product one cycle after its slot.
  logic signed [5:0]  data_u;
  logic signed [14:0] data_a;
  logic signed [20:0] data_product;

  always_comb begin
    data_u = ({6{active[2] | active[6]}} & u_red)
           | ({6{active[5] | active[7]}} & u_blue);
    data_a = ({15{active[2] | active[5]}} & 15'(dx))
           | ({15{active[6]}} & a2_now)
           | ({15{active[7]}} & a2_held);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data_product <= '0;
    else
      data_product <= data_u * data_a;
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------

  logic [S11_WIDTH-1:0] s11_red;
  logic [S11_WIDTH-1:0] s11_blue;
  logic [S12_WIDTH-1:0] s12_red;
  logic [S12_WIDTH-1:0] s12_blue;
  logic [S22_WIDTH-1:0] s22_red;
  logic [S22_WIDTH-1:0] s22_blue;
  logic [B1_WIDTH-1:0]  b1_red;
  logic [B1_WIDTH-1:0]  b1_blue;
  logic [B2_WIDTH-1:0]  b2_red;
  logic [B2_WIDTH-1:0]  b2_blue;

  cac_lsq_sum #(.WIDTH(S11_WIDTH)) u_s11_red (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .clear (frame_start),
    .add (red_token[3]), .addend (S11_WIDTH'(geometry_product[21:0])), .sum (s11_red)
  );
  cac_lsq_sum #(.WIDTH(S11_WIDTH)) u_s11_blue (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .clear (frame_start),
    .add (blue_token[3]), .addend (S11_WIDTH'(geometry_product[21:0])), .sum (s11_blue)
  );
  cac_lsq_sum #(.WIDTH(S12_WIDTH)) u_s12_red (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .clear (frame_start),
    .add (red_token[8]), .addend (S12_WIDTH'(geometry_product[24:0])), .sum (s12_red)
  );
  cac_lsq_sum #(.WIDTH(S12_WIDTH)) u_s12_blue (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .clear (frame_start),
    .add (blue_token[8]), .addend (S12_WIDTH'(geometry_product[24:0])), .sum (s12_blue)
  );
  cac_lsq_sum #(.WIDTH(S22_WIDTH)) u_s22_red (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .clear (frame_start),
    .add (red_token[9]), .addend (S22_WIDTH'(geometry_product[27:0])), .sum (s22_red)
  );
  cac_lsq_sum #(.WIDTH(S22_WIDTH)) u_s22_blue (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .clear (frame_start),
    .add (blue_token[9]), .addend (S22_WIDTH'(geometry_product[27:0])), .sum (s22_blue)
  );
  cac_lsq_sum #(.WIDTH(B1_WIDTH)) u_b1_red (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .clear (frame_start),
    .add (red_token[3]), .addend (B1_WIDTH'(data_product)), .sum (b1_red)
  );
  cac_lsq_sum #(.WIDTH(B1_WIDTH)) u_b1_blue (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .clear (frame_start),
    .add (blue_token[6]), .addend (B1_WIDTH'(data_product)), .sum (b1_blue)
  );
  cac_lsq_sum #(.WIDTH(B2_WIDTH)) u_b2_red (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .clear (frame_start),
    .add (red_token[7]), .addend (B2_WIDTH'(data_product)), .sum (b2_red)
  );
  cac_lsq_sum #(.WIDTH(B2_WIDTH)) u_b2_blue (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .clear (frame_start),
    .add (blue_token[8]), .addend (B2_WIDTH'(data_product)), .sum (b2_blue)
  );

  // ---------------------------------------------------------------------------
  // Solver
  // ---------------------------------------------------------------------------

  cac_lsq_solver u_solver (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (solve_start),
    .s11_red        (s11_red),
    .s12_red        (s12_red),
    .s22_red        (s22_red),
    .b1_red         (b1_red),
    .b2_red         (b2_red),
    .s11_blue       (s11_blue),
    .s12_blue       (s12_blue),
    .s22_blue       (s22_blue),
    .b1_blue        (b1_blue),
    .b2_blue        (b2_blue),
    .count_red      (count_red),
    .count_blue     (count_blue),
    .drops_red      (drops_red),
    .drops_blue     (drops_blue),
    .full_red       (full_red),
    .full_blue      (full_blue),
    .done           (solve_done),
    .k1_red         (solved_k1_red),
    .k2_red         (solved_k2_red),
    .k1_blue        (solved_k1_blue),
    .k2_blue        (solved_k2_blue),
    .fail_red       (fit_fail_red),
    .fail_blue      (fit_fail_blue),
    .saturated_red  (saturated_red),
    .saturated_blue (saturated_blue),
    .samples_red    (samples_red),
    .samples_blue   (samples_blue),
    .dropped_red    (dropped_red),
    .dropped_blue   (dropped_blue)
  );

endmodule
