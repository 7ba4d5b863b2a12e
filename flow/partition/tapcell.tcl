# Rows and taps

# Cut the rows around the macros and place end caps and taps
# The kit's tap cell serves as end cap too, so every row piece has a tap at
# each end and the short rows beside the macros are covered.
tapcell \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -distance $::env(TAP_DISTANCE) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Place the spare cell groups
# They go in ahead of the power grid, whose global connection then reaches them.
source $::env(SPARE_CELLS_TCL)
