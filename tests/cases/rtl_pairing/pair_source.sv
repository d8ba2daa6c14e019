// ----------------------------------------------------------------------------
// pair_source.sv
// Divider flags and sample registers of two colors
// ----------------------------------------------------------------------------

module pair_source (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fit_valid,
  input  logic [11:0]       depth_red,
  input  logic [11:0]       depth_blue,
  input  logic [1:0]        high_left,
  input  logic [3:0]        quot_red,
  input  logic [3:0]        quot_blue,
  output logic              smp_valid,
  output logic signed [5:0] smp_red_u,
  output logic signed [5:0] smp_blue_u,
  output logic [1:0]        smp_neg
);

  function automatic logic signed [5:0] signed_offset(logic zero, logic negative, logic [3:0] quotient);
    logic signed [5:0] value;
    value = zero ? 6'sd0 : $signed({2'b00, quotient});
    return negative ? -value : value;
  endfunction

  logic [11:0] depth    [2];
  logic [3:0]  quot     [2];
  logic        div_zero  [2];
  logic        slope_neg [2];
  logic [1:0]  div_neg;
  logic        div_done;

  assign depth[0] = depth_red;
  assign depth[1] = depth_blue;
  assign quot[0]  = quot_red;
  assign quot[1]  = quot_blue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        div_zero[c]  <= 1'b0;
        slope_neg[c] <= 1'b0;
        div_neg[c]   <= 1'b0;
      end
      div_done <= 1'b0;
    end else begin
      if (fit_valid) begin
        for (int c = 0; c < 2; c++) begin
          div_zero[c]  <= depth[c] == '0;
          slope_neg[c] <= ~high_left[c];
          div_neg[c]   <= slope_neg[c];
        end
      end
      div_done <= fit_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid  <= 1'b0;
      smp_red_u  <= '0;
      smp_blue_u <= '0;
      smp_neg    <= '0;
    end else begin
      smp_valid <= div_done;
      if (div_done) begin
        smp_red_u  <= signed_offset(div_zero[0], div_neg[0], quot[0]);
        smp_blue_u <= signed_offset(div_zero[1], div_neg[1], quot[1]);
        smp_neg    <= div_neg;
      end
    end
  end

endmodule
