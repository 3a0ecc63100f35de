# ==============================================================================
# layout_picture.tcl    PNG of a placed or routed DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DUC_DEF)

# Cells and SRAM outlines only, at 3.5 um a pixel, so that the 3.4 mm strip
# comes out about 1,000 pixels wide and the file stays under 300 KB
save_image -resolution 3.5 \
    -display_option {Layers/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(DUC_PNG)
