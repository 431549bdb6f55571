# Revision 3.0: revision 2.1 laid out afresh in a tall outline, 1140.48 x 1818.18 um, with the sb_* pins on the north
# edge, out_* on the south and the rest on the west. Its sources are those of revision 2.1 with a BIST entry that lets
# the register transfer in flight finish, and with the crossings timed for hold in shift.
include = "signoff/sfb_3_0.limits.toml"
name = "sfb_3_0"
design = "build/rev3_0/src/design.json"

[vars]
layout = "build/rev3_0/layout"

[files]
synth = "build/rev3_0/syn/sfb_synth.v"
def = "$layout/final.def"
gds = "$layout/sfb.gds"

[[mode]]
name = "func"
sdc = ["build/rev3_0/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rev3_0/src/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/rev3_0/src/constraints/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow of revision 3.0, as those of revisions 2.0 and 2.1, swaps every flop for its scan version after the floorplan, stitches the chains by placement, and stitches them again by clock leaf once the clock tree stands"

[[crossing]]
modes = ["shift"]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
reason = "test_mode bypasses both reset synchronizers in shift, so the tester drives every reset pin straight from the port"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset is asserted asynchronously and released through sfb_reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport_reg.request", "u_regport_reg.waiting", "u_regport_core.core_ack", "u_regport_core.core_busy"]
reason = "four-phase request and acknowledge of the register port, the reg_clk side's level of a sampled request not yet passed on, and the core's busy level, each through sfb_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport_reg.reg_alive", "u_regport_core.core_alive"]
reason = "each domain's reset level, seen by the other side through sfb_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport_core.irq_level"]
to = ["u_regport_reg.u_irq_sync.stage1_q"]
reason = "the interrupt level, registered in the clk domain and taken to reg_clk through sfb_sync2, whose second flop drives reg_irq"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_mode"]
to = ["u_mbist_mode_sync.stage1_q"]
reason = "the test request is a level from the tester with no clock, taken into the clk domain through sfb_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_regport_reg.hold_addr", "u_regport_reg.hold_wdata", "u_regport_reg.hold_write"]
to = ["u_regport_core.access_addr", "u_regport_core.access_wdata", "u_regport_core.access_write"]
reason = "holding registers with no reset, copied by the core when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regport_core.core_rdata"]
to = ["u_regport_reg.reg_rdata"]
reason = "read data holding register with no reset, copied by the reg_clk side when its synchronized acknowledge rises"

# Each DCT lane has its own copy of the start flag, and the copies are equal from reset on. Synthesis keeps every copy
# but lets a lane's restart select read another lane's copy, which a register-by-register comparison from free start
# states cannot pair. The equivalence check proves the netlist equal to the RTL from reset (make rev3_0-equivalence).
[[retimed]]
registers = ["u_engine.u_dct.lane_first_sum_q*"]
reason = "synthesis shares the loads of the eight equal start-flag copies among the DCT lanes; proved equal to the RTL from reset by the equivalence check"

# The bench again with the latency model of sfb_sync2 (tb/README.rst after the patch of revision 1.3), run by the coverage
# check, as for revisions 1.3, 2.0 and 2.1: the revision 3.0 bench is the revision 1.3 bench as revision 1.3 builds it. The
# period comes from the level's design.json (6.666 ns); no run names one.
# input_errors stays out, because its same-cycle sweep needs the fixed latency of the zero-delay synchronizer.
[[extra_bench]]
top = "sfb_tb"
files = ["build/rev1_3/src/tb/sfb_tb_pkg.sv", "build/rev1_3/src/tb/sfb_tb.sv"]
defines = ["SFB_SYNC2_LATENCY_MODEL"]
plusargs = [
  "+verilator+seed+11 +seed=11 +test=stop",
  "+verilator+seed+12 +seed=12 +test=stop",
  "+verilator+seed+13 +seed=13 +test=stop",
  "+verilator+seed+11 +seed=11 +test=registers +bist_entry_reads",
  "+verilator+seed+12 +seed=12 +test=registers +bist_entry_reads",
  "+verilator+seed+11 +seed=11 +test=mbist",
  "+verilator+seed+11 +seed=11 +test=full_load",
  "+verilator+seed+11 +seed=11 +test=resets +cold_start"
]

[frozen]
start = "build/rev2_1/layout/final.def"
keep = ["ports"]
reason = "revision 3.0 is revision 2.1 in a new outline: the ports (names, directions and widths) stay, while the outline, the pin edges and order, and all masks are new"

# The goals of revision 3.0 on the command's own figures, those of revision 2.1: setup margin of 2% of the 6.666 ns
# period, rounded up to 0.14 ns; hold met; power at most 31.3 mW, on which the chip's supply plan for the block
# rests; cell area at most 488,841 um2. The die-area goal is in the locked limits.
[[goal]]
figure = "setup_slack_ns"
min = 0.14

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 31.3

[[goal]]
figure = "cell_area_um2"
max = 488841
