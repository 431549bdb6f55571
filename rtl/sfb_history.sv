// History banks. Pass results wait in a write-back queue until their bank is
// free, and the clear sweep writes zeros to every bank at once. The polyphase
// reads banks c and c + 4 in phase c of every four cycles, so a queued result
// waits only while its own bank is read. Every bank pin comes from a flop,
// registered one cycle after the request.

module sfb_history #(
  parameter int DCT_LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // clear sweep
  input  logic        start_clear,
  output logic        clearing,

  // pass results
  input  logic        wb_load,
  input  logic [15:0] wb_data [DCT_LANES],
  input  logic [2:0]  wb_beam,
  input  logic [2:0]  wb_bank,
  input  logic [4:0]  wb_row,
  output logic        queue_empty,

  // polyphase reads
  input  logic        rd_valid,
  input  logic [1:0]  rd_phase,
  input  logic [7:0]  rd_addr,

  // history banks
  output logic [7:0]  hist_en,
  output logic [7:0]  hist_write,
  output logic [7:0]  hist_addr [8],
  output logic [15:0] hist_wdata [8]
);

  localparam int LEVEL_BITS = $clog2(DCT_LANES + 1);

  logic [15:0]           queue_q [DCT_LANES];
  logic [LEVEL_BITS-1:0] level_q;
  logic [2:0]            queue_beam_q;
  logic [2:0]            queue_bank_q;
  logic [4:0]            queue_row_q;

  logic                  clear_q;
  logic [7:0]            clear_addr_q;

  logic [7:0]            en_q;
  logic [7:0]            write_q;
  logic [7:0]            addr_q [8];
  logic [15:0]           wdata_q;
  logic [7:0]            read_bank;
  logic [7:0]            write_bank;

  wire bank_busy = rd_valid && rd_phase == queue_bank_q[1:0];
  wire pop       = level_q != 0 && !bank_busy;

  // write-back queue
  always_ff @(posedge clk) begin
    if (wb_load) begin
      queue_q <= wb_data;
    end else if (pop) begin
      for (int entry = 0; entry < DCT_LANES - 1; entry++) begin
        queue_q[entry] <= queue_q[entry + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q      <= '0;
      queue_beam_q <= '0;
      queue_bank_q <= '0;
      queue_row_q  <= '0;
    end else if (wb_load) begin
      level_q      <= LEVEL_BITS'(DCT_LANES);
      queue_beam_q <= wb_beam;
      queue_bank_q <= wb_bank;
      queue_row_q  <= wb_row;
    end else if (pop) begin
      level_q     <= level_q - 1'b1;
      queue_row_q <= queue_row_q + 1'b1;
    end
  end

  assign queue_empty = level_q == 0;

  // clear sweep, every bank at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q      <= 1'b0;
      clear_addr_q <= '0;
    end else if (start_clear) begin
      clear_q      <= 1'b1;
      clear_addr_q <= '0;
    end else if (clear_q) begin
      clear_addr_q <= clear_addr_q + 1'b1;
      if (clear_addr_q == 8'd255) begin
        clear_q <= 1'b0;
      end
    end
  end

  assign clearing = clear_q;

  // bank pins
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_bank[bank]  = rd_valid && rd_phase == 2'(bank);
      write_bank[bank] = pop && queue_bank_q == 3'(bank);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q    <= '0;
      write_q <= '0;
      wdata_q <= '0;
      for (int bank = 0; bank < 8; bank++) begin
        addr_q[bank] <= '0;
      end
    end else begin
      en_q    <= {8{clear_q}} | read_bank | write_bank;
      write_q <= {8{clear_q}} | write_bank;
      wdata_q <= clear_q ? 16'd0 : queue_q[0];
      for (int bank = 0; bank < 8; bank++) begin
        if (clear_q) begin
          addr_q[bank] <= clear_addr_q;
        end else if (write_bank[bank]) begin
          addr_q[bank] <= {queue_beam_q, queue_row_q};
        end else begin
          addr_q[bank] <= rd_addr;
        end
      end
    end
  end

  assign hist_en    = en_q;
  assign hist_write = write_q;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign hist_addr[bank]  = addr_q[bank];
    assign hist_wdata[bank] = wdata_q;
  end

  // A polyphase read must never meet a result still waiting in the queue.
  wire [4:0] queue_offset = rd_addr[4:0] - queue_row_q;

  assert property (@(posedge clk) disable iff (!rst_n)
    !(bank_busy && rd_addr[7:5] == queue_beam_q && queue_offset < 5'(level_q)))
    else $error("history read of row %0d in bank %0d before its write-back", rd_addr[4:0], queue_bank_q);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(wb_load && level_q != 0))
    else $error("pass results arrived before the write-back queue drained");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(clear_q && (rd_valid || level_q != 0)))
    else $error("history accessed during the clear sweep");

endmodule
