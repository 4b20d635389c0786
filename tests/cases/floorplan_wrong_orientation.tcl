# the flow's settings with u_hist_le turned to R0, so its pins face the south edge; check_floorplan must fail on it
source flow/settings.tcl
dict set macro_places u_hist_le {south west R0}
