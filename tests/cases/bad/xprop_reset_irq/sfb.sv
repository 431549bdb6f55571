// A stand-in for sfb of revision 1.1 whose reg_irq flop has no reset, so it stays unknown after both resets
module sfb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        sb_valid,
  output logic        sb_ready,
  input  logic [15:0] sb_data,
  input  logic [2:0]  sb_beam,
  input  logic [4:0]  sb_subband,
  input  logic        sb_frame_start,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [2:0]  out_beam,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_mode,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        reg_irq
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_ready <= 1'b0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_beam <= '0;
      mbist_fail <= 1'b0;
    end else begin
      sb_ready <= 1'b0;
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
    end else begin
      mbist_done <= mbist_mode;
    end
  end

  always_ff @(posedge reg_clk) begin
    reg_irq <= reg_irq | reg_req;
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  assign scan_out = '0;
endmodule
