set model $::env(MODEL)
set design $::env(DESIGN)
set name [file rootname [file tail $model]]
set untimed_allowed $::env(UNTIMED_OUTPUTS)

# a fresh session for each model
utl::redirectStringBegin
set failed [catch {read_liberty $model} message]
set text [utl::redirectStringEnd]
puts $text
if {$failed} {
  error "$model cannot be read: $message"
}

# the library is named by mode and corner, which a grade's file name need not repeat
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
  error "$model: [llength $cell] cells $design"
}
set counts {}
set timed {}
foreach arcs [$cell timing_arc_sets] {
  dict incr counts [$arcs role]
  dict set timed [get_name [$arcs to]] 1
}
set untimed {}
foreach pin [get_lib_pins */$design/*] {
  set pin_name [get_name $pin]
  if {[get_property $pin direction] eq "output" && ![dict exists $timed $pin_name]} {
    lappend untimed $pin_name
  }
}

# Every warning fails, but for outputs without arcs that the mode holds constant, which
# must be exactly the outputs named for this model.
set allowed [lmap pin $untimed {
  if {[llength [lmap pattern $untimed_allowed { if {[string match $pattern $pin]} { set pattern } else continue }]]} { set pin } else continue
}]
if {[llength $allowed] != [llength $untimed]} {
  error "$model: outputs without arcs: [lsort -dictionary $untimed]"
}
foreach warning [regexp -all -inline -line {^.*WARNING.*$} $text] {
  if {[string match "*STA-9716*has no timing group*" $warning]} {
    set more 0
    regexp {same holds in (\d+) more} $warning -> more
    if {$more + 1 == [llength $untimed]} {
      continue
    }
  }
  error "$model: $warning"
}

set total 0
foreach {role count} $counts {
  incr total $count
}
set out [open [file rootname $model].arcs w]
puts $out [join [concat $name $total [lmap {role count} $counts { string cat $role = $count }] \
  [list "untimed outputs: [llength $untimed]"]] \t]
close $out
puts "$name: $total arcs, [llength $untimed] untimed outputs, $counts"
