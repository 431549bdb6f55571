# The plan run of revision 1.3 routes nothing, so its record judges the placement alone.
check_run {placement}
