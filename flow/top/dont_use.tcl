# Cells barred from repair

# The floorplan step resizes before the flow bars the platform's cells, so bar them first.
set_dont_use $::env(DONT_USE_CELLS)
