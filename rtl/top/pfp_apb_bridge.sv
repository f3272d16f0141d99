module pfp_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [9:0]  pword,
  input  logic [15:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_core_rst_n,
  input  logic        core_apb_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [15:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic        request_q;
  logic        pready_q;
  logic        ack_seen;
  logic        core_ready;
  logic        start;
  logic        finish;

  logic        request_seen;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        error_q;

  // apb side holds the request with its address, data and direction until the ack
  pfp_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (ack_q),
    .q     (ack_seen)
  );

  pfp_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  assign start = psel & ~request_q & ~ack_seen;
  assign finish = psel & penable & request_q & ack_seen & core_ready & apb_core_rst_n;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request_q <= 1'b0;
      pready_q <= 1'b0;
    end else begin
      pready_q <= finish;
      if (start) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end
    end
  end

  // no register has writable bits above bit 15
  always_ff @(posedge apb_clk) begin
    if (start) begin
      access_write <= pwrite;
      access_word <= pword;
      access_wdata <= pwdata;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
    end else if (finish) begin
      prdata <= rdata_q;
      pslverr <= error_q;
    end
  end

  assign pready = pready_q & apb_rst_n;

  // core side keeps ack and read data out of the core reset so that an access is served once
  pfp_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request_q),
    .q     (request_seen)
  );

  assign access = core_rst_n & core_apb_rst_n & request_seen & ~ack_q;

  always_ff @(posedge core_clk) begin
    if (access) begin
      ack_q <= 1'b1;
    end else if (!request_seen) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      rdata_q <= access_rdata;
      error_q <= access_error;
    end
  end

endmodule
