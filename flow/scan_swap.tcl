# Scan flops: every DFFHQN becomes an SDFHx1 of the same Vt, test enable on scan_en
set build $::env(BUILD)
read_db $build/2_power.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net in the netlist" }

# SDFHx1 has the pins of DFFHQN plus SE and SI, but the database swaps only masters with the same pins, so each
# flop is rebuilt under its own name. QN is the only output, so each link of a chain inverts.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|SL|R)$} $master -> vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped"

# Flops without a scan twin must not be left
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}

# Clock gates pass the clock while shifting
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
        puts "clock gate [$inst getName]: SE moved to scan_en"
    }
}

write_db $build/3_scan.odb
write_def $build/3_scan.def
