source $::env(FLOW_DIR)/scripts/load.tcl
read_database $::env(STAGE_INPUT)

# HAND-OFF CONSTRAINTS
# The port budgets count from the mean clock arrival of the built tree, so
# each mode's constraints are read on the final database with its parasitics
# and written out with every value resolved.
set ::clock_tree_built 1
read_spef [file rootname $::env(STAGE_INPUT)].spef
read_sdc $::env(MODE_SDC)
write_sdc -digits 4 $::env(STAGE_OUTPUT)
