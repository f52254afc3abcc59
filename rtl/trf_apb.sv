// APB4 slave that hands each transfer to the core domain through a four-phase handshake.
module trf_apb (
  input  logic        pclk,
  input  logic        presetn,         // synchronized APB reset
  input  logic        scan_en,

  // APB4
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // HANDSHAKE, HELD WHILE THE REQUEST IS UP
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_addr,    // paddr[15:2]
  output logic [31:0] request_wdata,
  output logic        request_strobe,  // pstrb is 1111
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        core_ready,
  output logic        ready_echo       // core ready as seen here
);

  logic ack_seen;
  logic ready_seen;
  logic access;
  logic launch;
  logic finish;
  logic fault;
  logic request_clk;
  logic response_clk;

  // SYNCHRONIZERS
  // The acknowledge reads as high out of reset, so a transfer after an APB reset waits for an acknowledge left up to drop.
  trf_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (acknowledge),
    .data_out (ack_seen)
  );

  trf_sync #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (core_ready),
    .data_out (ready_seen)
  );

  assign ready_echo = ready_seen;

  // TRANSFER CONTROL
  assign access = psel & penable & ~pready & ~request & ~ack_seen;
  assign launch = access & ready_seen;
  assign finish = request & ack_seen;
  assign fault = (access & ~ready_seen) | (request & ~ack_seen & ~ready_seen);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      request <= launch | (request & ~finish & ~fault);
      pready <= finish | fault;
      pslverr <= fault | (finish & response_error);
    end
  end

  // REQUEST FIELDS
  trf_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= pwrite;
    request_addr <= paddr[15:2];
    request_wdata <= pwdata;
    request_strobe <= (pstrb == 4'hf);
  end

  // READ DATA
  trf_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (finish | fault),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge presetn) begin
    if (!presetn) begin
      prdata <= '0;
    end else begin
      prdata <= fault ? 32'd0 : response_rdata;
    end
  end

endmodule
