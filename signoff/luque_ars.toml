# -----------------------------------------------------------------------------
# luque_ars.toml : sign-off configuration of the luque_ars block
# -----------------------------------------------------------------------------
include = "signoff/luque_ars.limits.toml"
design  = "design.json"

# The routed layout and stream of the flow (make gds). The DEF stands in for
# the database, whose schema is newer than the sign-off reader's. At about 120,000
# cells the port pass of the clocks check takes over three hours, so every
# time-out is stretched twelvefold.
patience = 12

[files]
synth = "build/luque_ars/synth/1_synth.v"
def   = "build/luque_ars/6_final.def"
gds   = "build/luque_ars/6_final.gds"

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
# Recovery of release 1.2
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
