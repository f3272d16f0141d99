module pfp_south_stage
#(
  parameter int SLICE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       ack_valid,
  input  logic [1:0][10:0] ack_tag,
  input  logic             mbist_enable,
  input  logic             mbist_clear,
  input  logic             mbist_write,
  input  logic             mbist_read,
  input  logic [6:0]       mbist_address,
  input  logic             mbist_data,
  input  logic             mbist_expect,
  output logic [1:0]       slice_ack_valid,
  output logic [1:0][7:0]  slice_ack_tag,
  output logic             slice_mbist_enable,
  output logic             slice_mbist_clear,
  output logic             slice_mbist_write,
  output logic             slice_mbist_read,
  output logic [6:0]       slice_mbist_address,
  output logic             slice_mbist_data,
  output logic             slice_mbist_expect,
  output logic             slice_rst_n
);

  // ack bus stage and memory-test broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ack_valid <= 2'b00;
      slice_mbist_enable <= 1'b0;
      slice_mbist_clear <= 1'b0;
      slice_mbist_write <= 1'b0;
      slice_mbist_read <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        slice_ack_valid[k] <= ack_valid[k] & (ack_tag[k][10:8] == 3'(SLICE));
      end
      slice_mbist_enable <= mbist_enable;
      slice_mbist_clear <= mbist_clear;
      slice_mbist_write <= mbist_write;
      slice_mbist_read <= mbist_read;
    end
  end

  always_ff @(posedge clk) begin
    slice_ack_tag[0] <= ack_tag[0][7:0];
    slice_ack_tag[1] <= ack_tag[1][7:0];
    slice_mbist_address <= mbist_address;
    slice_mbist_data <= mbist_data;
    slice_mbist_expect <= mbist_expect;
  end

  // reset tree stage
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

endmodule
