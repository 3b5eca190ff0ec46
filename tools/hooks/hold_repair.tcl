# Hold repair of the stage

# Pad only the ends that miss the hold margin where the level asks for it (hold_repair_margin_only in its
# settings), since the repair by default also keeps slack in hand at ends that already meet it.
if {[info exists ::hold_repair_margin_only] && $::hold_repair_margin_only && [info commands repair_timing_padded] eq ""} {
  rename repair_timing repair_timing_padded
  proc repair_timing {args} {
    if {"-hold" in $args} {
      lappend args -hold_missed_only
      puts "\[$::level\] hold repair pads only the ends that miss its margin"
    }
    uplevel 1 [list repair_timing_padded {*}$args]
  }
}
