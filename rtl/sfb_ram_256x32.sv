// Merge map and tap macro: 256x32 kit SRAM with read register and BIST collar

module sfb_ram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        func_hold,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_compare,
  input  logic [31:0] bist_expect,
  input  logic        bist_inject,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_men;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic [31:0] macro_mask;
  logic [31:0] macro_dout;
  logic [31:0] expect_word;

  // test_mode keeps scan shift from reaching the array
  assign macro_men      = en & ~func_hold & ~test_mode;
  assign macro_bist_en  = bist_en & ~test_mode;
  assign macro_bist_men = bist_men & ~test_mode;
  assign macro_mask     = '1;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (macro_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ('1)
  );

  // read register, nothing in front of it
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  // BIST collar
  assign expect_word = bist_expect ^ {{31{1'b0}}, bist_inject};

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && rdata != expect_word) begin
      bist_fail <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // The datasheet allows no access in the cycle before or after A_BIST_EN changes.
  // Neither the Liberty model nor the simulation model of the macro checks it.
  // bist_clear is high through reset, which may drop A_BIST_EN at any time.
  property bist_switch_quiet;
    @(posedge clk) disable iff (bist_clear)
      !$isunknown($past(macro_bist_en)) && $changed(macro_bist_en)
      |-> !(macro_men || macro_bist_men) && !$past(macro_men || macro_bist_men);
  endproperty

  assert property (bist_switch_quiet)
    else $error("%m: access next to a change of A_BIST_EN");
`endif

endmodule
