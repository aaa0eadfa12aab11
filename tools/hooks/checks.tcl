# Under --no-guess this also stops at any constraint that matches nothing.
check_run {placement power_grid clocked timed}
