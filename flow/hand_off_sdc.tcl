# Constraints of one mode of cuesta_iq for the level above, values written out
read_db $::env(BUILD_DIR)/final.odb
source flow/setup.tcl
set mode $::env(MODE)

# The port budgets count from a register whose clock arrives at the mean of
# this layout's tree, so the routed parasitics come first.
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -digits 4 $build/sdc/$mode.sdc
