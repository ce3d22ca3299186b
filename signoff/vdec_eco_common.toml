# ==========================================================================
# vdec_eco_common.toml: saturation count ECO, layout and modes
# ==========================================================================

# The patched copy's netlist and the ECO'd layout
[files]
synth = "build/eco/synth/vdec.v"
def   = "build/eco/pnr/final.def"
gds   = "build/eco/pnr/final.gds"

# --------------------------------------------------------------------------
# Frozen layout of release 1.4
# --------------------------------------------------------------------------

[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline"]
except = [
    "_4125_", "_4129_", "u_ahb._280_", "u_ahb._308_", "u_ahb._313_", "u_regs._413_", "u_regs._414_",
    "u_regs._416_", "u_regs._419_", "u_regs._422_", "u_regs._425_", "u_regs._427_", "u_regs._429_",
    "u_regs._433_", "u_regs._435_", "u_regs._437_", "u_regs._439_", "u_regs._441_", "u_regs._443_",
    "u_regs._445_", "u_regs._447_", "u_ahb._288_", "u_ahb._306_", "u_ahb._307_", "u_regs._368_",
    "u_regs._411_", "u_regs._415_", "u_regs._418_", "u_regs._421_", "u_regs._424_", "u_regs._432_",
    "u_ahb._287_", "u_ahb._305_", "u_regs._410_", "u_ahb._273_", "u_ahb._279_", "u_ahb._286_",
    "u_ahb._278_", "u_ahb._285_", "u_ahb._267_", "u_ahb._272_", "u_ahb._277_", "u_ahb._268_",
    "u_ahb._271_", "u_ahb._274_", "u_ahb._270_"
]
reason = "the old logic of the changed AHB state, response and read-data points, and of ahb_hrdata bits 8 and 9, which the patch left without a load and removed"

# --------------------------------------------------------------------------
# Outline, frozen at RTL freeze
# --------------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
max    = 183.06

[[goal]]
figure = "die_height_um"
max    = 122.04

# --------------------------------------------------------------------------
# Targets of the ECO
# --------------------------------------------------------------------------

# No start cell moves. The new logic is the 210 cells that the comparison of
# the netlists copies (22 registers and 188 gates in the cones of the 44
# differing compare points), and repair may add at most as many again.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 420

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
