# ==============================================================================
# tracks.tcl    Routing tracks on the cells' grid
# ==============================================================================

# Vertical layers on the 0.48 um site, horizontal ones on the 0.42 um grid
# that divides the 3.78 um row. The platform's own tracks miss the pins.
make_tracks Metal1    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal2    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal3    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal4    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal5    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
