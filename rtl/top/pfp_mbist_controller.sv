module pfp_mbist_controller
  import pfp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [15:0]       timeout,
  input  logic              block_idle,
  input  logic [SLICES-1:0] init_done,
  input  logic              any_fail,
  output logic              tables_ready,
  output logic              busy,
  output logic              done,
  output logic              pass,
  output logic              abandoned,
  output logic [15:0]       cycles,
  output logic              mbist_enable,
  output logic              mbist_clear,
  output logic              mbist_write,
  output logic              mbist_read,
  output logic [6:0]        mbist_address,
  output logic              mbist_data,
  output logic              mbist_expect
);

  localparam int QUIET_CYCLES = 16;
  // covers the broadcast pipeline, the collars' last compare and the slices' status registers
  localparam int SETTLE_CYCLES = 16;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    CLEAR,
    MARCH,
    DRAIN,
    SETTLE,
    REINIT
  } state_t;

  state_t      state_q;
  logic [15:0] elapsed_q;
  logic [4:0]  wait_q;
  logic        block_idle_q;
  logic [2:0]  element_q;
  logic [6:0]  row_q;
  logic        phase_q;

  logic has_read;
  logic has_write;
  logic read_value;
  logic write_value;
  logic descending;
  logic op_read;
  logic op_write;
  logic row_done;

  // march c- up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign has_read = element_q != 3'd0;
  assign has_write = element_q != LAST_ELEMENT;
  assign read_value = (element_q == 3'd2) | (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) | (element_q == 3'd3);
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);

  // the broadcast has one address, so a row is read in one cycle and written in the next
  assign op_read = has_read & ~phase_q;
  assign op_write = has_write & (phase_q | ~has_read);
  assign row_done = phase_q | ~(has_read & has_write);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      elapsed_q <= '0;
      wait_q <= '0;
      element_q <= '0;
      row_q <= '0;
      phase_q <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      abandoned <= 1'b0;
      cycles <= '0;
    end else begin
      if (state_q != IDLE && elapsed_q != '1) begin
        elapsed_q <= elapsed_q + 16'd1;
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= QUIET;
            elapsed_q <= 16'd1;
            wait_q <= '0;
            done <= 1'b0;
            pass <= 1'b0;
            abandoned <= 1'b0;
          end
        end

        QUIET: begin
          if (block_idle_q) begin
            wait_q <= wait_q + 5'd1;
          end else begin
            wait_q <= '0;
          end
          if (block_idle_q && wait_q == 5'(QUIET_CYCLES - 1)) begin
            state_q <= CLEAR;
          end else if (elapsed_q >= timeout) begin
            state_q <= IDLE;
            abandoned <= 1'b1;
          end
        end

        CLEAR: begin
          state_q <= MARCH;
          element_q <= '0;
          row_q <= '0;
          phase_q <= 1'b0;
        end

        MARCH: begin
          if (row_done) begin
            row_q <= row_q + 7'd1;
            phase_q <= 1'b0;
            if (row_q == '1) begin
              element_q <= element_q + 3'd1;
              if (element_q == LAST_ELEMENT) begin
                state_q <= DRAIN;
                wait_q <= '0;
              end
            end
          end else begin
            phase_q <= 1'b1;
          end
        end

        DRAIN: begin
          wait_q <= wait_q + 5'd1;
          if (wait_q == 5'(SETTLE_CYCLES - 1)) begin
            state_q <= SETTLE;
            wait_q <= '0;
          end
        end

        SETTLE: begin
          wait_q <= wait_q + 5'd1;
          if (wait_q == 5'(SETTLE_CYCLES - 1)) begin
            state_q <= REINIT;
          end
        end

        REINIT: begin
          if (tables_ready) begin
            state_q <= IDLE;
            done <= 1'b1;
            pass <= ~any_fail;
            cycles <= elapsed_q;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign busy = state_q != IDLE;

  // status inputs and broadcast outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_idle_q <= 1'b0;
      tables_ready <= 1'b0;
      mbist_enable <= 1'b0;
      mbist_clear <= 1'b0;
      mbist_write <= 1'b0;
      mbist_read <= 1'b0;
    end else begin
      block_idle_q <= block_idle;
      tables_ready <= &init_done;
      mbist_enable <= (state_q == CLEAR) | (state_q == MARCH) | (state_q == DRAIN);
      mbist_clear <= state_q == CLEAR;
      mbist_write <= (state_q == MARCH) & op_write;
      mbist_read <= (state_q == MARCH) & op_read;
    end
  end

  always_ff @(posedge clk) begin
    mbist_address <= descending ? ~row_q : row_q;
    mbist_data <= write_value;
    mbist_expect <= read_value;
  end

endmodule
