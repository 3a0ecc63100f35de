# ==============================================================================
# decap_148.tcl    Decap cells ahead of detailed routing
# ==============================================================================

# The filler placer must close every gap, so it gets the one-site filler
# beside the eight-site decap cell. The fillers go again at once, so that
# every gap keeps up to seven sites for the antenna diodes that the router
# adds after its first passes.
filler_placement {sg13g2_decap_8 sg13g2_fill_1}

set decaps 0
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_decap_8"} {
        incr decaps
    } elseif {$master eq "sg13g2_fill_1"} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
if {$decaps == 0} {
    error "decap_148: no decap cell was placed"
}

global_connect
check_placement
puts "decap_148: $decaps sg13g2_decap_8 cells placed, $fillers one-site fillers taken out again"
