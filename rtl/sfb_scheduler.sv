// Beam scheduler. Each beam has one frame-buffer slot for each frame parity.
// A slot is busy from the frame start that opens it until its block has
// finished pass 0, and the block becomes ready when its data has landed or,
// as a zero block, when its frame closes. Whenever the engine can take a
// block, the next ready block in round-robin order after the beam last
// started is launched.

module sfb_scheduler #(
  parameter int BLOCK_CYCLES = 128
) (
  input  logic       clk,
  input  logic       rst_n,

  // control
  input  logic       start_clear,
  input  logic       stopping,

  // frame events
  input  logic       frame_open,
  input  logic       frame_parity,
  input  logic       frame_close,
  input  logic [7:0] close_zero,
  input  logic [7:0] close_silent,
  input  logic       block_written,
  input  logic [2:0] block_written_beam,
  input  logic       block_written_parity,

  // slot release from the DCT-IV engine
  input  logic       slot_done,
  input  logic [2:0] slot_done_beam,
  input  logic       slot_done_parity,

  output logic [7:0] slot_busy0,
  output logic [7:0] slot_busy1,

  // block start
  output logic       start,
  output logic [2:0] start_beam,
  output logic       start_parity,
  output logic       start_zero,
  output logic       start_silent,
  output logic [2:0] start_bank
);

  localparam int TIMER_BITS = $clog2(BLOCK_CYCLES);

  logic [7:0]            busy_q [2];
  logic [7:0]            ready_q [2];
  logic [7:0]            zero_q [2];
  logic [7:0]            silent_q [2];
  logic [7:0]            next_parity_q;
  logic [2:0]            block_count_q [8];
  logic [2:0]            last_beam_q;
  logic                  first_frame_q;
  logic [TIMER_BITS-1:0] timer_q;

  logic                  start_q;
  logic [2:0]            start_beam_q;
  logic                  start_parity_q;
  logic                  start_zero_q;
  logic                  start_silent_q;
  logic [2:0]            start_bank_q;

  logic [7:0]            candidate;
  logic                  pick_found;
  logic [2:0]            pick_beam;
  logic                  launch;

  // next block of each beam, in frame order
  always_comb begin
    for (int beam = 0; beam < 8; beam++) begin
      candidate[beam] = ready_q[next_parity_q[beam]][beam];
    end
  end

  // round-robin pick
  always_comb begin
    pick_found = 1'b0;
    pick_beam  = '0;
    for (int step = 1; step <= 8; step++) begin
      if (!pick_found && candidate[3'(last_beam_q + step)]) begin
        pick_found = 1'b1;
        pick_beam  = 3'(last_beam_q + step);
      end
    end
  end

  wire pick_parity = next_parity_q[pick_beam];

  assign launch = pick_found && timer_q == 0 && !stopping && !start_clear;

  // launch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q        <= 1'b0;
      start_beam_q   <= '0;
      start_parity_q <= 1'b0;
      start_zero_q   <= 1'b0;
      start_silent_q <= 1'b0;
      start_bank_q   <= '0;
      last_beam_q    <= 3'd7;
      timer_q        <= '0;
      next_parity_q  <= '0;
      first_frame_q  <= 1'b1;
      for (int beam = 0; beam < 8; beam++) begin
        block_count_q[beam] <= '0;
      end
    end else if (start_clear) begin
      start_q       <= 1'b0;
      last_beam_q   <= 3'd7;
      first_frame_q <= 1'b1;
      for (int beam = 0; beam < 8; beam++) begin
        block_count_q[beam] <= '0;
      end
    end else begin
      start_q <= launch;

      if (launch) begin
        start_beam_q               <= pick_beam;
        start_parity_q             <= pick_parity;
        start_zero_q               <= zero_q[pick_parity][pick_beam];
        start_silent_q             <= silent_q[pick_parity][pick_beam];
        start_bank_q               <= block_count_q[pick_beam];
        block_count_q[pick_beam]   <= block_count_q[pick_beam] + 1'b1;
        next_parity_q[pick_beam]   <= !pick_parity;
        last_beam_q                <= pick_beam;
        timer_q                    <= TIMER_BITS'(BLOCK_CYCLES - 1);
      end else if (timer_q != 0) begin
        timer_q <= timer_q - 1'b1;
      end

      // The first frame after a clear sets the parity every beam starts from.
      if (frame_open && first_frame_q) begin
        next_parity_q <= {8{frame_parity}};
        first_frame_q <= 1'b0;
      end
    end
  end

  // slot events
  logic [7:0] opens [2];
  logic [7:0] closes_zero [2];
  logic [7:0] written [2];
  logic [7:0] launched [2];
  logic [7:0] released [2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int beam = 0; beam < 8; beam++) begin
        opens[parity][beam]       = frame_open && frame_parity == 1'(parity);
        closes_zero[parity][beam] = frame_close && frame_parity != 1'(parity) && close_zero[beam];
        written[parity][beam]     = block_written && block_written_beam == 3'(beam)
                                 && block_written_parity == 1'(parity);
        launched[parity][beam]    = launch && pick_beam == 3'(beam) && pick_parity == 1'(parity);
        released[parity][beam]    = slot_done && slot_done_beam == 3'(beam)
                                 && slot_done_parity == 1'(parity);
      end
    end
  end

  // slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int parity = 0; parity < 2; parity++) begin
        busy_q[parity]   <= '0;
        ready_q[parity]  <= '0;
        zero_q[parity]   <= '0;
        silent_q[parity] <= '0;
      end
    end else if (start_clear) begin
      for (int parity = 0; parity < 2; parity++) begin
        busy_q[parity]   <= '0;
        ready_q[parity]  <= '0;
        zero_q[parity]   <= '0;
        silent_q[parity] <= '0;
      end
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        busy_q[parity] <= opens[parity] | (busy_q[parity] & ~released[parity]);

        if (stopping) begin
          ready_q[parity] <= '0;
        end else begin
          ready_q[parity] <= (ready_q[parity] & ~launched[parity]) | written[parity] | closes_zero[parity];
        end

        if (frame_open && frame_parity == 1'(parity)) begin
          zero_q[parity]   <= '0;
          silent_q[parity] <= '0;
        end else if (frame_close && frame_parity != 1'(parity)) begin
          zero_q[parity]   <= close_zero;
          silent_q[parity] <= close_zero & close_silent;
        end
      end
    end
  end

  assign slot_busy0 = busy_q[0];
  assign slot_busy1 = busy_q[1];

  assign start        = start_q;
  assign start_beam   = start_beam_q;
  assign start_parity = start_parity_q;
  assign start_zero   = start_zero_q;
  assign start_silent = start_silent_q;
  assign start_bank   = start_bank_q;

  assert property (@(posedge clk) disable iff (!rst_n)
    !(frame_open && (frame_parity ? |busy_q[1] : |busy_q[0])))
    else $error("frame opened on a busy slot");

endmodule
