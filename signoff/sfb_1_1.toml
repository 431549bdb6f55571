# Revision 1.1: the interrupt output as a functional ECO on the layout of release 1.0
include = "signoff/sfb.limits.toml"
name = "sfb_1_1"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/syn/sfb_synth.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/sfb.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/eco/src/constraints/mbist.sdc"]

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
reason = "the layout flow swaps every flop for its scan version after the floorplan and stitches the chains by placement; the ECO appends the new flops to the chains"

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

[frozen]
start = "build/layout/final.def"
keep = ["placement", "clock_tree", "outline", "pins", "pin_order"]
# The new port and flops, the eco_ cells (cone gates, the new flops' clock, reset and scan-enable buffers, fanout
# buffers, the port buffer), and the 80 release gates that the cones replace, as the ECO stage lists them in its
# plan (build/eco/layout/eco_plan.txt, lines "removed")
except = [
  "reg_irq", "eco_*", "u_regport_core.event_bits*", "u_regport_core.irq_enable*", "u_regport_core.irq_level*",
  "u_regport_reg.u_irq_sync*",
  "_23348_", "_23350_", "_23351_", "_23353_", "_23355_", "_23356_", "_23357_", "_23358_", "_23359_", "_23360_",
  "_23361_", "_23362_", "_23366_", "_23372_", "_23519_", "_23521_", "_23522_", "_23530_", "_23531_", "_23536_",
  "_23541_", "_23545_", "_23546_", "_23556_", "_23573_", "_23574_", "_23575_", "_23577_", "_23578_", "_23579_",
  "_23580_", "_23581_", "_23582_", "_23682_", "_23683_", "_23788_", "_23789_", "_23790_", "_23791_", "_23792_",
  "_23818_", "_23819_", "_23821_", "_23822_", "_23823_", "_23825_", "_23829_", "_23830_", "_23831_", "_23832_",
  "_23833_", "_23834_", "_23835_", "_23836_", "_23874_", "_23875_", "_23876_", "_23877_", "_23878_", "_23879_",
  "_25008_", "_25010_", "_25011_", "_43239_", "_43242_", "_43243_", "_43244_", "_43245_", "_43246_", "_43247_",
  "_43248_", "_43249_", "_43250_", "_43779_", "_43780_", "_44140_", "_44141_", "_44142_", "rebuffer2278",
  "rebuffer3642"
]
reason = "release 1.0 is frozen but for the revision 1.1 patch: the reg_irq port, the new registers with their clock, reset and scan-enable buffers, the cones of the changed registers, and the release gates that those cones replace"

# Figures of the ECO plan, recorded before the run: 280 cells added, 80 removed, 479 nets touched. The router also
# moves wires near the touched nets, so the bound on rerouted nets is twice the touched ones.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 958

# The bench again with the latency model of sfb_sync2 (tb/README.rst after the patch), run by the coverage check.
# input_errors stays out, because its same-cycle sweep needs the fixed latency of the zero-delay synchronizer.
[[extra_bench]]
top = "sfb_tb"
files = ["build/eco/src/tb/sfb_tb_pkg.sv", "build/eco/src/tb/sfb_tb.sv"]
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
