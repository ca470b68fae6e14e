#!/usr/bin/env tclsh

# Arguments: the platform folder and the folder for the reduced stack.
lassign $argv platform out
file mkdir $out

# Layers of the full stack that the reduced one drops. V9 and Pad go too, since nothing below M8 can reach them.
set removed {V7 M8 V8 M9 V9 Pad}

proc names_removed_layer {lines removed} {
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed} { return 1 }
    }
    return 0
}

# TECHNOLOGY LEF
# A LAYER, VIA or VIARULE block goes when it is a removed layer or draws on one.
set source [open $platform/lef/asap7_tech_1x_201209.lef]
set lines [split [read $source] \n]
close $source
set kept {}
set block {}
set block_name ""
foreach line $lines {
    if {$block_name eq "" && [regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name] && ![string match *\;* $line]} {
        set block_name $name
        set block_kind $kind
        set block [list $line]
        continue
    }
    if {$block_name ne ""} {
        lappend block $line
        if {[regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
            set drop [expr {($block_kind eq "LAYER" && $block_name in $removed) || [names_removed_layer $block $removed]}]
            if {!$drop} { lappend kept {*}$block }
            set block_name ""
        }
        continue
    }
    lappend kept $line
}
set target [open $out/asap7_tech_m7.lef w]
puts -nonewline $target [join $kept \n]
close $target

# ROUTING TRACKS
set source [open $platform/openRoad/make_tracks.tcl]
set target [open $out/make_tracks.tcl w]
foreach line [split [string trimright [read $source]] \n] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed} continue
    puts $target $line
}
close $source
close $target

# LAYER RESISTANCE AND CAPACITANCE
set source [open $platform/setRC.tcl]
set target [open $out/setRC.tcl w]
foreach line [split [string trimright [read $source]] \n] {
    if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)} $line -> layer] && $layer in $removed} continue
    puts $target $line
}
close $source
close $target

# KLAYOUT TECHNOLOGY
# The layer map and the connections lose the removed layers, and the LEF path points at the reduced LEF.
set source [open $platform/KLayout/asap7.lyt]
set text [read $source]
close $source
foreach layer $removed {
    regsub -all "'${layer}(\\.\[A-Z\]+)? : \[0-9/\]+';" $text "" text
    regsub -all "\\s*<connection>\[^<\]*\\m$layer\\M\[^<\]*</connection>" $text "" text
}
regsub {<lef-files>[^<]*</lef-files>} $text "<lef-files>[file normalize $out/asap7_tech_m7.lef]</lef-files>" text
set target [open $out/asap7_m7.lyt w]
puts -nonewline $target $text
close $target
