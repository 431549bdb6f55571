// Multiply-accumulate lane: 16x16 multiply split over two stages, 36-bit accumulator

module sfb_mac_lane #(
  parameter logic signed [35:0] ACC_INIT = '0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clock_enable,
  input  logic               first,
  input  logic signed [15:0] sample,
  // arrives one cycle after its sample, from a memory wrapper's output register
  input  logic signed [15:0] coefficient,
  output logic signed [35:0] acc
);

  logic gated_clk;

  logic signed [15:0] sample_q;
  logic               first_q;
  logic signed [23:0] low_q;
  logic signed [23:0] high_q;
  logic               first_sum_q;
  logic signed [35:0] acc_q;

  sfb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // lane copy of the sample
  always_ff @(posedge gated_clk) begin
    sample_q <= sample;
  end

  // partial-product rows
  always_ff @(posedge gated_clk) begin
    low_q  <= sample_q * $signed({1'b0, coefficient[7:0]});
    high_q <= sample_q * $signed(coefficient[15:8]);
  end

  // accumulate, restarting from ACC_INIT on the first product of a sum
  always_ff @(posedge gated_clk) begin
    acc_q <= (first_sum_q ? ACC_INIT : acc_q) + (36'(high_q) <<< 8) + 36'(low_q);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q     <= 1'b0;
      first_sum_q <= 1'b0;
    end else begin
      first_q     <= first;
      first_sum_q <= first_q;
    end
  end

  assign acc = acc_q;

endmodule
