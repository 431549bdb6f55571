// Unit bench of sfb_regport_core: the register transfer in flight when the memory BIST begins,
// a tap read or a CTRL write of the swap bit

`timescale 1ns / 1ps

module sfb_bist_entry_tb;

  localparam int TRACE_DEPTH = 8192;
  localparam int ACK_TIMEOUT = 64;
  localparam int DROP_SLACK  = 3;
  localparam int SELECT_TAP  = 2;
  localparam logic [15:0] CTRL_ADDR = 16'h0001;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic request = 1'b0;
  logic waiting = 1'b0;
  logic reg_alive = 1'b0;
  logic [15:0] hold_addr = '0;
  logic [31:0] hold_wdata = '0;
  logic hold_write = 1'b0;
  wire core_ack;
  wire core_busy;
  wire core_alive;
  wire [31:0] core_rdata;
  wire stopped;
  wire running;
  wire start_clear;
  wire stopping;
  logic clearing = 1'b0;
  logic engine_empty = 1'b1;
  logic merge_idle = 1'b1;
  wire [7:0] beam_enable;
  logic [7:0] beam_active = '0;
  logic order_drop = 1'b0;
  logic disabled_drop = 1'b0;
  logic frame_event = 1'b0;
  logic [3:0] lost_blocks = '0;
  wire swap_request;
  logic swap_pending = 1'b0;
  logic active_map = 1'b0;
  wire standby_request;
  wire standby_write;
  wire [7:0] standby_addr;
  wire [31:0] standby_wdata;
  logic standby_grant = 1'b0;
  logic [31:0] standby_rdata = '0;
  wire coef_en;
  wire coef_write;
  wire [2:0] coef_select;
  wire [7:0] coef_addr;
  wire coef_half;
  wire [31:0] coef_wdata;
  logic [63:0] mod_rdata0 = '0;
  logic [63:0] mod_rdata1 = '0;
  logic [31:0] tap_rdata = '1;
  logic mbist_entry = 1'b0;
  logic mbist_active = 1'b0;
  logic mbist_done = 1'b0;
  logic mbist_fail = 1'b0;
  logic [14:0] mbist_fail_bits = '0;
  wire port_idle;
  wire [4:0] mbist_inject;
  logic map_swapped = 1'b0;
  wire irq_level;

  sfb_regport_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(request),
    .waiting(waiting),
    .reg_alive(reg_alive),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .hold_write(hold_write),
    .core_ack(core_ack),
    .core_busy(core_busy),
    .core_alive(core_alive),
    .core_rdata(core_rdata),
    .stopped(stopped),
    .running(running),
    .start_clear(start_clear),
    .stopping(stopping),
    .clearing(clearing),
    .engine_empty(engine_empty),
    .merge_idle(merge_idle),
    .beam_enable(beam_enable),
    .beam_active(beam_active),
    .order_drop(order_drop),
    .disabled_drop(disabled_drop),
    .frame_event(frame_event),
    .lost_blocks(lost_blocks),
    .swap_request(swap_request),
    .swap_pending(swap_pending),
    .active_map(active_map),
    .standby_request(standby_request),
    .standby_write(standby_write),
    .standby_addr(standby_addr),
    .standby_wdata(standby_wdata),
    .standby_grant(standby_grant),
    .standby_rdata(standby_rdata),
    .coef_en(coef_en),
    .coef_write(coef_write),
    .coef_select(coef_select),
    .coef_addr(coef_addr),
    .coef_half(coef_half),
    .coef_wdata(coef_wdata),
    .mod_rdata0(mod_rdata0),
    .mod_rdata1(mod_rdata1),
    .tap_rdata(tap_rdata),
    .mbist_entry(mbist_entry),
    .mbist_active(mbist_active),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_fail_bits(mbist_fail_bits),
    .port_idle(port_idle),
    .mbist_inject(mbist_inject),
    .map_swapped(map_swapped),
    .irq_level(irq_level)
  );

  always #5 clk = ~clk;

  // Bookkeeping
  string case_name = "reset";
  int    offset = 0;
  bit    sweeping = 1'b0;
  int    entry_cycle = -1;
  int    failures = 0;
  int    runs = 0;
  int    cases = 0;
  int    cycle = 0;

  function automatic void fail(input string what);
    string place;
    place = sweeping ? $sformatf("%0s, offset %0d", case_name, offset) : case_name;
    if (entry_cycle < 0) begin
      place = $sformatf("%0s, cycle %0d, before the entry", place, cycle);
    end else begin
      place = $sformatf("%0s, cycle %0d, entry in cycle %0d", place, cycle, entry_cycle);
    end
    failures++;
    $error("BIST ENTRY FAIL [%0s] %0s", place, what);
    if (failures >= 10) begin
      $finish;
    end
  endfunction

  function automatic logic [31:0] tap_word(input logic [7:0] address);
    return {8'h5A, address, ~address, 8'hC3};
  endfunction

  // Tap memory, word out two edges after the access
  logic [31:0] tap_stage = '1;

  always @(posedge clk) begin
    if (coef_en && coef_select[SELECT_TAP] && !coef_write) begin
      tap_stage <= tap_word(coef_addr);
    end
    tap_rdata <= tap_stage;
  end

  // Monitor
  // We sample on the rising edge the values of the cycle it closes, and the stimulus
  // changes inputs on the falling edge, so `cycle` means the same cycle to both.
  typedef struct {
    logic [15:0] addr;
    int          decode_cycle;
    int          ack_cycle;
    int          end_cycle;
    int          pulses;
    int          swaps;
    logic [31:0] rdata;
  } transfer_t;

  transfer_t transfers[$];
  transfer_t current;

  logic idle_trace [TRACE_DEPTH];
  bit   due_trace [TRACE_DEPTH];

  bit request_stage1 = 1'b0;
  bit request_stage2 = 1'b0;
  bit waiting_stage1 = 1'b0;
  bit waiting_stage2 = 1'b0;
  int request_rise_cycle = -1;
  bit admitted = 1'b0;
  int slack = 0;
  bit busy_last = 1'b0;
  bit ack_last = 1'b0;
  bit due;
  bit expected_idle;
  bit idle_reported = 1'b0;

  function automatic string admission_text(input bit pending);
    return pending ? "pending" : "none";
  endfunction

  always @(posedge clk) begin
    if (cycle >= TRACE_DEPTH) begin
      fail("trace depth exceeded");
      $finish;
    end

    if (!rst_n) begin
      idle_trace[cycle] = 1'bx;
      due_trace[cycle]  = 1'b0;
      request_stage2 = request_stage1;
      request_stage1 = request;
      waiting_stage1 = 1'b0;
      waiting_stage2 = 1'b0;
      admitted  = 1'b0;
      slack     = 0;
      busy_last = 1'b0;
      ack_last  = 1'b0;
    end else begin
      // transfer due for its decode
      due = !core_busy && (request_stage2 || waiting_stage2);
      idle_trace[cycle] = port_idle;
      due_trace[cycle]  = due;

      // port_idle
      expected_idle = (!core_busy || core_ack) && !admitted;
      if ($isunknown(port_idle)) begin
        fail("port_idle unknown");
      end else if (slack == 0 && port_idle != expected_idle && !idle_reported) begin
        // We report only the first mismatch of a run, so that the outcome checks still show.
        idle_reported = 1'b1;
        fail($sformatf("port_idle %b, expected %b (core_busy %b, core_ack %b, admitted transfer %0s)",
                       port_idle, expected_idle, core_busy, core_ack, admission_text(admitted)));
      end

      // decode
      if ($isunknown({core_busy, core_ack, coef_en, swap_request, stopped})) begin
        fail("core_busy, core_ack, coef_en, swap_request or stopped unknown");
      end
      // The engine stays stopped in every run: no run bit reaches it while the BIST holds run at 0.
      if (stopped !== 1'b1) begin
        fail("engine left stopped");
      end
      if (core_busy && !busy_last) begin
        if (request_rise_cycle != cycle - 1) begin
          fail($sformatf("transfer decoded in cycle %0d, but the synchronized request rose in cycle %0d",
                         cycle, request_rise_cycle));
        end
        current = '{addr: hold_addr, decode_cycle: cycle, ack_cycle: -1, end_cycle: -1, pulses: 0, swaps: 0,
                    rdata: 'x};
      end

      // swap request, one per CTRL write of the swap bit that is performed
      if (swap_request === 1'b1) begin
        if (!core_busy || core_ack) begin
          fail("swap_request outside a transfer");
        end else if (current.addr !== CTRL_ADDR) begin
          fail($sformatf("swap_request in the transfer of %h", current.addr));
        end else begin
          current.swaps++;
        end
      end

      // memory access
      if (coef_en) begin
        if (!core_busy || core_ack) begin
          fail("coef_en outside a transfer");
        end else begin
          current.pulses++;
          if (coef_select !== 3'b100 || coef_addr !== current.addr[7:0] || coef_write !== 1'b0) begin
            fail($sformatf("coef_en with select %b, address %h, write %b for a tap read of %h",
                           coef_select, coef_addr, coef_write, current.addr));
          end
        end
      end

      // acknowledge and end
      if (core_ack && !ack_last) begin
        current.ack_cycle = cycle;
        current.rdata = core_rdata;
      end
      if (!core_busy && busy_last) begin
        current.end_cycle = cycle;
        transfers.push_back(current);
      end

      // admission
      if (slack > 0) begin
        slack--;
      end
      if (mbist_entry) begin
        admitted = due;
      end else if (core_busy) begin
        admitted = 1'b0;
      end else if (admitted && !request_stage2 && !waiting_stage2) begin
        // The reg_clk side dropped it; we give the core a few cycles to notice.
        admitted = 1'b0;
        slack = DROP_SLACK;
      end

      // two-flop synchronizers
      if (request_stage1 && !request_stage2) begin
        request_rise_cycle = cycle + 1;
      end
      request_stage2 = request_stage1;
      request_stage1 = request;
      waiting_stage2 = waiting_stage1;
      waiting_stage1 = waiting;
      busy_last = core_busy;
      ack_last  = core_ack;
    end

    cycle++;
  end

  // Stimulus, driven on the falling edge
  task automatic wait_until(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic start_run(input string name, input int run_offset);
    case_name   = name;
    offset      = run_offset;
    entry_cycle = -1;
    rst_n        = 1'b0;
    reg_alive    = 1'b1;
    request      = 1'b0;
    waiting      = 1'b0;
    hold_addr    = '0;
    hold_write   = 1'b0;
    mbist_entry  = 1'b0;
    mbist_active = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    transfers.delete();
    idle_reported = 1'b0;
    runs++;
    if (stopped !== 1'b1 || core_alive !== 1'b1 || core_busy !== 1'b0 || core_ack !== 1'b0
        || port_idle !== 1'b1) begin
      fail($sformatf("after reset: stopped %b, core_alive %b, core_busy %b, core_ack %b, port_idle %b",
                     stopped, core_alive, core_busy, core_ack, port_idle));
    end
  endtask

  // Transfer as the reg_clk side makes it
  task automatic port_transfer(input logic [15:0] address, input bit write, input logic [31:0] wdata,
                               input int lead, input bit show_waiting);
    int timeout;
    hold_addr  = address;
    hold_write = write;
    hold_wdata = wdata;
    waiting    = show_waiting;
    repeat (lead) @(negedge clk);
    request = 1'b1;
    @(negedge clk);
    waiting = 1'b0;

    timeout = 0;
    while (core_ack !== 1'b1) begin
      if (++timeout > ACK_TIMEOUT) begin
        fail($sformatf("no core_ack for the transfer of %h", hold_addr));
        request = 1'b0;
        return;
      end
      @(negedge clk);
    end

    repeat (2) @(negedge clk);
    request = 1'b0;
    timeout = 0;
    while (core_ack !== 1'b0) begin
      if (++timeout > ACK_TIMEOUT) begin
        fail($sformatf("core_ack stuck high after the transfer of %h", hold_addr));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic tap_read(input logic [7:0] index, input int lead, input bit show_waiting = 1'b1);
    port_transfer({8'h30, index}, 1'b0, '0, lead, show_waiting);
  endtask

  task automatic ctrl_write(input logic [31:0] wdata, input int lead, input bit show_waiting = 1'b1);
    port_transfer(CTRL_ADDR, 1'b1, wdata, lead, show_waiting);
  endtask

  task automatic ctrl_read(input int lead);
    port_transfer(CTRL_ADDR, 1'b0, '0, lead, 1'b1);
  endtask

  task automatic enter_bist(input int at);
    wait_until(at);
    entry_cycle  = cycle;
    mbist_entry  = 1'b1;
    @(negedge clk);
    mbist_entry  = 1'b0;
    mbist_active = 1'b1;
  endtask

  // Checks on finished runs
  function automatic bit expect_count(input int count);
    if (transfers.size() != count) begin
      fail($sformatf("%0d transfers completed, expected %0d", transfers.size(), count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void expect_outcome(input int index, input bit performed, input string label);
    transfer_t transfer;
    transfer = transfers[index];
    if (performed) begin
      if (transfer.pulses != 1) begin
        fail($sformatf("%s (%h) should be performed: %0d coef_en pulses, expected 1",
                       label, transfer.addr, transfer.pulses));
      end
      if (transfer.rdata !== tap_word(transfer.addr[7:0])) begin
        fail($sformatf("%s (%h) should be performed: core_rdata %h at the acknowledge, expected %h",
                       label, transfer.addr, transfer.rdata, tap_word(transfer.addr[7:0])));
      end
    end else begin
      if (transfer.pulses != 0) begin
        fail($sformatf("%s (%h) should be refused: %0d coef_en pulses, expected none",
                       label, transfer.addr, transfer.pulses));
      end
      if (transfer.rdata !== 32'd0) begin
        fail($sformatf("%s (%h) should be refused: core_rdata %h at the acknowledge, expected 0",
                       label, transfer.addr, transfer.rdata));
      end
    end
  endfunction

  // A CTRL write of the swap bit: performed, it requests the swap once; ignored, never.
  // Neither touches a memory, and the write acknowledges with zero data.
  function automatic void expect_swap(input int index, input bit performed, input string label);
    transfer_t transfer;
    transfer = transfers[index];
    if (transfer.swaps != (performed ? 1 : 0)) begin
      fail($sformatf("%s should %0s the swap: %0d swap_request pulses, expected %0d",
                     label, performed ? "request" : "ignore", transfer.swaps, performed ? 1 : 0));
    end
    if (transfer.pulses != 0 || transfer.rdata !== 32'd0) begin
      fail($sformatf("%s: %0d coef_en pulses and core_rdata %h at the acknowledge, expected none and 0",
                     label, transfer.pulses, transfer.rdata));
    end
  endfunction

  function automatic void expect_idle(input int first, input int last, input logic value, input string label);
    for (int c = first; c <= last; c++) begin
      if (idle_trace[c] !== value) begin
        fail($sformatf("port_idle %b in cycle %0d (%0d after the entry), expected %b %s",
                       idle_trace[c], c, c - entry_cycle, value, label));
        return;
      end
    end
  endfunction

  // Entry swept over one read, offsets counted from the first level the reg_clk side raises
  task automatic sweep(input string name, input int lead, input bit show_waiting, input int first, input int last);
    int base;
    int refused = 0;
    int admitted_runs = 0;
    int decoded = 0;
    int at_decode = 0;
    transfer_t first_read;

    for (int k = first; k <= last; k++) begin
      start_run(name, k);
      sweeping = 1'b1;
      base = cycle + 8;
      fork
        begin
          wait_until(base);
          tap_read(8'(64 + k), lead, show_waiting);
        end
        enter_bist(base + k);
      join
      repeat (3) @(negedge clk);
      tap_read(8'(160 + k), 3);
      repeat (2) @(negedge clk);

      if (expect_count(2)) begin
        first_read = transfers[0];
        if (first_read.decode_cycle <= entry_cycle) begin
          decoded++;
          if (first_read.decode_cycle == entry_cycle) begin
            at_decode++;
          end
          expect_outcome(0, 1'b1, "read decoded before or at the entry");
          expect_idle(first_read.ack_cycle, first_read.end_cycle - 1, 1'b1,
                      "while acknowledging a read decoded before the entry");
        end else if (due_trace[entry_cycle]) begin
          admitted_runs++;
          expect_outcome(0, 1'b1, "read in flight at the entry");
          expect_idle(entry_cycle + 1, first_read.ack_cycle - 1, 1'b0,
                      "before the admitted read is acknowledged");
          expect_idle(first_read.ack_cycle, first_read.end_cycle - 1, 1'b1,
                      "while acknowledging the admitted read");
        end else begin
          refused++;
          expect_outcome(0, 1'b0, "read not yet visible to the core at the entry");
          expect_idle(entry_cycle, first_read.decode_cycle - 1, 1'b1,
                      "with nothing in flight at the entry");
          expect_idle(first_read.ack_cycle, first_read.end_cycle - 1, 1'b1,
                      "while acknowledging a refused read");
        end
        expect_outcome(1, 1'b0, "read after the entry");
      end
    end
    sweeping = 1'b0;
    cases++;

    $display("%s: offsets %0d to %0d, %0d refused, %0d admitted, %0d decoded first (%0d at the decode)",
             name, first, last, refused, admitted_runs, decoded, at_decode);
    if (refused == 0 || admitted_runs == 0 || decoded == 0 || at_decode != 1) begin
      fail($sformatf("%s: the offsets do not span the read (%0d refused, %0d admitted, %0d decoded, %0d at the decode)",
                     name, refused, admitted_runs, decoded, at_decode));
    end
  endtask

  // Entry swept over a CTRL write of the swap bit (run 0), offsets as for the read. A write
  // decoded before or at the entry, or admitted at it, requests the swap as in functional mode;
  // one that the core sees only after the entry, and the CTRL write after the entry, do not.
  task automatic sweep_swap(input string name, input int lead, input bit show_waiting, input int first,
                            input int last);
    int base;
    int ignored = 0;
    int admitted_runs = 0;
    int decoded = 0;
    int at_decode = 0;
    transfer_t first_write;

    for (int k = first; k <= last; k++) begin
      start_run(name, k);
      sweeping = 1'b1;
      base = cycle + 8;
      fork
        begin
          wait_until(base);
          ctrl_write(32'h0000_0002, lead, show_waiting);
        end
        enter_bist(base + k);
      join
      repeat (3) @(negedge clk);
      ctrl_write(32'h0000_0002, 3);
      repeat (2) @(negedge clk);

      if (expect_count(2)) begin
        first_write = transfers[0];
        if (first_write.decode_cycle <= entry_cycle) begin
          decoded++;
          if (first_write.decode_cycle == entry_cycle) begin
            at_decode++;
          end
          expect_swap(0, 1'b1, "CTRL.swap write decoded before or at the entry");
        end else if (due_trace[entry_cycle]) begin
          admitted_runs++;
          expect_swap(0, 1'b1, "CTRL.swap write in flight at the entry");
          expect_idle(entry_cycle + 1, first_write.ack_cycle - 1, 1'b0,
                      "before the admitted write is acknowledged");
        end else begin
          ignored++;
          expect_swap(0, 1'b0, "CTRL.swap write not yet visible to the core at the entry");
        end
        expect_swap(1, 1'b0, "CTRL.swap write after the entry");
      end
    end
    sweeping = 1'b0;
    cases++;

    $display("%s: offsets %0d to %0d, %0d ignored, %0d admitted, %0d decoded first (%0d at the decode)",
             name, first, last, ignored, admitted_runs, decoded, at_decode);
    if (ignored == 0 || admitted_runs == 0 || decoded == 0 || at_decode != 1) begin
      fail($sformatf("%s: the offsets do not span the write (%0d ignored, %0d admitted, %0d decoded, %0d at the decode)",
                     name, ignored, admitted_runs, decoded, at_decode));
    end
  endtask

  initial begin
    int start;
    transfer_t first_read;

    @(negedge clk);

    // entry with nothing in flight
    start_run("entry with nothing in flight", 0);
    tap_read(8'h11, 3);
    repeat (3) @(negedge clk);
    enter_bist(cycle);
    repeat (4) @(negedge clk);
    tap_read(8'h12, 3);
    repeat (2) @(negedge clk);
    if (expect_count(2)) begin
      expect_outcome(0, 1'b1, "read before the entry");
      expect_outcome(1, 1'b0, "read after the entry");
      expect_idle(entry_cycle, transfers[1].decode_cycle - 1, 1'b1, "with nothing in flight");
    end
    cases++;

    // entry while only waiting is up
    start_run("entry with waiting high", 3);
    start = cycle;
    fork
      tap_read(8'h21, 6);
      enter_bist(start + 3);
    join
    repeat (3) @(negedge clk);
    tap_read(8'h22, 3);
    repeat (2) @(negedge clk);
    if (expect_count(2)) begin
      first_read = transfers[0];
      if (first_read.decode_cycle - 1 <= entry_cycle) begin
        fail($sformatf("the synchronized request rose in cycle %0d, before the entry", first_read.decode_cycle - 1));
      end
      expect_outcome(0, 1'b1, "read waiting at the entry");
      expect_outcome(1, 1'b0, "read after the admitted one");
      expect_idle(entry_cycle + 1, first_read.ack_cycle - 1, 1'b0, "before the admitted read is acknowledged");
      expect_idle(first_read.ack_cycle, transfers[1].decode_cycle - 1, 1'b1, "once the admitted read is acknowledged");
    end
    cases++;

    // entry as the synchronized request rises
    start_run("entry at the synchronized request", 5);
    start = cycle;
    fork
      tap_read(8'h31, 3);
      enter_bist(start + 5);
    join
    repeat (3) @(negedge clk);
    tap_read(8'h32, 3);
    repeat (2) @(negedge clk);
    if (expect_count(2)) begin
      first_read = transfers[0];
      if (first_read.decode_cycle != entry_cycle + 1) begin
        fail($sformatf("read decoded in cycle %0d, expected the cycle after the entry", first_read.decode_cycle));
      end
      expect_outcome(0, 1'b1, "read in flight at the entry");
      expect_outcome(1, 1'b0, "read after the admitted one");
      expect_idle(entry_cycle + 1, first_read.ack_cycle - 1, 1'b0, "before the admitted read is acknowledged");
      expect_idle(first_read.ack_cycle, first_read.end_cycle - 1, 1'b1, "while acknowledging the admitted read");
    end
    cases++;

    // request alone, no waiting level
    start_run("entry at a request without waiting", 2);
    start = cycle;
    fork
      tap_read(8'h33, 0, 1'b0);
      enter_bist(start + 2);
    join
    repeat (3) @(negedge clk);
    tap_read(8'h34, 3);
    repeat (2) @(negedge clk);
    if (expect_count(2)) begin
      first_read = transfers[0];
      if (first_read.decode_cycle != entry_cycle + 1) begin
        fail($sformatf("read decoded in cycle %0d, expected the cycle after the entry", first_read.decode_cycle));
      end
      expect_outcome(0, 1'b1, "read in flight at the entry");
      expect_outcome(1, 1'b0, "read after the admitted one");
      expect_idle(entry_cycle + 1, first_read.ack_cycle - 1, 1'b0, "before the admitted read is acknowledged");
    end
    cases++;

    // sweeps
    sweep("entry swept over a read", 3, 1'b1, -5, 20);
    sweep("entry swept over a read without waiting", 0, 1'b0, -4, 16);

    sweep_swap("entry swept over a CTRL.swap write", 3, 1'b1, -5, 20);
    sweep_swap("entry swept over a CTRL.swap write without waiting", 0, 1'b0, -4, 16);

    // CTRL write of run and swap admitted at the entry: the swap is requested, and run stays
    // held at 0 by the BIST, as the CTRL read after it shows
    start_run("CTRL run and swap write waiting at the entry", 3);
    start = cycle;
    fork
      ctrl_write(32'h0000_0003, 6);
      enter_bist(start + 3);
    join
    repeat (3) @(negedge clk);
    ctrl_read(3);
    repeat (2) @(negedge clk);
    if (expect_count(2)) begin
      if (transfers[0].decode_cycle - 1 <= entry_cycle) begin
        fail($sformatf("the synchronized request rose in cycle %0d, before the entry", transfers[0].decode_cycle - 1));
      end
      expect_swap(0, 1'b1, "CTRL run and swap write waiting at the entry");
      if (transfers[1].rdata !== 32'd0 || transfers[1].swaps != 0) begin
        fail($sformatf("CTRL read after the entry: core_rdata %h and %0d swap_request pulses, expected 0 and none",
                       transfers[1].rdata, transfers[1].swaps));
      end
    end
    cases++;

    // waiting dropped by a reg_clk reset
    start_run("waiting dropped without a request", 3);
    start = cycle;
    hold_addr = 16'h3051;
    waiting   = 1'b1;
    enter_bist(start + 3);
    wait_until(start + 6);
    waiting = 1'b0;
    wait_until(start + 20);
    // The core sees the waiting level until start + 7, two edges after it drops.
    expect_idle(entry_cycle + 1, start + 7, 1'b0, "while the waiting level is still seen");
    expect_idle(start + 6 + 2 + DROP_SLACK + 1, start + 19, 1'b1, "after the waiting level dropped");
    tap_read(8'h52, 3);
    repeat (2) @(negedge clk);
    if (expect_count(1)) begin
      expect_outcome(0, 1'b0, "read after the dropped one");
    end
    cases++;

    // next read sampled while the admitted one is acknowledged
    start_run("read waiting behind the admitted one", 3);
    start = cycle;
    fork
      tap_read(8'h61, 6);
      enter_bist(start + 3);
      begin
        while (core_ack !== 1'b1) begin
          @(negedge clk);
        end
        @(negedge clk);
        hold_addr = 16'h3062;
        waiting   = 1'b1;
      end
    join
    tap_read(8'h62, 2);
    repeat (2) @(negedge clk);
    if (expect_count(2)) begin
      expect_outcome(0, 1'b1, "read waiting at the entry");
      expect_outcome(1, 1'b0, "read waiting behind it");
      expect_idle(transfers[0].ack_cycle, transfers[1].decode_cycle - 1, 1'b1,
                  "with the next read waiting but not admitted");
    end
    cases++;

    if (failures == 0) begin
      $display("BIST ENTRY PASS: %0d cases, %0d runs", cases, runs);
    end else begin
      $fatal(1, "BIST ENTRY FAIL: %0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #1ms;
    fail("timeout");
    $finish;
  end

endmodule
