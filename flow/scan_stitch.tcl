source flow/settings.tcl
read_libraries
read_db $::env(INPUT_DB)

set block [ord::get_db_block]

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

# CHAINS BY LOCATION
# The placed scan flops are cut into bands of equal count from north to south, chain 0 in the
# northernmost band as scan_in[0] is the northernmost scan pin. Each chain runs east through the
# southern half of its band and back west through the northern half, so that it starts and ends
# near its pins on the west edge. The scan flop has only QN, so every chain inverts.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $flops]]
set count [llength $flops]
set lengths {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $scan_chains}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $band] / 2}]
    set north [lrange $band 0 [expr {$half - 1}]]
    set south [lrange $band $half end]
    set order [concat [lsort -integer -index 1 $south] [lsort -integer -decreasing -index 1 $north]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "SCAN chain $chain has no scan_in or scan_out port" }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # The RTL ties each scan output low; its tie cell goes once nothing else reads the net.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set readers [lmap iterm [$tied getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {![llength $readers]} {
            foreach iterm [$tied getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
            }
            odb::dbNet_destroy $tied
        }
    }
    lappend lengths [llength $order]
}

set report [open $::env(RESULTS)/scan_chains.rpt w]
puts $report "scan chains $scan_chains, flops $count, lengths [lsort -integer -unique $lengths]"
for {set chain 0} {$chain < $scan_chains} {incr chain} { puts $report "chain $chain [lindex $lengths $chain]" }
close $report

# SAVE
write_db $::env(RESULTS)/scan_stitch.odb
