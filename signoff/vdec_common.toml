# ==========================================================================
# vdec_common.toml: layout, modes and exceptions of both grades
# ==========================================================================

[files]
synth = "build/vdec/synth/vdec.v"
def   = "build/vdec/pnr/final.def"
gds   = "build/vdec/pnr/final.gds"

# --------------------------------------------------------------------------
# Outline of release 2.0, 422 rows of 3,165 sites
# --------------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
max    = 170.91

[[goal]]
figure = "die_height_um"
max    = 113.94

# --------------------------------------------------------------------------
# Hold margin
# --------------------------------------------------------------------------

# Hold keeps 6 ps beyond the uncertainty at every corner and mode, for the
# NPU's flat timing of its four instances.
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vdec_func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc  = ["constraints/vdec_shift.sdc"]

# --------------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# --------------------------------------------------------------------------
# Netlist structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize"]
reason = "every AHB transfer is taken as a 32-bit access to the word at ahb_haddr[11:2], so the size and the byte address bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "ahb_htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, which get the same zero-wait OKAY"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]"]
reason = "no register holds a field in write-data bits 23 to 19"

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------

# Shift mode first: the chains load every synchronizer stage but the first
# through the scan multiplexers, so no synchronizer keeps its form there.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "fab_rst_n", "u_ahb.req_toggle", "u_ahb.event_seen", "u_regs.ack_toggle", "u_regs.event_toggle", "u_core_reset_sync.second_stage", "u_fab_reset_sync.second_stage"]
reason = "scan shift loads the synchronizer stages from the chains, and no functional transfer crosses while scan_en is high"

# Reset ports
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "fab_rst_n"]
reason = "each asynchronous reset port enters its own domain through a two-stage reset synchronizer"

# Toggles and reset flags into two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_ahb.req_toggle", "u_ahb.event_seen", "u_regs.ack_toggle", "u_regs.event_toggle", "u_core_reset_sync.second_stage", "u_fab_reset_sync.second_stage"]
reason = "request, acknowledge and event toggles and each domain's reset flag pass through vdec_sync"

# Held AHB request and read data
[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata", "u_regs.ack_rdata"]
reason = "address, write data and read data are held stable until the synchronized request or acknowledge toggle enables their capture"

# --------------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------------

[[fault]]
name    = "sram_gate_open"
patch   = "tests/faults/sram_gate_open.patch"
command = "make check-sram-gates"
says    = "SRAM gate check"

# Weight buffer 1's gate held open in functional mode, as the mutant of its
# test enable stuck at 1, a SAT_COUNT read with its own cycle's increment,
# and a weight header with COUNT 0 held while its buffer is full: the
# bench's SRAM clock check, read timing test and error run fail them.
[[fault]]
name  = "weight_gate_open"
patch = "tests/faults/weight_gate_open.patch"
fails = "bench"

[[fault]]
name  = "sat_read_own_increment"
patch = "tests/faults/sat_read_own_increment.patch"
fails = "bench"

[[fault]]
name  = "weight_header_wait"
patch = "tests/faults/weight_header_wait.patch"
fails = "bench"
