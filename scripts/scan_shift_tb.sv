// Scan shift through every chain of a sfb netlist, with the chain lengths from scan_chains_pkg
`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real HALF_PERIOD_NS = 20.0;
  // Bits compared after the first one arrives, so that a wrong length cannot match by chance
  localparam int COMPARED = 128;
  localparam int CYCLES = MAX_LENGTH + COMPARED;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  sfb dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .sb_valid(1'b0),
    .sb_ready(),
    .sb_data(16'd0),
    .sb_beam(3'd0),
    .sb_subband(5'd0),
    .sb_frame_start(1'b0),
    .out_valid(),
    .out_data(),
    .out_beam(),
    .reg_req(1'b0),
    .reg_ack(),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_rdata(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_mode(1'b0),
    .mbist_done(),
    .mbist_fail()
  );

  // Both clocks at 40 ns, in phase
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) reg_clk = ~reg_clk;

  logic pattern [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  function automatic bit arrives_after(int chain, int lag);
    for (int cycle = lag; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== pattern[chain][cycle - lag]) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int failures;
    int measured;
    int matching;
    logic [31:0] state;

    // Each chain gets its own pseudo-random pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 + 32'h9E37_79B9 * chain;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][cycle] = state[0];
      end
    end

    // Sample at each falling edge, then present the next bit for the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(2 * HALF_PERIOD_NS);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      matching = 0;
      for (int lag = 1; lag <= CYCLES - COMPARED; lag++) begin
        if (arrives_after(chain, lag)) begin
          if (measured < 0) measured = lag;
          matching++;
        end
      end
      $display("CHAIN %0d length %0d arrives after %0d (%0d lags match)", chain, LENGTH[chain], measured, matching);
      $display("FIGURE scan_chain_%0d_shift_cycles %0d", chain, measured);
      if (measured != LENGTH[chain] || matching != 1) begin
        $error("chain %0d: the pattern arrives after %0d cycles, expected %0d", chain, measured, LENGTH[chain]);
        failures++;
      end
    end

    if (failures == 0) $display("SCAN SHIFT PASS %0d chains", CHAINS);
    else $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end
endmodule
