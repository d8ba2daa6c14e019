// ----------------------------------------------------------------------------
// cac_regif.sv
// Register port front end and handshake crossing
// ----------------------------------------------------------------------------

module cac_regif (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_rst_raw_n,
  output logic        acc_valid,
  output logic        acc_wr,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // --------------------------------------------------------------------------
  // Register-clock side
  // --------------------------------------------------------------------------

  // The request and reg_ack are state bits, so both leave straight from a flop.
  typedef enum logic [1:0] {
    IDLE = 2'b00,
    WAIT = 2'b01,
    DONE = 2'b10
  } state_t;

  state_t      state;
  logic        request;
  logic        ack_sync;
  logic        pix_running;
  logic        start;
  logic        finish;
  logic        ack_pix;
  logic [31:0] read_data;

  assign request = state[0];
  assign reg_ack = state[1];

  // Pixel acknowledge and pixel reset
  cac_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_pix),
    .q     (ack_sync)
  );

  cac_sync u_pix_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (pix_rst_raw_n),
    .q     (pix_running)
  );

  assign start  = (state == IDLE) && reg_req && !ack_sync && pix_running;
  assign finish = (state == WAIT) && ack_sync && pix_running;

  // Request state machine
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= IDLE;
    end else if (start) begin
      state <= WAIT;
    end else if (finish) begin
      state <= DONE;
    end else if (state == DONE && !reg_req) begin
      state <= IDLE;
    end
  end

  // Held access, without reset so that a front-end reset never turns an access
  // in flight into a write of zero. The load cannot fire during that reset
  // because pix_running is low then.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      acc_wr    <= reg_wr;
      acc_addr  <= reg_addr;
      acc_wdata <= reg_wdata;
    end
  end

  // Read data to the host
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (finish && !acc_wr) begin
      reg_rdata <= read_data;
    end else if (state == DONE && !reg_req) begin
      reg_rdata <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Pixel-clock side
  // --------------------------------------------------------------------------

  logic       request_pix;
  logic [2:0] settle;
  logic       settled;

  cac_sync u_request_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (request),
    .q     (request_pix)
  );

  // Requests are held off for seven cycles after a pixel reset. The front end
  // can still take a pre-reset acknowledge for two reg_clk cycles, and an access
  // run again behind it would leave a late acknowledge for the next request.
  assign settled = &settle;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      settle    <= '0;
      acc_valid <= 1'b0;
      ack_pix   <= 1'b0;
    end else begin
      if (!settled) begin
        settle <= settle + 3'd1;
      end

      acc_valid <= request_pix && !ack_pix && !acc_valid && settled;

      if (acc_valid) begin
        ack_pix <= 1'b1;
      end else if (!request_pix) begin
        ack_pix <= 1'b0;
      end
    end
  end

  // Read data, kept through a pixel reset
  always_ff @(posedge pix_clk) begin
    if (acc_valid) begin
      read_data <= acc_rdata;
    end
  end

endmodule
