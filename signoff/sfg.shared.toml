# Saddleback-SFG sign-off settings that both levels share

# Ping-pong macros: the installed model has other ports than the LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Scan ports: 3 ns outside in shift, and half their chain clock's period while idle in func
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 50.0]

# Functional ports in shift: half the shift period, since the scan flops keep their D arc
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port, clocks included: driven by a BUFx4 and loaded with 5 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port bits that the specification leaves unused
[[allow]]
what = "constant_output"
names = ["fbo_data[121]", "fbo_data[122]", "fbo_data[123]", "fbo_data[124]", "fbo_data[125]", "fbo_data[126]", "fbo_data[127]"]
reason = "the output stream's bits 127 to 121 are 0 by the specification; bit 120 is the end-of-subframe mark"

[[allow]]
what = "unread_input"
names = ["fbi_data[120]", "fbi_data[121]", "fbi_data[122]", "fbi_data[123]", "fbi_data[124]", "fbi_data[125]", "fbi_data[126]", "fbi_data[127]"]
reason = "an input beat holds four 30-bit pixels in bits 119 to 0, and the specification ignores bits 127 to 120"

[[allow]]
what = "unread_input"
names = ["fbr_data[121]", "fbr_data[122]", "fbr_data[123]", "fbr_data[124]", "fbr_data[125]", "fbr_data[126]", "fbr_data[127]"]
reason = "a fetched beat holds four pixels and the end-of-subframe mark in bits 120 to 0; bits 127 to 121 are 0 as written"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned and the specification ignores the byte address bits"

# Power and static IR drop: the workload run of the testbench, at the typical
# corner, with both supply nets fed over the block's own M9 strap pins, where
# the chip's grid joins them
[power]
workload = "test=workload"

# Crossings, by the scheme that each one uses

# Reset ports, each into the reset_sync of its own domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mir_n", "rst_apb_n", "rst_act_n"]
reason = "asynchronous reset ports, each sampled by a two-flop reset_sync in its own clock domain"

# Synchronized resets, each into the domains that it shares a crossing with
[[crossing]]
scheme = "reset"
from = ["u_rst_core.second_stage", "u_rst_mir.second_stage", "u_rst_act.second_stage"]
reason = "a domain's synchronized reset passes a sync_2ff into each domain on the other side of its crossings"

# Level handshake of the configuration commit, APB to core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_lsw.cfg_ack"]
reason = "level request and acknowledge of the commit handshake, each through a sync_2ff"

# Shadow registers, held stable while the commit is pending
[[crossing]]
scheme = "qualified"
from = ["u_apb.g_group[*].g_slot[*].g_coef.coef_value", "u_apb.width", "u_apb.height", "u_apb.loop_en", "u_apb.kp", "u_apb.ki", "u_apb.inc_nom", "u_apb.inc_min", "u_apb.inc_max"]
reason = "shadow coefficients, geometry and loop settings stay stable while the commit request is pending, since a write then is refused, and the core loads them on the synchronized request"

# Actuator samples, actuator to core
[[crossing]]
scheme = "synchroniser"
from = ["u_timing.sample_toggle"]
reason = "each captured sample is announced by a toggle through a sync_pulse"

[[crossing]]
scheme = "qualified"
from = ["u_timing.sample_pos"]
reason = "the captured position is held until the next sample, and the core takes it on the synchronized pulse"

# Start token, core to mirror
[[crossing]]
scheme = "synchroniser"
from = ["u_timing.tok_toggle"]
reason = "the start token is a toggle that a sync_pulse turns into one mirror-clock pulse"

[[crossing]]
scheme = "qualified"
from = ["u_timing.phase"]
reason = "the token's subframe index is the top two phase bits, which change only with the token toggle, and the mirror side takes it on the synchronized pulse"

# Ping-pong halves: handover from core, release and misses from mirror
[[crossing]]
scheme = "synchroniser"
from = ["u_readout.u_fetch.handover_toggle", "u_readout.u_mirror.release_toggle", "u_readout.u_mirror.miss_toggle", "u_readout.u_mirror.mirror_active"]
reason = "half handover, half release and missed tokens are toggles through a sync_pulse; the mirror side's end of reset is a level through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_readout.u_fetch.half_index", "u_readout.u_fetch.half_first", "u_readout.u_fetch.half_empty", "u_readout.u_mirror.token_index"]
reason = "a half's subframe index, first flag and empty flag are held from its handover toggle to its release, and a missed token's index until the miss toggle is taken"

# Status counts into the APB domain
[[crossing]]
scheme = "synchroniser"
from = ["u_lsw.u_error_count.count", "u_readout.u_fetch.u_drop_count.count", "u_readout.u_mirror.u_miss_count.count", "u_readout.u_mirror.u_cut_count.count"]
reason = "event counts cross as Gray codes, one sync_2ff stage pair per bit"
