// ----------------------------------------------------------------------------
// cac_lsq_sum.sv
// Clock-gated accumulator of one least-squares sum
// ----------------------------------------------------------------------------

module cac_lsq_sum #(
  parameter int WIDTH = 41
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             add,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum
);

  logic gated_clk;

  cac_clock_gate u_gate (
    .clk         (clk),
    .enable      (clear | add),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      sum <= '0;
    else if (clear)
      sum <= '0;
    else
      sum <= sum + addend;
  end

endmodule
