# -----------------------------------------------------------------------------
# luque_ars_eco.toml : sign-off configuration of release 1.1, the ECO
# -----------------------------------------------------------------------------
include = "signoff/luque_ars.limits.toml"
design  = "eco/design.json"

# The ECO's layout and stream (make eco-gds), and the synthesis of the patched
# RTL, which the equivalence check compares the ECO's netlist with. Time-outs
# are stretched as for the release.
patience = 12

[files]
synth = "build/luque_ars_eco/synth/1_synth.v"
def   = "build/luque_ars_eco/6_final.def"
gds   = "build/luque_ars_eco/6_final.gds"

# =============================================================================
# Released layout
# =============================================================================
# The start is the final layout of release 1.0. Left out of keep, with the
# reason:
#   netlist       the ECO adds the power-on synchronizer, its ties and the
#                 epoch's new next-state gates
#   logic         the epoch's next state is a new function
#   base_layers   new cells stand where fillers stood
# The two new registers hang on the clock leaf of u_clock_reset, and the
# removed cells are the epoch's old next-state gates and the fillers under
# the new cells.
[frozen]
start  = "build/luque_ars/6_final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
except = ["u_clock_reset.u_power_sync*", "_158212_", "_158213_", "_176670_", "remap31864"]
reason = "the ECO adds the power-on synchronizer to the clock tree, and removes the epoch's old next-state gates"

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
# ECO size
# =============================================================================
# Bounds from the size of the change (the ECO's record in runs/runs.rst,
# section 3.2).
[[goal]]
figure = "cells_added"
max    = 24

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 8

[[goal]]
figure = "nets_rerouted"
max    = 50
