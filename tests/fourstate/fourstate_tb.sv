// ----------------------------------------------------------------------------
// fourstate_tb.sv
// Unknown outputs after each reset, four-state
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  localparam real PIX_PERIOD_NS = 8.658;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS  = 3.137;

  localparam int WIDTH  = 16;
  localparam int HEIGHT = 6;
  localparam int PERIOD = 32;

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL     = 8'h01;
  localparam logic [7:0]  ADDR_FRAME_SIZE  = 8'h02;
  localparam logic [7:0]  ADDR_LINE_PERIOD = 8'h03;
  localparam logic [7:0]  ADDR_FRAME_COUNT = 8'h1C;
  localparam logic [7:0]  ADDR_STATUS      = 8'h1D;
  localparam logic [31:0] ID_VALUE         = 32'h4341_4303;
  localparam logic [31:0] FRAME_SIZE       = ((HEIGHT - 1) << 16) | (WIDTH - 1);

  // ==========================================================================
  // Design and clocks
  // ==========================================================================

  logic        pix_clk   = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;

  logic        vin_valid = 1'b0;
  logic        vin_sof   = 1'b0;
  logic        vin_eol   = 1'b0;
  logic [29:0] vin_data  = '0;
  logic        vout_valid;
  logic        vout_sof;
  logic        vout_eol;
  logic [29:0] vout_data;

  logic        reg_req   = 1'b0;
  logic        reg_wr    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  mayapple_cac dut (
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_n),
    .vin_valid  (vin_valid),
    .vin_sof    (vin_sof),
    .vin_eol    (vin_eol),
    .vin_data   (vin_data),
    .vout_valid (vout_valid),
    .vout_sof   (vout_sof),
    .vout_eol   (vout_eol),
    .vout_data  (vout_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The clocks start with the first reset, because the RTL's own assertions
  // fail on the unknown state of a clocked design that was never reset.
  bit clocks_on;

  initial begin
    wait (clocks_on);
    forever #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    wait (clocks_on);
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int    errors;
  int    checks;
  string phase = "power-up";
  bit    pix_armed;
  bit    reg_armed;
  bit    acc_write;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("FOURSTATE ERROR at %.1f ns (%s): %s", $realtime, phase, message);
  endfunction

  // Video outputs, from the first pixel reset on
  task automatic check_video(string when);
    checks++;
    if ($isunknown(vout_valid))
      fail($sformatf("vout_valid is %b%s", vout_valid, when));
    if ($isunknown({vout_sof, vout_eol}))
      fail($sformatf("vout_sof, vout_eol are %b%b%s", vout_sof, vout_eol, when));
    if (vout_valid !== 1'b1 && {vout_sof, vout_eol, vout_data} !== '0)
      fail($sformatf("vout_sof, vout_eol, vout_data %b %b %h with vout_valid low%s",
                     vout_sof, vout_eol, vout_data, when));
    if (!pix_rst_n && vout_valid !== 1'b0)
      fail($sformatf("vout_valid is %b while pix_rst_n is asserted%s", vout_valid, when));
  endtask

  // Register outputs, from the first register reset on
  task automatic check_register(string when);
    checks++;
    if ($isunknown(reg_ack))
      fail($sformatf("reg_ack is %b%s", reg_ack, when));
    if ((reg_ack !== 1'b1 || acc_write) && reg_rdata !== '0)
      fail($sformatf("reg_rdata is %h with no read acknowledged%s", reg_rdata, when));
    if (!reg_rst_n && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b while reg_rst_n is asserted%s", reg_ack, when));
  endtask

  // The RTL ties scan_out low
  task automatic check_scan(string when);
    checks++;
    if (scan_out !== '0)
      fail($sformatf("scan_out is %b%s", scan_out, when));
  endtask

  always @(negedge pix_clk) begin
    check_scan("");
    if (pix_armed)
      check_video("");
  end

  always @(negedge reg_clk)
    if (reg_armed)
      check_register("");

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The outputs are judged 1 ns after the reset falls, ahead of any clock
  // edge, because the resets assert asynchronously. A register left without
  // reset is still unknown then.
  task automatic assert_resets(bit pixel, bit register);
    if (clocks_on)
      @(negedge pix_clk);
    #1;
    if (pixel)
      pix_rst_n = 1'b0;
    if (register)
      reg_rst_n = 1'b0;
    #1;
    pix_armed |= pixel;
    reg_armed |= register;
    check_scan(", just after the reset asserted");
    if (pix_armed)
      check_video(", just after the reset asserted");
    if (reg_armed)
      check_register(", just after the reset asserted");
    clocks_on = 1;
  endtask

  task automatic release_resets();
    repeat (3) @(negedge reg_clk);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // An access abandoned by reg_rst_n ends with acked low
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit acked);
    int waited;
    @(negedge reg_clk);
    reg_addr  = addr;
    reg_wr    = write;
    reg_wdata = wdata;
    acc_write = write;
    reg_req   = 1'b1;
    acked     = 0;
    rdata     = 'x;
    for (waited = 0; waited < 200 && reg_rst_n; waited++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1;
        rdata = reg_rdata;
        break;
      end
    end
    reg_req = 1'b0;
    if (!acked && reg_rst_n)
      fail($sformatf("no reg_ack for the %s of %h", write ? "write" : "read", addr));
    for (waited = 0; waited < 200 && reg_ack === 1'b1; waited++)
      @(negedge reg_clk);
    acc_write = 0;
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    bit acked;
    access(1, addr, value, rdata, acked);
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    bit acked;
    access(0, addr, '0, rdata, acked);
    if (acked && rdata !== value)
      fail($sformatf("register %h reads %h, expected %h", addr, rdata, value));
  endtask

  task automatic read_known(logic [7:0] addr);
    logic [31:0] rdata;
    bit acked;
    access(0, addr, '0, rdata, acked);
    if (acked && $isunknown(rdata))
      fail($sformatf("register %h reads %h", addr, rdata));
  endtask

  // ==========================================================================
  // Video
  // ==========================================================================

  int pixels_out;
  int lines_out;
  int frames_out;

  always @(posedge pix_clk)
    if (pix_rst_n && vout_valid === 1'b1) begin
      pixels_out++;
      lines_out  += (vout_eol === 1'b1);
      frames_out += (vout_sof === 1'b1);
    end

  task automatic send_frame();
    for (int y = 0; y < HEIGHT; y++)
      for (int x = 0; x < PERIOD; x++) begin
        @(negedge pix_clk);
        vin_valid = (x < WIDTH);
        vin_sof   = (x == 0 && y == 0);
        vin_eol   = (x == WIDTH - 1);
        vin_data  = (x < WIDTH) ? 30'($urandom) : '0;
      end
    @(negedge pix_clk);
    {vin_valid, vin_sof, vin_eol, vin_data} = '0;
  endtask

  // One whole frame in and out, judged by its output counts
  task automatic frame_through();
    pixels_out = 0;
    lines_out  = 0;
    frames_out = 0;
    send_frame();
    repeat (3 * PERIOD + 64) @(negedge pix_clk);
    if (pixels_out != WIDTH * HEIGHT || lines_out != HEIGHT || frames_out != 1)
      fail($sformatf("frame out with %0d pixels, %0d lines, %0d starts, expected %0d, %0d, 1",
                     pixels_out, lines_out, frames_out, WIDTH * HEIGHT, HEIGHT));
  endtask

  // Accesses and a short frame in automatic mode
  task automatic traffic(bit configure);
    expect_register(ADDR_ID, ID_VALUE);
    if (configure) begin
      write_register(ADDR_FRAME_SIZE, FRAME_SIZE);
      write_register(ADDR_LINE_PERIOD, PERIOD);
      write_register(ADDR_CONTROL, 1);
    end
    expect_register(ADDR_FRAME_SIZE, FRAME_SIZE);
    expect_register(ADDR_LINE_PERIOD, PERIOD);
    frame_through();
    read_known(ADDR_STATUS);
    read_known(ADDR_FRAME_COUNT);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] rdata_dropped;
  bit          acked_dropped;

  initial begin
    phase = "both resets from power-up";
    assert_resets(1, 1);
    release_resets();
    traffic(1);

    // A frame and a write in flight when the pixel reset asserts
    phase = "pix_rst_n alone";
    fork
      send_frame();
      write_register(ADDR_FRAME_SIZE, FRAME_SIZE);
      begin
        repeat (2 * PERIOD) @(negedge pix_clk);
        assert_resets(1, 0);
        repeat (12) @(negedge pix_clk);
        release_resets();
      end
    join
    repeat (3 * PERIOD) @(negedge pix_clk);
    traffic(1);

    // A read in flight when the register reset asserts
    phase = "reg_rst_n alone";
    fork
      access(0, ADDR_STATUS, '0, rdata_dropped, acked_dropped);
      begin
        repeat (3) @(negedge reg_clk);
        assert_resets(0, 1);
        release_resets();
      end
    join
    traffic(0);

    phase = "both resets";
    fork
      send_frame();
      begin
        repeat (PERIOD + 5) @(negedge pix_clk);
        assert_resets(1, 1);
        release_resets();
      end
    join
    repeat (3 * PERIOD) @(negedge pix_clk);
    traffic(1);

    if (checks < 1000)
      fail($sformatf("only %0d output checks ran", checks));
    if (errors == 0) begin
      $display("FOURSTATE %0d output checks", checks);
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d errors in %0d output checks", errors, checks);
      $error("unknown or wrong outputs");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("FOURSTATE FAIL: watchdog at %.1f ns in %s", $realtime, phase);
    $error("watchdog");
    $finish;
  end

endmodule
