include = "signoff/sfb.limits.toml"
design = "design.json"

[files]
synth = "build/syn/sfb_synth.v"
def = "build/layout/final.def"
gds = "build/layout/sfb.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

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
reason = "the layout flow swaps every flop for its scan version after the floorplan and stitches the chains by placement"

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
