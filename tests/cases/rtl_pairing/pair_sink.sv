// ----------------------------------------------------------------------------
// pair_sink.sv
// Registers behind the sample nets
// ----------------------------------------------------------------------------

module pair_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [5:0]  smp_red_u,
  input  logic [5:0]  smp_blue_u,
  input  logic [1:0]  negative,
  output logic [7:0]  result
);

  logic [5:0] u_red;
  logic [5:0] u_blue;
  logic [1:0] sign;
  logic       launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_red  <= '0;
      u_blue <= '0;
      sign   <= '0;
      launch <= 1'b0;
      result <= '0;
    end else begin
      launch <= smp_valid;
      if (smp_valid) begin
        u_red  <= smp_red_u;
        u_blue <= smp_blue_u;
        sign   <= negative;
      end
      if (launch)
        result <= {{2{u_red[5]}}, u_red} - {{2{u_blue[5]}}, u_blue} + {6'd0, sign};
    end
  end

endmodule
