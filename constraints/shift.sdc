# -----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of luque_ars
# -----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk_core -period 10000 [get_ports clk_core]

# Inner clock: test_mode holds the divider gate open, so clk_cfg follows every
# clk_core edge in shift (Luque-ARS Specification, section 2).
create_generated_clock -name clk_cfg -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 1 [get_pins u_clock_reset.u_cfg_gate.u_cell/GCLK]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# Mode
# =============================================================================
# scan_en and test_mode are not held, and are timed from the tester like the
# other inputs. Held at 1, they hold the test pin of every clock gate at 1,
# where the gate's Liberty view passes only the falling clock edge in OpenSTA
# and leaves the gated registers untimed. The registers' own SE pins can't be
# held instead, because the synthesized netlist has no scan registers.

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

# The tester drives and samples every port 3 ns from the clock, against the
# registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

set cfg_inputs  [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set inputs      [get_ports -filter "direction == input" {hp0_* hp1_* ev_* cin_* fn_* scan_en test_mode scan_in*}]
set outputs     [get_ports -filter "direction == output" {hp0_* hp1_* ev_* cin_* fn_* scan_out*}]

set_input_delay  {*}$core_outside -max 3000 $inputs
set_input_delay  {*}$core_outside -min 0    $inputs
set_output_delay {*}$core_outside -max 3000 $outputs
set_output_delay {*}$core_outside -min 0    $outputs
set_input_delay  {*}$cfg_outside  -max 3000 $cfg_inputs
set_input_delay  {*}$cfg_outside  -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside  -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside  -min 0    $cfg_outputs

# =============================================================================
# Resets
# =============================================================================
# Both resets are asynchronous, each into its own two-register synchronizer,
# which is bounded by one clk_core period of the functional mode with no hold
# check.
set resets [get_ports {rst_core_n rst_cfg_n}]
set_max_delay 1176 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Each reset also clears the ready and valid outputs at once. A bound to an
# output loses that output's delay, so these get one functional clk_core
# period plus the tester's 3 ns.
set_max_delay [expr {1176 + 3000}] -ignore_clock_latency -from $resets \
    -to [get_ports {hp0_req_ready hp0_cpl_valid hp1_req_ready hp1_cpl_valid ev_fetch_ready ev_flash_ready
                    ev_xfer_ready cin_ready fn_req_valid fn_ack_ready cfg_awready cfg_wready cfg_bvalid
                    cfg_arready cfg_rvalid cfg_phase}]
