source flow/settings.tcl
read_libraries
read_db $::env(INPUT_DB)

set block [ord::get_db_block]

# One fault a copy, for showing that the spare map fails on it.
switch $::env(FAULT) {
    spare_missing {
        set inst [$block findInst spare_g05_xor2_0]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    spare_touchable { [$block findInst spare_g12_nand2_1] setDoNotTouch 0 }
    spare_untied {
        set inst [$block findInst spare_g20_aoi22_0]
        $inst setDoNotTouch 0
        [$inst findITerm B2] disconnect
        [$inst findITerm B2] connect [[[$block findInst spare_g20_flop_0] findITerm QN] getNet]
        $inst setDoNotTouch 1
    }
    spare_gated_clock {
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]]} { set gate $inst; break }
        }
        set clock [[$gate findITerm GCLK] getNet]
        set pin [[$block findInst spare_g30_flop_1] findITerm CLK]
        $pin disconnect
        $pin connect $clock
    }
    default { error "no fault $::env(FAULT)" }
}
write_db $::env(OUTPUT_DB)
