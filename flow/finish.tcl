# Final database and DEF of cuesta_iq
read_db $::env(BUILD_DIR)/eco.odb
source flow/setup.tcl

# Supplies of every cell added since the grid, fill included
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
