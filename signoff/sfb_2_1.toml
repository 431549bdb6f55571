# Revision 2.1: the function of revision 2.0 closed at a clk period of 6.666 ns (150 MHz), the block's faster grade
include = "signoff/sfb_2_1.limits.toml"
name = "sfb_2_1"
design = "build/rev2_1/src/design.json"

[vars]
layout = "build/rev2_1/layout"

[files]
synth = "build/rev2_1/syn/sfb_synth.v"
def = "$layout/final.def"
gds = "$layout/sfb.gds"

[[mode]]
name = "func"
sdc = ["build/rev2_1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rev2_1/src/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/rev2_1/src/constraints/mbist.sdc"]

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
reason = "the layout flow of revision 2.1, as that of revision 2.0, swaps every flop for its scan version after the floorplan, stitches the chains by placement, and stitches them again by clock leaf once the clock tree stands"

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
from = ["u_regport_reg.request", "u_regport_core.core_ack", "u_regport_core.core_busy"]
reason = "four-phase request and acknowledge of the register port, and the core's busy level, each through sfb_sync2"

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
# states cannot pair. The equivalence check proves the netlist equal to the RTL from reset (make rev2_1-equivalence).
[[retimed]]
registers = ["u_engine.u_dct.lane_first_sum_q*"]
reason = "synthesis shares the loads of the eight equal start-flag copies among the DCT lanes; proved equal to the RTL from reset by the equivalence check"

# The bench again with the latency model of sfb_sync2 (tb/README.rst after the patch of revision 1.3), run by the coverage
# check, as for revisions 1.3 and 2.0: the revision 2.1 bench is the revision 1.3 bench as revision 1.3 builds it. The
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
  "+verilator+seed+11 +seed=11 +test=registers",
  "+verilator+seed+12 +seed=12 +test=registers",
  "+verilator+seed+11 +seed=11 +test=mbist",
  "+verilator+seed+11 +seed=11 +test=full_load",
  "+verilator+seed+11 +seed=11 +test=resets +cold_start"
]

[frozen]
start = "build/rev2_0/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision 2.1 is a drop-in for revision 2.0 on the faster clock: all masks are new, and the ports, the pin shapes, their order along each edge and the outline stay"

# The goals of revision 2.1 on the command's own figures: setup margin of 2% of the 6.666 ns period, rounded up to
# 0.14 ns; hold met; power at most revision 1.3's 31.3 mW, on which the chip's supply plan for the block rests; cell
# area at most revision 1.3's 488,841 um2, the area that this outline routed.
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
