# A copy of a DEF with one fault, for the negative tests of the layout checks

lassign $argv source target edit
set arguments [lrange $argv 3 end]
set mirrored {N FN FN N S FS FS S E FE FE E W FW FW W}
set placement {^(\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\S+)(.*)$}

set input [open $source]
set output [open $target w]
set scale ""
set done 0
while {!$done && [gets $input line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> scale
  switch $edit {
    flip {
      # first instance of a master, mirrored east-west
      if {[string first " [lindex $arguments 0] " $line] >= 0 &&
          [regexp $placement $line -> head name master x y middle orient tail] && $master eq [lindex $arguments 0]} {
        set line "$head$x $y$middle[dict get $mirrored $orient]$tail"
        puts "$name: $orient to [dict get $mirrored $orient]"
        set done 1
      }
    }
    move {
      # an instance moved by dx, dy um
      if {[string first "- [lindex $arguments 0] " $line] >= 0 &&
          [regexp $placement $line -> head name master x y middle orient tail] && $name eq [lindex $arguments 0]} {
        lassign [lrange $arguments 1 2] dx dy
        set line "$head[expr {$x + round($dx * $scale)}] [expr {$y + round($dy * $scale)}]$middle$orient$tail"
        puts "$name: moved by $dx, $dy um"
        set done 1
      }
    }
    grow {
      # the die's north-east corner moved out by dx, dy um
      if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> x0 y0 x1 y1]} {
        lassign $arguments dx dy
        set line "DIEAREA ( $x0 $y0 ) ( [expr {$x1 + round($dx * $scale)}] [expr {$y1 + round($dy * $scale)}] ) ;"
        puts "die: grown by $dx, $dy um"
        set done 1
      }
    }
    default {
      error "unknown edit \"$edit\""
    }
  }
  puts $output $line
}
fcopy $input $output
close $input
close $output
if {!$done} {
  file delete $target
  error "$source: nothing to $edit for \"$arguments\""
}
