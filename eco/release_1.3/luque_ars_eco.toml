# -----------------------------------------------------------------------------
# luque_ars_eco.toml : sign-off configuration of release 1.3, the ECO
# -----------------------------------------------------------------------------
include = "signoff/luque_ars.limits.toml"
design  = "build/luque_ars_eco/design.json"

# The ECO's layout and stream (make eco-gds), and the synthesis of the patched
# RTL, which the equivalence check compares the ECO's netlist with. The design
# file is the release's with the patched copy's sources (make eco-sources).
# Time-outs are stretched as for the release.
patience = 12

[files]
synth = "build/luque_ars_eco/synth/1_synth.v"
def   = "build/luque_ars_eco/6_final.def"
gds   = "build/luque_ars_eco/6_final.gds"

# =============================================================================
# Released layout
# =============================================================================
# The start is the final layout of release 1.2 (h4). Left out of keep, with
# the reason:
#   netlist       the ECO adds the synchronizer u_seen_sync, whose output
#                 power_on_seen holds the second register of u_cfg_sync and
#                 replaces the hold term of the divider's enable
#   logic         both terms are new functions
#   base_layers   new cells stand where fillers stood
# The new registers hang on the clock leaf of divide_enable and join its
# scan chain, and the removed cells are the old gates of the two terms (make
# eco-layout, reports/eco_changes.txt).
[frozen]
start  = "build/luque_ars/6_final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
except = ["u_clock_reset.u_seen_sync.*", "_160384_", "_138030_"]
reason = "the ECO adds the two registers of the synchronizer u_seen_sync to a clock leaf, and removes the old gates of the two changed terms: the hold term of divide_enable and the inverter that fed the second register of u_cfg_sync"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each taken through its own two-register synchronizer in reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "the resets are held inactive by the tester while the chains shift"

# =============================================================================
# Structure
# =============================================================================
[[allow]]
what   = "unread_input"
names  = ["cfg_awprot", "cfg_arprot"]
reason = "AXI4-Lite protection is not used (Luque-ARS Interface, section 3)"

[[allow]]
what   = "unread_input"
names  = ["cfg_awaddr", "cfg_araddr", "cin_data", "ev_fetch_data", "ev_flash_data", "ev_xfer_data", "fn_ack_data", "hp0_req_data", "hp1_req_data"]
reason = "reserved and ignored fields of the links, and the byte offset of register addresses (Luque-ARS Interface, sections 4 and 6)"

# =============================================================================
# Outline
# =============================================================================
# Fixed at RTL freeze from the synthesis of run r3 at 52% starting
# utilization (Luque-ARS Specification, section 6.1): die 294.462 x 197.100 um.
[[goal]]
figure = "die_width_um"
max    = 294.47

[[goal]]
figure = "die_height_um"
max    = 197.11

[[goal]]
figure = "die_area_um2"
max    = 58040

# =============================================================================
# Recovery of release 1.2, kept by the ECO
# =============================================================================
# Standard-cell area against release 1.1's 23,631 um2
[[goal]]
figure = "cell_area_um2"
max    = 23000

# Power at TT with the workload's activity: release 1.1's 63.3 mW less two
# thirds of the 0.211 mW that its 15,188 hold buffers drew (run pw1), which is
# 63.159 mW, rounded down.
[[goal]]
figure = "power_mw"
max    = 63.15

# =============================================================================
# ECO size
# =============================================================================
# First bounded at 24 cells added, 8 removed, 0 moved and 50 nets rerouted,
# then narrowed to the change as the ECO's layout run d6 made it and the
# partial sign-off run e2 counted it: 8 cells added (the two registers of
# u_seen_sync, four gates and two repair buffers), 2 removed, none resized or
# moved, and 20 nets rerouted (Luque-ARS Runs, section 5).
[[goal]]
figure = "cells_added"
max    = 8

[[goal]]
figure = "cells_removed"
max    = 2

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 20
