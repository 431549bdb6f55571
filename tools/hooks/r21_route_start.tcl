# Timing and limits left after detailed routing are the ECO stage's work, which the run record of that stage judges.
check_run {placement power_grid routed route_violations antennas clocked}
