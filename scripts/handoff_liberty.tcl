foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS WITHOUT DRIVING CELL
set source_file $::env(HANDOFF_CONSTRAINTS)
set channel [open $source_file]
set lines [split [read $channel] \n]
close $channel

set kept {}
set removed 0
set continued 0
foreach line $lines {
  if {$continued || [regexp {^\s*set_driving_cell\s} $line]} {
    if {!$continued} {
      incr removed
    }
    set continued [regexp {\\$} $line]
    continue
  }
  lappend kept $line
}
if {$removed == 0} {
  error "$source_file has no set_driving_cell to remove, so the timing model cannot be made from it"
}

set model_file $::env(HANDOFF_MODEL_CONSTRAINTS)
set channel [open $model_file w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "Removed $removed set_driving_cell command(s) of $source_file in $model_file"

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $model_file

# REPORTS
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# MODEL
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUTPUT)
