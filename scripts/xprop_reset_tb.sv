// Both resets at their shortest from an all-X start, then an idle spell, with every control output of sfb known
`timescale 1ns / 1ps

module xprop_reset_tb;
  localparam real CLK_HALF_NS = 3.636;
  localparam real REG_CLK_HALF_NS = 20.0;
  localparam real RESET_NS = 120.0;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  wire sb_ready;
  wire out_valid;
  wire [15:0] out_data;
  wire [2:0] out_beam;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;
  wire mbist_done;
  wire mbist_fail;
`ifdef SFB_IRQ
  wire reg_irq;
`endif

  sfb dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .sb_valid(1'b0),
    .sb_ready(sb_ready),
    .sb_data(16'd0),
    .sb_beam(3'd0),
    .sb_subband(5'd0),
    .sb_frame_start(1'b0),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_beam(out_beam),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .mbist_mode(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
`ifdef SFB_IRQ
    ,
    .reg_irq(reg_irq)
`endif
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(REG_CLK_HALF_NS) reg_clk = ~reg_clk;

  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int high = 0;

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic judge(string name, logic value);
    checked++;
    if (!known(value)) begin
      unknown++;
      if (unknown <= 10) $error("%s is %b at %0t ps", name, value, $time);
    end else if (value !== 1'b0) begin
      high++;
      if (high <= 10) $error("%s is high at %0t ps with no stimulus after reset", name, $time);
    end
  endtask

  // Outputs on clk, sampled at the falling edge
  always @(negedge clk) begin
    if (checking) begin
      judge("sb_ready", sb_ready);
      judge("out_valid", out_valid);
      judge("mbist_done", mbist_done);
      judge("mbist_fail", mbist_fail);
      if (out_valid === 1'b1) begin
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          checked++;
          if (!known(out_beam[bit_index])) begin
            unknown++;
            $error("out_beam is %b with out_valid at %0t ps", out_beam, $time);
          end
        end
      end
    end
  end

  // reg_ack on reg_clk
  always @(negedge reg_clk) begin
    if (checking) judge("reg_ack", reg_ack);
`ifdef SFB_IRQ
    if (checking) judge("reg_irq", reg_irq);
`endif
  end

  // The resets go from X to asserted at time 0, before any clock edge, so no assertion sees the X state unreset.
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // Outputs come straight from flops with asynchronous resets, so one reg_clk period into the reset they must be known.
    #(2 * REG_CLK_HALF_NS);
    checking = 1'b1;
    #(RESET_NS - 2 * REG_CLK_HALF_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    #(IDLE_CYCLES * 2 * CLK_HALF_NS);
    $display("XPROP samples %0d unknown %0d high %0d", checked, unknown, high);
    $display("XPROP outputs sb_ready=%b out_valid=%b reg_ack=%b mbist_done=%b mbist_fail=%b",
             sb_ready, out_valid, reg_ack, mbist_done, mbist_fail);
    if (checked > 0 && unknown == 0 && high == 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end
endmodule
