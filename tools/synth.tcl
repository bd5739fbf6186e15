# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of itria_ce
# ----------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl OUT_DIR SDC_FILE RTL_FILES..

set argv [lassign $argv out_dir sdc_file]
set rtl_files $argv
file mkdir $out_dir

set_thread_count 8

# ============================================================================
# Libraries
# ============================================================================

# Slow corner only, LVT and SLVT; the first library sets ps and fF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set cell_libs {}
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram7_128x64 fakeram_256x64 fakeram7_256x32}
read_liberty {*}$cell_libs {*}[lmap macro $macros {string cat $lib_dir/$macro.lib}]

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ============================================================================
# Cells
# ============================================================================

# Every flop must have a scan twin (DFFHQNx1-x3 for SDFHx1-x3) and be LVT.
# The platform bars the weak xp cells, scan flops and clock gates; the RTL
# instantiates its own clock gates.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
    DFFHQN*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# ============================================================================
# Design
# ============================================================================

read_rtl -top itria_ce -ignore_assertions {*}$rtl_files

# Registers pair by name and polarity with the RTL for the equivalence and
# sign-off checks, so none is joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

read_sdc -read_dir /opt/signoff $sdc_file

# ============================================================================
# Synthesis
# ============================================================================

# The inner stages guide the equivalence checker through the arithmetic.
synthesize -effort high -stages $out_dir/stages

report_results                 > $out_dir/results.txt
report_cell_usage              > $out_dir/cells.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_checks -path_count 20   > $out_dir/paths.txt
report_memories                > $out_dir/memories.txt
write_register_record          $out_dir/registers.tsv
write_netlist                  $out_dir/itria_ce.v
