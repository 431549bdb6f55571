// Merge and gain: two dependent merge-map reads, the gain multiply and the frame-buffer
// write queue. A sample reads {beam, subband} for its carrier and used bit and, two cycles
// later, {beam, carrier} for the gain, so we take a new sample in any cycle except the one
// whose first read would meet an earlier sample's second read. Each sample keeps the map
// select it entered with through both reads. Gained words wait in an eight-entry queue for
// a frame-buffer bank that pass 0 is not reading, and the link holds back while the
// pipeline and the queue already carry eight.

module sfb_merge_gain (
  input  logic             clk,
  input  logic             rst_n,

  // samples from the link
  input  logic             sample_valid,
  input  logic             sample_write,
  input  logic             sample_frame_start,
  input  logic [15:0]      sample_data,
  input  logic [2:0]       sample_beam,
  input  logic [4:0]       sample_subband,
  input  logic             sample_parity,
  output logic             merge_ready,
  output logic             merge_idle,

  // map select
  input  logic             stopped,
  input  logic             swap_request,
  output logic             active_map,
  output logic             swap_pending,

  // register port access to the standby map
  input  logic             standby_request,
  input  logic             standby_write,
  input  logic [7:0]       standby_addr,
  input  logic [31:0]      standby_wdata,
  output logic             standby_grant,
  output logic [31:0]      standby_rdata,

  // merge map macros
  output logic [1:0]       map_en,
  output logic [1:0]       map_write,
  output logic [1:0][7:0]  map_addr,
  output logic [31:0]      map_wdata,
  input  logic [1:0][31:0] map_rdata,

  // frame buffer, pass-0 reads first
  input  logic             fb_read,
  input  logic             fb_read_bank,
  input  logic [7:0]       fb_read_addr,
  output logic [1:0]       frame_en,
  output logic [1:0]       frame_write,
  output logic [1:0][7:0]  frame_addr,
  output logic [15:0]      frame_wdata,

  // data block complete
  output logic             block_written,
  output logic [2:0]       block_written_beam,
  output logic             block_written_parity
);

  localparam int QUEUE_DEPTH = 8;

  logic        swap_requested;
  logic        swap_draining;
  logic        swap_now;
  logic        sample_map;
  logic        standby_map;
  logic        standby_macro;
  logic [1:0]  first_read;
  logic [1:0]  second_read;
  logic [1:0]  merge_reads;
  logic [1:0]  standby_access;
  logic        old_readers;

  // map read stages
  logic        lookup_valid;
  logic        lookup_map;
  logic [2:0]  lookup_beam;
  logic [4:0]  lookup_subband;
  logic        lookup_parity;
  logic [15:0] lookup_data;

  logic        carrier_valid;
  logic        carrier_map;
  logic [2:0]  carrier_beam;
  logic [4:0]  carrier_subband;
  logic        carrier_parity;
  logic [15:0] carrier_data;
  logic [31:0] carrier_word;

  logic        gain_wait_valid;
  logic        gain_wait_map;
  logic        gain_wait_used;
  logic [7:0]  gain_wait_address;
  logic        gain_wait_bank;
  logic [15:0] gain_wait_data;

  logic        gain_valid;
  logic        gain_map;
  logic        gain_used;
  logic [7:0]  gain_address;
  logic        gain_bank;
  logic [15:0] gain_data;
  logic [31:0] gain_word;

  logic        multiply_valid;
  logic [7:0]  multiply_address;
  logic        multiply_bank;
  logic [15:0] multiply_data;
  logic [15:0] multiply_gain;

  logic        add_valid;
  logic [7:0]  add_address;
  logic        add_bank;
  logic [24:0] product_low;
  logic [23:0] product_high;

  logic        round_valid;
  logic [7:0]  round_address;
  logic        round_bank;
  logic [31:0] product_sum;
  logic [15:0] gained;

  logic [3:0]  in_flight;
  logic [3:0]  in_flight_next;

  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic [7:0]  queue_address [QUEUE_DEPTH];
  logic        queue_bank [QUEUE_DEPTH];
  logic [15:0] queue_data [QUEUE_DEPTH];
  logic        queue_valid;
  logic [7:0]  head_address;
  logic        head_bank;
  logic        queue_write;
  logic [1:0]  engine_read;
  logic [1:0]  queue_store;

  // map select and swap
  assign swap_now     = sample_valid & sample_frame_start & swap_requested;
  assign sample_map   = active_map ^ swap_now;
  assign swap_pending = swap_requested | swap_draining;
  assign old_readers  = (lookup_valid & (lookup_map != active_map)) | (carrier_valid & (carrier_map != active_map));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_map     <= 1'b0;
      swap_requested <= 1'b0;
      swap_draining  <= 1'b0;
    end else begin
      if (swap_now) begin
        active_map     <= ~active_map;
        swap_requested <= 1'b0;
        swap_draining  <= 1'b1;
      end else if (swap_requested && stopped) begin
        active_map     <= ~active_map;
        swap_requested <= 1'b0;
      end else if (swap_request && !swap_pending) begin
        if (stopped) begin
          active_map <= ~active_map;
        end else begin
          swap_requested <= 1'b1;
        end
      end else if (swap_draining && !old_readers) begin
        swap_draining <= 1'b0;
      end
    end
  end

  // The merge reads go first and the register port takes a free cycle.
  assign standby_map = ~active_map;

  always_comb begin
    for (int map = 0; map < 2; map++) begin
      first_read[map]     = sample_valid & sample_write & (sample_map == map[0]);
      second_read[map]    = carrier_valid & (carrier_map == map[0]);
      merge_reads[map]    = first_read[map] | second_read[map];
      standby_access[map] = standby_request & (standby_map == map[0]) & ~merge_reads[map];
      map_en[map]         = merge_reads[map] | standby_access[map];
      map_write[map]      = standby_access[map] & standby_write;
      if (first_read[map]) begin
        map_addr[map] = {sample_beam, sample_subband};
      end else if (second_read[map]) begin
        map_addr[map] = {carrier_beam, map_rdata[map][20:16]};
      end else begin
        map_addr[map] = standby_addr;
      end
    end
  end

  assign map_wdata     = standby_wdata;
  assign standby_grant = |standby_access;

  always_ff @(posedge clk) begin
    if (standby_grant) begin
      standby_macro <= standby_map;
    end
  end

  assign standby_rdata = map_rdata[standby_macro];

  // map lookups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid    <= 1'b0;
      carrier_valid   <= 1'b0;
      gain_wait_valid <= 1'b0;
      gain_valid      <= 1'b0;
    end else begin
      lookup_valid    <= sample_valid & sample_write;
      carrier_valid   <= lookup_valid;
      gain_wait_valid <= carrier_valid;
      gain_valid      <= gain_wait_valid;
    end
  end

  assign carrier_word = map_rdata[carrier_map];
  assign gain_word    = map_rdata[gain_map];

  always_ff @(posedge clk) begin
    lookup_map        <= sample_map;
    lookup_beam       <= sample_beam;
    lookup_subband    <= sample_subband;
    lookup_parity     <= sample_parity;
    lookup_data       <= sample_data;

    carrier_map       <= lookup_map;
    carrier_beam      <= lookup_beam;
    carrier_subband   <= lookup_subband;
    carrier_parity    <= lookup_parity;
    carrier_data      <= lookup_data;

    gain_wait_map     <= carrier_map;
    gain_wait_used    <= carrier_word[21];
    gain_wait_address <= {carrier_parity, carrier_beam[2:1], carrier_subband};
    gain_wait_bank    <= carrier_beam[0];
    gain_wait_data    <= carrier_data;

    gain_map          <= gain_wait_map;
    gain_used         <= gain_wait_used;
    gain_address      <= gain_wait_address;
    gain_bank         <= gain_wait_bank;
    gain_data         <= gain_wait_data;
  end

  // gain multiply and rounding add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      add_valid      <= 1'b0;
      round_valid    <= 1'b0;
    end else begin
      multiply_valid <= gain_valid;
      add_valid      <= multiply_valid;
      round_valid    <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_address <= gain_address;
    multiply_bank    <= gain_bank;
    multiply_data    <= gain_data;
    multiply_gain    <= gain_used ? gain_word[15:0] : 16'd0;

    add_address      <= multiply_address;
    add_bank         <= multiply_bank;
    product_low      <= $signed(multiply_data) * $signed({1'b0, multiply_gain[7:0]});
    product_high     <= $signed(multiply_data) * $signed(multiply_gain[15:8]);

    round_address    <= add_address;
    round_bank       <= add_bank;
    product_sum      <= {{7{product_low[24]}}, product_low} + {product_high, 8'd0} + 32'd8192;
  end

  // round half up by 14 and saturate
  always_comb begin
    if (product_sum[31:29] == 3'b000 || product_sum[31:29] == 3'b111) begin
      gained = product_sum[29:14];
    end else if (product_sum[31]) begin
      gained = 16'h8000;
    end else begin
      gained = 16'h7FFF;
    end
  end

  // write queue
  assign queue_valid  = queue_count != 4'd0;
  assign head_address = queue_address[queue_head];
  assign head_bank    = queue_bank[queue_head];
  assign queue_write  = queue_valid & ~(fb_read & (fb_read_bank == head_bank));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (round_valid) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_write) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, round_valid} - {3'd0, queue_write};
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      queue_address[queue_tail] <= round_address;
      queue_bank[queue_tail]    <= round_bank;
      queue_data[queue_tail]    <= gained;
    end
  end

  // frame-buffer ports
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      engine_read[bank] = fb_read & (fb_read_bank == bank[0]);
      queue_store[bank] = queue_write & (head_bank == bank[0]);
      frame_en[bank]    = engine_read[bank] | queue_store[bank];
      frame_write[bank] = ~engine_read[bank];
      frame_addr[bank]  = engine_read[bank] ? fb_read_addr : head_address;
    end
  end

  assign frame_wdata = queue_data[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_written <= 1'b0;
    end else begin
      block_written <= queue_write & (head_address[4:0] == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write) begin
      block_written_beam   <= {head_address[6:5], head_bank};
      block_written_parity <= head_address[7];
    end
  end

  // Samples between the link and the frame buffer, counted against the queue depth so
  // that a full queue holds the link instead of the pipeline.
  assign in_flight_next = in_flight + {3'd0, sample_valid & sample_write} - {3'd0, queue_write};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  assign merge_ready = ~lookup_valid & (in_flight + {3'd0, sample_valid & sample_write} < 4'(QUEUE_DEPTH));
  assign merge_idle  = ~sample_valid & (in_flight == 4'd0);

endmodule
