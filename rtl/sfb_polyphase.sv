// Polyphase filter and overlap-add. A block takes 128 cycles, four for each
// output sample j. In cycle c of a sample, lane 0 reads history bank c and
// lane 1 bank c + 4 at the same word {beam, row}, and one tap word at
// {age of bank c, j} serves both lanes. Lane 0 starts its sum from the
// rounding constant, so the output is the saturated sum of both lanes >>> 14.

module sfb_polyphase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // block start
  input  logic        start,
  input  logic [2:0]  start_beam,
  input  logic [2:0]  start_bank,
  input  logic        start_silent,
  output logic        busy,

  // history reads
  output logic        rd_valid,
  output logic [1:0]  rd_phase,
  output logic [7:0]  rd_addr,
  input  logic [15:0] hist_rdata [8],

  // tap memory
  output logic        tap_read,
  output logic [7:0]  tap_addr,
  input  logic [31:0] tap_rdata,

  // output port
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [2:0]  out_beam
);

  localparam logic signed [35:0] OUT_ROUND = 36'sd1 <<< 13;
  localparam int STAGES = 6;

  typedef struct packed {
    logic       valid;
    logic [1:0] phase;
    logic [2:0] beam;
    logic       silent;
  } stage_t;

  function automatic logic [15:0] sat16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7FFF;
    end else if (value < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic               running_q;
  logic [6:0]         count_q;
  logic [2:0]         beam_q;
  logic [2:0]         bank_q;
  logic               silent_q;

  logic               tap_stage_valid_q;
  logic [7:0]         tap_stage_addr_q;
  logic               tap_read_q;
  logic [7:0]         tap_addr_q;

  stage_t             stage_q [1:STAGES];

  logic               lane_enable;
  logic signed [35:0] acc0;
  logic signed [35:0] acc1;

  logic               out_valid_q;
  logic [15:0]        out_data_q;
  logic [2:0]         out_beam_q;

  wire [1:0] phase = count_q[1:0];
  wire [4:0] j     = count_q[6:2];
  wire [2:0] age   = bank_q - {1'b0, phase};

  // Blocks of odd age use rows 0 to 15 and even age rows 16 to 31, and
  // the second half of the samples reads the next age's rows backwards.
  wire [4:0] row = {~j[4], j[3:0]} ^ {5{age[0] ^ j[4]}};

  // sample counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      count_q   <= '0;
      beam_q    <= '0;
      bank_q    <= '0;
      silent_q  <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      count_q   <= '0;
      beam_q    <= start_beam;
      bank_q    <= start_bank;
      silent_q  <= start_silent;
    end else if (running_q) begin
      count_q <= count_q + 1'b1;
      if (count_q == 7'd127) begin
        running_q <= 1'b0;
      end
    end
  end

  // history read request, registered by the history
  assign rd_valid = running_q;
  assign rd_phase = phase;
  assign rd_addr  = {beam_q, row};

  // tap read, one cycle behind the history read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_stage_valid_q <= 1'b0;
      tap_stage_addr_q  <= '0;
      tap_read_q        <= 1'b0;
      tap_addr_q        <= '0;
    end else begin
      tap_stage_valid_q <= running_q;
      tap_stage_addr_q  <= {age, j};
      tap_read_q        <= tap_stage_valid_q;
      tap_addr_q        <= tap_stage_addr_q;
    end
  end

  assign tap_read = tap_read_q;
  assign tap_addr = tap_addr_q;

  // control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_q[stage] <= '0;
      end
    end else begin
      stage_q[1] <= '{valid: running_q, phase: phase, beam: beam_q, silent: silent_q};
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_q[stage] <= stage_q[stage - 1];
      end
    end
  end

  assign busy = running_q
             || stage_q[1].valid || stage_q[2].valid || stage_q[3].valid
             || stage_q[4].valid || stage_q[5].valid || stage_q[6].valid;
  assign lane_enable = busy;

  // MAC lanes, sample from the bank read three cycles ago
  sfb_mac_lane #(
    .ACC_INIT (OUT_ROUND)
  ) u_lane0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (lane_enable),
    .first        (stage_q[3].phase == 2'd0),
    .sample       (hist_rdata[{1'b0, stage_q[3].phase}]),
    .coefficient  (tap_rdata[15:0]),
    .acc          (acc0)
  );

  sfb_mac_lane u_lane1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (lane_enable),
    .first        (stage_q[3].phase == 2'd0),
    .sample       (hist_rdata[{1'b1, stage_q[3].phase}]),
    .coefficient  (tap_rdata[31:16]),
    .acc          (acc1)
  );

  // final add and output register
  wire               emit  = stage_q[STAGES].valid && stage_q[STAGES].phase == 2'd3;
  wire signed [35:0] total = acc0 + acc1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
      out_beam_q  <= '0;
    end else begin
      out_valid_q <= emit && !stage_q[STAGES].silent;
      if (emit) begin
        out_data_q <= sat16(total[35:14]);
        out_beam_q <= stage_q[STAGES].beam;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;
  assign out_beam  = out_beam_q;

endmodule
