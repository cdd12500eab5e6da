# Copy of a netlist with one scan link cut (SI tied low) or two links swapped
#
# usage: tclsh scripts/scan_break.tcl IN.v OUT.v cut INSTANCE
#        tclsh scripts/scan_break.tcl IN.v OUT.v swap INSTANCE INSTANCE

lassign $argv source target mode first second

set file [open $source]
set text [read $file]
close $file

# Character range of the SI net of an instance, found by its name as the
# netlist writes it (escaped when it holds brackets or dots).
proc si_range {text name} {
  # chain lists may carry Tcl's escapes of brackets
  set name [string map [list "\\" ""] $name]
  set start -1
  foreach written [list "\\$name  (" "$name ("] {
    set start [string first " $written" $text]
    if {$start >= 0} break
  }
  if {$start < 0} {
    puts stderr "no instance $name"
    exit 1
  }
  set end [string first ";" $text $start]
  if {![regexp -indices -start $start {\.SI\(([^)]*)\)} $text -> net] || [lindex $net 0] > $end} {
    puts stderr "instance $name has no SI pin"
    exit 1
  }
  return $net
}

switch $mode {
  cut {
    lassign [si_range $text $first] from to
    set text [string replace $text $from $to "1'b0"]
  }
  swap {
    set a [si_range $text $first]
    set b [si_range $text $second]
    set net_a [string range $text {*}$a]
    set net_b [string range $text {*}$b]
    # later range first, so that the earlier indices stay valid
    if {[lindex $a 0] > [lindex $b 0]} {
      set text [string replace $text {*}$a $net_b]
      set text [string replace $text {*}$b $net_a]
    } else {
      set text [string replace $text {*}$b $net_a]
      set text [string replace $text {*}$a $net_b]
    }
  }
  default {
    puts stderr "mode must be cut or swap"
    exit 1
  }
}

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $text
close $file
