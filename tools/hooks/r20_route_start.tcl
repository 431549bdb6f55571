# In func and mbist the synchronizer of mbist_mode has a constant input, which the run record counts as untimed.
# Limits left after detailed routing are the ECO stage's work, which the run record of that stage judges.
check_run {placement power_grid routed route_violations antennas clocked setup hold}
