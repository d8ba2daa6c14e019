// ----------------------------------------------------------------------------
// pair_top.sv
// Top of the register pairing case
// ----------------------------------------------------------------------------

module pair_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fit_valid,
  input  logic [11:0] depth_red,
  input  logic [11:0] depth_blue,
  input  logic [1:0]  high_left,
  input  logic [3:0]  quot_red,
  input  logic [3:0]  quot_blue,
  output logic [7:0]  result
);

  logic       smp_valid;
  logic [5:0] smp_red_u;
  logic [5:0] smp_blue_u;
  logic [1:0] sample_neg;

  pair_source u_source (
    .clk        (clk),
    .rst_n      (rst_n),
    .fit_valid  (fit_valid),
    .depth_red  (depth_red),
    .depth_blue (depth_blue),
    .high_left  (high_left),
    .quot_red   (quot_red),
    .quot_blue  (quot_blue),
    .smp_valid  (smp_valid),
    .smp_red_u  (smp_red_u),
    .smp_blue_u (smp_blue_u),
    .smp_neg    (sample_neg)
  );

  pair_sink u_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_red_u  (smp_red_u),
    .smp_blue_u (smp_blue_u),
    .negative   (sample_neg),
    .result     (result)
  );

endmodule
