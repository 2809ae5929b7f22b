# -----------------------------------------------------------------------------
# synth.tcl : synthesis of luque_ars at the slow corner
# -----------------------------------------------------------------------------
# Run by tools.mk. The environment gives the top, the sources, the SDC and the
# output folder.

set top      $::env(DESIGN_TOP)
set platform $::env(PLATFORM_DIR)
set out      $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# =============================================================================
# Libraries
# =============================================================================
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz] \
                 [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# Regular Vt only for the clock gate that the RTL places and the port driver
# of the SDC, so no other cell of it is used.
read_liberty -dont_use *_ASAP7_75t_R [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib] \
                                     [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# Only flip-flops with a scan twin, since the layout swaps every register for
# SDFH after the floorplan. The reset synchronizers keep their asynchronous flops.
# Inferred clock gates are the plain LVT ones, x1 to x5.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* ICG*DC_* ICG*_ASAP7_75t_SL}

# =============================================================================
# Sources and settings
# =============================================================================
read_rtl -top $top {*}$::env(DESIGN_SOURCES)

# A count run keeps every module apart, so the cells can be counted per unit.
if {[info exists ::env(KEEP_UNITS)]} {
    set_keep_hierarchy -all
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables of eight bits or more become clock gates. Their test pin is tied
# low here and joined to scan_en in the layout.
set_clock_gating -min_bits 8

# =============================================================================
# Constraints
# =============================================================================
read_sdc -read_dir /opt/signoff $::env(DESIGN_SDC)

# Every clock gate that the RTL places stays, even one whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_75t_*"]
if {![llength $gates]} { error "no clock gate found in the RTL" }
set_dont_touch $gates

# =============================================================================
# Synthesis
# =============================================================================
synthesize -stages $out/stages
write_hints $out/stages

write_netlist $out/1_synth.v
report_results                 > $out/synth_results.txt
report_cell_usage              > $out/synth_cells.txt
report_design_area             > $out/synth_area.txt
report_checks -path_count 10   > $out/synth_paths.txt
