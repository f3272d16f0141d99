module pfp_registers
  import pfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    access,
  input  logic                    access_write,
  input  logic [9:0]              access_word,
  input  logic [15:0]             access_wdata,
  output logic [31:0]             access_rdata,
  output logic                    access_error,
  output logic                    mbist_start,
  output logic [15:0]             mbist_timeout,
  input  logic                    tables_ready,
  input  logic                    mbist_busy,
  input  logic                    mbist_done,
  input  logic                    mbist_pass,
  input  logic                    mbist_abandoned,
  input  logic [15:0]             mbist_cycles,
  input  logic [SLICES-1:0][4:0]  mbist_fail,
  input  logic [SLICES-1:0][34:0] mbist_fail_address,
  input  logic [SLICES-1:0][1:0]  ack_drop,
  input  logic [SLICES-1:0][7:0]  ack_drop_tag,
  input  logic [PORTS-1:0]        desc_error,
  input  logic [PORTS-1:0][11:0]  desc_error_handle
);

  localparam logic [31:0] ID_VALUE = 32'h5046_5001;
  localparam logic [15:0] TIMEOUT_RESET = 16'd1024;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_TIMEOUT = 10'h003;

  logic        control_write;
  logic        clear_errors;

  logic [SLICES-1:0][1:0] ack_drop_q;
  logic [SLICES-1:0][7:0] ack_drop_tag_q;
  logic [PORTS-1:0]       desc_error_q;
  logic [PORTS-1:0][11:0] desc_error_handle_q;

  logic        ack_seen_q;
  logic [10:0] ack_first_q;
  logic [11:0] ack_count_q;
  logic [10:0] ack0_first;
  logic [10:0] ack1_first;
  logic        ack0_dropped;
  logic [4:0]  ack_drops;
  logic [4:0]  ack_drops_q;
  logic [10:0] ack_drop_first_q;
  logic [12:0] ack_sum;

  logic        desc_seen_q;
  logic [1:0]  desc_port_q;
  logic [11:0] desc_handle_q;
  logic [7:0]  desc_count_q;
  logic [1:0]  desc_port;
  logic [2:0]  desc_errors;
  logic [8:0]  desc_sum;

  logic [34:0] fail_address;

  // control and timeout
  assign control_write = access & access_write & (access_word == WORD_CONTROL);
  assign mbist_start = control_write & access_wdata[0];
  assign clear_errors = control_write & access_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_timeout <= TIMEOUT_RESET;
    end else if (access & access_write & (access_word == WORD_TIMEOUT)) begin
      mbist_timeout <= access_wdata;
    end
  end

  // error events, registered on arrival in the west column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_drop_q <= '0;
      desc_error_q <= '0;
    end else begin
      ack_drop_q <= ack_drop;
      desc_error_q <= desc_error;
    end
  end

  always_ff @(posedge clk) begin
    ack_drop_tag_q <= ack_drop_tag;
    desc_error_handle_q <= desc_error_handle;
  end

  // ack error log
  always_comb begin
    ack0_first = '0;
    ack1_first = '0;
    ack0_dropped = 1'b0;
    ack_drops = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (ack_drop_q[s][0]) begin
        ack0_first = {3'(s), ack_drop_tag_q[s]};
        ack0_dropped = 1'b1;
      end
      if (ack_drop_q[s][1]) begin
        ack1_first = {3'(s), ack_drop_tag_q[s]};
      end
      ack_drops = ack_drops + 5'(ack_drop_q[s][0]) + 5'(ack_drop_q[s][1]);
    end
  end

  // the count of a cycle's drops is registered before it is added
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_drops_q <= '0;
    end else begin
      ack_drops_q <= ack_drops;
    end
  end

  always_ff @(posedge clk) begin
    ack_drop_first_q <= ack0_dropped ? ack0_first : ack1_first;
  end

  assign ack_sum = {1'b0, clear_errors ? 12'd0 : ack_count_q} + 13'(ack_drops_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_seen_q <= 1'b0;
      ack_first_q <= '0;
      ack_count_q <= '0;
    end else begin
      if ((ack_drops_q != '0) && (clear_errors || !ack_seen_q)) begin
        ack_seen_q <= 1'b1;
        ack_first_q <= ack_drop_first_q;
      end else if (clear_errors) begin
        ack_seen_q <= 1'b0;
        ack_first_q <= '0;
      end
      ack_count_q <= ack_sum[12] ? 12'hfff : ack_sum[11:0];
    end
  end

  // descriptor error log
  always_comb begin
    desc_port = '0;
    desc_errors = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (desc_error_q[p]) begin
        desc_port = 2'(p);
      end
      desc_errors = desc_errors + 3'(desc_error_q[p]);
    end
  end

  assign desc_sum = {1'b0, clear_errors ? 8'd0 : desc_count_q} + 9'(desc_errors);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_seen_q <= 1'b0;
      desc_port_q <= '0;
      desc_handle_q <= '0;
      desc_count_q <= '0;
    end else begin
      if ((desc_error_q != '0) && (clear_errors || !desc_seen_q)) begin
        desc_seen_q <= 1'b1;
        desc_port_q <= desc_port;
        desc_handle_q <= desc_error_handle_q[desc_port];
      end else if (clear_errors) begin
        desc_seen_q <= 1'b0;
        desc_port_q <= '0;
        desc_handle_q <= '0;
      end
      desc_count_q <= desc_sum[8] ? 8'hff : desc_sum[7:0];
    end
  end

  // read data, with an error and 0 for unlisted addresses
  assign fail_address = mbist_fail_address[access_word[3:1]];

  always_comb begin
    access_rdata = '0;
    access_error = 1'b0;
    if (access_word[9:5] != '0) begin
      access_error = 1'b1;
    end else begin
      casez (access_word[4:0])
        5'b00000: access_rdata = ID_VALUE;
        5'b00001: access_rdata = '0;
        5'b00010: access_rdata = {27'd0, mbist_abandoned, mbist_pass, mbist_done, mbist_busy, tables_ready & ~mbist_busy};
        5'b00011: access_rdata = {16'd0, mbist_timeout};
        5'b00100: access_rdata = {16'd0, mbist_cycles};
        5'b00101: access_rdata = {ack_seen_q, 3'd0, ack_count_q, 5'd0, ack_first_q};
        5'b00110: access_rdata = {desc_seen_q, 3'd0, desc_count_q, 2'd0, desc_port_q, desc_handle_q, 4'd0};
        5'b01???: access_rdata = {27'd0, mbist_fail[access_word[2:0]]};
        5'b1???0: access_rdata = {1'b0, fail_address[27:21], 1'b0, fail_address[20:14], 1'b0, fail_address[13:7], 1'b0, fail_address[6:0]};
        5'b1???1: access_rdata = {25'd0, fail_address[34:28]};
        default: access_error = 1'b1;
      endcase
    end
  end

endmodule
