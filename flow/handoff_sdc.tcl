# HAND-OFF CONSTRAINTS OF ONE MODE
# The mode's constraints as the routed design resolves them, written flat with plain numbers: the port budgets that
# count from the clocks' mean arrival at the registers are written as the delays they came to.
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) setup.tcl]
set views $::env(VIEWS_DIR)
file mkdir $views
write_sdc -no_timestamp [file join $views $::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc]
