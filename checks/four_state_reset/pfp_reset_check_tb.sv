`timescale 1ns / 1ps

module pfp_reset_check_tb;

  localparam int RESET_CYCLES = 200;
  localparam int CHECKED_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;

  wire ready[4];
  wire tag_valid[4];
  wire cpl_valid[4];
  wire apb_pready;
  wire apb_pslverr;
  wire [35:0] scan_out;
  wire [10:0] tag[4];
  wire [11:0] tag_handle[4];
  wire [11:0] cpl_handle[4];
  wire [1:0] cpl_status[4];
  wire [31:0] apb_prdata;

  pfp_top dut (
    .clk(clk),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .preset_n(preset_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out),
    .rp0_desc_valid(1'b0),
    .rp0_desc_ready(ready[0]),
    .rp0_desc_data(64'd0),
    .rp0_tag_valid(tag_valid[0]),
    .rp0_tag(tag[0]),
    .rp0_tag_handle(tag_handle[0]),
    .rp0_cpl_valid(cpl_valid[0]),
    .rp0_cpl_handle(cpl_handle[0]),
    .rp0_cpl_status(cpl_status[0]),
    .rp1_desc_valid(1'b0),
    .rp1_desc_ready(ready[1]),
    .rp1_desc_data(64'd0),
    .rp1_tag_valid(tag_valid[1]),
    .rp1_tag(tag[1]),
    .rp1_tag_handle(tag_handle[1]),
    .rp1_cpl_valid(cpl_valid[1]),
    .rp1_cpl_handle(cpl_handle[1]),
    .rp1_cpl_status(cpl_status[1]),
    .rp2_desc_valid(1'b0),
    .rp2_desc_ready(ready[2]),
    .rp2_desc_data(64'd0),
    .rp2_tag_valid(tag_valid[2]),
    .rp2_tag(tag[2]),
    .rp2_tag_handle(tag_handle[2]),
    .rp2_cpl_valid(cpl_valid[2]),
    .rp2_cpl_handle(cpl_handle[2]),
    .rp2_cpl_status(cpl_status[2]),
    .rp3_desc_valid(1'b0),
    .rp3_desc_ready(ready[3]),
    .rp3_desc_data(64'd0),
    .rp3_tag_valid(tag_valid[3]),
    .rp3_tag(tag[3]),
    .rp3_tag_handle(tag_handle[3]),
    .rp3_cpl_valid(cpl_valid[3]),
    .rp3_cpl_handle(cpl_handle[3]),
    .rp3_cpl_status(cpl_status[3]),
    .ack0_valid(1'b0),
    .ack0_tag(11'd0),
    .ack1_valid(1'b0),
    .ack1_tag(11'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  initial begin
    forever begin
      #(0.555) clk = 1'b1;
      #(0.556) clk = 1'b0;
    end
  end

  always #(5.0) pclk = ~pclk;

  initial begin
    #(2.5);
    forever begin
      #(5.0) scan_clk = ~scan_clk;
    end
  end

  string names[14];
  bit unknown[14];

  initial begin
    for (int port = 0; port < 4; port++) begin
      names[3 * port] = $sformatf("rp%0d_desc_ready", port);
      names[3 * port + 1] = $sformatf("rp%0d_tag_valid", port);
      names[3 * port + 2] = $sformatf("rp%0d_cpl_valid", port);
    end
    names[12] = "apb_pready";
    names[13] = "apb_pslverr";
  end

  function automatic void sample();
    logic [13:0] level;
    for (int port = 0; port < 4; port++) begin
      level[3 * port] = ready[port];
      level[3 * port + 1] = tag_valid[port];
      level[3 * port + 2] = cpl_valid[port];
    end
    level[12] = apb_pready;
    level[13] = apb_pslverr;
    for (int index = 0; index < 14; index++) begin
      if ($isunknown(level[index])) begin
        unknown[index] = 1'b1;
      end
    end
  endfunction

  initial begin
    string list;
    bit ready_seen;
    for (int index = 0; index < 14; index++) begin
      unknown[index] = 1'b0;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.2);
    preset_n = 1'b1;
    rst_n = 1'b1;
    ready_seen = 1'b0;
    repeat (CHECKED_CYCLES) begin
      @(negedge clk);
      sample();
      ready_seen = ready_seen || ready[0] === 1'b1;
    end
    list = "";
    for (int index = 0; index < 14; index++) begin
      if (unknown[index]) begin
        list = {list, " ", names[index]};
      end
    end
    if (list != "") begin
      $display("four-state reset check: FAIL, unknown after both resets:%s", list);
      $error("control output unknown after reset");
    end else if (!ready_seen) begin
      $display("four-state reset check: FAIL, descriptor ready never rose within %0d cycles", CHECKED_CYCLES);
      $error("no ready after reset");
    end else begin
      $display("four-state reset check: PASS, every control output known for %0d cycles after both resets", CHECKED_CYCLES);
    end
    $finish;
  end

endmodule
