source flow/settings.tcl
read_libraries
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} { error "SCAN port scan_enable drives no net" }

# SCAN FLOPS
# The kit's scan flop has other pins than the plain flop, so each flop is rebuilt under its own
# name with the same connections and fence, its scan enable on scan_enable and its scan input
# left for the stitching after the first placement.
set swapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $scan_twin_pattern [$master getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan_flop }
    dict incr swapped "[$master getName] -> [$twin getName]"
}
set flops [tcl::mathop::+ 0 {*}[dict values $swapped]]
set left 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} { incr left }
}
set report [open $::env(RESULTS)/scan_swap.rpt w]
dict for {change count} $swapped { puts $report "$change $count" }
puts $report "scan flops $flops, other flops $left"
close $report
if {$left} { error "SCAN $left flops have no scan twin" }

# SAVE
write_db $::env(RESULTS)/scan_swap.odb
