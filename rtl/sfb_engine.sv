// Engine: beam scheduler, DCT-IV, history and polyphase filter

module sfb_engine #(
  parameter int DCT_LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // control
  input  logic        start_clear,
  output logic        clearing,
  input  logic        stopping,
  output logic        engine_empty,

  // frame events
  input  logic        frame_open,
  input  logic        frame_parity,
  input  logic        frame_close,
  input  logic [7:0]  close_zero,
  input  logic [7:0]  close_silent,
  output logic [7:0]  slot_busy0,
  output logic [7:0]  slot_busy1,

  // data block complete
  input  logic        block_written,
  input  logic [2:0]  block_written_beam,
  input  logic        block_written_parity,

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

  // tap memory
  output logic        tap_read,
  output logic [7:0]  tap_addr,
  input  logic [31:0] tap_rdata,

  // history banks
  output logic [7:0]  hist_en,
  output logic [7:0]  hist_write,
  output logic [7:0]  hist_addr [8],
  output logic [15:0] hist_wdata [8],
  input  logic [15:0] hist_rdata [8],

  // output port
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [2:0]  out_beam
);

  localparam int BLOCK_CYCLES = 32 * (32 / DCT_LANES);

  logic        start;
  logic [2:0]  start_beam;
  logic        start_parity;
  logic        start_zero;
  logic        start_silent;
  logic [2:0]  start_bank;

  logic        slot_done;
  logic [2:0]  slot_done_beam;
  logic        slot_done_parity;

  logic        dct_busy;
  logic        wb_load;
  logic [15:0] wb_data [DCT_LANES];
  logic [2:0]  wb_beam;
  logic [2:0]  wb_bank;
  logic [4:0]  wb_row;
  logic        queue_empty;

  logic        poly_start;
  logic [2:0]  poly_beam;
  logic [2:0]  poly_bank;
  logic        poly_silent;
  logic        poly_busy;

  logic        rd_valid;
  logic [1:0]  rd_phase;
  logic [7:0]  rd_addr;

  sfb_scheduler #(
    .BLOCK_CYCLES (BLOCK_CYCLES)
  ) u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start_clear          (start_clear),
    .stopping             (stopping),
    .frame_open           (frame_open),
    .frame_parity         (frame_parity),
    .frame_close          (frame_close),
    .close_zero           (close_zero),
    .close_silent         (close_silent),
    .block_written        (block_written),
    .block_written_beam   (block_written_beam),
    .block_written_parity (block_written_parity),
    .slot_done            (slot_done),
    .slot_done_beam       (slot_done_beam),
    .slot_done_parity     (slot_done_parity),
    .slot_busy0           (slot_busy0),
    .slot_busy1           (slot_busy1),
    .start                (start),
    .start_beam           (start_beam),
    .start_parity         (start_parity),
    .start_zero           (start_zero),
    .start_silent         (start_silent),
    .start_bank           (start_bank)
  );

  sfb_dct_engine #(
    .DCT_LANES (DCT_LANES)
  ) u_dct (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (start),
    .start_beam       (start_beam),
    .start_parity     (start_parity),
    .start_zero       (start_zero),
    .start_silent     (start_silent),
    .start_bank       (start_bank),
    .busy             (dct_busy),
    .slot_done        (slot_done),
    .slot_done_beam   (slot_done_beam),
    .slot_done_parity (slot_done_parity),
    .fb_read          (fb_read),
    .fb_read_bank     (fb_read_bank),
    .fb_read_addr     (fb_read_addr),
    .fb_rdata0        (fb_rdata0),
    .fb_rdata1        (fb_rdata1),
    .mod_read         (mod_read),
    .mod_addr         (mod_addr),
    .mod_rdata0       (mod_rdata0),
    .mod_rdata1       (mod_rdata1),
    .wb_load          (wb_load),
    .wb_data          (wb_data),
    .wb_beam          (wb_beam),
    .wb_bank          (wb_bank),
    .wb_row           (wb_row),
    .poly_start       (poly_start),
    .poly_beam        (poly_beam),
    .poly_bank        (poly_bank),
    .poly_silent      (poly_silent)
  );

  sfb_history #(
    .DCT_LANES (DCT_LANES)
  ) u_history (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_clear (start_clear),
    .clearing    (clearing),
    .wb_load     (wb_load),
    .wb_data     (wb_data),
    .wb_beam     (wb_beam),
    .wb_bank     (wb_bank),
    .wb_row      (wb_row),
    .queue_empty (queue_empty),
    .rd_valid    (rd_valid),
    .rd_phase    (rd_phase),
    .rd_addr     (rd_addr),
    .hist_en     (hist_en),
    .hist_write  (hist_write),
    .hist_addr   (hist_addr),
    .hist_wdata  (hist_wdata)
  );

  sfb_polyphase u_polyphase (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (poly_start),
    .start_beam   (poly_beam),
    .start_bank   (poly_bank),
    .start_silent (poly_silent),
    .busy         (poly_busy),
    .rd_valid     (rd_valid),
    .rd_phase     (rd_phase),
    .rd_addr      (rd_addr),
    .hist_rdata   (hist_rdata),
    .tap_read     (tap_read),
    .tap_addr     (tap_addr),
    .tap_rdata    (tap_rdata),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_beam     (out_beam)
  );

  // A launched block counts from the cycle its start flop is set.
  assign engine_empty = !start && !dct_busy && !poly_busy && queue_empty;

endmodule
