# In func and mbist the synchronizer of mbist_mode has a constant input, which the run record counts as untimed.
check_run {placement power_grid routed route_violations antennas clocked setup hold limits}
