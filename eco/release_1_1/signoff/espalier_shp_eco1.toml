include = "signoff/espalier_shp_eco1.limits.toml"
design = "eco/espalier_shp_eco1.json"

[vars]
layout = "build/eco1/layout"
synthesis = "build/eco1/synth"

[files]
synth = "$synthesis/espalier_shp.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the technology and cell LEFs that the layout flow reads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "accesses are 32 bits wide, so paddr[1:0] is ignored, and no register has these data bits"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "pixel domain reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB domain reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.commit_req", "u_cfg_bridge.commit_busy", "u_cfg_bridge.event_req", "u_regfile.event_ack"]
reason = "four-phase commit and status handshakes, each level through sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.no_config_q"]
reason = "STATUS.NO_CONFIG, a level of the pixel domain that changes only at rst_n and at the frame start that takes a commit, read in pclk through sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.staged_bypass"]
reason = "MODE.BYPASS, a staged level that presetn alone can clear while a commit is pending, so it reaches the tracer's active copy through sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_tracer.bypass_mode_q"]
reason = "STATUS.BYPASS_ACTIVE, the tracer's active copy of BYPASS, a level that changes only at rst_n and at the frame start that takes a commit, read in pclk through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.staged_width", "u_regfile.staged_height"]
reason = "staged geometry, held while a commit is pending and read in clk only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.staged_edge_threshold", "u_regfile.staged_contrast_threshold", "u_regfile.staged_margin", "u_regfile.g_ratio[*].ratio_pair"]
reason = "staged configuration, held while a commit is pending and loaded in clk by the load marker of the frame that took the synchronized request"

# the ECO starts from the final layout of release 1.0
# The clock tree gains the six flops of the change as sinks, and the two leaf buffers that
# they hang on, one in each clock: no leaf of release 1.0 near them has a free slot under
# the Liberty fanout limit of eight. Fill cells are not counted by the check, so the fill
# removed at the new cells' sites needs no entry; the ECO's own report lists it.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regfile.staged_bypass$_DFFE_PP0P_",
  "u_regfile.u_bypass_active_sync.first_stage$_DFF_PP0_",
  "u_regfile.u_bypass_active_sync.q$_DFF_PP0_",
  "u_cfg_bridge.u_bypass_sync.first_stage$_DFF_PP0_",
  "u_cfg_bridge.u_bypass_sync.q$_DFF_PP0_",
  "u_tracer.bypass_mode_q$_DFFE_PP0P_",
  "eco1_pclk_leaf",
  "eco1_clk_leaf",
]
reason = "the clock sinks that the change adds (MODE, the two synchronizers of BYPASS and BYPASS_ACTIVE, and the tracer's active copy) and the new leaf buffer of each clock that drives them"

# ECO targets
# No cell of release 1.0 moves. The change adds 35 cells (26 gates, six flops, two clock leaf
# buffers and one fanout buffer); the bound leaves room for five hold delay cells of the
# repair stages.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 40

# The trial ECO touched 77 nets and the router rerouted 89, the rest being neighbours that
# it moved aside. The bound of 120 takes that count with a third more for the repair stages.
[[goal]]
figure = "nets_rerouted"
max = 120

# a frame's first pixel pair taken in the old mode, the hazard of the plan's first version
[[fault]]
name = "bypass_first_pair_old_mode"
build = '''make eco-source && sed -i 's/bypass_q\[1\]\[lane\] <= bypass_mode ||/bypass_q[1][lane] <= bypass_mode_q ||/' build/eco1/src/rtl/tracer.sv'''
fails = "bench"
