# the SDC views count port budgets from these registers in place of whichever register lies nearest the
# mean clock arrival in a build, so that they follow the constraints and not the routing; they are those
# nearest the mean in the build of the release, and the view checks hold each within 5 ps of the
# constraints' own timing, so a layout that moves them fails until they are named again
set view_reference {clk {u_table.g_entry[11].slope[18]_reg/CLK} clk_ring {u_ring.status_copy[12]_reg/CLK}}
