// DCT-IV engine. A block runs in passes of 32 cycles, and in pass P lane L
// accumulates row 16 + P * DCT_LANES + L (mod 32) from one broadcast sample
// and one coefficient a cycle. Pass 0 reads the block's frame-buffer slot and
// fills the block register, the later passes broadcast from that register,
// and a zero block broadcasts zeros throughout. The rounded lane results of
// each pass go to the history write-back queue.

module sfb_dct_engine #(
  parameter int DCT_LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // block start
  input  logic        start,
  input  logic [2:0]  start_beam,
  input  logic        start_parity,
  input  logic        start_zero,
  input  logic        start_silent,
  input  logic [2:0]  start_bank,
  output logic        busy,

  // frame-buffer slot released after pass 0
  output logic        slot_done,
  output logic [2:0]  slot_done_beam,
  output logic        slot_done_parity,

  // frame buffer
  output logic        fb_read,
  output logic        fb_read_bank,
  output logic [7:0]  fb_read_addr,
  input  logic [15:0] fb_rdata0,
  input  logic [15:0] fb_rdata1,

  // modulation memories
  output logic        mod_read,
  output logic [7:0]  mod_addr,
  input  logic [63:0] mod_rdata0,
  input  logic [63:0] mod_rdata1,

  // pass results
  output logic        wb_load,
  output logic [15:0] wb_data [DCT_LANES],
  output logic [2:0]  wb_beam,
  output logic [2:0]  wb_bank,
  output logic [4:0]  wb_row,

  // polyphase start
  output logic        poly_start,
  output logic [2:0]  poly_beam,
  output logic [2:0]  poly_bank,
  output logic        poly_silent
);

  localparam int PASSES       = 32 / DCT_LANES;
  localparam int BLOCK_CYCLES = 32 * PASSES;
  localparam int COUNT_BITS   = $clog2(BLOCK_CYCLES);
  localparam int PASS_BITS    = COUNT_BITS - 5;

  // The polyphase starts this many cycles after the block, so that all results
  // of a pass are in the history bank before the first of them is read. With 8
  // lanes the last write of pass P reaches the bank by cycle 32P + 50 and the
  // first read of its rows comes at 32P + POLY_DELAY + 2. With 4 lanes pass 3
  // binds: written by cycle 141, its rows are read from output sample 12 on.
  localparam int POLY_DELAY = (DCT_LANES == 8) ? 49 : 92;

  localparam logic signed [35:0] DCT_ROUND = 36'sd1 <<< 16;

  function automatic logic [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic                  running_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [2:0]            beam_q;
  logic                  parity_q;
  logic                  zero_q;
  logic                  silent_q;
  logic [2:0]            bank_q;
  logic                  read_q;
  logic [2:0]            drain_q;

  logic                  stage_b_valid_q;
  logic [COUNT_BITS-1:0] stage_b_count_q;
  logic                  stage_b_zero_q;
  logic                  stage_b_fb_bank_q;
  logic                  stage_c_valid_q;
  logic [COUNT_BITS-1:0] stage_c_count_q;
  logic                  stage_c_zero_q;
  logic                  stage_c_fb_bank_q;
  logic                  capture_q;

  logic                  first_q;
  logic [2:0]            last_q;
  logic                  result_load_q;
  logic [2:0]            result_beam_q;
  logic [2:0]            result_bank_q;
  logic [PASS_BITS-1:0]  result_pass_q;

  logic signed [15:0]    broadcast_q;
  logic [15:0]           block_q [32];
  logic                  block_clk;
  logic                  lane_enable;
  logic signed [35:0]    lane_acc [DCT_LANES];

  wire [PASS_BITS-1:0] pass         = count_q[COUNT_BITS-1:5];
  wire [4:0]           k            = count_q[4:0];
  wire                 last_cycle   = count_q == COUNT_BITS'(BLOCK_CYCLES - 1);
  wire [PASS_BITS-1:0] stage_c_pass = stage_c_count_q[COUNT_BITS-1:5];
  wire [4:0]           stage_c_k    = stage_c_count_q[4:0];
  wire [15:0]          fb_word      = stage_c_fb_bank_q ? fb_rdata1 : fb_rdata0;

  // block counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      count_q   <= '0;
      beam_q    <= '0;
      parity_q  <= 1'b0;
      zero_q    <= 1'b0;
      silent_q  <= 1'b0;
      bank_q    <= '0;
      read_q    <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      count_q   <= '0;
      beam_q    <= start_beam;
      parity_q  <= start_parity;
      zero_q    <= start_zero;
      silent_q  <= start_silent;
      bank_q    <= start_bank;
      read_q    <= !start_zero;
    end else begin
      if (running_q) begin
        count_q <= count_q + 1'b1;
      end
      if (last_cycle) begin
        running_q <= 1'b0;
      end
      read_q <= running_q && count_q < COUNT_BITS'(31) && !zero_q;
    end
  end

  // pipeline tail after the last cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= '0;
    end else if (start || running_q) begin
      drain_q <= 3'd6;
    end else if (drain_q != 0) begin
      drain_q <= drain_q - 1'b1;
    end
  end

  assign busy        = running_q || drain_q != 0;
  assign lane_enable = busy;

  // frame-buffer reads in pass 0
  assign fb_read      = read_q;
  assign fb_read_bank = beam_q[0];
  assign fb_read_addr = {parity_q, beam_q[2:1], k};

  assign slot_done        = running_q && pass == 0 && k == 5'd31;
  assign slot_done_beam   = beam_q;
  assign slot_done_parity = parity_q;

  // stages B and C follow the frame-buffer read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_valid_q   <= 1'b0;
      stage_b_count_q   <= '0;
      stage_b_zero_q    <= 1'b0;
      stage_b_fb_bank_q <= 1'b0;
      stage_c_valid_q   <= 1'b0;
      stage_c_count_q   <= '0;
      stage_c_zero_q    <= 1'b0;
      stage_c_fb_bank_q <= 1'b0;
      capture_q         <= 1'b0;
    end else begin
      stage_b_valid_q   <= running_q;
      stage_b_count_q   <= count_q;
      stage_b_zero_q    <= zero_q;
      stage_b_fb_bank_q <= beam_q[0];
      stage_c_valid_q   <= stage_b_valid_q;
      stage_c_count_q   <= stage_b_count_q;
      stage_c_zero_q    <= stage_b_zero_q;
      stage_c_fb_bank_q <= stage_b_fb_bank_q;
      capture_q         <= stage_b_valid_q && stage_b_count_q[COUNT_BITS-1:5] == 0 && !stage_b_zero_q;
    end
  end

  // coefficient read, two cycles after the sample's read
  assign mod_read = stage_c_valid_q;
  assign mod_addr = 8'(stage_c_count_q);

  // block register
  sfb_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (capture_q),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_q[stage_c_k] <= fb_word;
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (stage_c_zero_q) begin
      broadcast_q <= '0;
    end else if (stage_c_pass == 0) begin
      broadcast_q <= fb_word;
    end else begin
      broadcast_q <= block_q[stage_c_k];
    end
  end

  // first and last sample of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q       <= 1'b0;
      last_q        <= '0;
      result_load_q <= 1'b0;
    end else begin
      first_q       <= stage_c_valid_q && stage_c_k == 5'd0;
      last_q        <= {last_q[1:0], stage_c_valid_q && stage_c_k == 5'd31};
      result_load_q <= last_q[2];
    end
  end

  // where the pass results go
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_beam_q <= '0;
      result_bank_q <= '0;
      result_pass_q <= '0;
    end else if (running_q && k == 5'd31) begin
      result_beam_q <= beam_q;
      result_bank_q <= bank_q;
      result_pass_q <= pass;
    end
  end

  // MAC lanes
  for (genvar lane = 0; lane < DCT_LANES; lane++) begin : g_lane
    wire [15:0] coefficient = (lane < 4) ? mod_rdata0[16 * (lane % 4) +: 16]
                                         : mod_rdata1[16 * (lane % 4) +: 16];

    sfb_mac_lane #(
      .ACC_INIT (DCT_ROUND)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .clock_enable (lane_enable),
      .first        (first_q),
      .sample       (broadcast_q),
      .coefficient  (coefficient),
      .acc          (lane_acc[lane])
    );

    assign wb_data[lane] = sat16(lane_acc[lane][35:17]);
  end

  assign wb_load = result_load_q;
  assign wb_beam = result_beam_q;
  assign wb_bank = result_bank_q;
  assign wb_row  = 5'(16 + int'(result_pass_q) * DCT_LANES);

  // polyphase start
  assign poly_start  = running_q && count_q == COUNT_BITS'(POLY_DELAY - 1);
  assign poly_beam   = beam_q;
  assign poly_bank   = bank_q;
  assign poly_silent = silent_q;

endmodule
