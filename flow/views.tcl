# One corner a session, because with several corners loaded the timing model takes the slow corner's
# clock-to-output at the fast one too.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints without drivers
# The driving cell of the clock port would be counted into every arc of the model, so the model is written
# from a copy of the constraints without set_driving_cell.
file mkdir $::env(REPORTS)
set source [open $::env(FUNC_SDC)]
set copy [open $::env(REPORTS)/model_$::env(CORNER).sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $::env(REPORTS)/model_$::env(CORNER).sdc
# A level that hands off one SPEF a corner writes its model from that corner's file.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  read_spef [file rootname $::env(FLOW_IN)].spef
}

# timing model
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(FLOW_OUT)
