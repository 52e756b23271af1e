# Barred cells

# Bar the cells before the floorplan's timing repair, which the stock
# floorplan step runs without them
set_dont_use $::env(DONT_USE_CELLS)
