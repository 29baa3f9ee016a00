# Synthesis of spdm_top: gatesyn tools/synth.tcl FILE_LIST OUT_DIR

set file_list [lindex $argv 0]
set out [lindex $argv 1]
file mkdir $out

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LVT is the main flavour and SLVT is allowed for late paths. The macros come last, since
# the first file sets the units.
set_thread_count 8
foreach vt {L SLVT} {
  set tag [expr {$vt eq "L" ? "LVT" : $vt}]
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Only flops that have a scan twin (DFFHQN to SDFH), no latches, no asynchronous flops, and none of
# the quarter-size cells that the platform bars for congestion. Scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# Registers stay as written: the multiplier's replicated broadcast and quotient registers must survive,
# and each stores its value, never the complement, for the equivalence proof.
# Every module keeps its cells' names, with logic still optimised across the borders, so that the
# flat netlist counts cells by unit.
set_keep_hierarchy -all -across

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
read_rtl -top spdm_top {*}$sources
read_sdc -read_dir /opt/signoff constraints/spdm_top.sdc

# The register enables of the assembler and of the transcript store become clock gates where 8 or
# more bits share one, up to 64 behind a gate, with the tree that layout builds behind a gate counted
# free. Their registers load seldom on the workload, yet drew most of their power at their clock pins.
# Gating the transcript store also takes the enable multiplexers off its message slice and digest
# registers, whose paths were among the worst at 833 ps. Gates on every unit's registers would leave
# the netlist filling only 51.6% of the frozen L at the start, where the specification asks for 54%;
# these two units leave 53.2%. Layout ties each inferred gate's test enable to the scan enable, as the
# RTL's own gates have it.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 64 -free_trees u_asm u_transcript

synthesize -stages $out/stages -removed $out/removed.txt
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat -paths $out/spdm_top.v
