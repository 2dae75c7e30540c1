# Views of cuesta_iq for the level above: netlist, parasitics, abstract and
# a timing model at the corner in CORNERS
read_db $::env(BUILD_DIR)/final.odb
source flow/setup.tcl
set corner $::env(CORNERS)

# Parasitics
# They come before the constraints, because the port budgets count from a
# register whose clock arrives at the mean of the routed tree, as in the
# hand-off constraints (hand_off_sdc.tcl).
# One extraction serves every corner, since the kit has one set of rules.
if {$::env(EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/final.spef
}
read_spef $build/final.spef

# Constraints
# block_views asks the constraints to leave out the input drivers, which
# write_timing_model would otherwise count into every arc.
set ::clock_tree_built 1
set ::block_views 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]

# Netlist and abstract
# The netlist leaves out fill, taps and decap, which have no function.
if {$::env(EXTRACT)} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $build/final.v
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}

# Timing model
# The clock's source latency belongs to the level above.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
