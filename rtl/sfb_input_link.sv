// Subband input link: pin capture, skid buffer, frame-start handling and sample checks.
// The sb_* pins go straight into flops, and a taken sample moves into a two-entry skid
// buffer one cycle later. The head leaves for the merge stage when the merge stage has a
// slot. A frame-start head first waits for its frame-buffer slots, then closes the old
// frame and opens the new one in the same cycle as it leaves, and is checked against the
// new frame state.

module sfb_input_link (
  input  logic        clk,
  input  logic        rst_n,

  // subband pins
  input  logic        sb_valid,
  output logic        sb_ready,
  input  logic [15:0] sb_data,
  input  logic [2:0]  sb_beam,
  input  logic [4:0]  sb_subband,
  input  logic        sb_frame_start,

  // control
  input  logic        running,
  input  logic        start_clear,
  input  logic [7:0]  beam_enable,
  output logic [7:0]  beam_active,

  // frame events to the engine
  input  logic [7:0]  slot_busy0,
  input  logic [7:0]  slot_busy1,
  output logic        frame_open,
  output logic        frame_parity,
  output logic        frame_close,
  output logic [7:0]  close_zero,
  output logic [7:0]  close_silent,

  // samples to the merge stage
  input  logic        merge_ready,
  output logic        sample_valid,
  output logic        sample_write,
  output logic        sample_frame_start,
  output logic [15:0] sample_data,
  output logic [2:0]  sample_beam,
  output logic [4:0]  sample_subband,
  output logic        sample_parity,

  // counter events
  output logic        order_drop,
  output logic        disabled_drop,
  output logic [3:0]  lost_blocks
);

  localparam logic [3:0] ZERO_BLOCKS_TO_ENABLE = 4'd8;

  logic        pin_valid;
  logic        pin_ready;
  logic [15:0] pin_data;
  logic [2:0]  pin_beam;
  logic [4:0]  pin_subband;
  logic        pin_frame_start;
  logic        taken;
  logic        push;

  logic [1:0]  skid_count;
  logic [15:0] skid_data [2];
  logic [2:0]  skid_beam [2];
  logic [4:0]  skid_subband [2];
  logic        skid_frame_start [2];
  logic [2:0]  skid_count_next;
  logic        push_index;

  logic        head_valid;
  logic [15:0] head_data;
  logic [2:0]  head_beam;
  logic [4:0]  head_subband;
  logic        head_frame_start;
  logic        new_parity;
  logic [7:0]  new_slots_busy;
  logic        slot_wait;
  logic        pop;

  logic        frame_opened;
  logic        parity;
  logic [4:0]  expected [8];
  logic [7:0]  complete;
  logic [7:0]  active;
  logic [3:0]  zero_count [8];
  logic [3:0]  zero_count_next [8];
  logic [7:0]  active_next;
  logic [7:0]  closing_zero;
  logic [7:0]  lost;
  logic [3:0]  lost_total;

  logic        check_opened;
  logic        check_active;
  logic        check_complete;
  logic [4:0]  check_expected;
  logic        accept;
  logic        disabled;

  // pin capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= sb_valid;
      pin_ready <= sb_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data        <= sb_data;
    pin_beam        <= sb_beam;
    pin_subband     <= sb_subband;
    pin_frame_start <= sb_frame_start;
  end

  assign taken = pin_valid & pin_ready;
  assign push  = taken & running;

  // skid buffer head
  assign head_valid       = skid_count != 2'd0;
  assign head_data        = skid_data[0];
  assign head_beam        = skid_beam[0];
  assign head_subband     = skid_subband[0];
  assign head_frame_start = skid_frame_start[0];

  // frame-start slot wait
  assign new_parity     = ~parity;
  assign new_slots_busy = new_parity ? slot_busy1 : slot_busy0;
  assign slot_wait      = head_valid & head_frame_start & (new_slots_busy != 8'd0);
  assign pop            = running & head_valid & merge_ready & ~slot_wait;

  // frame close and next activity
  always_comb begin
    for (int beam = 0; beam < 8; beam++) begin
      closing_zero[beam] = frame_opened & ~complete[beam];
      if (!frame_opened) begin
        zero_count_next[beam] = zero_count[beam];
      end else if (complete[beam]) begin
        zero_count_next[beam] = 4'd0;
      end else if (zero_count[beam] == ZERO_BLOCKS_TO_ENABLE) begin
        zero_count_next[beam] = ZERO_BLOCKS_TO_ENABLE;
      end else begin
        zero_count_next[beam] = zero_count[beam] + 4'd1;
      end
      active_next[beam] = beam_enable[beam] & (active[beam] | zero_count_next[beam] == ZERO_BLOCKS_TO_ENABLE);
    end
  end

  assign lost = active & closing_zero;

  always_comb begin
    lost_total = 4'd0;
    for (int beam = 0; beam < 8; beam++) begin
      lost_total = lost_total + {3'd0, lost[beam]};
    end
  end

  // A frame-start sample is checked against the frame it opens.
  assign check_opened   = frame_opened | head_frame_start;
  assign check_active   = head_frame_start ? active_next[head_beam] : active[head_beam];
  assign check_complete = head_frame_start ? 1'b0 : complete[head_beam];
  assign check_expected = head_frame_start ? 5'd0 : expected[head_beam];

  assign accept   = check_opened & check_active & ~check_complete & (head_subband == check_expected);
  assign disabled = check_opened & ~check_active;

  // frame and beam state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_opened <= 1'b0;
      parity       <= 1'b1;
      complete     <= 8'd0;
      active       <= 8'd0;
      for (int beam = 0; beam < 8; beam++) begin
        expected[beam]   <= 5'd0;
        zero_count[beam] <= ZERO_BLOCKS_TO_ENABLE;
      end
    end else if (start_clear) begin
      frame_opened <= 1'b0;
      parity       <= 1'b1;
      complete     <= 8'd0;
      active       <= 8'd0;
      for (int beam = 0; beam < 8; beam++) begin
        expected[beam]   <= 5'd0;
        zero_count[beam] <= ZERO_BLOCKS_TO_ENABLE;
      end
    end else if (pop) begin
      if (head_frame_start) begin
        frame_opened <= 1'b1;
        parity       <= new_parity;
        active       <= active_next;
        for (int beam = 0; beam < 8; beam++) begin
          zero_count[beam] <= zero_count_next[beam];
        end
      end
      for (int beam = 0; beam < 8; beam++) begin
        if (accept && head_beam == 3'(beam)) begin
          expected[beam] <= head_subband + 5'd1;
          complete[beam] <= head_subband == 5'd31;
        end else if (head_frame_start) begin
          expected[beam] <= 5'd0;
          complete[beam] <= 1'b0;
        end
      end
    end
  end

  assign beam_active = active;

  // skid buffer, flushed when stopping
  assign skid_count_next = {1'b0, skid_count} + {2'd0, push} - {2'd0, pop};
  assign push_index      = skid_count_next == 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else if (!running) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_data[0]        <= skid_data[1];
      skid_beam[0]        <= skid_beam[1];
      skid_subband[0]     <= skid_subband[1];
      skid_frame_start[0] <= skid_frame_start[1];
    end
    if (push) begin
      skid_data[push_index]        <= pin_data;
      skid_beam[push_index]        <= pin_beam;
      skid_subband[push_index]     <= pin_subband;
      skid_frame_start[push_index] <= pin_frame_start;
    end
  end

  // Ready counts the sample that may be taken at this edge and the next, so the skid
  // buffer never overflows even if the head does not move.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_ready <= 1'b0;
    end else begin
      sb_ready <= running & ~slot_wait & (skid_count_next + {2'd0, sb_ready} <= 3'd1);
    end
  end

  // sample register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      sample_write  <= 1'b0;
      order_drop    <= 1'b0;
      disabled_drop <= 1'b0;
    end else begin
      sample_valid  <= pop;
      sample_write  <= pop & accept;
      order_drop    <= pop & ~accept & ~disabled;
      disabled_drop <= pop & disabled;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sample_frame_start <= head_frame_start;
      sample_data        <= head_data;
      sample_beam        <= head_beam;
      sample_subband     <= head_subband;
      sample_parity      <= head_frame_start ? new_parity : parity;
    end
  end

  // frame events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open   <= 1'b0;
      frame_parity <= 1'b0;
      frame_close  <= 1'b0;
      close_zero   <= 8'd0;
      close_silent <= 8'd0;
      lost_blocks  <= 4'd0;
    end else begin
      frame_open   <= pop & head_frame_start;
      frame_close  <= pop & head_frame_start & frame_opened;
      if (pop && head_frame_start) begin
        frame_parity <= new_parity;
        close_zero   <= closing_zero;
        close_silent <= closing_zero & ~active;
        lost_blocks  <= lost_total;
      end else begin
        close_zero   <= 8'd0;
        close_silent <= 8'd0;
        lost_blocks  <= 4'd0;
      end
    end
  end

endmodule
