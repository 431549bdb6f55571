// Handaxe-SFB synthesis filter bank, top level

module sfb #(
  parameter int DCT_LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // subband input
  input  logic        sb_valid,
  output logic        sb_ready,
  input  logic [15:0] sb_data,
  input  logic [2:0]  sb_beam,
  input  logic [4:0]  sb_subband,
  input  logic        sb_frame_start,

  // output
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [2:0]  out_beam,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_mode,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // resets and mode
  logic core_rst_n;
  logic reg_side_rst_n;
  logic mbist_mode_sync;

  // register crossing
  logic        request;
  logic        reg_alive;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic        core_ack;
  logic        core_busy;
  logic        core_alive;
  logic [31:0] core_rdata;

  // engine control
  logic        stopped;
  logic        running;
  logic        start_clear;
  logic        stopping;
  logic        clearing;
  logic        engine_empty;
  logic        merge_idle;

  // input link and merge
  logic [7:0]  beam_enable;
  logic [7:0]  beam_active;
  logic [7:0]  slot_busy0;
  logic [7:0]  slot_busy1;
  logic        frame_open;
  logic        frame_parity;
  logic        frame_close;
  logic [7:0]  close_zero;
  logic [7:0]  close_silent;
  logic        merge_ready;
  logic        sample_valid;
  logic        sample_write;
  logic        sample_frame_start;
  logic [15:0] sample_data;
  logic [2:0]  sample_beam;
  logic [4:0]  sample_subband;
  logic        sample_parity;
  logic        order_drop;
  logic        disabled_drop;
  logic [3:0]  lost_blocks;
  logic        block_written;
  logic [2:0]  block_written_beam;
  logic        block_written_parity;

  // merge map
  logic        swap_request;
  logic        swap_pending;
  logic        active_map;
  logic        standby_request;
  logic        standby_write;
  logic [7:0]  standby_addr;
  logic [31:0] standby_wdata;
  logic        standby_grant;
  logic [31:0] standby_rdata;
  logic [1:0]  map_en;
  logic [1:0]  map_write;
  logic [1:0][7:0]  map_addr;
  logic [31:0] map_wdata;
  logic [1:0][31:0] map_rdata;

  // frame buffer
  logic        fb_read;
  logic        fb_read_bank;
  logic [7:0]  fb_read_addr;
  logic [15:0] fb_rdata0;
  logic [15:0] fb_rdata1;
  logic [1:0]  frame_en;
  logic [1:0]  frame_write;
  logic [1:0][7:0] frame_addr;
  logic [15:0] frame_wdata;

  // modulation and tap memories
  logic        mod_read;
  logic [7:0]  mod_addr;
  logic [63:0] mod_rdata0;
  logic [63:0] mod_rdata1;
  logic        tap_read;
  logic [7:0]  tap_addr;
  logic [31:0] tap_rdata;
  logic        coef_en;
  logic        coef_write;
  logic [2:0]  coef_select;
  logic [7:0]  coef_addr;
  logic        coef_half;
  logic [31:0] coef_wdata;
  logic        coef_store;
  logic [1:0]  coef_halves;
  logic [1:0]  mod_en;
  logic [7:0]  mod_addr_mux;
  logic        tap_en;
  logic [7:0]  tap_addr_mux;

  // history
  logic [7:0]  hist_en;
  logic [7:0]  hist_write;
  logic [7:0]  hist_addr [8];
  logic [15:0] hist_wdata [8];
  logic [15:0] hist_rdata [8];

  // memory BIST
  logic        mbist_active;
  logic        port_idle;
  logic [4:0]  mbist_inject;
  logic        func_hold;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_compare;
  logic        bist_expect;
  logic        bist_clear;
  logic [14:0] bist_inject;
  logic [14:0] bist_fail;

  // scan chains are stitched by the layout flow
  assign scan_out = 8'd0;

  // resets and mode synchronizers
  sfb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  sfb_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_side_rst_n)
  );

  sfb_sync2 u_mbist_mode_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (mbist_mode),
    .sync_out (mbist_mode_sync)
  );

  // register port
  sfb_regport_reg u_regport_reg (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_side_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (request),
    .reg_alive  (reg_alive),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .hold_write (hold_write),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_alive (core_alive),
    .core_rdata (core_rdata)
  );

  sfb_regport_core u_regport_core (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .reg_alive       (reg_alive),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .hold_write      (hold_write),
    .core_ack        (core_ack),
    .core_busy       (core_busy),
    .core_alive      (core_alive),
    .core_rdata      (core_rdata),
    .stopped         (stopped),
    .running         (running),
    .start_clear     (start_clear),
    .stopping        (stopping),
    .clearing        (clearing),
    .engine_empty    (engine_empty),
    .merge_idle      (merge_idle),
    .beam_enable     (beam_enable),
    .beam_active     (beam_active),
    .order_drop      (order_drop),
    .disabled_drop   (disabled_drop),
    .frame_event     (frame_open),
    .lost_blocks     (lost_blocks),
    .swap_request    (swap_request),
    .swap_pending    (swap_pending),
    .active_map      (active_map),
    .standby_request (standby_request),
    .standby_write   (standby_write),
    .standby_addr    (standby_addr),
    .standby_wdata   (standby_wdata),
    .standby_grant   (standby_grant),
    .standby_rdata   (standby_rdata),
    .coef_en         (coef_en),
    .coef_write      (coef_write),
    .coef_select     (coef_select),
    .coef_addr       (coef_addr),
    .coef_half       (coef_half),
    .coef_wdata      (coef_wdata),
    .mod_rdata0      (mod_rdata0),
    .mod_rdata1      (mod_rdata1),
    .tap_rdata       (tap_rdata),
    .mbist_active    (mbist_active),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_fail_bits (bist_fail),
    .port_idle       (port_idle),
    .mbist_inject    (mbist_inject)
  );

  // input link and merge
  sfb_input_link u_input_link (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .sb_valid           (sb_valid),
    .sb_ready           (sb_ready),
    .sb_data            (sb_data),
    .sb_beam            (sb_beam),
    .sb_subband         (sb_subband),
    .sb_frame_start     (sb_frame_start),
    .running            (running),
    .start_clear        (start_clear),
    .beam_enable        (beam_enable),
    .beam_active        (beam_active),
    .slot_busy0         (slot_busy0),
    .slot_busy1         (slot_busy1),
    .frame_open         (frame_open),
    .frame_parity       (frame_parity),
    .frame_close        (frame_close),
    .close_zero         (close_zero),
    .close_silent       (close_silent),
    .merge_ready        (merge_ready),
    .sample_valid       (sample_valid),
    .sample_write       (sample_write),
    .sample_frame_start (sample_frame_start),
    .sample_data        (sample_data),
    .sample_beam        (sample_beam),
    .sample_subband     (sample_subband),
    .sample_parity      (sample_parity),
    .order_drop         (order_drop),
    .disabled_drop      (disabled_drop),
    .lost_blocks        (lost_blocks)
  );

  sfb_merge_gain u_merge_gain (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .sample_valid         (sample_valid),
    .sample_write         (sample_write),
    .sample_frame_start   (sample_frame_start),
    .sample_data          (sample_data),
    .sample_beam          (sample_beam),
    .sample_subband       (sample_subband),
    .sample_parity        (sample_parity),
    .merge_ready          (merge_ready),
    .merge_idle           (merge_idle),
    .stopped              (stopped),
    .swap_request         (swap_request),
    .active_map           (active_map),
    .swap_pending         (swap_pending),
    .standby_request      (standby_request),
    .standby_write        (standby_write),
    .standby_addr         (standby_addr),
    .standby_wdata        (standby_wdata),
    .standby_grant        (standby_grant),
    .standby_rdata        (standby_rdata),
    .map_en               (map_en),
    .map_write            (map_write),
    .map_addr             (map_addr),
    .map_wdata            (map_wdata),
    .map_rdata            (map_rdata),
    .fb_read              (fb_read),
    .fb_read_bank         (fb_read_bank),
    .fb_read_addr         (fb_read_addr),
    .frame_en             (frame_en),
    .frame_write          (frame_write),
    .frame_addr           (frame_addr),
    .frame_wdata          (frame_wdata),
    .block_written        (block_written),
    .block_written_beam   (block_written_beam),
    .block_written_parity (block_written_parity)
  );

  // engine
  sfb_engine #(
    .DCT_LANES (DCT_LANES)
  ) u_engine (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .start_clear          (start_clear),
    .clearing             (clearing),
    .stopping             (stopping),
    .engine_empty         (engine_empty),
    .frame_open           (frame_open),
    .frame_parity         (frame_parity),
    .frame_close          (frame_close),
    .close_zero           (close_zero),
    .close_silent         (close_silent),
    .slot_busy0           (slot_busy0),
    .slot_busy1           (slot_busy1),
    .block_written        (block_written),
    .block_written_beam   (block_written_beam),
    .block_written_parity (block_written_parity),
    .fb_read              (fb_read),
    .fb_read_bank         (fb_read_bank),
    .fb_read_addr         (fb_read_addr),
    .fb_rdata0            (fb_rdata0),
    .fb_rdata1            (fb_rdata1),
    .mod_read             (mod_read),
    .mod_addr             (mod_addr),
    .mod_rdata0           (mod_rdata0),
    .mod_rdata1           (mod_rdata1),
    .tap_read             (tap_read),
    .tap_addr             (tap_addr),
    .tap_rdata            (tap_rdata),
    .hist_en              (hist_en),
    .hist_write           (hist_write),
    .hist_addr            (hist_addr),
    .hist_wdata           (hist_wdata),
    .hist_rdata           (hist_rdata),
    .out_valid            (out_valid),
    .out_data             (out_data),
    .out_beam             (out_beam)
  );

  // Modulation and tap memories: the engine while it is not stopped, the register port
  // while it is.
  assign coef_store   = stopped & coef_write;
  assign coef_halves  = coef_half ? 2'b10 : 2'b01;
  assign mod_en[0]    = stopped ? coef_en & coef_select[0] : mod_read;
  assign mod_en[1]    = stopped ? coef_en & coef_select[1] : mod_read;
  assign mod_addr_mux = stopped ? coef_addr : mod_addr;
  assign tap_en       = stopped ? coef_en & coef_select[2] : tap_read;
  assign tap_addr_mux = stopped ? coef_addr : tap_addr;

  // memory BIST
  sfb_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .mode         (mbist_mode_sync),
    .stopped      (stopped),
    .port_idle    (port_idle),
    .fail_bits    (bist_fail),
    .active       (mbist_active),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .func_hold    (func_hold),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear)
  );

  always_comb begin
    for (int macro = 0; macro < 15; macro++) begin
      bist_inject[macro] = mbist_inject[4] && mbist_inject[3:0] == macro[3:0];
    end
  end

  // memories
  sfb_ram_256x16 u_frame_ram0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (frame_en[0]),
    .write        (frame_write[0]),
    .addr         (frame_addr[0]),
    .wdata        (frame_wdata),
    .rdata        (fb_rdata0),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({16{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({16{bist_expect}}),
    .bist_inject  (bist_inject[0]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  sfb_ram_256x16 u_frame_ram1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (frame_en[1]),
    .write        (frame_write[1]),
    .addr         (frame_addr[1]),
    .wdata        (frame_wdata),
    .rdata        (fb_rdata1),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({16{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({16{bist_expect}}),
    .bist_inject  (bist_inject[1]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  sfb_ram_256x32 u_map_ram0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (map_en[0]),
    .write        (map_write[0]),
    .addr         (map_addr[0]),
    .wdata        (map_wdata),
    .rdata        (map_rdata[0]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({32{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({32{bist_expect}}),
    .bist_inject  (bist_inject[2]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  sfb_ram_256x32 u_map_ram1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (map_en[1]),
    .write        (map_write[1]),
    .addr         (map_addr[1]),
    .wdata        (map_wdata),
    .rdata        (map_rdata[1]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({32{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({32{bist_expect}}),
    .bist_inject  (bist_inject[3]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  sfb_ram_256x64 u_mod_ram0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (mod_en[0]),
    .write        (coef_store),
    .addr         (mod_addr_mux),
    .wdata        ({coef_wdata, coef_wdata}),
    .write_half   (coef_halves),
    .rdata        (mod_rdata0),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({64{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({64{bist_expect}}),
    .bist_inject  (bist_inject[4]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

  sfb_ram_256x64 u_mod_ram1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (mod_en[1]),
    .write        (coef_store),
    .addr         (mod_addr_mux),
    .wdata        ({coef_wdata, coef_wdata}),
    .write_half   (coef_halves),
    .rdata        (mod_rdata1),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({64{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({64{bist_expect}}),
    .bist_inject  (bist_inject[5]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  sfb_ram_256x32 u_tap_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (tap_en),
    .write        (coef_store),
    .addr         (tap_addr_mux),
    .wdata        (coef_wdata),
    .rdata        (tap_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({32{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({32{bist_expect}}),
    .bist_inject  (bist_inject[6]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[6])
  );

  sfb_ram_256x16 u_hist_ram0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (hist_en[0]),
    .write        (hist_write[0]),
    .addr         (hist_addr[0]),
    .wdata        (hist_wdata[0]),
    .rdata        (hist_rdata[0]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({16{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({16{bist_expect}}),
    .bist_inject  (bist_inject[7]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7])
  );

  sfb_ram_256x16 u_hist_ram1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (hist_en[1]),
    .write        (hist_write[1]),
    .addr         (hist_addr[1]),
    .wdata        (hist_wdata[1]),
    .rdata        (hist_rdata[1]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({16{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({16{bist_expect}}),
    .bist_inject  (bist_inject[8]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[8])
  );

  sfb_ram_256x16 u_hist_ram2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (hist_en[2]),
    .write        (hist_write[2]),
    .addr         (hist_addr[2]),
    .wdata        (hist_wdata[2]),
    .rdata        (hist_rdata[2]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({16{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({16{bist_expect}}),
    .bist_inject  (bist_inject[9]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[9])
  );

  sfb_ram_256x16 u_hist_ram3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (hist_en[3]),
    .write        (hist_write[3]),
    .addr         (hist_addr[3]),
    .wdata        (hist_wdata[3]),
    .rdata        (hist_rdata[3]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({16{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({16{bist_expect}}),
    .bist_inject  (bist_inject[10]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[10])
  );

  sfb_ram_256x16 u_hist_ram4 (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (hist_en[4]),
    .write        (hist_write[4]),
    .addr         (hist_addr[4]),
    .wdata        (hist_wdata[4]),
    .rdata        (hist_rdata[4]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({16{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({16{bist_expect}}),
    .bist_inject  (bist_inject[11]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[11])
  );

  sfb_ram_256x16 u_hist_ram5 (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (hist_en[5]),
    .write        (hist_write[5]),
    .addr         (hist_addr[5]),
    .wdata        (hist_wdata[5]),
    .rdata        (hist_rdata[5]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({16{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({16{bist_expect}}),
    .bist_inject  (bist_inject[12]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[12])
  );

  sfb_ram_256x16 u_hist_ram6 (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (hist_en[6]),
    .write        (hist_write[6]),
    .addr         (hist_addr[6]),
    .wdata        (hist_wdata[6]),
    .rdata        (hist_rdata[6]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({16{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({16{bist_expect}}),
    .bist_inject  (bist_inject[13]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[13])
  );

  sfb_ram_256x16 u_hist_ram7 (
    .clk          (clk),
    .test_mode    (test_mode),
    .func_hold    (func_hold),
    .en           (hist_en[7]),
    .write        (hist_write[7]),
    .addr         (hist_addr[7]),
    .wdata        (hist_wdata[7]),
    .rdata        (hist_rdata[7]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   ({16{bist_data}}),
    .bist_compare (bist_compare),
    .bist_expect  ({16{bist_expect}}),
    .bist_inject  (bist_inject[14]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[14])
  );

endmodule
