include = "signoff/espalier_shp_radius3.limits.toml"
design = "designs/espalier_shp_radius3.json"

[vars]
layout = "build/radius3/layout"
synthesis = "build/radius3/synth"

[files]
synth = "$synthesis/espalier_shp_radius3.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the technology and cell LEFs that the layout flow reads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func_radius3.sdc"]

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

# clock-domain crossings, named inside the core instance u_core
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
from = ["u_core.u_regfile.commit_req", "u_core.u_cfg_bridge.commit_busy", "u_core.u_cfg_bridge.event_req", "u_core.u_regfile.event_ack"]
reason = "four-phase commit and status handshakes, each level through sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_stream_in.no_config_q"]
reason = "STATUS.NO_CONFIG, a level of the pixel domain that changes only at rst_n and at the frame start that takes a commit, read in pclk through sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regfile.staged_bypass"]
reason = "MODE.BYPASS, a staged level that presetn alone can clear while a commit is pending, so it reaches the tracer's active copy through sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tracer.bypass_mode_q"]
reason = "STATUS.BYPASS_ACTIVE, the tracer's active copy of BYPASS, a level that changes only at rst_n and at the frame start that takes a commit, read in pclk through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regfile.staged_width", "u_core.u_regfile.staged_height"]
reason = "staged geometry, held while a commit is pending and read in clk only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regfile.staged_edge_threshold", "u_core.u_regfile.staged_contrast_threshold", "u_core.u_regfile.staged_margin", "u_core.u_regfile.g_ratio[*].ratio_pair"]
reason = "staged configuration, held while a commit is pending and loaded in clk by the load marker of the frame that took the synchronized request"

# SRAM 2's read word captured at the phase-1 step, one edge after its read, which the
# multicycle path would hide from timing and zero-delay simulation would pass
[[fault]]
name = "capture_one_edge_early"
build = '''sed -i 's/assign capture\[k\] = capture_q;/assign capture[k] = (k == 2) ? (beat_step \&\& phase == 2'"'"'d1) : capture_q;/' rtl/linebuf.sv && grep -q "k == 2" rtl/linebuf.sv'''
fails = "bench"

# each new line written into the SRAM after the one that holds the oldest line
[[fault]]
name = "new_line_wrong_sram"
build = '''sed -i 's/assign line_write = write \&\& (write_rotation_q == INDEX'"'"'(k));/assign line_write = write \&\& (rotate(write_rotation_q, 1) == INDEX'"'"'(k));/' rtl/linebuf.sv && grep -q "rotate(write_rotation_q, 1) == INDEX" rtl/linebuf.sv'''
fails = "bench"

# a frame's first pixel pair taken in the old mode, the hazard of the release 1.1 plan's first version
[[fault]]
name = "bypass_first_pair_old_mode"
build = '''sed -i 's/bypass_q\[1\]\[lane\] <= bypass_mode ||/bypass_q[1][lane] <= bypass_mode_q ||/' rtl/tracer.sv && grep -q "bypass_q\[1\]\[lane\] <= bypass_mode_q ||" rtl/tracer.sv'''
fails = "bench"

# release 2.1's flags taken straight from beat_q, as in release 2.0
[[fault]]
name = "flags_not_gated"
build = '''sed -i -e 's/assign m_axis_tuser = beat_q\[20\] && valid_q;/assign m_axis_tuser = beat_q[20];/' -e 's/assign m_axis_tlast = beat_q\[21\] && valid_q;/assign m_axis_tlast = beat_q[21];/' rtl/stream_out.sv && grep -q "assign m_axis_tuser = beat_q\[20\];" rtl/stream_out.sv && grep -q "assign m_axis_tlast = beat_q\[21\];" rtl/stream_out.sv'''
fails = "bench"

# 0x028 decoded as in release 2.0, so REVISION is refused
[[fault]]
name = "revision_not_decoded"
build = '''sed -i -e 's/ | select_revision//' -e '/ADDR_REVISION: read_value/d' rtl/regfile.sv && grep -qF "| (pwrite & (select_id | select_frame_count))" rtl/regfile.sv && ! grep -q "ADDR_REVISION:" rtl/regfile.sv'''
fails = "bench"

# the rotation index wraps at eight instead of six, so on two lines in eight no
# SRAM is written and the select reads a line that does not exist
[[fault]]
name = "rotation_wraps_at_eight"
build = '''sed -i '/function automatic logic \[INDEX-1:0\] rotate/,/endfunction/s/% LINES)/% 8)/' rtl/linebuf.sv && grep -qF "+ LINES) % 8);" rtl/linebuf.sv && ! grep -qF "% LINES)" rtl/linebuf.sv'''
fails = "bench"
