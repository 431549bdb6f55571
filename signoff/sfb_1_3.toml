# Revision 1.3: the input-drop interrupt as a metal-only ECO through the spare cells of revision 1.2
include = "signoff/sfb.limits.toml"
name = "sfb_1_3"
design = "build/rev1_3/src/design.json"

[files]
synth = "build/rev1_3/syn/sfb_synth.v"
def = "build/rev1_3/layout/final.def"
gds = "build/rev1_3/layout/sfb.gds"

[[mode]]
name = "func"
sdc = ["build/rev1_3/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rev1_3/src/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/rev1_3/src/constraints/mbist.sdc"]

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
reason = "the layout flow swaps every flop for its scan version after the floorplan and stitches the chains by placement; the ECO of revision 1.1 appends its flops to the chains, and that of revision 1.3 puts its two spare flops into two chains"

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

# The bench again with the latency model of sfb_sync2 (tb/README.rst after the patch), run by the coverage check.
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
start = "build/spare/layout/final.def"
keep = ["base_layers", "placement", "outline", "pins", "pin_order"]
reason = "revision 1.3 is a metal-only change on revision 1.2: spare cells take the logic, and only their connections and those of existing nets change"

# Figures of the plan (eco/rev1_3/README.rst), recorded before the first layout run: no cell added, removed, moved
# or resized, and 46 nets with changed pins. The router may move one revision 1.2 net aside for each of them, so the
# bound on rerouted nets is 92.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 92
