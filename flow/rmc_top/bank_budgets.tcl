# Bank port budgets by pin group, read from the bank's sign-off files

# Each [[timing.port]] whose modes take the mode is a group with its pattern, input_ns and
# output_ns; an entry that gives neither bound only names a pin's driver. A missing file, an
# entry with one bound alone or a mode with no group is an error.
proc budget_entries {files} {
  set text ""
  foreach file $files {
    if {![file readable $file]} {
      error "$file is missing"
    }
    set handle [open $file]
    append text [read $handle] "\n"
    close $handle
  }
  set entries {}
  set section ""
  set entry {}
  foreach line [concat [split $text "\n"] {{[end]}}] {
    set line [string trim $line]
    if {[string index $line 0] eq "\["} {
      if {$section ne ""} {
        lappend entries [list $section $entry]
      }
      set section [string trim $line {[]}]
      set entry {}
    } elseif {[regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
      dict set entry $key [string map {[ "" ] "" , " " \" ""} $value]
    }
  }
  return $entries
}

proc budget_groups {entries mode} {
  set groups {}
  foreach item $entries {
    lassign $item section entry
    if {$section ne "timing.port" || ([dict exists $entry modes] && $mode ni [dict get $entry modes])} {
      continue
    }
    if {![dict exists $entry input_ns] && ![dict exists $entry output_ns]} {
      continue
    }
    foreach key {name input_ns output_ns} {
      if {![dict exists $entry $key]} {
        error "a \[\[timing.port\]\] for $mode has no $key"
      }
    }
    lappend groups $entry
  }
  if {[llength $groups] == 0} {
    error "no \[\[timing.port\]\] with budgets for $mode"
  }
  return $groups
}

# The budget of one bank pin, in ns, as a dict of group, input_min, input_max, output_min and
# output_max. A named group can only tighten "*", so a pin takes the tightest bound of every
# group that matches it, and is counted under the first named one.
proc pin_budget {groups port mode} {
  set base [regsub {\[[0-9]+\]$} $port ""]
  set group ""
  set budget {}
  foreach entry $groups {
    set pattern [dict get $entry name]
    if {![string match $pattern $port] && ![string match $pattern $base]} {
      continue
    }
    if {$group eq "" || ($group eq "*" && $pattern ne "*")} {
      set group $pattern
    }
    lassign [dict get $entry input_ns] input_min input_max
    lassign [dict get $entry output_ns] output_min output_max
    foreach {key value tighter} [list input_min $input_min max input_max $input_max min \
      output_min $output_min max output_max $output_max min] {
      if {![dict exists $budget $key]} {
        dict set budget $key $value
      } else {
        dict set budget $key [tcl::mathfunc::$tighter [dict get $budget $key] $value]
      }
    }
  }
  if {$group eq ""} {
    error "no \[\[timing.port\]\] for $mode matches $port"
  }
  return [dict replace $budget group $group]
}
