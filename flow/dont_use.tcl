# Cells kept out of repair

# The stock floorplan and post-placement repairs set no dont-use list of their own
set_dont_use $::env(DONT_USE_CELLS)
