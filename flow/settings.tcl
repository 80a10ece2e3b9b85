# The level's settings in the outline that OUTLINE names (base by default)

set level $::env(LEVEL)
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
if {$outline ni {base compact}} {
    error "OUTLINE is base or compact, not $outline"
}
set level_name [expr {$outline eq "base" ? $level : "${level}_compact"}]
source flow/$level_name.tcl
