# Sign-off limits of a level, for the project's own checks

# Every value by its table and key, such as routing.top_layer. A goal is
# named by its figure (goal.die_area_um2.max) and any other repeated table
# by its index (timing.clock.0.period_ns). A line that is not understood is
# an error, so that no check runs on a misread limit.
proc read_limits {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  set limits {}
  set prefix ""
  set counts {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim [regsub {\s+#[^"]*$|^#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\[\[([\w.]+)\]\]$} $line -> table]} {
      set index [expr {[dict exists $counts $table] ? [dict get $counts $table] : 0}]
      dict set counts $table [expr {$index + 1}]
      set prefix "$table.#$index."
    } elseif {[regexp {^\[([\w.]+)\]$} $line -> table]} {
      set prefix "$table."
    } elseif {[regexp {^([\w.]+)\s*=\s*(.+)$} $line -> key value]} {
      regexp {^"(.*)"$} $value -> value
      dict set limits $prefix$key $value
    } else {
      error "$path:$number: cannot read \"$line\""
    }
  }

  # goals by their figure
  set named {}
  dict for {key value} $limits {
    if {[regexp {^goal\.#(\d+)\.(.+)$} $key -> index field]} {
      if {![dict exists $limits "goal.#$index.figure"]} {
        error "$path: goal $index has no figure"
      }
      if {$field ne "figure"} {
        dict set named "goal.[dict get $limits goal.#$index.figure].$field" $value
      }
    } elseif {[regexp {^(.+)\.#(\d+)\.(.+)$} $key -> table index field]} {
      dict set named "$table.$index.$field" $value
    } else {
      dict set named $key $value
    }
  }
  return $named
}

# One value, which must be there
proc limit {limits key} {
  if {![dict exists $limits $key]} {
    error "the limits give no $key"
  }
  dict get $limits $key
}

# The goals of a sign-off configuration, which may tighten the limits'
# goals, by their figure (goal.die_area_um2.max). Only its [[goal]] tables
# are read.
proc read_goals {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  set goals {}
  set figure ""
  set in_goal 0
  foreach line $lines {
    set line [string trim [regsub {\s+#[^"]*$|^#.*$} $line ""]]
    if {[regexp {^\[\[?[\w.]+\]\]?$} $line]} {
      if {$in_goal && $figure eq ""} {
        error "$path: a goal has no figure"
      }
      set in_goal [expr {$line eq {[[goal]]}}]
      set figure ""
      continue
    }
    if {!$in_goal || $line eq ""} continue
    if {[regexp {^figure\s*=\s*"(\w+)"$} $line -> figure]} continue
    if {[regexp {^(min|max|value)\s*=\s*([-\d.eE+]+)$} $line -> field value] && $figure ne ""} {
      dict set goals "goal.$figure.$field" $value
    } else {
      error "$path: cannot read \"$line\" in a goal"
    }
  }
  return $goals
}
