# ----------------------------------------------------------------------------
# katun_aoe.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = ["signoff/katun_aoe.limits.toml", "signoff/katun_aoe.bumps.toml"]
design  = "design.json"

# The database and layout that the ECO stage writes by default. -D odb=PATH
# and -D gds=PATH point a run at another routed database.
[vars]
odb = "build/flow/results/asap7/katun_aoe/eco/6_final.odb"
gds = "build/flow/results/asap7/katun_aoe/eco/6_final.gds"

[files]
synth = "build/flow/results/asap7/katun_aoe/base/1_2_yosys.v"
odb   = "$odb"
gds   = "$gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's fakeram model ORs writes and its fakeregfile model has other
# ports than the LEF, so both memories are simulated from the project's own.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/katun_aoe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/katun_aoe_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/katun_aoe_mbist.sdc"]

# ----------------------------------------------------------------------------
# Test ports outside scan shift
# ----------------------------------------------------------------------------

# The limits budget the test ports in shift mode only. In func and mbist mode
# the chain ends and the MBIST flags are still timed on core_clk, so they take
# the tighter of the two stream budgets.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "mbist_done"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "mbist_fail"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.45]

# ----------------------------------------------------------------------------
# Scan, added by the flow after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[127]"]
reason = "bit 127 of an ingress beat is reserved and ignored (Interface and Programming Model, section 3)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress.u_write_pointer_sync.async_in[*]_reg", "u_egress.read_gray[*]_reg",
          "u_egress.read_binary[4]_reg", "u_egress.u_write_open_sync.async_in_reg",
          "u_egress.read_ack_reg"]
reason = "egress FIFO Gray pointers and handshake flags, each bit through sync_2ff (Specification, section 8.3); read_binary[4] is the read pointer's Gray MSB, merged by synthesis with the equal binary bit"

[[crossing]]
scheme = "qualified"
from   = ["u_egress.g_word[*].word[*]_reg"]
to     = ["m_axis_tdata[*]_reg"]
reason = "egress FIFO words, read by the host only under the synchronized write pointer (Specification, section 8.3)"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.sync_stage1_reg"]
modes  = ["func", "mbist"]
reason = "core reset through reset_sync (Specification, section 2.2)"

[[crossing]]
scheme = "reset"
from   = ["host_rst_n"]
to     = ["u_host_reset.sync_stage1_reg", "u_egress.u_host_reset_sync.sync_stage1_reg"]
modes  = ["func", "mbist"]
reason = "host reset through reset_sync in the host domain, and its copy for the core through sync_2ff (Specification, sections 2.2 and 8.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_en"]
to     = ["u_mbist.u_mbist_en_sync.sync_stage1_reg"]
modes  = ["mbist"]
reason = "memory test start, asynchronous, through sync_2ff (Specification, section 7.2)"
