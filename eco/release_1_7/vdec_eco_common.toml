# ==========================================================================
# vdec_eco_common.toml: overrun flag ECO, layout and modes
# ==========================================================================

# The patched copy's netlist and the ECO'd layout
[files]
synth = "build/eco/synth/vdec.v"
def   = "build/eco/pnr/final.def"
gds   = "build/eco/pnr/final.gds"

# --------------------------------------------------------------------------
# Frozen layout of release 1.6
# --------------------------------------------------------------------------

# A change in metal alone: every cell, fill included, keeps its master and
# place, the clock tree and the pins stay, and so do the wires and vias
# above M4.
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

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
# Hold margin
# --------------------------------------------------------------------------

# Hold keeps 6 ps beyond the uncertainty at every corner and mode, for the
# NPU's flat timing of its four instances.
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# --------------------------------------------------------------------------
# Targets of the ECO
# --------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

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
command = "make check-eco-sram-gates"
says    = "SRAM gate check"
