module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [6:0]  waddr_in,
  input  wire [6:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  import pfp_fault_pkg::*;

  reg [63:0] memory [0:127];

  integer slice_number;
  integer macro_number;

  // instance number that follows a name such as u_slice_ in the path
  function automatic integer number_after(input string path, input string key);
    integer value;
    integer position;
    number_after = -1;
    for (position = 0; position + key.len() <= path.len(); position++) begin
      if (number_after < 0 && path.substr(position, position + key.len() - 1) == key) begin
        value = 0;
        for (int i = position + key.len(); i < path.len() && path.getc(i) >= "0" && path.getc(i) <= "9"; i++) begin
          value = value * 10 + int'(path.getc(i)) - 48;
          number_after = value;
        end
      end
    end
  endfunction

  initial begin
    slice_number = number_after($sformatf("%m"), "u_slice_");
    macro_number = number_after($sformatf("%m"), "u_collar_");
  end

  function automatic [63:0] stored(input [6:0] row);
    stored = memory[row];
    if (slice_number >= 0 && slice_number == fault_slice && macro_number == fault_macro
        && (fault_row == integer'(row) || fault_second_row == integer'(row)) && fault_bit >= 0 && fault_bit < 64) begin
      stored[fault_bit] = fault_value;
    end
  endfunction

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the row under write is undefined
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= stored(raddr_in);
      end
    end
  end

endmodule
