source $::env(FLOW_DIR)/setup.tcl

read_stage $result_dir/final.odb
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set ::clock_tree_built 1

if {$::env(HANDOFF_STEP) eq "layout"} {
  # netlist for timing and simulation, without the cells that have no signal pins (taps, fillers, decaps)
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $handoff_dir/$design.v

  # netlist for physical verification, every cell and the supply ports
  write_verilog -include_pwr_gnd $handoff_dir/$design.pg.v

  # the parent reaches over the block only above its own layers
  if {$::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  }

  # Parasitics come before the constraints, as in sign-off, so that each port budget counts from a register
  # chosen with the wires in place.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

  # each mode's constraints as the timer holds them, so that the file sources nothing and names its
  # reference registers
  read_modes $::env(SDC_PATTERN) $::env(MODES)
  foreach mode $::env(MODES) {
    set path $handoff_dir/$design.$mode.sdc
    write_sdc -mode $mode $path

    # The driving cell is written with the library of one corner, which the others lack. Named by the cell
    # alone, it is found at every corner.
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
  }
  exit
}

# one corner's parasitics, which every timing view of the corner reads
set corner $::env(CORNERS)
set spef $handoff_dir/$design.$corner.spef
if {$::env(HANDOFF_STEP) eq "parasitics"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}
read_spef $spef

# The timing model would count a port's driving cell into every arc, so set_driving_cell is dropped while the
# constraints are read.
rename set_driving_cell {}
proc set_driving_cell {args} {}

# One mode and one corner a session. With all three modes loaded in one session, the shift view's
# clock-to-output came out 100 to 300 ps faster than the timer gives on the routed netlist.
set mode $::env(MODES)
read_modes $::env(SDC_PATTERN) $mode
file mkdir $::env(HANDOFF_LOG_DIR)
write_sdc -mode $mode $::env(HANDOFF_LOG_DIR)/$design.$mode.$corner.views.sdc
write_timing_model -scene ${mode}_$corner -library_name ${design}_${mode}_$corner $handoff_dir/$design.$mode.$corner.lib
