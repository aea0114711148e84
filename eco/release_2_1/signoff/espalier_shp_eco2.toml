include = "signoff/espalier_shp_eco2.limits.toml"
design = "eco/espalier_shp_eco2.json"

[vars]
layout = "build/eco2/layout"
synthesis = "build/eco2/synth"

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

# the ECO starts from the final layout of release 2.0 and changes metal and vias alone
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 2.1 is wired from the spare cells that release 2.0 placed, so every cell keeps its master and place and the base-layer masks are reused"

# ECO targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The trial ECO (run 016) routed again exactly the 28 nets that it touched: 13 new nets on
# the spare outputs and 15 whose pins changed (the decode terms, the flag and valid
# registers' outputs, the old next states of prdata[0] and pslverr, and six tie nets), and
# the router moved no neighbour. The bound of 30 leaves room for two neighbours.
[[goal]]
figure = "nets_rerouted"
max = 30

# tuser and tlast taken straight from beat_q again, as in release 2.0
[[fault]]
name = "flags_not_gated"
build = '''make eco-source && sed -i -e 's/assign m_axis_tuser = beat_q\[20\] && valid_q;/assign m_axis_tuser = beat_q[20];/' -e 's/assign m_axis_tlast = beat_q\[21\] && valid_q;/assign m_axis_tlast = beat_q[21];/' build/eco2/src/rtl/stream_out.sv && grep -q "assign m_axis_tuser = beat_q\[20\];" build/eco2/src/rtl/stream_out.sv && grep -q "assign m_axis_tlast = beat_q\[21\];" build/eco2/src/rtl/stream_out.sv'''
fails = "bench"

# 0x028 decoded as in release 2.0, so REVISION answers with pslverr and zero
[[fault]]
name = "revision_not_decoded"
build = '''make eco-source && sed -i -e 's/ | select_revision//' -e '/ADDR_REVISION: read_value/d' build/eco2/src/rtl/regfile.sv && grep -qF "| (pwrite & (select_id | select_frame_count))" build/eco2/src/rtl/regfile.sv && ! grep -q "ADDR_REVISION:" build/eco2/src/rtl/regfile.sv'''
fails = "bench"
