# Synthesis of cuesta_iq at the SS corner, in LVT cells
yosys -import

set build $::env(BUILD_DIR)
set libs $build/lib
set reports $build/reports

# Kit cells and the payload macro as black boxes
foreach group {AO INVBUF OA SIMPLE SEQ} {
  read_liberty -lib $libs/asap7sc7p5t_${group}_LVT_SS.lib
}
read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_SS.lib
read_liberty -lib $libs/fakeregfile_64x64.lib

# RTL
read_slang --top $::env(DESIGN) --ignore-assertions --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# A wire without a driver or with two stops synthesis here. A signal used
# in a port connection ahead of its declaration becomes an implicit net of
# the generate block, which the simulator does not see.
yosys proc
tee -o $reports/synth_rtl_check.txt check -assert

# Generic synthesis
# Modules are mapped one at a time and flattened after ABC, so that the 48
# entries and the per-port units each take a short ABC run instead of one
# run over the whole array. Arithmetic stays generic and ABC maps it for
# delay, since the kit's adder cells are slower than a mapped carry chain.
synth -top $::env(DESIGN) -noabc
opt -purge

# Register names
# Every flop is named after the bit it holds, so that equivalence, scan and
# constraints find it by its RTL name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean

# Flops
# DFFHQx4 has no scan twin, so flops map to the DFFHQN family.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $libs/asap7sc7p5t_SEQ_LVT_SS.lib {*}$dont_use_args
opt

# Logic
# The flow scripts' speed script maps with delay-aware area recovery, which
# gave an entry 28% fewer cells than their area script, whose plain map
# duplicates logic for delay.
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend cell_libs -liberty $libs/asap7sc7p5t_${group}_LVT_SS.lib
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_L"
puts $constraints "set_load 4.0"
close $constraints
abc -D $::env(CLOCK_PERIOD) -constr $build/abc.constr \
  -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}$cell_libs {*}$dont_use_args
setundef -zero

# Group and table names
# Placement holds each group of entries to a column of the die, and the
# producer table under the dispatch pins, and finds their cells by name, so
# every cell that ABC made inside them is given a public name before
# flattening, which then prefixes it with the instance path.
tee -q -o $build/modules.txt ls
set modules_file [open $build/modules.txt]
set module_list [split [read $modules_file] \n]
close $modules_file
set group_modules [concat [lsearch -all -inline -glob $module_list {*.g_group\[*}] \
  [lsearch -all -inline -glob $module_list {*.u_producer_table}]]
foreach module $group_modules {
  set module [string trim $module]
  yosys cd $module
  tee -q -o $build/cells.txt select -list c:*
  set cells_file [open $build/cells.txt]
  set count 0
  foreach line [split [read $cells_file] \n] {
    set cell [string range $line [expr {[string first / $line] + 1}] end]
    if {[string index $cell 0] eq "\$"} {
      yosys rename $cell cell_[incr count]
    }
  }
  close $cells_file
  yosys cd ..
}
flatten
splitnets
opt_clean -purge

# Constants and pass-through ports
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Reports
set stat_libs {}
foreach lib [glob $libs/asap7sc7p5t_*_SS.lib] {
  lappend stat_libs -liberty $lib
}
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat {*}$stat_libs -liberty $libs/fakeregfile_64x64.lib

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
