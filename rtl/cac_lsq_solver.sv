// ----------------------------------------------------------------------------
// cac_lsq_solver.sv
// Sequential 2x2 least-squares solve for red and blue
// ----------------------------------------------------------------------------

module cac_lsq_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,

  input  logic [40:0] s11_red,
  input  logic [43:0] s12_red,
  input  logic [46:0] s22_red,
  input  logic [35:0] b1_red,
  input  logic [38:0] b2_red,
  input  logic [40:0] s11_blue,
  input  logic [43:0] s12_blue,
  input  logic [46:0] s22_blue,
  input  logic [35:0] b1_blue,
  input  logic [38:0] b2_blue,
  input  logic [18:0] count_red,
  input  logic [18:0] count_blue,
  input  logic [18:0] drops_red,
  input  logic [18:0] drops_blue,
  input  logic        full_red,
  input  logic        full_blue,

  output logic        done,
  output logic [17:0] k1_red,
  output logic [17:0] k2_red,
  output logic [17:0] k1_blue,
  output logic [17:0] k2_blue,
  output logic        fail_red,
  output logic        fail_blue,
  output logic        saturated_red,
  output logic        saturated_blue,
  output logic [18:0] samples_red,
  output logic [18:0] samples_blue,
  output logic [18:0] dropped_red,
  output logic [18:0] dropped_blue
);

  // Each color takes three quantities of two products each and two divisions,
  // all on one 90-bit adder. det < 2^88 and |N1| < 2^83, and a division
  // remainder stays below det, so 90 bits hold every value with its sign.
  localparam int WIDTH    = 90;
  localparam int TOP_BIT  = 46;
  localparam int TOP_STEP = 20;

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    MAGNITUDE,
    DIVIDE,
    ROUND
  } state_t;

  localparam logic [1:0] DETERMINANT = 2'd0;
  localparam logic [1:0] NUMERATOR_1 = 2'd1;
  localparam logic [1:0] NUMERATOR_2 = 2'd2;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Per color: det = S11*S22 - S12*S12, then N1 = S22*B1 - S12*B2 and
  // N2 = S11*B2 - S12*B1, each followed by its division. The products of a
  // quantity are formed together, from the top multiplier bit down, with the
  // added product in the first cycle of a bit and the subtracted one in the
  // second.
  //
  // A start in any state begins the sequence again. A frame with too little
  // blanking starts the next frame's solve while its own still runs, and its
  // sums are already being cleared for that frame, so its own solve is given
  // up and the next frame is solved from its own sums alone.
  state_t     state;
  logic       color;
  logic [1:0] pair;
  logic       second;
  logic [5:0] step;
  logic       quantity_done;
  logic       finish;

  assign quantity_done = (state == MULTIPLY) && second && (step == '0);
  assign finish        = (state == ROUND) && (pair == NUMERATOR_2) && color;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      color  <= 1'b0;
      pair   <= DETERMINANT;
      second <= 1'b0;
      step   <= '0;
    end else if (start) begin
      state  <= MULTIPLY;
      color  <= 1'b0;
      pair   <= DETERMINANT;
      second <= 1'b0;
      step   <= 6'(TOP_BIT);
    end else begin
      unique case (state)
        IDLE: ;
        MULTIPLY: begin
          second <= !second;
          if (second)
            step <= step - 6'd1;
          if (quantity_done) begin
            if (pair == DETERMINANT) begin
              pair <= NUMERATOR_1;
              step <= 6'(TOP_BIT);
            end else begin
              state <= MAGNITUDE;
            end
          end
        end
        MAGNITUDE: begin
          state <= DIVIDE;
          step  <= 6'(TOP_STEP);
        end
        DIVIDE: begin
          step <= step - 6'd1;
          if (step == '0)
            state <= ROUND;
        end
        ROUND: begin
          step <= 6'(TOP_BIT);
          if (pair == NUMERATOR_1) begin
            pair  <= NUMERATOR_2;
            state <= MULTIPLY;
          end else if (!color) begin
            color <= 1'b1;
            pair  <= DETERMINANT;
            state <= MULTIPLY;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  logic [40:0]      s11;
  logic [43:0]      s12;
  logic [46:0]      s22;
  logic [35:0]      b1;
  logic [38:0]      b2;
  logic [63:0]      multiplier;
  logic [WIDTH-1:0] multiplicand;

  always_comb begin
    s11 = color ? s11_blue : s11_red;
    s12 = color ? s12_blue : s12_red;
    s22 = color ? s22_blue : s22_red;
    b1  = color ? b1_blue  : b1_red;
    b2  = color ? b2_blue  : b2_red;

    if (second)
      multiplier = 64'(s12);
    else if (pair == NUMERATOR_1)
      multiplier = 64'(s22);
    else
      multiplier = 64'(s11);

    if (pair == DETERMINANT)
      multiplicand = second ? WIDTH'(s12) : WIDTH'(s22);
    else if ((pair == NUMERATOR_1) == second)
      multiplicand = {{(WIDTH - 39){b2[38]}}, b2};
    else
      multiplicand = {{(WIDTH - 36){b1[35]}}, b1};
  end

  // ---------------------------------------------------------------------------
  // Shared adder
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] accumulator;
  logic [87:0]      determinant;
  logic [20:0]      quotient;
  logic             negative;
  logic [WIDTH-1:0] doubled;
  logic [WIDTH-1:0] operand_a;
  logic [WIDTH-1:0] operand_b;
  logic             subtract;
  logic             carry;
  logic [WIDTH-1:0] adder_sum;
  logic             borrow;

  assign doubled = {accumulator[WIDTH-2:0], 1'b0};

  // MAGNITUDE negates a negative numerator as its complement plus one.
  always_comb begin
    operand_a = accumulator;
    operand_b = '0;
    subtract  = 1'b0;
    carry     = 1'b0;
    unique case (state)
      MULTIPLY: begin
        operand_a = second ? accumulator : doubled;
        operand_b = multiplier[step] ? multiplicand : '0;
        subtract  = second;
        carry     = second;
      end
      MAGNITUDE: begin
        operand_a = accumulator ^ {WIDTH{accumulator[WIDTH-1]}};
        carry     = accumulator[WIDTH-1];
      end
      DIVIDE: begin
        operand_a = doubled;
        operand_b = WIDTH'(determinant);
        subtract  = 1'b1;
        carry     = 1'b1;
      end
      default: ;
    endcase
  end

  assign adder_sum = operand_a + (operand_b ^ {WIDTH{subtract}}) + WIDTH'(carry);
  assign borrow    = adder_sum[WIDTH-1];

  // ---------------------------------------------------------------------------
  // Datapath registers
  // ---------------------------------------------------------------------------

  logic datapath_clk;
  logic determinant_clk;
  logic keep_determinant;

  assign keep_determinant = quantity_done && (pair == DETERMINANT);

  cac_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start || state != IDLE),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  cac_clock_gate u_determinant_gate (
    .clk         (clk),
    .enable      (keep_determinant),
    .test_enable (scan_en),
    .gated_clk   (determinant_clk)
  );

  // The accumulator is cleared by a start and left at zero by ROUND and by
  // det, so every quantity starts from zero. The division needs no range
  // check first: with |N| >= det, which includes det = 0, the first quotient
  // bit is set and the fit fails on it.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      quotient    <= '0;
      negative    <= 1'b0;
    end else if (start) begin
      accumulator <= '0;
    end else begin
      unique case (state)
        MULTIPLY:
          accumulator <= keep_determinant ? '0 : adder_sum;
        MAGNITUDE: begin
          accumulator <= adder_sum;
          negative    <= accumulator[WIDTH-1];
        end
        DIVIDE: begin
          accumulator <= borrow ? doubled : adder_sum;
          quotient    <= {quotient[19:0], !borrow};
        end
        ROUND:
          accumulator <= '0;
        default: ;
      endcase
    end
  end

  always_ff @(posedge determinant_clk or negedge rst_n) begin
    if (!rst_n)
      determinant <= '0;
    else
      determinant <= adder_sum[87:0];
  end

  // ---------------------------------------------------------------------------
  // Rounding and format check
  // ---------------------------------------------------------------------------

  // The quotient is floor(2^21*|N| / det), so floor((quotient + 1) / 2) is the
  // rounded 2^20*|N| / det.
  logic [18:0] magnitude;
  logic        outside;
  logic [17:0] coefficient;

  assign magnitude = {1'b0, quotient[18:1]} + 19'(quotient[0]);

  always_comb begin
    outside = quotient[20] || quotient[19];
    if (negative)
      outside = outside || (magnitude > 19'h20000);
    else
      outside = outside || (magnitude > 19'h1FFFF);
    coefficient = negative ? -magnitude[17:0] : magnitude[17:0];
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  logic [17:0] red_k1;
  logic [17:0] red_k2;
  logic [17:0] blue_k1;
  logic        failed;
  logic        red_failed;
  logic        red_fails;
  logic        blue_fails;

  assign red_fails  = red_failed || (count_red < 19'd16);
  assign blue_fails = failed || outside || (count_blue < 19'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      red_k1     <= '0;
      red_k2     <= '0;
      blue_k1    <= '0;
      failed     <= 1'b0;
      red_failed <= 1'b0;
    end else if (state == ROUND) begin
      if (pair == NUMERATOR_1) begin
        failed <= outside;
        if (color)
          blue_k1 <= coefficient;
        else
          red_k1 <= coefficient;
      end else if (!color) begin
        red_k2     <= coefficient;
        red_failed <= failed || outside;
      end
    end
  end

  // Outputs change together, in the cycle in which done is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done           <= 1'b0;
      k1_red         <= '0;
      k2_red         <= '0;
      k1_blue        <= '0;
      k2_blue        <= '0;
      fail_red       <= 1'b0;
      fail_blue      <= 1'b0;
      saturated_red  <= 1'b0;
      saturated_blue <= 1'b0;
      samples_red    <= '0;
      samples_blue   <= '0;
      dropped_red    <= '0;
      dropped_blue   <= '0;
    end else begin
      done <= finish;
      if (finish) begin
        if (!red_fails) begin
          k1_red <= red_k1;
          k2_red <= red_k2;
        end
        if (!blue_fails) begin
          k1_blue <= blue_k1;
          k2_blue <= coefficient;
        end
        fail_red       <= red_fails;
        fail_blue      <= blue_fails;
        saturated_red  <= full_red;
        saturated_blue <= full_blue;
        samples_red    <= count_red;
        samples_blue   <= count_blue;
        dropped_red    <= drops_red;
        dropped_blue   <= drops_blue;
      end
    end
  end

endmodule
