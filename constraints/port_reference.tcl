# Port budget reference register

# The sign-off times one corner a session and counts each budget from the register nearest the
# clock's mean arrival at that corner. A layout session holds the slow and the fast corner, where
# at_mean_arrival picks one register for both, up to 10 ps from either mean. Pick the sign-off's
# register of the latest corner for the -max delays and that of the earliest for the -min ones,
# so that the layout times its port paths as the sign-off does. A session that holds the banks'
# registers flat sets ::port_reference_skip to leave them out, as the top's sign-off does.
proc port_clock {clock side} {
  set found [register_latencies $clock]
  if {[info exists ::port_reference_skip]} {
    set found [dict map {corner pins} $found {
      dict filter $pins script {pin time} {expr {![string match $::port_reference_skip [get_full_name $pin]]}}
    }]
  } elseif {[dict size $found] < 2} {
    return [at_mean_arrival $clock]
  }
  set means {}
  dict for {corner pins} $found {
    lappend means $corner [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  }
  set order [lsort -real -stride 2 -index 1 $means]
  set corner [lindex $order [expr {$side eq "max" ? [llength $order] - 2 : 0}]]
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin time} [dict get $found $corner] {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  return [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}

# latency of each register at each corner, as {corner {pin latency}}, from the sign-off's procs
proc register_latencies {clock} {
  if {[info commands ::clock_arrival::sinks] ne ""} {
    return [::clock_arrival::sinks $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set found {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict set found $corner $pin $time
    }
  }
  return $found
}
