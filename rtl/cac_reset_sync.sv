// ----------------------------------------------------------------------------
// cac_reset_sync.sv
// Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module cac_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic release_n;

  // Asynchronous assert, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta      <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta      <= 1'b1;
      release_n <= meta;
    end
  end

  // The tester drives the reset port directly in scan mode, because the
  // synchronizer flops are part of a chain and hold shift data. The bypass is
  // a kit multiplexer so that synthesis can't build it from gates that would
  // glitch the reset net while scan_mode is steady.
  sg13g2_mux2_1 u_bypass (
    .A0 (release_n),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_out_n)
  );

endmodule
