# Synthesis of the flat block at the slow corner
# Words: top, output netlist, report folder, constraints file, file list, Vt list, and the choices file of an
# earlier run whose operators this one builds alike, if any.
lassign $argv top netlist reports sdc file_list vts like

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 4

# Slow libraries, flops from the first Vt, SRAM view last
set libraries {}
foreach vt $vts {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libraries $kit/fakeram_256x128.lib
read_liberty {*}$libraries

# Flops without a scan twin, and cells the layout does not take
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Registers keep their names and polarity for scan and the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units keep their names on every cell, for the figures by unit; logic is still optimized across them
set_keep_hierarchy -all -across

set sources {}
foreach line [split [read [open $file_list]] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} { lappend sources $line }
}
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc
# Operators built as in an earlier run
# The base's products came out otherwise after an unrelated RTL change. A respin trial names the choices
# that release 1.2's synthesis made, and every run reports its own for the same use.
set like_options [expr {$like eq "" ? {} : [list -like $like]}]
synthesize -effort high -stages [file rootname $netlist]_stages {*}$like_options

file mkdir $reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_choices > $reports/synth_choices.txt
write_register_record $reports/synth_registers.tsv
write_netlist -flat -paths $netlist
