# Clocks are still ideal at placement, so the run record judges placement, grid and constraints, and leaves timing to the tree.
check_run {placement power_grid timed}
