# -----------------------------------------------------------------------------
# func.sdc : functional mode constraints of luque_ars
# -----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk_core -period 1176 [get_ports clk_core]

# Inner clock: the divider gate opens on every second clk_core edge, so clk_cfg
# is clk_core divided by two on the gate output (Luque-ARS Specification, section 2).
create_generated_clock -name clk_cfg -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 5} [get_pins u_clock_reset.u_cfg_gate.u_cell/GCLK]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# Mode
# =============================================================================
# Functional use holds both test inputs low (Luque-ARS Interface, section 3).
set_case_analysis 0 [get_ports scan_en]
# The divider gate runs from its enable alone while test_mode is low.
set_case_analysis 0 [get_ports test_mode]

# =============================================================================
# Derates
# =============================================================================
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so its delays take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# =============================================================================
# Electrical limits
# =============================================================================
# The design limits bind clock nets too. An output port keeps only a limit
# set on the port itself, so the outputs get theirs again.
set_max_transition 160 [current_design]
set_max_transition 160 [all_outputs]
set_max_fanout     32  [current_design]

# =============================================================================
# Port environment
# =============================================================================
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

proc port_budget {outside delay patterns} {
    set inputs  [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max $delay $inputs
        set_input_delay  {*}$outside -min 0      $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0      $outputs
    }
}

# =============================================================================
# Host ports (west)
# =============================================================================
port_budget $core_outside 530 {hp0_* hp1_*}

# =============================================================================
# Event links and completions in (south)
# =============================================================================
port_budget $core_outside 470 {ev_* cin_*}

# =============================================================================
# Fence link (east)
# =============================================================================
port_budget $core_outside 645 {fn_*}

# =============================================================================
# AXI4-Lite on clk_cfg (north)
# =============================================================================
port_budget $cfg_outside 1175 {cfg_*}

# =============================================================================
# Divided clock phase (north)
# =============================================================================
# The master registers cfg_phase on clk_core to find the clk_cfg edges, so a
# value launched on a clk_cfg edge must reach it by the next clk_core edge.
# The port therefore also gets a budget against clk_core over one period, with
# the host ports' 530 ps for the wire and the master's setup. It binds, since
# the AXI4-Lite budget above, which the limits give every cfg_ port, allows two.
set phase [get_ports cfg_phase]
set_output_delay {*}$core_outside -max 530 -add_delay $phase
set_output_delay {*}$core_outside -min 0   -add_delay $phase

# =============================================================================
# Scan and test ports (north)
# =============================================================================
port_budget $core_outside 530 {scan_en test_mode scan_in* scan_out*}

# =============================================================================
# Resets
# =============================================================================
# Both resets are asynchronous, each into its own two-register synchronizer,
# which is bounded by one clk_core period with no hold check.
set resets [get_ports {rst_core_n rst_cfg_n}]
set_max_delay 1176 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Each reset also clears the ready and valid outputs of its links at once. A
# bound to an output loses that output's budget, so each of these gets one
# clk_core period plus its budget.

# Reset to the host port outputs
set_max_delay [expr {1176 + 530}] -ignore_clock_latency -from $resets \
    -to [get_ports {hp0_req_ready hp0_cpl_valid hp1_req_ready hp1_cpl_valid}]

# Reset to the event and completion-in outputs
set_max_delay [expr {1176 + 470}] -ignore_clock_latency -from $resets \
    -to [get_ports {ev_fetch_ready ev_flash_ready ev_xfer_ready cin_ready}]

# Reset to the fence link outputs
set_max_delay [expr {1176 + 645}] -ignore_clock_latency -from $resets \
    -to [get_ports {fn_req_valid fn_ack_ready}]

# Reset to the AXI4-Lite outputs
set_max_delay [expr {1176 + 1175}] -ignore_clock_latency -from $resets \
    -to [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_arready cfg_rvalid}]

# Reset to the phase output
set_max_delay [expr {1176 + 530}] -ignore_clock_latency -from $resets -to [get_ports cfg_phase]
