# A floorplan trial at global route measures timing and overflow for the comparison; the run record judges the placement.
check_run {placement}
