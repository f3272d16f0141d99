module pfp_initialiser (
  input  logic       clk,
  input  logic       reset,
  input  logic       mbist_enable,
  output logic       active,
  output logic [6:0] row,
  output logic       done
);

  logic mbist_enable_late;
  logic hold;

  // the collars see mbist_enable one cycle later, so wait for both copies
  assign hold = mbist_enable | mbist_enable_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_enable_late <= 1'b0;
      active <= 1'b1;
      row <= '0;
      done <= 1'b0;
    end else begin
      mbist_enable_late <= mbist_enable;
      if (hold) begin
        active <= 1'b0;
        row <= '0;
        done <= 1'b0;
      end else if (active) begin
        row <= row + 7'd1;
        if (row == 7'd127) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end else if (!done) begin
        active <= 1'b1;
      end
    end
  end

endmodule
