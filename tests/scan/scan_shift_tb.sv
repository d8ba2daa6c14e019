// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift through every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int  CHAINS    = 8;

  // Bits compared beyond the longest chain. A chance match of random bits at
  // a wrong lag over this many is out of reach.
  localparam int  MARGIN    = 256;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic              clk       = 1'b0;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  logic        vout_valid;
  logic        vout_sof;
  logic        vout_eol;
  logic [29:0] vout_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // The tester clock drives both clock ports
  mayapple_cac dut (
    .pix_clk    (clk),
    .pix_rst_n  (1'b1),
    .vin_valid  (1'b0),
    .vin_sof    (1'b0),
    .vin_eol    (1'b0),
    .vin_data   (30'd0),
    .vout_valid (vout_valid),
    .vout_sof   (vout_sof),
    .vout_eol   (vout_eol),
    .vout_data  (vout_data),
    .reg_clk    (clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_wr     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_mode  (scan_mode),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  int                length [CHAINS];
  int                cycles;
  int                errors;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // First lag at which scan_out[sink] repeats scan_in[source] for every
  // remaining cycle, or -1
  function automatic int lag_of(int source, int sink, int shortest);
    logic [CHAINS-1:0] output_word;
    logic [CHAINS-1:0] input_word;
    for (int lag = 1; lag <= cycles - shortest; lag++) begin
      int t;
      for (t = lag; t < cycles; t++) begin
        output_word = seen[t];
        input_word  = sent[t - lag];
        if (output_word[sink] !== input_word[source])
          break;
      end
      if (t == cycles)
        return lag;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int given;
    int lag;
    string note;

    // Expected lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
        $error("missing chain length");
        $finish;
      end
      length[chain] = given;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + MARGIN;
    sent   = new[cycles];
    seen   = new[cycles];
    $display("SCAN shifting %0d cycles of %.0f ns into %0d chains", cycles, PERIOD_NS, CHAINS);

    // scan_out is sampled before scan_in moves, so a bit driven in cycle t
    // shows at the output of a chain of N flops in cycle t + N
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      sent[t] = CHAINS'($urandom);
      scan_in = sent[t];
    end

    // Lag of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lag = lag_of(chain, chain, MARGIN / 4);
      if (lag == length[chain]) begin
        $display("SCAN chain %0d: scan_in to scan_out in %0d cycles, as expected", chain, lag);
        continue;
      end
      errors++;
      note = "";
      for (int other = 0; other < CHAINS; other++)
        if (other != chain && lag_of(other, chain, MARGIN / 4) > 0)
          note = $sformatf(", but scan_in[%0d] arrives there after %0d cycles",
                           other, lag_of(other, chain, MARGIN / 4));
      if (lag > 0)
        $display("SCAN ERROR chain %0d: scan_in to scan_out in %0d cycles, expected %0d",
                 chain, lag, length[chain]);
      else
        $display("SCAN ERROR chain %0d: scan_in[%0d] never arrives at scan_out[%0d] (expected after %0d cycles)%s",
                 chain, chain, chain, length[chain], note);
    end

    // In functional mode the outputs are gated low
    scan_mode = 1'b0;
    #1;
    if (scan_out !== '0) begin
      errors++;
      $display("SCAN ERROR: scan_out is %b with scan_mode low", scan_out);
    end

    if (errors == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan shift");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("SCAN FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
