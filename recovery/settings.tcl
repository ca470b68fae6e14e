# SPARE CELLS
# Groups stand at the centres of an 8 by 4 division of the core, numbered row by row from the
# south-west corner. Each group has one tie cell for its gates and one for its flops.
set spare_columns 8
set spare_rows 4
set spare_prefix spare                 ;# instances spare_g07_nand2_0 and so on
set spare_gates {
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   2
    inv   INVx1_ASAP7_75t_R    2
    aoi22 AOI22x1_ASAP7_75t_R  1
    oai22 OAI22x1_ASAP7_75t_R  1
    xor2  XOR2x1_ASAP7_75t_R   1
    buf   BUFx2_ASAP7_75t_R    1
}
set spare_flop_master SDFHx1_ASAP7_75t_R   ;# the Vt of the design's own flops
set spare_flop_count 2
set spare_tie_master TIELOx1_ASAP7_75t_R

# SCAN CHAINS
set scan_order leaf

# TIMING REPAIR
# The kit's hold buffers are delay cells that the weak-cell pattern of the cell list bars. They
# give about 34 ps at FF in the footprint of a BUFx4, which gives 13, so hold repair may use them.
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# POWER RECOVERY
# Sign-off read release 1.3's first layout 19 ps better at SS than the layout tool at global route
# (+67.9 against +48.6 ps), so recovery may take slack down to 5 ps there. The register files' paths,
# which must keep 65 ps in sign-off, stop at 85.
set power_recovery 100
set power_recovery_margin 5
set register_file_recovery_margin 85

# THRESHOLD VOLTAGE
# On the routed layout, a cell of the logic moves to a higher threshold voltage where the paths
# through it keep this much setup slack at SS; a cell of the same footprint draws less internal
# power as well as less leakage (RVT against LVT: about 15% less for a flop, 20 to 50% for gates).
set vt_swap_setup_margin 10            ;# ps at SS, on the routed layout's extraction
set vt_swap_hold_margin 10             ;# ps at FF, or no worse than before
set vt_swap_max_slew 120               ;# ps at SS at the cell's output, or no worse than before
