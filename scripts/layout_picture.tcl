# ==============================================================================
# layout_picture.tcl    PNG of a placed or routed DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DUC_DEF)

# Cells and SRAM outlines, at 3.5 um a pixel, so that the 3.4 mm strip comes
# out about 1,000 pixels wide and the file stays under 300 KB. DUC_LAYERS may
# name routing layers to draw over them. Metal4 alone keeps the SRAMs dark and
# the rows of cells visible under the wires, because Metal3 and Metal5 cover
# both.
set options {{Layers/* false}}
if {[info exists ::env(DUC_LAYERS)]} {
    foreach layer $::env(DUC_LAYERS) {
        lappend options [list Layers/$layer true]
    }
}
lappend options {Nets/Power false} {Nets/Ground false} {Misc/Instances/Pins false}

set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -resolution 3.5 {*}$arguments $::env(DUC_PNG)
