# The spine's scan registers by clock domain: {port registers ...}
#
# clk_ref also reaches the cluster clock's registers, through the PLL's
# arc, so those stay in the core domain. Any other scan register in two
# domains, or in none, fails the stage.

proc domain_chains {} {
  set block [ord::get_db_block]
  set chains {}
  set seen {}
  foreach {clock port} $::scan_domains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {![string match $::scan_flops [[$inst getMaster] getName]]} continue
      if {[dict exists $seen [$inst getName]]} {
        if {$clock eq "clk_ref" && [dict get $seen [$inst getName]] eq "clk_core"} continue
        fail_stage "[$inst getName] is clocked by [dict get $seen [$inst getName]] and $clock"
      }
      dict set seen [$inst getName] $clock
      lappend flops $inst
    }
    dict set chains $port $flops
  }
  foreach inst [$block getInsts] {
    if {[string match $::scan_flops [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      fail_stage "scan register [$inst getName] is in no clock domain"
    }
  }
  return $chains
}
