// Self-checking top-level testbench of sfb, with its own bit-exact model

`timescale 1ns / 1ps

module sfb_tb;
  import sfb_tb_pkg::*;

  // Ports
  logic clk = 1'b0;
  logic rst_n = !$test$plusargs("cold_start");
  logic reg_clk = 1'b0;
  logic reg_rst_n = !$test$plusargs("cold_start");
  logic sb_valid = 1'b0;
  wire sb_ready;
  logic [15:0] sb_data = '0;
  logic [2:0] sb_beam = '0;
  logic [4:0] sb_subband = '0;
  logic sb_frame_start = 1'b0;
  wire out_valid;
  wire [15:0] out_data;
  wire [2:0] out_beam;
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic mbist_mode = 1'b0;
  wire mbist_done;
  wire mbist_fail;

  sfb dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .sb_valid(sb_valid),
    .sb_ready(sb_ready),
    .sb_data(sb_data),
    .sb_beam(sb_beam),
    .sb_subband(sb_subband),
    .sb_frame_start(sb_frame_start),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_beam(out_beam),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_mode(mbist_mode),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // ---------------------------------------------------------------------
  // Bench state

  string test_name = "peak";
  int seed = 1;
  int errors = 0;

  real clk_period_ns = 7.272;
  real reg_period_ns = 40.0;
  real reg_phase_ns = 0.0;
  bit clocks_running = 1'b0;

  longint cycle = 0;
  longint reg_cycle = 0;
  bit core_reset_at_edge = 1'b0;
  bit reg_reset_at_edge = 1'b0;
  bit core_checks = 1'b0;
  bit reg_checks = 1'b0;
  int core_reset_reg_edges = 0;

  // Own generator, so that every simulator sees the same stimulus
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  typedef struct packed {
    logic frame_start;
    logic [2:0] beam;
    logic [4:0] subband;
    logic [15:0] data;
    logic [31:0] release_cycle;
    logic [15:0] marker;
  } sample_t;

  sample_t source_queue [$];
  bit source_no_hold = 1'b0;
  bit hold_frame_start = 1'b0;
  int source_idle_percent = 0;
  bit offered = 1'b0;
  bit offer_taken = 1'b0;
  longint marker_cycle [int];

  // Input link statistics and frame-start settling
  bit link_window = 1'b0;
  longint link_window_cycles = 0;
  longint link_ready_low = 0;
  longint link_stalls = 0;
  bit frame_start_settling = 1'b0;
  int accepted_since_frame_start = 0;
  int ready_high_run = 0;
  longint ready_high_cycle = 0;

  // Tables and merge maps
  int coefficient [SUBBANDS][SUBBANDS];
  int tap [AGES][SUBBANDS];
  logic [63:0] modulation_word [2][MODULATION_WORDS];
  logic [31:0] tap_word [TAP_WORDS];
  bit tables_valid = 1'b0;

  logic [31:0] map_word [2][MAP_WORDS];
  bit map_known [2][MAP_WORDS];
  bit map_select = 1'b0;
  bit map_reset_value = 1'b0;
  bit swap_pending = 1'b0;
  bit swap_unconfirmed = 1'b0;
  logic [31:0] map_plan [MAP_WORDS];

  localparam int SNAPSHOTS = 192;
  logic [32:0] snapshot [SNAPSHOTS][MAP_WORDS];
  logic [7:0] snapshot_used_by [SNAPSHOTS];
  int snapshot_count = 0;
  int current_snapshot = 0;

  // Engine, frames and blocks
  typedef enum int {ENGINE_STOPPED, ENGINE_STARTING, ENGINE_RUNNING, ENGINE_STOPPING} engine_t;

  engine_t engine = ENGINE_STOPPED;
  bit restart_requested = 1'b0;
  longint start_request_cycle = 0;
  longint start_write_cycle = 0;
  longint stopping_grace_cycle = 0;
  bit release_source_at_start = 1'b0;
  longint stop_ack_cycle = 0;
  longint restart_ack_cycle = 0;
  int restart_checks = 0;
  longint restart_gap = 0;
  logic [7:0] beam_enable = '0;
  bit frame_open = 1'b0;
  int expected_subband [BEAMS];
  bit beam_active [BEAMS];
  int zero_blocks [BEAMS];
  logic [15:0] block_data [BEAMS][SUBBANDS];
  longint frames_since_start = 0;
  longint frame_start_cycle = 0;
  longint accepted_count = 0;
  longint last_accept_cycle = 0;

  longint order_drops = 0;
  longint disabled_drops = 0;
  longint lost_blocks = 0;
  longint frame_count = 0;
  bit counters_known = 1'b1;
  logic [3:0] err_model = '0;

  typedef struct packed {
    logic zero;
    logic active;
    logic [15:0] snapshot_id;
    logic [31:0] frame;
    logic [SUBBANDS*16-1:0] data;
  } block_t;

  block_t block_queue [BEAMS][$];
  logic [15:0] history [BEAMS][AGES][SUBBANDS];
  logic [15:0] expected_output [BEAMS][SUBBANDS];
  longint expected_frame [BEAMS];
  int discarded_blocks = 0;

  // Output checker
  int output_index [BEAMS];
  longint output_last_cycle [BEAMS];
  longint block_start_cycle [BEAMS];
  longint blocks_emitted [BEAMS];
  int open_block_beam = -1;
  longint last_output_cycle = -1000;
  longint outputs_total = 0;
  longint outputs_zero = 0;
  longint outputs_saturated = 0;
  longint window_start = 0;
  longint window_end = 0;
  longint window_outputs = 0;
  bit window_gaps = 1'b0;

  // Register master
  bit reg_busy = 1'b0;
  longint transfer_request_cycle = 0;
  longint transfer_ack_cycle = 0;
  real transfer_request_time = 0.0;
  real transfer_ack_time = 0.0;
  longint transfer_request_accepted = 0;
  longint transfer_ack_accepted = 0;

  // ---------------------------------------------------------------------
  // Random numbers, errors and the end of a run

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = unsigned'(high - low + 1);
    return low + int'(random32() % span);
  endfunction


  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors == 40)
      $display("further errors are counted but not shown");
  endfunction

  function automatic void end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endfunction

  // ---------------------------------------------------------------------
  // Clocks


  initial begin
    wait (clocks_running);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_running);
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  function automatic real distance_to_edge(real now, real start, real half);
    real phase;
    phase = now - start - half * $floor((now - start) / half);
    return (phase < half - phase) ? phase : half - phase;
  endfunction

  // Asynchronous inputs are changed clear of both clocks' edges, so that
  // the bench and the design agree on which edge saw the change.
  task automatic wait_clear_of_edges();
    /*verilator unroll_disable*/
    for (int tries = 0; tries < 40; tries++) begin
      if (distance_to_edge($realtime, 0.0, clk_period_ns / 2.0) > 0.4
          && distance_to_edge($realtime, reg_phase_ns, reg_period_ns / 2.0) > 0.4)
        return;
      #(0.5);
    end
  endtask

  // ---------------------------------------------------------------------
  // Edge counters and reset tracking


  always @(posedge clk) begin
    cycle = cycle + 1;
    core_reset_at_edge = !rst_n;
    if (core_reset_at_edge)
      core_checks = 1'b1;
    take_sample();
  end

  always @(negedge clk) begin
    check_core_outputs();
    drive_source();
    track_input_link();
  end

  logic reg_ack_before = 1'b0;

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    reg_reset_at_edge = !reg_rst_n;
    if (reg_reset_at_edge)
      reg_checks = 1'b1;
    if (rst_n)
      core_reset_reg_edges = 0;
    else
      core_reset_reg_edges++;
  end

  always @(negedge reg_clk) begin
    if (reg_checks) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      if (reg_reset_at_edge && reg_ack !== 1'b0)
        fail("reg_ack is high while reg_rst_n is asserted");
      // The register side needs its synchronizer to see a core reset
      if (core_reset_reg_edges >= 4 && reg_ack === 1'b1 && reg_ack_before === 1'b0)
        fail("reg_ack rose while the core was held in reset");
      reg_ack_before = reg_ack;
    end
  end

  // ---------------------------------------------------------------------
  // Subband source

  function automatic void drive_source();
    offered = 1'b0;
    if (source_queue.size() != 0)
      if (longint'(source_queue[0].release_cycle) <= cycle + 1)
        if (!(hold_frame_start && source_queue[0].frame_start))
          offered = (source_idle_percent == 0) || (random_range(0, 99) >= source_idle_percent);

    if (offered) begin
      sb_valid = 1'b1;
      sb_frame_start = source_queue[0].frame_start;
      sb_beam = source_queue[0].beam;
      sb_subband = source_queue[0].subband;
      sb_data = source_queue[0].data;
    end else begin
      // Tags carry noise while nothing is offered
      sb_valid = 1'b0;
      sb_frame_start = random32() & 1;
      sb_beam = random32();
      sb_subband = random32();
      sb_data = random32();
    end
    offer_taken = offered && (sb_ready === 1'b1);
  endfunction

  function automatic void take_sample();
    sample_t sample;
    if (!offered)
      return;
    if (offer_taken && rst_n === 1'b1) begin
      sample = source_queue.pop_front();
      model_accept(sample);
    end else if (source_no_hold) begin
      void'(source_queue.pop_front());
    end
    offered = 1'b0;
    offer_taken = 1'b0;
  endfunction

  function automatic void track_input_link();
    if (sb_ready === 1'b1)
      ready_high_cycle = cycle;

    if (link_window) begin
      link_window_cycles++;
      if (sb_ready !== 1'b1)
        link_ready_low++;
      if (offered && sb_ready !== 1'b1)
        link_stalls++;
    end

    // A frame start has left the skid buffer once later samples or a run
    // of free cycles have followed it.
    if (frame_start_settling) begin
      if (sb_ready === 1'b1)
        ready_high_run++;
      else
        ready_high_run = 0;
      if (ready_high_run >= 8 || accepted_since_frame_start >= 4 || engine == ENGINE_STOPPED)
        frame_start_settling = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Reference model: merge map snapshots

  function automatic void take_snapshot();
    if (snapshot_count >= SNAPSHOTS) begin
      fail("bench: map snapshot table is full");
      return;
    end
    /*verilator unroll_disable*/
    for (int address = 0; address < MAP_WORDS; address++)
      snapshot[snapshot_count][address] = {map_known[map_select][address], map_word[map_select][address]};
    snapshot_used_by[snapshot_count] = '0;
    current_snapshot = snapshot_count;
    snapshot_count++;
  endfunction

  function automatic void clear_map_knowledge();
    /*verilator unroll_disable*/
    for (int address = 0; address < MAP_WORDS; address++) begin
      map_known[0][address] = 1'b0;
      map_known[1][address] = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Reference model: engine state, frames and blocks

  function automatic void queue_block(int beam, bit zero, bit active);
    block_t block;
    block.zero = zero;
    block.active = active;
    block.snapshot_id = current_snapshot;
    block.frame = frames_since_start;
    /*verilator unroll_disable*/
    for (int k = 0; k < SUBBANDS; k++)
      block.data[16*k +: 16] = zero ? 16'h0000 : block_data[beam][k];
    block_queue[beam].push_back(block);
  endfunction

  function automatic void frame_start_event();
    if (frame_open)
      for (int beam = 0; beam < BEAMS; beam++)
        if (expected_subband[beam] != SUBBANDS) begin
          queue_block(beam, 1'b1, beam_active[beam]);
          if (beam_active[beam])
            lost_blocks++;
          if (zero_blocks[beam] < 8)
            zero_blocks[beam]++;
        end

    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_active[beam] = beam_enable[beam] && (beam_active[beam] || zero_blocks[beam] >= 8);
      expected_subband[beam] = 0;
    end

    frame_open = 1'b1;
    frame_count++;
    frames_since_start++;
    frame_start_cycle = cycle;

    if (swap_pending) begin
      map_select = !map_select;
      take_snapshot();
      swap_pending = 1'b0;
    end

    frame_start_settling = 1'b1;
    accepted_since_frame_start = 0;
    ready_high_run = 0;
  endfunction

  function automatic void model_accept(sample_t sample);
    int beam;
    int subband;
    beam = sample.beam;
    subband = sample.subband;
    accepted_count++;
    last_accept_cycle = cycle;
    accepted_since_frame_start++;
    if (sample.marker != 0)
      marker_cycle[sample.marker] = cycle;

    if (engine != ENGINE_RUNNING && engine != ENGINE_STOPPING) begin
      fail($sformatf("sample taken while the engine is not running (beam %0d subband %0d)", beam, subband));
      return;
    end

    if (sample.frame_start)
      frame_start_event();

    if (!frame_open) begin
      order_drops++;
    end else if (!beam_active[beam]) begin
      disabled_drops++;
    end else if (expected_subband[beam] != subband) begin
      order_drops++;
    end else begin
      block_data[beam][subband] = sample.data;
      expected_subband[beam]++;
      if (expected_subband[beam] == SUBBANDS) begin
        queue_block(beam, 1'b0, 1'b1);
        zero_blocks[beam] = 0;
      end
    end
  endfunction

  function automatic void compute_block(int beam, block_t block);
    logic [15:0] gained [SUBBANDS];
    logic [15:0] transformed [SUBBANDS];
    logic [32:0] entry;
    logic [32:0] gain_entry;
    longint accumulator;
    int id;

    if (!tables_valid)
      fail("bench: a block was computed while the tables are not loaded");

    /*verilator unroll_disable*/
    for (int k = 0; k < SUBBANDS; k++)
      gained[k] = 16'h0000;

    // Merge and gain
    if (!block.zero) begin
      id = block.snapshot_id;
      snapshot_used_by[id][beam] = 1'b1;
      /*verilator unroll_disable*/
      for (int k = 0; k < SUBBANDS; k++) begin
        entry = snapshot[id][beam * SUBBANDS + k];
        if (!entry[32])
          fail($sformatf("bench: beam %0d subband %0d reads a map word that was never written", beam, k));
        if (entry[21]) begin
          gain_entry = snapshot[id][beam * SUBBANDS + int'(entry[20:16])];
          if (!gain_entry[32])
            fail($sformatf("bench: beam %0d carrier %0d has no gain written", beam, entry[20:16]));
          gained[k] = sat16(rnd(signed16(block.data[16*k +: 16]) * signed16(gain_entry[15:0]), GAIN_SHIFT));
        end
      end
    end

    // DCT-IV
    /*verilator unroll_disable*/
    for (int r = 0; r < SUBBANDS; r++) begin
      accumulator = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < SUBBANDS; k++)
        accumulator += signed16(gained[k]) * longint'(coefficient[r][k]);
      transformed[r] = sat16(rnd(accumulator, DCT_SHIFT));
    end

    // History
    /*verilator unroll_disable*/
    for (int age = AGES - 1; age > 0; age--)
      for (int r = 0; r < SUBBANDS; r++)
        history[beam][age][r] = history[beam][age - 1][r];
    /*verilator unroll_disable*/
    for (int r = 0; r < SUBBANDS; r++)
      history[beam][0][r] = transformed[r];

    // Polyphase
    /*verilator unroll_disable*/
    for (int j = 0; j < SUBBANDS; j++) begin
      accumulator = 0;
      /*verilator unroll_disable*/
      for (int age = 0; age < AGES; age++)
        accumulator += longint'(tap[age][j]) * signed16(history[beam][age][history_row(age, j)]);
      expected_output[beam][j] = sat16(rnd(accumulator, TAP_SHIFT));
    end
  endfunction

  function automatic void clear_history();
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      for (int age = 0; age < AGES; age++)
        for (int r = 0; r < SUBBANDS; r++)
          history[beam][age][r] = 16'h0000;
  endfunction

  function automatic int pending_outputs();
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++) begin
      for (int index = 0; index < block_queue[beam].size(); index++)
        if (block_queue[beam][index].active)
          count++;
      if (output_index[beam] != 0)
        count++;
    end
    return count;
  endfunction

  function automatic void flush_blocks();
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++) begin
      for (int index = 0; index < block_queue[beam].size(); index++)
        if (block_queue[beam][index].active)
          discarded_blocks++;
      block_queue[beam].delete();
    end
  endfunction

  function automatic void model_start_now();
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      if (output_index[beam] != 0)
        fail($sformatf("the engine started again with a block of beam %0d half emitted", beam));
    flush_blocks();
    clear_history();
    frame_open = 1'b0;
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++) begin
      expected_subband[beam] = 0;
      beam_active[beam] = 1'b0;
      zero_blocks[beam] = 8;
    end
    frames_since_start = 0;
    engine = ENGINE_RUNNING;
    restart_requested = 1'b0;
    if (release_source_at_start) begin
      source_no_hold = 1'b0;
      release_source_at_start = 1'b0;
    end
  endfunction

  function automatic void model_stopped();
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      if (output_index[beam] != 0)
        fail($sformatf("STATUS.stopped rose with a block of beam %0d half emitted", beam));
    discarded_blocks = 0;
    flush_blocks();
    engine = ENGINE_STOPPED;
    frame_open = 1'b0;
    frame_start_settling = 1'b0;
  endfunction

  function automatic void model_core_reset();
    flush_blocks();
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++) begin
      output_index[beam] = 0;
      expected_subband[beam] = 0;
      beam_active[beam] = 1'b0;
      zero_blocks[beam] = 8;
    end
    open_block_beam = -1;
    engine = ENGINE_STOPPED;
    restart_requested = 1'b0;
    beam_enable = '0;
    swap_pending = 1'b0;
    swap_unconfirmed = 1'b0;
    frame_open = 1'b0;
    frame_start_settling = 1'b0;
    order_drops = 0;
    disabled_drops = 0;
    lost_blocks = 0;
    frame_count = 0;
    counters_known = 1'b1;
    err_model = '0;
    tables_valid = 1'b0;
    clear_map_knowledge();
  endfunction

  // ---------------------------------------------------------------------
  // Output checker

  initial begin
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++) begin
      output_index[beam] = 0;
      output_last_cycle[beam] = 0;
      block_start_cycle[beam] = 0;
      blocks_emitted[beam] = 0;
      expected_frame[beam] = 0;
      expected_subband[beam] = 0;
      beam_active[beam] = 1'b0;
      zero_blocks[beam] = 8;
    end
    clear_history();
    clear_map_knowledge();
  end

  function automatic bit next_expected_block(int beam);
    block_t block;
    while (block_queue[beam].size() != 0) begin
      block = block_queue[beam].pop_front();
      compute_block(beam, block);
      if (block.active) begin
        expected_frame[beam] = block.frame;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_output(int beam, logic [15:0] data);
    int j;

    if (engine == ENGINE_STOPPED || engine == ENGINE_STARTING)
      fail($sformatf("output of beam %0d while the engine is stopped", beam));

    if (cycle >= window_start && cycle < window_end) begin
      window_outputs++;
      if (window_gaps && cycle - last_output_cycle != 4)
        fail($sformatf("output gap of %0d cycles at full load", cycle - last_output_cycle));
    end
    if (cycle - last_output_cycle < 4)
      fail($sformatf("outputs %0d cycles apart", cycle - last_output_cycle));

    if (output_index[beam] == 0) begin
      if (open_block_beam >= 0)
        fail($sformatf("block of beam %0d starts inside a block of beam %0d", beam, open_block_beam));
      if (!next_expected_block(beam)) begin
        fail($sformatf("output of beam %0d with no block of that beam due", beam));
        last_output_cycle = cycle;
        return;
      end
      open_block_beam = beam;
      block_start_cycle[beam] = cycle;
    end else begin
      if (open_block_beam != beam)
        fail($sformatf("sample of beam %0d inside a block of beam %0d", beam, open_block_beam));
      if (cycle - output_last_cycle[beam] != 4)
        fail($sformatf("beam %0d samples %0d cycles apart inside a block", beam, cycle - output_last_cycle[beam]));
    end

    j = output_index[beam];
    if (data !== expected_output[beam][j])
      fail($sformatf("beam %0d frame %0d sample %0d: got %04h, expected %04h",
                     beam, expected_frame[beam], j, data, expected_output[beam][j]));

    output_last_cycle[beam] = cycle;
    last_output_cycle = cycle;
    outputs_total++;
    if (data === 16'h0000)
      outputs_zero++;
    if (data === 16'h7fff || data === 16'h8000)
      outputs_saturated++;
    output_index[beam] = j + 1;
    if (output_index[beam] == SUBBANDS) begin
      output_index[beam] = 0;
      open_block_beam = -1;
      blocks_emitted[beam]++;
    end
  endfunction

  function automatic void check_core_outputs();
    if (!core_checks)
      return;

    if (core_reset_at_edge) begin
      if (sb_ready !== 1'b0 || out_valid !== 1'b0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail("sb_ready, out_valid, mbist_done and mbist_fail are not all low in reset");
      return;
    end

    if (sb_ready !== 1'b0 && sb_ready !== 1'b1)
      fail("sb_ready is unknown");
    if (mbist_done !== 1'b0 && mbist_done !== 1'b1)
      fail("mbist_done is unknown");
    if (mbist_fail !== 1'b0 && mbist_fail !== 1'b1)
      fail("mbist_fail is unknown");

    if (out_valid === 1'b1) begin
      if ((^{out_beam, out_data}) === 1'bx)
        fail("out_data or out_beam is unknown while out_valid is high");
      else
        check_output(out_beam, out_data);
    end else if (out_valid !== 1'b0) begin
      fail("out_valid is unknown");
    end

    // sb_ready against the engine state
    if (sb_ready === 1'b1)
      case (engine)
        ENGINE_STOPPED:
          fail("sb_ready is high while the engine is stopped");
        ENGINE_STARTING: begin
          if (cycle - start_request_cycle > 300)
            fail($sformatf("sb_ready rose %0d cycles after CTRL.run", cycle - start_request_cycle));
          check_clear_time();
          model_start_now();
        end
        ENGINE_STOPPING:
          if (restart_requested) begin
            check_clear_time();
            check_restart_time();
            model_stopped();
            model_start_now();
          end else if (cycle > stopping_grace_cycle) begin
            fail("sb_ready is high while the engine is stopping");
          end
        default: ;
      endcase
  endfunction

  // The history clear takes 256 cycles from the CTRL.run write, which the
  // core cannot perform before the request of its transfer.
  function automatic void check_clear_time();
    if (cycle - start_write_cycle < 256)
      fail($sformatf("sb_ready rose %0d cycles after the CTRL.run request, before the history clear can end",
                     cycle - start_write_cycle));
  endfunction

  // When CTRL.run is set again while started blocks drain, sb_ready rises a
  // fixed time after their last output. It is measured only where the
  // acknowledges show that the stop came before that output and the new
  // run bit before stopped.
  function automatic void check_restart_time();
    if (last_output_cycle <= stop_ack_cycle || restart_ack_cycle >= last_output_cycle)
      return;
    restart_checks++;
    restart_gap = cycle - last_output_cycle;
    if (restart_gap != RESTART_CYCLES)
      fail($sformatf("sb_ready rose %0d cycles after the last output of the drain, expected %0d",
                     restart_gap, RESTART_CYCLES));
  endfunction

  // ---------------------------------------------------------------------
  // Register master

  // One process drives every transfer, and tasks hand it their requests,
  // which keeps the code that each call site expands to small.
  bit service_go = 1'b0;
  bit service_done = 1'b0;
  bit service_write = 1'b0;
  logic [15:0] service_address = '0;
  logic [31:0] service_data = '0;
  logic [31:0] service_read = '0;
  bit service_acked = 1'b0;

  // The master drops its request when reg_rst_n is asserted, as a master
  // reset with the port would.
  initial begin : register_master
    int waited;
    bit started;
    forever begin
      wait (service_go);
      service_go = 1'b0;
      service_acked = 1'b0;
      service_read = '0;

      @(negedge reg_clk);
      waited = 0;
      started = 1'b1;
      while (reg_ack !== 1'b0 || reg_rst_n !== 1'b1) begin
        @(negedge reg_clk);
        waited++;
        if (waited > 4000) begin
          fail("reg_ack stays high before a transfer");
          started = 1'b0;
          break;
        end
      end

      if (started) begin
        reg_write = service_write;
        reg_addr = service_address;
        reg_wdata = service_data;
        reg_req = 1'b1;
        transfer_request_cycle = cycle;
        transfer_request_time = $realtime;
        transfer_request_accepted = accepted_count;

        waited = 0;
        forever begin
          @(negedge reg_clk);
          if (reg_rst_n !== 1'b1) begin
            reg_req = 1'b0;
            break;
          end
          if (reg_ack === 1'b1) begin
            service_read = reg_rdata;
            service_acked = 1'b1;
            transfer_ack_cycle = cycle;
            transfer_ack_time = $realtime;
            transfer_ack_accepted = accepted_count;
            reg_req = 1'b0;
            if (!service_write && (^reg_rdata) === 1'bx)
              fail($sformatf("read of %04h returns unknown bits %08h", service_address, reg_rdata));
            break;
          end
          waited++;
          if (waited > 4000) begin
            fail($sformatf("no reg_ack for the transfer to %04h", service_address));
            reg_req = 1'b0;
            break;
          end
        end

        // Noise on the bus between transfers
        reg_write = random32() & 1;
        reg_addr = random32();
        reg_wdata = random32();
      end
      service_done = 1'b1;
    end
  end

  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit acked);
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
    service_write = write;
    service_address = address;
    service_data = data;
    service_go = 1'b1;
    wait (service_done);
    service_done = 1'b0;
    read_data = service_read;
    acked = service_acked;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acked;
    reg_transfer(1'b1, address, data, ignored, acked);
    if (!acked)
      fail($sformatf("write of %08h to %04h was not acknowledged", data, address));
    else if (ignored !== 32'h0)
      fail($sformatf("write of %08h to %04h: reg_rdata is %08h during its acknowledge, expected 0", data, address, ignored));
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    bit acked;
    reg_transfer(1'b0, address, 32'h0, data, acked);
    if (!acked)
      fail($sformatf("read of %04h was not acknowledged", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
  endtask

  // ---------------------------------------------------------------------
  // Configuration through the register port

  // Waits until the last frame start taken has acted in the design, and
  // keeps the next one back, so that a change is ordered against frames.
  task automatic hold_frames();
    int waited;
    hold_frame_start = 1'b1;
    waited = 0;
    while (frame_start_settling) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail("bench: a frame start does not settle");
        break;
      end
    end
  endtask

  task automatic release_frames();
    hold_frame_start = 1'b0;
  endtask

  task automatic write_beam_enable(input logic [7:0] enable);
    hold_frames();
    reg_write_word(ADDR_BEAM_ENABLE, {16'h0000, 8'hA5, enable});
    beam_enable = enable;
    release_frames();
  endtask

  task automatic write_ctrl(input bit run, input bit swap);
    logic [31:0] data;
    data = {30'h0, swap, run};
    hold_frames();
    reg_write_word(ADDR_CTRL, data);
    case (engine)
      ENGINE_STOPPED: begin
        if (swap) begin
          map_select = !map_select;
          take_snapshot();
        end
        if (run) begin
          engine = ENGINE_STARTING;
          start_request_cycle = cycle;
          start_write_cycle = transfer_request_cycle;
        end
      end
      ENGINE_STARTING, ENGINE_RUNNING: begin
        if (swap && !swap_pending) begin
          swap_pending = 1'b1;
          swap_unconfirmed = 1'b1;
        end
        if (!run) begin
          engine = ENGINE_STOPPING;
          stopping_grace_cycle = cycle;
          stop_ack_cycle = transfer_ack_cycle;
          counters_known = 1'b0;
        end
      end
      ENGINE_STOPPING:
        if (run) begin
          restart_requested = 1'b1;
          start_write_cycle = transfer_request_cycle;
          restart_ack_cycle = transfer_ack_cycle;
        end
      default: ;
    endcase
    release_frames();
  endtask

  // Polls STATUS until a swap that the model has made is finished in the
  // design too, because standby writes are refused until then.
  task automatic confirm_swap();
    logic [31:0] status;
    int polls;
    if (!swap_unconfirmed || swap_pending)
      return;
    polls = 0;
    do begin
      reg_read_word(ADDR_STATUS, status);
      polls++;
    end while (status[STATUS_SWAP_PENDING] && polls < 50);
    if (status[STATUS_SWAP_PENDING])
      fail("STATUS.swap_pending stays set after the frame start");
    if (status[STATUS_ACTIVE_MAP] !== map_select)
      fail($sformatf("STATUS.active_map is %0d after the swap, expected %0d", status[STATUS_ACTIVE_MAP], map_select));
    swap_unconfirmed = 1'b0;
  endtask

  task automatic write_standby(input int index, input logic [31:0] data);
    confirm_swap();
    reg_write_word(MAP_BASE + index, data);
    if (swap_pending) begin
      err_model[ERR_STANDBY_REFUSED] = 1'b1;
    end else begin
      map_word[!map_select][index] = data;
      map_known[!map_select][index] = 1'b1;
    end
  endtask

  task automatic check_standby(input int index);
    logic [31:0] data;
    if (!map_known[!map_select][index])
      return;
    confirm_swap();
    reg_read_word(MAP_BASE + index, data);
    if (data !== map_word[!map_select][index])
      fail($sformatf("standby map word %02h reads %08h, expected %08h", index, data, map_word[!map_select][index]));
  endtask

  task automatic sync_map_select();
    logic [31:0] status;
    reg_read_word(ADDR_STATUS, status);
    map_select = status[STATUS_ACTIVE_MAP];
  endtask

  function automatic longint saturated(longint count);
    return (count > 65535) ? 65535 : count;
  endfunction

  task automatic check_counters(input string where);
    if (!counters_known) begin
      fail($sformatf("bench: counters not known at %s", where));
      return;
    end
    reg_expect(ADDR_ORDER_DROPS, saturated(order_drops), 32'hFFFF_FFFF, {where, ": ORDER_DROPS"});
    reg_expect(ADDR_DISABLED_DROPS, saturated(disabled_drops), 32'hFFFF_FFFF, {where, ": DISABLED_DROPS"});
    reg_expect(ADDR_LOST_BLOCKS, saturated(lost_blocks), 32'hFFFF_FFFF, {where, ": LOST_BLOCKS"});
    reg_expect(ADDR_FRAMES, frame_count % 65536, 32'hFFFF_FFFF, {where, ": FRAMES"});
  endtask

  // Counters are cleared by any write
  task automatic clear_counters();
    reg_write_word(ADDR_ORDER_DROPS, random32());
    reg_write_word(ADDR_DISABLED_DROPS, random32());
    reg_write_word(ADDR_LOST_BLOCKS, random32());
    reg_write_word(ADDR_FRAMES, random32());
    order_drops = 0;
    disabled_drops = 0;
    lost_blocks = 0;
    frame_count = 0;
    counters_known = 1'b1;
  endtask

  task automatic check_err(input string where);
    reg_expect(ADDR_ERR, {28'h0, err_model}, 32'hFFFF_FFFF, {where, ": ERR"});
  endtask

  task automatic clear_err();
    reg_write_word(ADDR_ERR, 32'h0000_000F);
    err_model = '0;
  endtask

  function automatic logic [7:0] active_mask();
    logic [7:0] mask;
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      mask[beam] = beam_active[beam];
    return mask;
  endfunction

  task automatic check_running_state(input string where);
    logic [31:0] status;
    hold_frames();
    reg_expect(ADDR_BEAM_ENABLE, {16'h0, active_mask(), beam_enable}, 32'hFFFF_FFFF, {where, ": BEAM_ENABLE"});
    release_frames();
    reg_read_word(ADDR_STATUS, status);
    if (status[STATUS_STOPPED] || status[STATUS_CLEARING] || status[STATUS_MBIST_ACTIVE])
      fail($sformatf("%s: STATUS %08h while running", where, status));
    if (!swap_unconfirmed && status[STATUS_ACTIVE_MAP] !== map_select)
      fail($sformatf("%s: STATUS.active_map %0d, expected %0d", where, status[STATUS_ACTIVE_MAP], map_select));
  endtask

  // ---------------------------------------------------------------------
  // Tables and maps

  function automatic void build_table_words();
    /*verilator unroll_disable*/
    for (int memory = 0; memory < 2; memory++)
      for (int word = 0; word < MODULATION_WORDS; word++)
        modulation_word[memory][word] = '0;
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 4; pass++)
      for (int k = 0; k < SUBBANDS; k++)
        for (int lane = 0; lane < 8; lane++)
          modulation_word[lane / 4][pass * SUBBANDS + k][16 * (lane % 4) +: 16] =
            coefficient[PASS_FIRST_ROW[pass] + lane][k][15:0];
    /*verilator unroll_disable*/
    for (int age = 0; age < AGES; age++)
      for (int j = 0; j < SUBBANDS; j++)
        tap_word[age * SUBBANDS + j] = {tap[(age + 4) % AGES][j][15:0], tap[age][j][15:0]};
  endfunction

  function automatic void make_random_tables();
    /*verilator unroll_disable*/
    for (int r = 0; r < SUBBANDS; r++)
      for (int k = 0; k < SUBBANDS; k++)
        coefficient[r][k] = random_range(-32767, 32767);
    /*verilator unroll_disable*/
    for (int age = 0; age < AGES; age++)
      for (int j = 0; j < SUBBANDS; j++)
        tap[age][j] = random_range(-12000, 12000);
    build_table_words();
  endfunction

  logic [63:0] modulation_image0 [256];
  logic [63:0] modulation_image1 [256];
  logic [31:0] tap_image [256];

  // The project tables, checked against the DCT-IV formula and for equal
  // copies of each tap in its two words.
  task automatic read_project_tables();
    real expected;
    /*verilator unroll_disable*/
    for (int word = 0; word < 256; word++) begin
      modulation_image0[word] = 64'hDEAD_0000_BEEF_0000;
      modulation_image1[word] = 64'hDEAD_0000_BEEF_0000;
      tap_image[word] = 32'hDEAD_BEEF;
    end
    $readmemh("tests/cases/coefficients/modulation0.hex", modulation_image0);
    $readmemh("tests/cases/coefficients/modulation1.hex", modulation_image1);
    $readmemh("tests/cases/coefficients/taps.hex", tap_image);
    if (modulation_image0[255] === 64'hDEAD_0000_BEEF_0000 || modulation_image1[255] === 64'hDEAD_0000_BEEF_0000
        || tap_image[255] === 32'hDEAD_BEEF)
      fail("coefficient tables in tests/cases/coefficients are missing or short");

    /*verilator unroll_disable*/
    for (int pass = 0; pass < 4; pass++)
      for (int k = 0; k < SUBBANDS; k++)
        for (int lane = 0; lane < 8; lane++)
          coefficient[PASS_FIRST_ROW[pass] + lane][k] = int'($signed(lane < 4
            ? modulation_image0[pass * SUBBANDS + k][16 * (lane % 4) +: 16]
            : modulation_image1[pass * SUBBANDS + k][16 * (lane % 4) +: 16]));
    /*verilator unroll_disable*/
    for (int age = 0; age < AGES; age++)
      for (int j = 0; j < SUBBANDS; j++) begin
        tap[age][j] = int'($signed(tap_image[age * SUBBANDS + j][15:0]));
        if (tap_image[age * SUBBANDS + j][31:16] !== tap_image[((age + 4) % AGES) * SUBBANDS + j][15:0])
          fail($sformatf("tap table: word {%0d, %0d} holds a lane-1 tap unlike the lane-0 copy", age, j));
      end

    /*verilator unroll_disable*/
    for (int r = 0; r < SUBBANDS; r++)
      for (int k = 0; k < SUBBANDS; k++) begin
        expected = $floor(32767.0 * $cos(3.14159265358979323846 / 32.0 * (k + 0.5) * (r + 0.5)) + 0.5);
        if (coefficient[r][k] != int'(expected))
          fail($sformatf("modulation table: C[%0d][%0d] is %0d, expected %0d", r, k, coefficient[r][k], int'(expected)));
      end
    build_table_words();
  endtask

  // Merge map of each beam in the plan. Runs of one to five subbands share
  // a carrier, some runs are unused, gains are mostly within +-1.0.
  function automatic void make_map_plan(input logic [7:0] beams, input bit all_used);
    int subband;
    int length;
    int carrier;
    bit used;
    logic [15:0] gain;
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (!beams[beam])
        continue;
      /*verilator unroll_disable*/
      for (int i = 0; i < SUBBANDS; i++) begin
        case (random_range(0, 9))
          0: gain = random32();
          1: gain = (random32() & 1) ? 16'h7fff : 16'h8000;
          default: gain = random_range(-16384, 16384);
        endcase
        map_plan[beam * SUBBANDS + i] = {16'h0000, gain};
      end
      subband = 0;
      while (subband < SUBBANDS) begin
        length = random_range(1, 5);
        carrier = random_range(0, SUBBANDS - 1);
        used = all_used || random_range(0, 5) != 0;
        /*verilator unroll_disable*/
        for (int i = subband; i < subband + length && i < SUBBANDS; i++)
          map_plan[beam * SUBBANDS + i][21:16] = {used, carrier[4:0]};
        subband += length;
      end
    end
  endfunction

  // Writes the plan of these beams to the standby map and swaps it in,
  // which acts at once while the engine is stopped.
  task automatic load_map(input logic [7:0] beams);
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      if (beams[beam])
        for (int i = 0; i < SUBBANDS; i++)
          write_standby(beam * SUBBANDS + i, map_plan[beam * SUBBANDS + i]);
    /*verilator unroll_disable*/
    for (int check = 0; check < 4; check++)
      check_standby(random_range(0, MAP_WORDS - 1));
    write_ctrl(1'b0, 1'b1);
  endtask

  // Odd modulation words are written half 1 first, so that the outputs show
  // a write of half 0 that reaches into half 1.
  task automatic load_tables();
    logic [31:0] data;
    int word;
    int half;
    /*verilator unroll_disable*/
    for (int memory = 0; memory < 2; memory++)
      for (int index = 0; index < MODULATION_WORDS; index++) begin
        half = index % 2;
        reg_write_word(modulation_address(memory, index, half),
                       modulation_word[memory][index][32 * half +: 32]);
        reg_write_word(modulation_address(memory, index, 1 - half),
                       modulation_word[memory][index][32 * (1 - half) +: 32]);
      end
    /*verilator unroll_disable*/
    for (int index = 0; index < TAP_WORDS; index++)
      reg_write_word(TAP_BASE + index, tap_word[index]);

    /*verilator unroll_disable*/
    for (int check = 0; check < 3; check++) begin
      word = random_range(0, MODULATION_WORDS - 1);
      reg_expect(modulation_address(check % 2, word, check / 2), modulation_word[check % 2][word] >> (32 * (check / 2)),
                 32'hFFFF_FFFF, "modulation readback");
      word = random_range(0, TAP_WORDS - 1);
      reg_expect(TAP_BASE + word, tap_word[word], 32'hFFFF_FFFF, "tap readback");
    end
    tables_valid = 1'b1;
  endtask

  // STATUS shows the clear, which holds for 256 cycles after CTRL.run, so a
  // read acknowledged before then must see it.
  task automatic wait_started();
    logic [31:0] status;
    int waited;
    reg_read_word(ADDR_STATUS, status);
    if (transfer_ack_cycle - start_write_cycle >= 256)
      fail("bench: STATUS was read too late to see the clear");
    else if (!status[STATUS_CLEARING] || status[STATUS_STOPPED])
      fail($sformatf("STATUS %08h while the history is cleared", status));
    waited = 0;
    while (engine != ENGINE_RUNNING && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (engine != ENGINE_RUNNING)
      fail("sb_ready does not rise after CTRL.run");
  endtask

  task automatic start_engine(input logic [7:0] enable);
    write_beam_enable(enable);
    write_ctrl(1'b1, 1'b0);
    wait_started();
  endtask

  task automatic stop_engine();
    write_ctrl(1'b0, 1'b0);
    wait_stopped("stop");
  endtask

  task automatic wait_stopped(input string where);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_word(ADDR_STATUS, status);
      polls++;
    end while (!status[STATUS_STOPPED] && polls < 400);
    if (!status[STATUS_STOPPED]) begin
      fail($sformatf("%s: STATUS.stopped does not rise", where));
      return;
    end
    model_stopped();
  endtask

  // ---------------------------------------------------------------------
  // Traffic

  localparam int ORDER_SEQUENTIAL = 0;
  localparam int ORDER_PERMUTED = 1;
  localparam int ORDER_INTERLEAVED = 2;

  int data_amplitude = 32768;
  longint frames_queued = 0;

  function automatic logic [15:0] random_data();
    if (data_amplitude >= 32768)
      return random32();
    return random_range(-data_amplitude, data_amplitude - 1);
  endfunction

  function automatic sample_t make_sample(input bit frame_start, input int beam, input int subband,
                                          input longint release_cycle, input int marker);
    sample_t sample;
    sample.frame_start = frame_start;
    sample.beam = beam;
    sample.subband = subband;
    sample.data = random_data();
    sample.release_cycle = release_cycle;
    sample.marker = marker;
    return sample;
  endfunction

  function automatic void queue_sample(input bit frame_start, input int beam, input int subband,
                                       input longint release_cycle, input int marker);
    source_queue.push_back(make_sample(frame_start, beam, subband, release_cycle, marker));
  endfunction

  // One frame of the beams in the mask. The first sample carries the frame
  // start. Beams from late_beam on are released at late_release.
  function automatic void queue_frame(input logic [7:0] beams, input int order, input longint release_cycle,
                                      input int marker, input int late_beam, input longint late_release);
    int order_of [BEAMS];
    int count;
    int next [BEAMS];
    int left;
    int pick;
    int beam;
    bit first;
    longint release_at;

    count = 0;
    /*verilator unroll_disable*/
    for (int b = 0; b < BEAMS; b++)
      if (beams[b]) begin
        order_of[count] = b;
        count++;
      end
    if (order == ORDER_PERMUTED)
      for (int i = count - 1; i > 0; i--) begin
        pick = random_range(0, i);
        beam = order_of[i];
        order_of[i] = order_of[pick];
        order_of[pick] = beam;
      end

    first = 1'b1;
    frames_queued++;
    if (order == ORDER_INTERLEAVED) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < BEAMS; b++)
        next[b] = 0;
      left = count * SUBBANDS;
      while (left > 0) begin
        pick = order_of[random_range(0, count - 1)];
        if (next[pick] == SUBBANDS)
          continue;
        queue_sample(first, pick, next[pick], release_cycle, first ? marker : 0);
        first = 1'b0;
        next[pick]++;
        left--;
      end
    end else begin
      /*verilator unroll_disable*/
      for (int i = 0; i < count; i++) begin
        beam = order_of[i];
        release_at = (beam >= late_beam) ? late_release : release_cycle;
        /*verilator unroll_disable*/
        for (int k = 0; k < SUBBANDS; k++) begin
          queue_sample(first, beam, k, release_at, first ? marker : ((k == 0 && beam == late_beam) ? marker + 1 : 0));
          first = 1'b0;
        end
      end
    end
  endfunction

  // Keeps the source one frame ahead, so the engine sets the frame rate
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;
  int traffic_order = ORDER_SEQUENTIAL;
  logic [7:0] traffic_beams = 8'hFF;
  int traffic_marker = 0;

  task automatic traffic(input int frames);
    traffic_running = 1'b1;
    /*verilator unroll_disable*/
    for (int frame = 0; frame < frames && !traffic_stop; frame++) begin
      while (source_queue.size() > 64 && !traffic_stop)
        @(negedge clk);
      if (traffic_stop)
        break;
      queue_frame(traffic_beams, traffic_order, 0, (traffic_marker != 0) ? traffic_marker + frame : 0, BEAMS, 0);
    end
    traffic_running = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_source_empty(input int limit);
    int waited;
    waited = 0;
    while (source_queue.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (source_queue.size() != 0)
      fail($sformatf("source still holds %0d samples", source_queue.size()));
  endtask

  task automatic wait_outputs_done(input int limit);
    int waited;
    waited = 0;
    while ((pending_outputs() != 0 || open_block_beam >= 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (pending_outputs() != 0)
      fail($sformatf("%0d output blocks still due", pending_outputs()));
  endtask

  task automatic wait_marker(input int marker, input int limit);
    int waited;
    waited = 0;
    while (!marker_cycle.exists(marker) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!marker_cycle.exists(marker))
      fail($sformatf("bench: sample %0d was not taken", marker));
  endtask

  task automatic wait_frames(input longint count, input int limit);
    int waited;
    waited = 0;
    while (frames_since_start < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (frames_since_start < count)
      fail($sformatf("bench: frame %0d did not start", count));
  endtask

  // Everything offered is taken and emitted, then the design is idle
  task automatic drain(input string where);
    wait_source_empty(200000);
    wait_outputs_done(20000);
    wait_cycles(1400);
    if (pending_outputs() != 0)
      fail({where, ": outputs still due after the drain"});
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic pulse_core_reset();
    wait_clear_of_edges();
    rst_n = 1'b0;
    model_core_reset();
    #(120.0);
    rst_n = 1'b1;
  endtask

  // test_mode is high while the resets fall, so that the fall reaches every flop as an edge.
  // The RTL models asynchronous resets by their edge, and a synchronizer that starts at 0
  // would hold the core in reset from time zero without one, leaving the flops behind closed
  // clock gates at their start values. +cold_start holds both resets low from time zero
  // instead, for the netlists, whose flops model the level.
  task automatic power_on_reset();
    if (!$test$plusargs("cold_start"))
      test_mode = 1'b1;
    clocks_running = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(1.0);
    test_mode = 1'b0;
    #(198.0);
    wait_clear_of_edges();
    reg_rst_n = 1'b1;
    #(13.3);
    wait_clear_of_edges();
    rst_n = 1'b1;
    model_core_reset();
    sync_map_select();
    map_reset_value = map_select;
  endtask

  task automatic check_reset_state(input string where);
    logic [31:0] status;
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {where, ": ID"});
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {where, ": CTRL"});
    reg_read_word(ADDR_STATUS, status);
    if ((status & 32'hFFFF_FFF7) !== 32'h0000_0001)
      fail($sformatf("%s: STATUS %08h after reset", where, status));
    if (status[STATUS_ACTIVE_MAP] !== map_reset_value)
      fail($sformatf("%s: active map %0d after reset, %0d before", where, status[STATUS_ACTIVE_MAP], map_reset_value));
    reg_expect(ADDR_BEAM_ENABLE, 32'h0, 32'hFFFF_FFFF, {where, ": BEAM_ENABLE"});
    reg_expect(ADDR_ERR, 32'h0, 32'hFFFF_FFFF, {where, ": ERR"});
    check_counters(where);
    reg_expect(ADDR_MBIST_FAIL, 32'h0, 32'hFFFF_FFFF, {where, ": MBIST_FAIL"});
    reg_expect(ADDR_MBIST_INJECT, 32'h0, 32'hFFFF_FFFF, {where, ": MBIST_INJECT"});
  endtask

  // ---------------------------------------------------------------------
  // Memory BIST

  task automatic set_mbist_mode(input bit level);
    wait_clear_of_edges();
    mbist_mode = level;
    if (level && (engine == ENGINE_RUNNING || engine == ENGINE_STARTING)) begin
      engine = ENGINE_STOPPING;
      stopping_grace_cycle = cycle + 8;
      counters_known = 1'b0;
      // No restart time is measured after a stop by the BIST
      stop_ack_cycle = longint'(1) << 62;
    end
  endtask

  task automatic wait_mbist_done(input int limit, output longint took);
    int waited;
    longint started;
    started = cycle;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    took = cycle - started;
    if (mbist_done !== 1'b1)
      fail("mbist_done does not rise");
  endtask

  // Leaves BIST mode and waits for STATUS.mbist_active to clear
  task automatic leave_mbist();
    logic [31:0] status;
    int polls;
    set_mbist_mode(1'b0);
    wait_cycles(12);
    if (mbist_done !== 1'b0)
      fail("mbist_done stays high after mbist_mode falls");
    polls = 0;
    do begin
      reg_read_word(ADDR_STATUS, status);
      polls++;
    end while (status[STATUS_MBIST_ACTIVE] && polls < 100);
    if (status[STATUS_MBIST_ACTIVE])
      fail("STATUS.mbist_active stays set after mbist_mode falls");
    if (!status[STATUS_STOPPED])
      fail("the engine is not stopped after the BIST");
  endtask

  // Memories hold the march pattern after a BIST
  task automatic forget_memories();
    tables_valid = 1'b0;
    clear_map_knowledge();
  endtask

  // ---------------------------------------------------------------------
  // Golden vectors of the Python model

  logic [31:0] golden_map [256];
  logic [31:0] golden_input [1280];
  logic [31:0] golden_output [1280];

  task automatic read_golden();
    /*verilator unroll_disable*/
    for (int i = 0; i < 1280; i++) begin
      golden_input[i] = 32'hFFFF_FFFF;
      golden_output[i] = 32'hFFFF_FFFF;
    end
    golden_map[255] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/golden/merge_map.hex", golden_map);
    $readmemh("tests/cases/golden/input.hex", golden_input);
    $readmemh("tests/cases/golden/output.hex", golden_output);
    if (golden_input[1279] === 32'hFFFF_FFFF || golden_output[1279] === 32'hFFFF_FFFF
        || golden_map[255] === 32'hFFFF_FFFF)
      fail("golden vectors in tests/cases/golden are missing or short");
  endtask

  // Runs the bench model on the golden input and compares with the golden
  // output, in zero simulated time, before the design is judged by it.
  task automatic check_model_against_golden();
    block_t block;
    int index;
    int beam;
    int mismatches;
    read_golden();
    /*verilator unroll_disable*/
    for (int address = 0; address < MAP_WORDS; address++)
      snapshot[0][address] = {1'b1, golden_map[address]};
    snapshot_count = 1;
    current_snapshot = 0;
    clear_history();
    tables_valid = 1'b1;
    mismatches = 0;
    /*verilator unroll_disable*/
    for (int start = 0; start < 1280; start += SUBBANDS) begin
      beam = golden_input[start][23:21];
      block.zero = 1'b0;
      block.active = 1'b1;
      block.snapshot_id = 0;
      block.frame = start / 64;
      /*verilator unroll_disable*/
      for (int k = 0; k < SUBBANDS; k++) begin
        index = start + k;
        if (golden_input[index][23:21] != beam || golden_input[index][20:16] != k)
          fail("golden input is not in block order");
        block.data[16*k +: 16] = golden_input[index][15:0];
      end
      compute_block(beam, block);
      /*verilator unroll_disable*/
      for (int j = 0; j < SUBBANDS; j++)
        if (golden_output[start + j][15:0] !== expected_output[beam][j] || golden_output[start + j][18:16] != beam)
          mismatches++;
    end
    if (mismatches != 0)
      fail($sformatf("bench model differs from the golden output in %0d samples", mismatches));
    else
      $display("bench model matches the golden vectors (1280 samples)");
    clear_history();
    snapshot_count = 0;
    current_snapshot = 0;
    tables_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Runs

  // Shared with forked threads
  bit writer_stop = 1'b0;
  bit writer_done = 1'b0;
  bit stream_stop = 1'b0;

  function automatic real edge_time_ns(input longint edge_number);
    return (2.0 * edge_number - 1.0) * clk_period_ns / 2.0;
  endfunction

  // Counts outputs over a window of whole cycles starting at the next
  // expected output, with every gap inside it checked.
  task automatic measure_window(input int length, output real rate, output longint first, output longint last);
    @(negedge clk);
    first = cycle + 8;
    last = first + length;
    window_start = first;
    window_end = last;
    window_outputs = 0;
    link_window_cycles = 0;
    link_ready_low = 0;
    link_stalls = 0;
    while (cycle < first)
      @(negedge clk);
    link_window = 1'b1;
    while (cycle < last)
      @(negedge clk);
    link_window = 1'b0;
    rate = window_outputs * 32.0 / length;
  endtask

  task automatic standby_writer();
    int writes;
    writes = 0;
    writer_done = 1'b0;
    while (!writer_stop) begin
      write_standby(random_range(0, MAP_WORDS - 1), random32() & 32'h003F_FFFF);
      writes++;
      if (writes % 16 == 0)
        check_standby(random_range(0, MAP_WORDS - 1));
    end
    writer_done = 1'b1;
  endtask

  task automatic setup_running(input logic [7:0] enable, input bit project_tables);
    power_on_reset();
    if (project_tables) begin
      read_project_tables();
      check_model_against_golden();
    end else
      make_random_tables();
    make_map_plan(8'hFF, 1'b0);
    load_map(8'hFF);
    load_tables();
    start_engine(enable);
  endtask

  // Both maps hold the plan, so a later swap only needs the changed words
  task automatic copy_plan_to_standby();
    /*verilator unroll_disable*/
    for (int index = 0; index < MAP_WORDS; index++)
      write_standby(index, map_plan[index]);
  endtask

  // -----------------------------------------------------------------------
  // Peak workload: every beam and subband, full-scale data, engine-bound
  // frames, standby writes all the time

  task automatic run_peak();
    real rate;
    longint first;
    longint last;

    power_on_reset();
    read_project_tables();
    check_model_against_golden();
    make_map_plan(8'hFF, 1'b1);
    load_map(8'hFF);
    load_tables();
    start_engine(8'hFF);

    traffic_order = ORDER_SEQUENTIAL;
    traffic_beams = 8'hFF;
    writer_stop = 1'b0;
    fork
      traffic(16);
      standby_writer();
    join_none

    wait_frames(5, 30000);
    window_gaps = 1'b1;
    measure_window(8 * 1024, rate, first, last);
    window_gaps = 1'b0;
    $display("FIGURE output_rate %0.3f", rate);
    $display("FIGURE peak_start_ns %0.1f", edge_time_ns(first));
    $display("FIGURE peak_end_ns %0.1f", edge_time_ns(last));
    if (rate != 8.0)
      fail($sformatf("output rate %0.3f samples per 32 cycles at full load, expected 8", rate));

    writer_stop = 1'b1;
    wait (writer_done);
    drain("peak");
    check_counters("peak");
    check_err("peak");
    check_running_state("peak");
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      if (blocks_emitted[beam] != 16)
        fail($sformatf("beam %0d emitted %0d blocks of 16", beam, blocks_emitted[beam]));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // -----------------------------------------------------------------------
  // Latency of a lone block through an idle engine

  task automatic run_latency();
    int beams_measured [4] = '{2, 5, 0, 7};
    int beam;
    longint taken;
    longint latency;
    longint worst;
    int waited;

    setup_running(8'hFF, 1'b1);
    worst = 0;
    /*verilator unroll_disable*/
    for (int m = 0; m < 4; m++) begin
      beam = beams_measured[m];

      // Frame start alone, then the zero blocks of the closed frame run out
      queue_sample(1'b1, beam, 0, 0, 100 + m);
      wait_marker(100 + m, 5000);
      wait_cycles(1400);
      if (pending_outputs() != 0)
        fail("bench: the engine is not idle before a latency measurement");

      /*verilator unroll_disable*/
      for (int k = 1; k < SUBBANDS; k++)
        queue_sample(1'b0, beam, k, 0, (k == SUBBANDS - 1) ? 200 + m : 0);
      wait_marker(200 + m, 5000);
      taken = marker_cycle[200 + m];
      waited = 0;
      while (block_start_cycle[beam] <= taken && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      latency = block_start_cycle[beam] - taken;
      if (block_start_cycle[beam] <= taken)
        fail($sformatf("beam %0d: no output after its last subband", beam));
      else
        $display("latency of beam %0d: %0d cycles", beam, latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 160)
      fail($sformatf("latency %0d cycles, the limit is 160", worst));

    drain("latency");
    check_counters("latency");
    check_err("latency");
  endtask

  // -----------------------------------------------------------------------
  // Memory BIST

  task automatic bist_pass(input int inject, input bit probe);
    longint took;
    logic [31:0] status;
    logic [31:0] fail_bits;
    int polls;

    set_mbist_mode(1'b1);
    polls = 0;
    do begin
      reg_read_word(ADDR_STATUS, status);
      polls++;
    end while (!status[STATUS_MBIST_ACTIVE] && polls < 50);
    if (!status[STATUS_MBIST_ACTIVE])
      fail("STATUS.mbist_active does not rise");

    // Accesses refused while the BIST is active
    if (probe && mbist_done === 1'b0) begin
      reg_expect(MAP_BASE + 5, 32'h0, 32'hFFFF_FFFF, "map read during the BIST");
      reg_write_word(TAP_BASE + 9, 32'h1234_5678);
      reg_write_word(ADDR_CTRL, 32'h0000_0003);
      err_model[ERR_BIST_REFUSED] = 1'b1;
      reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL written during the BIST");
      reg_read_word(ADDR_STATUS, status);
      if (status[STATUS_ACTIVE_MAP] !== map_select || status[STATUS_SWAP_PENDING])
        fail("CTRL.swap acted during the BIST");
      if (mbist_done !== 1'b0)
        fail("bench: the BIST finished before its accesses were probed");
      check_err("during the BIST");
      clear_err();
    end

    wait_mbist_done(40000, took);
    $display("BIST with inject %0d took %0d cycles", inject, took);
    if (inject < 0 && !probe)
      $display("FIGURE mbist_cycles %0d", took);
    if (mbist_fail !== (inject >= 0))
      fail($sformatf("mbist_fail is %b with inject %0d", mbist_fail, inject));
    reg_read_word(ADDR_STATUS, status);
    if (!status[STATUS_MBIST_ACTIVE] || !status[STATUS_MBIST_DONE] || status[STATUS_MBIST_FAIL] !== (inject >= 0)
        || !status[STATUS_STOPPED])
      fail($sformatf("STATUS %08h at the end of the BIST with inject %0d", status, inject));
    fail_bits = (inject >= 0) ? (32'h1 << inject) : 32'h0;
    reg_expect(ADDR_MBIST_FAIL, fail_bits, 32'hFFFF_FFFF, "MBIST_FAIL");
    leave_mbist();
    forget_memories();
  endtask

  // Cycles from the release of rst_n to mbist_done, with mbist_mode high through the reset.
  // With test_mode high the macros are disabled, so mbist_fail is not judged.
  task automatic bist_from_reset(input bit test_level, output longint took);
    wait_clear_of_edges();
    test_mode = test_level;
    mbist_mode = 1'b1;
    pulse_core_reset();
    wait_mbist_done(40000, took);
    leave_mbist();
    wait_clear_of_edges();
    test_mode = 1'b0;
    forget_memories();
  endtask

  task automatic run_mbist();
    int injected [5] = '{0, 3, 5, 6, 14};
    longint normal_cycles;
    longint bypass_cycles;

    power_on_reset();
    bist_pass(-1, 1'b0);

    // A wrong expected bit 0 in one collar fails that macro alone
    foreach (injected[i]) begin
      pulse_core_reset();
      sync_map_select();
      reg_write_word(ADDR_MBIST_INJECT, 32'h10 | injected[i]);
      reg_expect(ADDR_MBIST_INJECT, 32'h10 | injected[i], 32'hFFFF_FFFF, "MBIST_INJECT");
      bist_pass(injected[i], 1'b0);
    end

    pulse_core_reset();
    sync_map_select();
    bist_pass(-1, 1'b1);

    // The synchronizer delays the release of rst_n by two clk edges, test_mode removes them
    bist_from_reset(1'b0, normal_cycles);
    bist_from_reset(1'b1, bypass_cycles);
    $display("rst_n release to mbist_done: %0d cycles, %0d with test_mode", normal_cycles, bypass_cycles);
    if (normal_cycles - bypass_cycles != 2)
      fail($sformatf("rst_n release to mbist_done takes %0d cycles with test_mode and %0d without, not two fewer",
                     bypass_cycles, normal_cycles));
    pulse_core_reset();
    sync_map_select();

    // The engine starts again straight after the BIST
    make_random_tables();
    make_map_plan(8'hFF, 1'b0);
    load_map(8'hFF);
    load_tables();
    start_engine(8'hFF);
    traffic_order = ORDER_PERMUTED;
    traffic(3);
    drain("after the BIST");
    check_counters("after the BIST");
    check_running_state("after the BIST");
  endtask

  // -----------------------------------------------------------------------
  // Full load with beams in order, permuted and interleaved

  task automatic run_full_load();
    string names [3] = '{"sequential", "permuted", "interleaved"};
    int orders [3] = '{ORDER_SEQUENTIAL, ORDER_PERMUTED, ORDER_INTERLEAVED};
    real rate;
    longint first;
    longint last;
    longint base;
    logic [31:0] data;
    bit acked;

    setup_running(8'hFF, 1'b0);

    /*verilator unroll_disable*/
    for (int phase = 0; phase < 3; phase++) begin
      traffic_order = orders[phase];
      traffic_marker = 2000 + 16 * phase;
      fork
        traffic(9);
      join_none
      wait_marker(traffic_marker + 4, 40000);

      // A register-side reset in the middle of a transfer touches nothing in the engine
      if (phase == 2)
        fork
          measure_window(3 * 1024, rate, first, last);
          begin
            wait_cycles(random_range(200, 1500));
            fork
              reg_transfer(1'b0, ADDR_STATUS, 32'h0, data, acked);
              begin
                #(random_range(5, 200) + 0.41);
                wait_clear_of_edges();
                reg_rst_n = 1'b0;
                #(120.0);
                reg_rst_n = 1'b1;
              end
            join
            reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after a register reset");
            reg_expect(ADDR_BEAM_ENABLE, {16'h0, active_mask(), beam_enable}, 32'hFFFF_FFFF,
                       "BEAM_ENABLE after a register reset");
          end
        join
      else
        measure_window(3 * 1024, rate, first, last);

      $display("%s: %0.3f outputs per 32 cycles, sb_ready low %0d of %0d cycles, source stalled %0d",
               names[phase], rate, link_ready_low, link_window_cycles, link_stalls);
      if (rate != 8.0)
        fail($sformatf("%s order: %0.3f outputs per 32 cycles at full load", names[phase], rate));
      while (traffic_running)
        @(negedge clk);
    end

    // Paced source: a frame every 1024 cycles, one sample every four, so
    // that any sb_ready low with a sample offered is back-pressure
    drain("free-running full load");
    for (int phase = 0; phase < 2; phase++) begin
      base = cycle + 64;
      for (int f = 0; f < 8; f++)
        queue_paced_frame(phase ? ORDER_PERMUTED : ORDER_SEQUENTIAL, base + 1024 * f);
      while (cycle < base + 3 * 1024)
        @(negedge clk);
      measure_window(4 * 1024, rate, first, last);
      $display("paced %s: %0.3f outputs per 32 cycles, sb_ready low %0d of %0d cycles, source stalled %0d",
               names[phase], rate, link_ready_low, link_window_cycles, link_stalls);
      $display("FIGURE sb_ready_low_per_frame_%s %0.1f", names[phase], link_ready_low / 4.0);
      $display("FIGURE sb_stalls_per_frame_%s %0.1f", names[phase], link_stalls / 4.0);
      drain("paced full load");
    end
    check_counters("full load");
    check_running_state("full load");
  endtask

  function automatic void queue_paced_frame(input int order, input longint start);
    int first;
    first = source_queue.size();
    queue_frame(8'hFF, order, 0, 0, BEAMS, 0);
    for (int i = first; i < source_queue.size(); i++)
      source_queue[i].release_cycle = start + 4 * (i - first);
  endfunction

  // -----------------------------------------------------------------------
  // Reset with traffic already flowing, then load, start and the first
  // output blocks, then a core reset in mid-traffic

  task automatic golden_stream();
    sample_t sample;
    while (!stream_stop) begin
      if (source_queue.size() < 256) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 1280; i++) begin
          sample.frame_start = golden_input[i][24];
          sample.beam = golden_input[i][23:21];
          sample.subband = golden_input[i][20:16];
          sample.data = golden_input[i][15:0];
          sample.release_cycle = 0;
          sample.marker = 0;
          source_queue.push_back(sample);
        end
      end
      @(negedge clk);
    end
  endtask

  task automatic run_reset_traffic();
    int reset_delays [3] = '{25, 60, 130};
    int waited;

    read_project_tables();
    check_model_against_golden();
    source_no_hold = 1'b1;
    stream_stop = 1'b0;
    fork
      golden_stream();
    join_none
    power_on_reset();

    /*verilator unroll_disable*/
    for (int index = 0; index < MAP_WORDS; index++)
      map_plan[index] = golden_map[index];
    load_map(8'h42);
    load_tables();
    release_source_at_start = 1'b1;
    start_engine(8'h42);

    waited = 0;
    while ((blocks_emitted[1] < 6 || blocks_emitted[6] < 6) && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (blocks_emitted[1] < 6 || blocks_emitted[6] < 6)
      fail("beams 1 and 6 did not emit six blocks each");
    else
      $display("first output blocks after the start match the model");
    check_running_state("traffic before the reset");

    // Core reset in the middle of an output block
    while (open_block_beam < 0)
      @(negedge clk);
    wait_cycles(random_range(1, 60));
    pulse_core_reset();
    check_reset_state("after a core reset in traffic");
    wait_cycles(800);
    stream_stop = 1'b1;
    wait_cycles(1);
    source_queue.delete();
    source_no_hold = 1'b0;

    // Core resets in pass 0, in pass 1 and in the outputs of a lone block,
    // each followed by a reload, a start and two frames checked exactly
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      sync_map_select();
      load_map(8'h42);
      load_tables();
      start_engine(8'h42);
      queue_frame(8'h42, ORDER_SEQUENTIAL, 0, 0, BEAMS, 0);
      queue_frame(8'h42, ORDER_PERMUTED, 0, 0, BEAMS, 0);
      queue_sample(1'b1, 1, 0, 0, 0);
      /*verilator unroll_disable*/
      for (int k = 1; k < SUBBANDS - 1; k++)
        queue_sample(1'b0, 1, k, 0, 0);
      wait_source_empty(20000);
      wait_cycles(1400);
      queue_sample(1'b0, 1, SUBBANDS - 1, 0, 500 + i);
      wait_marker(500 + i, 2000);
      wait_cycles(reset_delays[i]);
      pulse_core_reset();
    end

    sync_map_select();
    load_map(8'h42);
    load_tables();
    start_engine(8'h42);
    /*verilator unroll_disable*/
    for (int f = 0; f < 3; f++)
      queue_frame(8'h42, ORDER_INTERLEAVED, 0, 0, BEAMS, 0);
    drain("after the resets in a lone block");
    check_counters("after the resets in a lone block");
    check_running_state("after the resets in a lone block");
  endtask

  // -----------------------------------------------------------------------
  // Map swap with the skid buffer full, and a standby write swept across
  // the frame start

  task automatic run_swap();
    localparam int ITERATIONS = 64;
    longint base;
    int frame;
    int index;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] readback;
    bit acked;
    longint taken;
    longint request;
    longint acknowledge;
    longint frame_start_at;
    longint offset;
    longint interval;
    bit [63:0] offsets_covered;
    string covered;
    real request_at;
    real edge_at;
    longint edge_offset;
    longint target;
    int refused_count;
    int active_count;
    int standby_count;

    power_on_reset();
    make_random_tables();
    make_map_plan(8'hFF, 1'b0);
    load_map(8'hFF);
    copy_plan_to_standby();
    load_tables();
    start_engine(8'hFF);

    // Beams 4 to 7 come late, so the next frame start follows beam 7 at
    // once with the skid buffer full, and the engine keeps up. A random
    // delay of up to seven cycles moves the frame start against reg_clk,
    // so that the swept write can meet every cycle.
    base = cycle + 100;
    traffic_running = 1'b1;
    fork
      begin
        /*verilator unroll_disable*/
        for (int f = 0; f < ITERATIONS + 3 && !traffic_stop; f++) begin
          while (source_queue.size() > 160)
            @(negedge clk);
          queue_frame(8'hFF, ORDER_SEQUENTIAL, 0, 3000 + 2 * f, 4, base + f * 1048 + 780 + random_range(0, 7));
        end
        traffic_running = 1'b0;
      end
    join_none

    interval = 254;
    offsets_covered = '0;
    refused_count = 0;
    active_count = 0;
    standby_count = 0;
    /*verilator unroll_disable*/
    traffic_stop = 1'b0;
    for (int i = 0; i < ITERATIONS; i++) begin
      frame = i + 1;

      if (offsets_covered[48:20] == '1) begin
        traffic_stop = 1'b1;
        break;
      end
      wait_marker(3000 + 2 * frame, 20000);

      // New words in the standby map, then a pending swap
      /*verilator unroll_disable*/
      for (int k = 28; k < 32; k++)
        write_standby(7 * SUBBANDS + k, {10'h0, 1'b1, 5'(random32()), 16'(random_range(-16384, 16384))});
      index = random_range(0, MAP_WORDS - 1);
      write_standby(index, (map_plan[index] & 32'h003F_0000) | (random32() & 32'h0000_FFFF));
      write_ctrl(1'b1, 1'b1);
      if (i % 4 == 0)
        write_ctrl(1'b1, 1'b1);
      reg_read_word(ADDR_STATUS, data);
      if (!data[STATUS_SWAP_PENDING] || data[STATUS_ACTIVE_MAP] !== map_select)
        fail($sformatf("STATUS %08h after a swap request while running", data));

      // A write while the swap is pending is refused
      reg_write_word(MAP_BASE + random_range(0, MAP_WORDS - 1), random32() & 32'h003F_FFFF);
      err_model[ERR_STANDBY_REFUSED] = 1'b1;
      check_err("standby write while a swap is pending");
      clear_err();

      // The swept write, to a word of a late beam
      index = random_range(6 * SUBBANDS, MAP_WORDS - 1);
      do
        value = random32() & 32'h003F_FFFF;
      while (value == map_word[0][index] || value == map_word[1][index]);
      wait_marker(3000 + 2 * frame + 1, 20000);
      taken = marker_cycle[3000 + 2 * frame + 1];

      // The request rises at a reg_clk falling edge. Of the coming edges,
      // take the one at the lowest offset from the predicted frame start
      // that no frame has met yet.
      request_at = 0.0;
      target = 100;
      for (int k = 1; k < 80; k++) begin
        edge_at = reg_phase_ns + reg_period_ns * ($floor(($realtime - reg_phase_ns) / reg_period_ns) + k);
        edge_offset = longint'($floor((edge_at / (clk_period_ns / 2.0) + 1.0) / 2.0)) - (taken + interval);
        if (edge_offset >= -12 && edge_offset <= 16 && !offsets_covered[edge_offset + 32] && edge_offset < target) begin
          target = edge_offset;
          request_at = edge_at;
        end
        if (request_at == 0.0 && edge_offset >= 0) begin
          request_at = edge_at;
          target = 99;
        end
      end
      #(request_at - 10.0 - $realtime);
      reg_transfer(1'b1, MAP_BASE + index, value, readback, acked);
      request = transfer_request_cycle;
      acknowledge = transfer_ack_cycle;
      if (!acked)
        fail("swept standby write not acknowledged");
      wait_marker(3000 + 2 * (frame + 1), 20000);
      frame_start_at = marker_cycle[3000 + 2 * (frame + 1)];
      offset = request - frame_start_at;
      interval = frame_start_at - taken;
      if (offset >= -32 && offset < 32)
        offsets_covered[offset + 32] = 1'b1;

      // Which map took the write
      reg_read_word(ADDR_ERR, data);
      clear_err();
      confirm_swap();
      reg_read_word(MAP_BASE + index, readback);
      if (data[ERR_STANDBY_REFUSED]) begin
        refused_count++;
        $display("swap %0d: write requested at %0d cycles from the frame start: refused", i, offset);
        if (offset > 40)
          fail($sformatf("standby write refused %0d cycles after the frame start", offset));
        if (readback !== map_word[!map_select][index])
          fail("a refused standby write changed the standby map");
      end else if (readback === value) begin
        standby_count++;
        $display("swap %0d: write requested at %0d cycles from the frame start: new standby map", i, offset);
        if (acknowledge < frame_start_at)
          fail($sformatf("standby write taken %0d cycles before the frame start with a swap pending",
                         frame_start_at - acknowledge));
        map_word[!map_select][index] = value;
        map_known[!map_select][index] = 1'b1;
      end else begin
        active_count++;
        $display("swap %0d: write requested at %0d cycles from the frame start: old standby before the swap", i, offset);
        if (request > frame_start_at + 40 || acknowledge < frame_start_at - 2)
          fail($sformatf("standby write reached the new active map %0d cycles from the frame start", offset));
        if (readback !== map_word[!map_select][index])
          fail("standby map changed by a write to the active map");
        if (snapshot_used_by[current_snapshot][index / SUBBANDS])
          fail("bench: the swept write was resolved after its beam was merged");
        map_word[map_select][index] = value;
        snapshot[current_snapshot][index] = {1'b1, value};
      end
    end
    $display("swept writes: %0d refused, %0d before the swap, %0d to the new standby map",
             refused_count, active_count, standby_count);
    covered = "";
    for (int o = 0; o < 64; o++)
      if (offsets_covered[o])
        covered = {covered, $sformatf(" %0d", o - 32)};
    $display("swept write offsets covered:%s", covered);
    if (refused_count == 0 || standby_count == 0)
      fail("the sweep did not reach both sides of the frame start");
    for (int o = -12; o <= 16; o++)
      if (!offsets_covered[o + 32])
        fail($sformatf("the sweep missed offset %0d", o));

    while (traffic_running)
      @(negedge clk);
    drain("swap");
    check_counters("swap");
    check_err("swap");
    check_running_state("swap");
  endtask

  // -----------------------------------------------------------------------
  // Input errors

  function automatic void queue_beam(input int beam, input bit frame_start);
    /*verilator unroll_disable*/
    for (int k = 0; k < SUBBANDS; k++)
      queue_sample(frame_start && k == 0, beam, k, 0, 0);
  endfunction

  task automatic run_input_errors();
    longint drops_before;

    setup_running(8'hEF, 1'b0);

    // Before the first frame start
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++)
      queue_sample(1'b0, random_range(0, 7), random_range(0, 31), 0, 0);

    // Beam 4 is disabled and still sends
    queue_frame(8'hFF, ORDER_SEQUENTIAL, 0, 0, BEAMS, 0);

    // Lost subband: beam 3 skips subband 17
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      for (int k = 0; k < SUBBANDS; k++)
        if (!(beam == 3 && k == 17))
          queue_sample(beam == 0 && k == 0, beam, k, 0, 0);
    queue_frame(8'hFF, ORDER_PERMUTED, 0, 0, BEAMS, 0);

    // Repeated subband: beam 5 sends subband 9 twice
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      for (int k = 0; k < SUBBANDS; k++) begin
        queue_sample(beam == 0 && k == 0, beam, k, 0, 0);
        if (beam == 5 && k == 9)
          queue_sample(1'b0, beam, k, 0, 0);
      end

    // Out of order: beam 2 sends 11 before 10
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      for (int k = 0; k < SUBBANDS; k++)
        queue_sample(beam == 0 && k == 0, beam, (beam == 2 && k == 10) ? 11 : (beam == 2 && k == 11) ? 10 : k, 0, 0);

    drain("first input errors");
    check_counters("after lost, repeated and out-of-order subbands");

    // Frame start on a sample of the disabled beam
    queue_sample(1'b1, 4, 0, 0, 0);
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      queue_beam(beam, 1'b0);

    // Frame start on subband 3 of an active beam
    queue_sample(1'b1, 1, 3, 0, 0);
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      queue_beam(beam, 1'b0);

    // Beam 6 goes on after its block is complete
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++) begin
      queue_beam(beam, beam == 0);
      if (beam == 6) begin
        queue_sample(1'b0, 6, 31, 0, 0);
        queue_sample(1'b0, 6, 0, 0, 0);
      end
    end

    // Clean frames after the errors
    queue_frame(8'hFF, ORDER_SEQUENTIAL, 0, 0, BEAMS, 0);
    queue_frame(8'hFF, ORDER_INTERLEAVED, 0, 0, BEAMS, 0);
    queue_frame(8'hFF, ORDER_SEQUENTIAL, 0, 0, BEAMS, 0);
    drain("input errors");
    check_counters("input errors");
    check_err("input errors");
    check_running_state("input errors");
    $display("input errors: %0d order drops, %0d disabled drops, %0d lost blocks, %0d frames",
             order_drops, disabled_drops, lost_blocks, frame_count);
  endtask

  // -----------------------------------------------------------------------
  // Each reset alone and both, asserted in every cycle of a read and of a
  // write, for 120 ns, with an access in the first cycle after

  int reset_outcomes [3][3][4];
  real latest_ack_in_reset = 0.0;

  task automatic reset_case(input int kind, input int operation, input int step);
    logic [7:0] old_enable;
    logic [7:0] new_enable;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] status;
    bit map_before;
    bit acked;
    bit first_acked;
    real request_time;
    real ack_rise;
    real assert_time;
    real release_time;
    real delay;
    bit core_kind;
    bit reg_kind;
    bit late_request;
    bit acked_before;
    bit acked_after;
    logic [7:0] expected_enable;
    bit expected_map;
    bit any_enable;
    bit any_map;

    core_kind = (kind != 1);
    reg_kind = (kind != 0);
    old_enable = random_range(1, 255);
    new_enable = old_enable ^ random_range(1, 255);

    reg_write_word(ADDR_BEAM_ENABLE, old_enable);
    reg_read_word(ADDR_STATUS, status);
    map_before = status[STATUS_ACTIVE_MAP];

    @(negedge reg_clk);
    delay = 2.0 + step * clk_period_ns + 0.37 * clk_period_ns;
    fork
      begin
        case (operation)
          0: reg_transfer(1'b1, ADDR_BEAM_ENABLE, {24'h0, new_enable}, read_data, acked);
          1: reg_transfer(1'b1, ADDR_CTRL, 32'h0000_0002, read_data, acked);
          default: reg_transfer(1'b0, ADDR_BEAM_ENABLE, 32'h0, read_data, acked);
        endcase
        request_time = transfer_request_time;
        ack_rise = transfer_ack_time - reg_period_ns / 2.0;
      end
      begin
        #(delay);
        wait_clear_of_edges();
        assert_time = $realtime;
        if (core_kind) begin
          rst_n = 1'b0;
          model_core_reset();
        end
        if (reg_kind)
          reg_rst_n = 1'b0;
        #(120.0);
        if (core_kind)
          rst_n = 1'b1;
        if (reg_kind)
          reg_rst_n = 1'b1;
        release_time = $realtime;
      end
    join

    // First access after the reset
    reg_transfer(1'b0, ADDR_BEAM_ENABLE, 32'h0, data, first_acked);
    if (!first_acked)
      fail("first access after a reset not acknowledged");
    if (data[31:8] !== 24'h0)
      fail($sformatf("BEAM_ENABLE reads %08h with the engine stopped", data));
    if (operation == 1 || core_kind) begin
      reg_read_word(ADDR_STATUS, status);
      if (status[STATUS_STOPPED] !== 1'b1)
        fail("engine not stopped after a reset");
    end
    if (core_kind)
      map_select = map_reset_value;

    late_request = request_time > release_time;
    acked_before = acked && ack_rise < assert_time;
    acked_after = acked && ack_rise > release_time;
    any_enable = 1'b0;
    any_map = 1'b0;
    expected_enable = old_enable;
    expected_map = map_before;

    case (kind)
      0: begin
        if (!acked)
          fail("a transfer was lost by a core reset");
        expected_enable = 8'h00;
        expected_map = map_reset_value;
        if (late_request || acked_after) begin
          if (operation == 0)
            expected_enable = new_enable;
          if (operation == 1)
            expected_map = !map_reset_value;
          if (operation == 2 && read_data !== 32'h0)
            fail($sformatf("read after a core reset returns %08h, expected the reset new_enable 0", read_data));
        end else if (operation == 2 && read_data[7:0] !== old_enable) begin
          fail($sformatf("read cut by a core reset returns %08h, expected %02h", read_data, old_enable));
        end
      end
      1: begin
        if (acked && !acked_before && !late_request)
          fail("reg_ack during a register-side reset");
        if (late_request || acked_before) begin
          if (operation == 0)
            expected_enable = new_enable;
          if (operation == 1)
            expected_map = !map_before;
          if (operation == 2 && read_data[7:0] !== old_enable)
            fail($sformatf("read returns %08h, expected %02h", read_data, old_enable));
        end else begin
          any_enable = (operation == 0);
          any_map = (operation == 1);
        end
      end
      default: begin
        expected_enable = 8'h00;
        expected_map = map_reset_value;
        if (late_request) begin
          if (operation == 0)
            expected_enable = new_enable;
          if (operation == 1)
            expected_map = !map_reset_value;
          if (operation == 2 && read_data !== 32'h0)
            fail($sformatf("read after both resets returns %08h", read_data));
        end else if (acked && !acked_before) begin
          fail("reg_ack during both resets");
        end else if (acked_before && operation == 2 && read_data[7:0] !== old_enable) begin
          fail($sformatf("read old_enable both resets returns %08h, expected %02h", read_data, old_enable));
        end
      end
    endcase

    if (any_enable) begin
      if (data[7:0] !== old_enable && data[7:0] !== new_enable)
        fail($sformatf("BEAM_ENABLE %02h after a cut write of %02h over %02h", data[7:0], new_enable, old_enable));
    end else if (data[7:0] !== expected_enable) begin
      fail($sformatf("reset %0d operation %0d step %0d: BEAM_ENABLE %02h, expected %02h (request %0.1f, ack %0.1f, reset %0.1f to %0.1f ns)",
                     kind, operation, step, data[7:0], expected_enable, request_time, acked ? ack_rise : -1.0,
                     assert_time, release_time));
    end
    if (operation == 1) begin
      if (!any_map && status[STATUS_ACTIVE_MAP] !== expected_map)
        fail($sformatf("reset %0d step %0d: active map %0d after a swap request, expected %0d",
                       kind, step, status[STATUS_ACTIVE_MAP], expected_map));
      map_select = status[STATUS_ACTIVE_MAP];
    end

    if (kind == 1 && step % 5 == 0)
      reg_expect(ADDR_MBIST_INJECT, 32'h0B, 32'hFFFF_FFFF, "MBIST_INJECT across a register-side reset");
    if (kind != 1 && step % 5 == 0)
      reg_expect(ADDR_MBIST_INJECT, 32'h0, 32'hFFFF_FFFF, "MBIST_INJECT after a core reset");

    if (!acked)
      reset_outcomes[kind][operation][3]++;
    else if (acked_before)
      reset_outcomes[kind][operation][0]++;
    else if (acked_after)
      reset_outcomes[kind][operation][2]++;
    else
      reset_outcomes[kind][operation][1]++;
    if (acked && !acked_before && !acked_after && ack_rise - assert_time > latest_ack_in_reset)
      latest_ack_in_reset = ack_rise - assert_time;
  endtask

  task automatic run_resets();
    string kinds [3] = '{"rst_n", "reg_rst_n", "both"};
    string operations [3] = '{"write", "swap write", "read"};
    int steps;

    power_on_reset();
    check_reset_state("power-on");

    // The link is offered samples all the time and takes none
    source_no_hold = 1'b1;
    stream_stop = 1'b0;
    fork
      while (!stream_stop) begin
        if (source_queue.size() < 16)
          queue_sample(random32() & 1, random_range(0, 7), random_range(0, 31), 0, 0);
        @(negedge clk);
      end
    join_none

    for (int kind = 0; kind < 3; kind++)
      for (int operation = 0; operation < 3; operation++)
        for (int outcome = 0; outcome < 4; outcome++)
          reset_outcomes[kind][operation][outcome] = 0;
    steps = int'((8 * reg_period_ns) / clk_period_ns) + 1;
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++)
      for (int operation = 0; operation < 3; operation++) begin
        if (kind == 1)
          reg_write_word(ADDR_MBIST_INJECT, 32'h0B);
        /*verilator unroll_disable*/
        for (int step = 0; step < steps; step++)
          reset_case(kind, operation, step);
      end

    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++)
      for (int operation = 0; operation < 3; operation++)
        $display("%s during a %s: acknowledged %0d before, %0d during and %0d after the reset, %0d not acknowledged", kinds[kind],
                 operations[operation], reset_outcomes[kind][operation][0], reset_outcomes[kind][operation][1],
                 reset_outcomes[kind][operation][2], reset_outcomes[kind][operation][3]);
    $display("latest reg_ack during a core reset: %0.1f ns after rst_n fell", latest_ack_in_reset);
    stream_stop = 1'b1;
  endtask

  // -----------------------------------------------------------------------
  // mbist_mode switched in random cycles under full load

  task automatic reload_and_start();
    load_map(8'hFF);
    load_tables();
    clear_counters();
    clear_err();
    start_engine(8'hFF);
  endtask

  task automatic run_mbist_traffic();
    longint took;

    setup_running(8'hFF, 1'b0);
    traffic_order = ORDER_PERMUTED;
    traffic_stop = 1'b0;
    fork
      traffic(60);
    join_none

    // Entry under full load, a drop in the march and a second entry
    wait_cycles(random_range(1500, 3500));
    set_mbist_mode(1'b1);
    wait_stopped("BIST entry under load");
    forget_memories();
    wait_cycles(random_range(100, 1500));
    set_mbist_mode(1'b0);
    wait_cycles(random_range(3, 200));
    set_mbist_mode(1'b1);
    wait_mbist_done(40000, took);
    if (mbist_fail !== 1'b0)
      fail("mbist_fail after an interrupted BIST");
    wait_cycles(random_range(0, 100));
    leave_mbist();
    reload_and_start();

    // Second entry, left during the march
    wait_cycles(random_range(2500, 4500));
    set_mbist_mode(1'b1);
    wait_stopped("second BIST entry under load");
    forget_memories();
    wait_cycles(random_range(20, 1200));
    leave_mbist();
    reload_and_start();

    wait_frames(4, 40000);
    traffic_stop = 1'b1;
    while (traffic_running)
      @(negedge clk);
    drain("BIST under load");
    check_counters("BIST under load");
    check_running_state("BIST under load");
  endtask

  // -----------------------------------------------------------------------
  // Stop and restart

  task automatic run_stop();
    longint emitted;
    logic [31:0] status;

    setup_running(8'hFF, 1'b0);
    traffic_order = ORDER_SEQUENTIAL;
    fork
      traffic(3);
    join_none
    wait_frames(2, 20000);

    // Coefficient memories refuse access while running
    reg_expect(modulation_address(0, 5, 0), 32'h0, 32'hFFFF_FFFF, "modulation read while running");
    reg_write_word(TAP_BASE + 7, ~tap_word[7]);
    err_model[ERR_COEFFICIENT_REFUSED] = 1'b1;
    check_err("coefficient access while running");
    clear_err();
    while (traffic_running)
      @(negedge clk);
    drain("before the stop");

    // Stop with ready blocks that have not started
    queue_frame(8'hFF, ORDER_SEQUENTIAL, 0, 0, BEAMS, 0);
    source_queue[source_queue.size() - 1].marker = 301;
    wait_marker(301, 5000);
    wait_cycles(10);
    emitted = 0;
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      emitted -= blocks_emitted[beam];
    write_ctrl(1'b0, 1'b0);
    wait_stopped("stop");
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      emitted += blocks_emitted[beam];
    $display("stop: %0d blocks finished, %0d ready blocks discarded", emitted, discarded_blocks);
    if (discarded_blocks == 0)
      fail("bench: the stop left no ready block to discard");
    wait_cycles(400);

    // Stopped: coefficient access works and the refused write left no trace
    reg_expect(TAP_BASE + 7, tap_word[7], 32'hFFFF_FFFF, "tap word after a refused write");
    reg_expect(modulation_address(1, 77, 1), modulation_word[1][77][63:32], 32'hFFFF_FFFF, "modulation read while stopped");
    check_err("stopped");

    // Immediate swap while stopped
    write_ctrl(1'b0, 1'b1);
    reg_read_word(ADDR_STATUS, status);
    if (status[STATUS_ACTIVE_MAP] !== map_select || status[STATUS_SWAP_PENDING] || !status[STATUS_STOPPED])
      fail($sformatf("STATUS %08h after a swap while stopped", status));
    write_ctrl(1'b0, 1'b1);

    // Restart clears the history
    clear_counters();
    start_engine(8'hFF);
    reg_read_word(ADDR_CTRL, status);
    if (status !== 32'h1)
      fail($sformatf("CTRL reads %08h while running", status));
    /*verilator unroll_disable*/
    for (int f = 0; f < 3; f++)
      queue_frame(8'hFF, ORDER_INTERLEAVED, 0, 0, BEAMS, 0);
    drain("after the restart");
    check_counters("after the restart");

    // CTRL.run set again while stopping
    queue_frame(8'hFF, ORDER_SEQUENTIAL, 0, 0, BEAMS, 0);
    source_queue[source_queue.size() - 1].marker = 302;
    wait_marker(302, 5000);
    wait_cycles(10);
    write_ctrl(1'b0, 1'b0);
    write_ctrl(1'b1, 1'b0);
    wait_cycles(200);
    begin
      int waited;
      waited = 0;
      while (engine != ENGINE_RUNNING && waited < 5000) begin
        @(negedge clk);
        waited++;
      end
      if (engine != ENGINE_RUNNING)
        fail("the engine does not start again after CTRL.run was set while stopping");
    end
    clear_counters();
    /*verilator unroll_disable*/
    for (int f = 0; f < 3; f++)
      queue_frame(8'hFF, ORDER_PERMUTED, 0, 0, BEAMS, 0);
    drain("after a restart while stopping");
    check_counters("after a restart while stopping");
    check_running_state("after a restart while stopping");

    restart_while_draining();
    stop_near_block();
  endtask

  // A lone block is stopped at four points of its way through the engine,
  // and CTRL.run is set again at once. The stops come early enough that the
  // second write is acknowledged before the block's last output, so the
  // engine is still stopping when it lands.
  task automatic restart_while_draining();
    localparam int STOP_AFTER [4] = '{16, 40, 64, 88};
    int beam;
    int marker;
    int checks_before;
    int waited;
    longint taken;
    longint stop_cycle;
    longint emitted_before;

    /*verilator unroll_disable*/
    for (int trial = 0; trial < 4; trial++) begin
      beam = (3 * trial + 1) % BEAMS;
      marker = 350 + trial;
      queue_sample(1'b1, beam, 0, 0, 0);
      /*verilator unroll_disable*/
      for (int k = 1; k < SUBBANDS; k++)
        queue_sample(1'b0, beam, k, 0, (k == SUBBANDS - 1) ? marker : 0);
      wait_marker(marker, 2000);
      taken = marker_cycle[marker];
      emitted_before = blocks_emitted[beam];
      checks_before = restart_checks;

      while (cycle < taken + STOP_AFTER[trial])
        @(negedge clk);
      write_ctrl(1'b0, 1'b0);
      stop_cycle = ready_high_cycle + 1;
      write_ctrl(1'b1, 1'b0);

      waited = 0;
      while (engine != ENGINE_RUNNING && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (engine != ENGINE_RUNNING)
        fail("the engine does not start again after CTRL.run was set while a block drains");
      else if (blocks_emitted[beam] != emitted_before + 1 || last_output_cycle <= stop_ack_cycle)
        fail($sformatf("bench: the stop %0d cycles after the last subband left no block in flight",
                       stop_cycle - taken));
      else if (restart_ack_cycle >= last_output_cycle)
        fail($sformatf("bench: CTRL.run acknowledged %0d cycles after the last output, the engine may have stopped",
                       restart_ack_cycle - last_output_cycle));
      else if (restart_checks != checks_before + 1)
        fail("bench: the restart time was not measured");
      else
        $display("restart while draining: stop %0d cycles after subband 31, %0d before the last output, run bit %0d before, sb_ready %0d after",
                 stop_cycle - taken, last_output_cycle - stop_cycle, last_output_cycle - restart_ack_cycle, restart_gap);
    end
    $display("restart while draining: %0d restarts measured in the run", restart_checks);
  endtask

  // CTRL.run is cleared so that sb_ready falls 3 to 48 cycles after the last
  // subband of a lone block is taken, each offset at least once. Offsets 1
  // and 2 can't be told from the cycle that sb_ready drops after every
  // sample. The request of the write is placed ten reg_clk cycles ahead and
  // the subband released against it, with the delay to sb_ready learnt from
  // the trials before.
  task automatic stop_near_block();
    localparam int LAST_OFFSET = 48;
    bit [LAST_OFFSET:0] covered;
    int emitted_at [LAST_OFFSET + 1];
    int lag;
    int target;
    int beam;
    int trials;
    int marker;
    longint request_at;
    longint taken;
    longint offset;
    longint emitted_before;
    string emitted_list;
    int switches;

    stop_engine();
    covered = '0;
    covered[2:0] = '1;
    lag = 10;
    trials = 0;
    /*verilator unroll_disable*/
    while (covered != '1 && trials < 4 * LAST_OFFSET) begin
      write_ctrl(1'b1, 1'b0);
      wait_started();

      target = 1;
      while (covered[target])
        target++;
      beam = trials % BEAMS;
      marker = 400 + trials;
      queue_sample(1'b1, beam, 0, 0, 0);
      /*verilator unroll_disable*/
      for (int k = 1; k < SUBBANDS - 1; k++)
        queue_sample(1'b0, beam, k, 0, 0);
      wait_source_empty(2000);

      @(negedge reg_clk);
      request_at = longint'($floor((($realtime + 10.0 * reg_period_ns) / (clk_period_ns / 2.0) + 1.0) / 2.0));
      queue_sample(1'b0, beam, SUBBANDS - 1, request_at + lag - target, marker);
      repeat (9) @(negedge reg_clk);
      emitted_before = blocks_emitted[beam];
      write_ctrl(1'b0, 1'b0);
      if (transfer_request_cycle != request_at)
        fail($sformatf("bench: CTRL request in cycle %0d, expected %0d", transfer_request_cycle, request_at));
      wait_stopped("stop near a lone block");
      lag = ready_high_cycle + 1 - request_at;

      if (marker_cycle.exists(marker)) begin
        taken = marker_cycle[marker];
        offset = ready_high_cycle + 1 - taken;
        if (offset >= 1 && offset <= LAST_OFFSET) begin
          if (!covered[offset])
            emitted_at[offset] = int'(blocks_emitted[beam] - emitted_before);
          covered[offset] = 1'b1;
        end
      end else begin
        // The source withdraws a subband that was not taken
        source_queue.delete();
      end
      trials++;
    end

    // A later stop never discards a block that an earlier one let through
    emitted_list = "";
    switches = 0;
    /*verilator unroll_disable*/
    for (int o = 3; o <= LAST_OFFSET; o++)
      if (!covered[o]) begin
        fail($sformatf("bench: no stop landed %0d cycles after a lone block", o));
      end else begin
        emitted_list = {emitted_list, $sformatf("%0d", emitted_at[o])};
        if (o > 3 && emitted_at[o] != emitted_at[o - 1])
          switches++;
        if (o > 3 && emitted_at[o] < emitted_at[o - 1])
          fail($sformatf("a block was emitted with the stop %0d cycles after its last subband and discarded at %0d",
                         o - 1, o));
      end
    $display("stop near a lone block: %0d trials, blocks emitted at offsets 3 to %0d: %s", trials, LAST_OFFSET,
             emitted_list);
    if (switches != 1)
      fail("bench: the stops did not reach both sides of the block start");

    write_ctrl(1'b1, 1'b0);
    wait_started();
    clear_counters();
    /*verilator unroll_disable*/
    for (int f = 0; f < 2; f++)
      queue_frame(8'hFF, ORDER_SEQUENTIAL, 0, 0, BEAMS, 0);
    drain("after the stops near a lone block");
    check_counters("after the stops near a lone block");
    check_running_state("after the stops near a lone block");
  endtask

  // -----------------------------------------------------------------------
  // Frames, zero blocks and beam activity

  task automatic new_standby_words(input int count);
    int index;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      index = random_range(0, MAP_WORDS - 1);
      write_standby(index, {10'h0, 1'b1, 5'(random32()), 16'(random_range(-16384, 16384))});
    end
  endtask

  task automatic run_frames();
    setup_running(8'hFF, 1'b0);
    copy_plan_to_standby();

    // Two frames, then the engine runs dry
    queue_frame(8'hFF, ORDER_SEQUENTIAL, 0, 0, BEAMS, 0);
    queue_frame(8'hFF, ORDER_PERMUTED, 0, 0, BEAMS, 0);
    drain("warm-up");

    // Frame A cut after one sample, B at the full rate, C with beam 7 first
    queue_sample(1'b1, 0, 0, 0, 0);
    queue_frame(8'hFF, ORDER_SEQUENTIAL, 0, 0, BEAMS, 0);
    queue_beam(7, 1'b1);
    /*verilator unroll_disable*/
    for (int beam = 0; beam < 7; beam++)
      queue_beam(beam, 1'b0);
    drain("frames A, B and C");
    check_counters("frames A, B and C");
    if (order_drops != 0 || disabled_drops != 0 || lost_blocks != 8)
      fail("bench: frames A, B and C did not run as planned");

    // Short frames back to back
    /*verilator unroll_disable*/
    for (int f = 0; f < 6; f++) begin
      queue_sample(1'b1, f % BEAMS, 0, 0, 0);
      if (f % 2 == 1)
        queue_sample(1'b0, (f + 3) % BEAMS, 0, 0, 0);
    end
    queue_frame(8'hFF, ORDER_SEQUENTIAL, 0, 0, BEAMS, 0);
    drain("short frames");
    check_counters("short frames");

    // Beams 3 and 5 disabled from the next frame, with a swap pending
    queue_frame(8'hFF, ORDER_SEQUENTIAL, 0, 0, BEAMS, 0);
    wait_frames(frames_since_start + 1, 20000);
    write_beam_enable(8'hD7);
    new_standby_words(12);
    write_ctrl(1'b1, 1'b1);

    // Frame start on a sample of a disabled beam performs the swap
    queue_sample(1'b1, 5, 0, 0, 0);
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      queue_beam(beam, 1'b0);
    wait_frames(frames_since_start + 1, 20000);
    confirm_swap();
    check_running_state("frame start on a disabled beam");
    new_standby_words(12);
    write_ctrl(1'b1, 1'b1);

    // Frame start on subband 4 of an active beam performs the swap
    queue_sample(1'b1, 2, 4, 0, 0);
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++)
      queue_beam(beam, 1'b0);
    wait_frames(frames_since_start + 1, 20000);
    confirm_swap();

    // Enabled again, active only after eight zero blocks
    queue_frame(8'hFF, ORDER_PERMUTED, 0, 0, BEAMS, 0);
    wait_frames(frames_since_start + 1, 20000);
    write_beam_enable(8'hFF);
    /*verilator unroll_disable*/
    for (int f = 0; f < 8; f++) begin
      queue_frame(8'hFF, (f % 2) ? ORDER_INTERLEAVED : ORDER_SEQUENTIAL, 0, 0, BEAMS, 0);
      wait_frames(frames_since_start + 1, 20000);
      check_running_state($sformatf("frame %0d after enabling again", f + 1));
    end
    drain("beams enabled again");
    check_counters("frames");
    check_err("frames");
    if (!beam_active[3] || !beam_active[5])
      fail("bench: beams 3 and 5 did not become active again");

    // The other six beams disabled for two frames only still need eight zero blocks
    write_beam_enable(8'h28);
    /*verilator unroll_disable*/
    for (int f = 0; f < 2; f++) begin
      queue_frame(8'hFF, ORDER_SEQUENTIAL, 0, 0, BEAMS, 0);
      wait_frames(frames_since_start + 1, 20000);
    end
    write_beam_enable(8'hFF);
    /*verilator unroll_disable*/
    for (int f = 0; f < 8; f++) begin
      queue_frame(8'hFF, ORDER_PERMUTED, 0, 0, BEAMS, 0);
      wait_frames(frames_since_start + 1, 20000);
      check_running_state($sformatf("frame %0d after a short disable", f + 1));
    end
    drain("beams enabled after a short disable");
    check_counters("short disable");
    if (active_mask() != 8'hFF)
      fail("bench: the beams did not all become active after a short disable");
  endtask

  // -----------------------------------------------------------------------
  // Register map, counters and error bits

  task automatic run_registers();
    logic [15:0] unmapped [18] = '{16'h000B, 16'h000F, 16'h0010, 16'h0011, 16'h0013, 16'h0103, 16'h0FFF,
                                    16'h1100, 16'h1105, 16'h1FFF, 16'h2400, 16'h2FFF, 16'h3100, 16'h3FFF,
                                    16'h4000, 16'h8001, 16'hF003, 16'hFFFF};
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] tap_value;
    logic [31:0] modulation_value;
    logic [31:0] map_value;
    bit acked;
    longint at_request;
    longint at_ack;
    longint total;
    int saturate;

    power_on_reset();
    check_reset_state("power-on");

    // Writable bits
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFC);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL with only unused bits written");
    reg_write_word(ADDR_BEAM_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_BEAM_ENABLE, 32'h0000_00FF, 32'hFFFF_FFFF, "BEAM_ENABLE written with ones");
    reg_write_word(ADDR_BEAM_ENABLE, 32'h0000_5A3C);
    reg_expect(ADDR_BEAM_ENABLE, 32'h0000_003C, 32'hFFFF_FFFF, "BEAM_ENABLE");
    beam_enable = 8'h3C;
    reg_write_word(ADDR_MBIST_INJECT, 32'hFFFF_FFFF);
    reg_expect(ADDR_MBIST_INJECT, 32'h0000_001F, 32'hFFFF_FFFF, "MBIST_INJECT written with ones");
    reg_write_word(ADDR_MBIST_INJECT, 32'h0000_0000);

    // Each half of a modulation word is written alone, in either order
    /*verilator unroll_disable*/
    for (int memory = 0; memory < 2; memory++)
      for (int word = 1; word < 5; word++) begin
        modulation_value = random32();
        reg_write_word(modulation_address(memory, word, word % 2), modulation_value);
        reg_write_word(modulation_address(memory, word, 1 - word % 2), ~modulation_value);
        reg_expect(modulation_address(memory, word, word % 2), modulation_value, 32'hFFFF_FFFF,
                   "modulation half written first");
        reg_expect(modulation_address(memory, word, 1 - word % 2), ~modulation_value, 32'hFFFF_FFFF,
                   "modulation half written second");
      end

    // Read-only registers ignore writes without an error
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_MBIST_FAIL, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_read_word(ADDR_STATUS, status);
    if ((status & 32'hFFFF_FFF7) !== 32'h1 || status[STATUS_ACTIVE_MAP] !== map_select)
      fail($sformatf("STATUS %08h after a write", status));
    reg_expect(ADDR_MBIST_FAIL, 32'h0, 32'hFFFF_FFFF, "MBIST_FAIL after a write");
    check_err("read-only writes");

    // Unmapped addresses
    tap_value = random32();
    modulation_value = random32();
    map_value = random32() & 32'h003F_FFFF;
    reg_write_word(TAP_BASE + 0, tap_value);
    reg_write_word(modulation_address(0, 0, 0), modulation_value);
    write_standby(5, map_value);
    foreach (unmapped[i])
      reg_write_word(unmapped[i], random32());
    err_model[ERR_UNMAPPED] = 1'b1;
    check_err("unmapped writes");
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after unmapped writes");
    reg_expect(ADDR_BEAM_ENABLE, 32'h3C, 32'hFFFF_FFFF, "BEAM_ENABLE after unmapped writes");
    reg_expect(ADDR_MBIST_INJECT, 32'h0, 32'hFFFF_FFFF, "MBIST_INJECT after unmapped writes");
    reg_expect(TAP_BASE + 0, tap_value, 32'hFFFF_FFFF, "tap word after unmapped writes");
    reg_expect(modulation_address(0, 0, 0), modulation_value, 32'hFFFF_FFFF, "modulation word after unmapped writes");
    check_standby(5);
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped read");
    reg_write_word(ADDR_ERR, 32'h0);
    check_err("ERR written with zero");
    clear_err();
    check_err("ERR cleared");

    // Running with no active beam, so no table is read
    start_engine(8'h00);
    reg_expect(modulation_address(0, 0, 0), 32'h0, 32'hFFFF_FFFF, "modulation read while running");
    reg_write_word(TAP_BASE + 0, ~tap_value);
    err_model[ERR_COEFFICIENT_REFUSED] = 1'b1;
    write_ctrl(1'b1, 1'b1);
    reg_read_word(ADDR_STATUS, status);
    if (!status[STATUS_SWAP_PENDING])
      fail("STATUS.swap_pending not set by a swap request while running");
    write_ctrl(1'b1, 1'b1);
    reg_write_word(MAP_BASE + 5, ~map_value);
    err_model[ERR_STANDBY_REFUSED] = 1'b1;
    reg_write_word(16'h7777, 32'h0);
    err_model[ERR_UNMAPPED] = 1'b1;
    check_err("three error bits");
    reg_write_word(ADDR_ERR, 32'h2);
    err_model[ERR_COEFFICIENT_REFUSED] = 1'b0;
    check_err("after clearing coefficient_refused");
    reg_write_word(ADDR_ERR, 32'h1);
    err_model[ERR_STANDBY_REFUSED] = 1'b0;
    check_err("after clearing standby_refused");
    clear_err();
    check_err("ERR cleared");

    // A one-sample-per-cycle burst before the first frame start
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++)
      queue_sample(1'b0, random_range(0, 7), random_range(0, 31), 0, 0);
    wait_source_empty(1000);
    wait_cycles(30);
    check_counters("burst before the first frame start");

    // A counter cleared while it counts
    /*verilator unroll_disable*/
    for (int i = 0; i < 1500; i++)
      queue_sample(1'b0, random_range(0, 7), random_range(0, 31), 0, 0);
    wait_cycles(300);
    reg_transfer(1'b1, ADDR_ORDER_DROPS, 32'h0, data, acked);
    at_request = transfer_request_accepted;
    at_ack = transfer_ack_accepted;
    wait_source_empty(5000);
    wait_cycles(30);
    reg_read_word(ADDR_ORDER_DROPS, data);
    total = accepted_count;
    if (data < total - at_ack || data > total - at_request)
      fail($sformatf("ORDER_DROPS %0d after a clear while counting, expected %0d to %0d",
                     data, total - at_ack, total - at_request));
    order_drops = data;

    // Saturation
    if (!$value$plusargs("saturate=%d", saturate))
      saturate = 1;
    if (saturate != 0) begin
      reg_write_word(ADDR_ORDER_DROPS, 32'h0);
      order_drops = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 65600; i++) begin
        queue_sample(1'b0, random_range(0, 7), random_range(0, 31), 0, 0);
        if (i % 1024 == 1023)
          while (source_queue.size() > 2048)
            @(negedge clk);
      end
      wait_source_empty(200000);
      wait_cycles(30);
      check_counters("ORDER_DROPS saturated");
    end

    // Frames with every beam disabled; the pending swap acts once
    queue_sample(1'b1, 2, 0, 0, 0);
    /*verilator unroll_disable*/
    for (int k = 1; k < SUBBANDS; k++)
      queue_sample(1'b0, 2, k, 0, 0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 10; i++)
      queue_sample(1'b0, random_range(0, 7), random_range(0, 31), 0, 0);
    queue_sample(1'b1, 6, 9, 0, 0);
    wait_source_empty(5000);
    wait_cycles(1400);
    confirm_swap();
    check_counters("frames with every beam disabled");
    check_running_state("frames with every beam disabled");
    reg_write_word(ADDR_DISABLED_DROPS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_FRAMES, 32'h1);
    disabled_drops = 0;
    frame_count = 0;
    check_counters("counters written");

    // A memory read whose request has been sampled when mbist_mode rises completes first, so it
    // returns the standby word. The rise is swept over the transfer, and three clk periods after
    // the reg_clk edge that samples the request are allowed for the asynchronous mode. A read
    // refused before that sets ERR.bist_refused like any access during the BIST. Releases up to
    // revision 3.0 refuse such reads, so only the entries that name +bist_entry_reads run this.
    /*verilator unroll_disable*/
    for (int step = 0; step < 24 && $test$plusargs("bist_entry_reads"); step++) begin
      realtime rise_time;
      realtime sampled_time;
      logic [31:0] word;
      logic [31:0] data;
      longint took;
      word = (random32() & 32'h003F_FFFF) | 32'h1;
      write_standby(5, word);
      fork
        reg_read_word(MAP_BASE + 5, data);
        begin
          #(2.9 + 11.3 * step);
          set_mbist_mode(1'b1);
          rise_time = $realtime;
        end
      join
      sampled_time = transfer_request_time + reg_period_ns / 2.0;
      if (data !== word) begin
        if (rise_time > sampled_time + 3.0 * clk_period_ns || data !== 32'h0)
          fail($sformatf("standby read while mbist_mode rises %0.1f ns after its request was sampled: %08h, expected %08h",
                         rise_time - sampled_time, data, word));
        err_model[ERR_BIST_REFUSED] = 1'b1;
      end
      wait_stopped("BIST entry during a memory read");
      wait_mbist_done(40000, took);
      leave_mbist();
      forget_memories();
      check_err("after a memory read during the BIST entry");
      clear_err();
    end

    // mbist_mode rises during a transfer, which completes first
    fork
      reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "read while mbist_mode rises");
      begin
        #(45.3);
        set_mbist_mode(1'b1);
      end
    join
    wait_stopped("BIST entry");
    bist_pass(-1, 1'b1);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the BIST");
    check_err("after the BIST");
  endtask

  // ---------------------------------------------------------------------
  // Main

  function automatic int unsigned name_hash(input string name);
    int unsigned hash;
    hash = 32'd2166136261;
    /*verilator unroll_disable*/
    for (int i = 0; i < name.len(); i++)
      hash = (hash ^ name[i]) * 32'd16777619;
    return hash;
  endfunction

  real watchdog_ns = 4.0e6;
  bit  setup_done = 1'b0;

  initial begin
    int unsigned hash;
    real period;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "peak";
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    hash = name_hash(test_name) ^ (seed * 32'h9E37_79B9);
    random_state = {hash, ~hash} | 64'h1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      void'(random32());

    // reg_clk phase against clk varies per run and is never a whole number of ns
    reg_phase_ns = 3.0 + (hash % 3100) / 100.0 + 0.317;
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk 40 ns from %0.3f ns", test_name, seed, clk_period_ns, reg_phase_ns);

    fork
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
        end_run();
      end
    join_none

    case (test_name)
      "peak", "latency", "mbist", "full_load", "reset_traffic", "swap", "input_errors", "resets", "mbist_traffic", "stop",
      "frames", "registers": setup_done = 1'b1;
      default: begin
        clocks_running = 1'b1;
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

  // One process a run, so that each run's code is built on its own
  task automatic finish_test();
    $display("%0d output samples checked (%0d zero, %0d saturated), %0d samples taken, %0d cycles",
             outputs_total, outputs_zero, outputs_saturated, accepted_count, cycle);
    end_run();
  endtask

  initial begin
    wait (setup_done);
    if (test_name == "peak") begin
      run_peak();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "latency") begin
      run_latency();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "mbist") begin
      run_mbist();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "full_load") begin
      run_full_load();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_traffic") begin
      run_reset_traffic();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "swap") begin
      run_swap();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "input_errors") begin
      run_input_errors();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "resets") begin
      run_resets();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "mbist_traffic") begin
      run_mbist_traffic();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "stop") begin
      run_stop();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "frames") begin
      run_frames();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "registers") begin
      run_registers();
      finish_test();
    end
  end

endmodule
