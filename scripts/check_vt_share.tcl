source flow/settings.tcl
read_libraries
read_db $::env(INPUT_DB)

# SLVT_LIMIT, for the test of this check, overrides the setting.
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : $slvt_share_limit}]
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}]]
if {$share > $limit} {
    puts [format "FAIL SLVT takes %.1f%% of the cells, over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
    error "SLVT share over its limit"
}
puts "PASS SLVT share"
