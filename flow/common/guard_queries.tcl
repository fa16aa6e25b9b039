# Constraint query guard

# Wrap the object queries so that the constraints read after this file
# leave a list of every query that matched nothing.
set ::guard_unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands ::guard_plain_$query] eq ""} {
    rename ::$query ::guard_plain_$query
  }
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::guard_plain_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::guard_unmatched "QUERY $args"
    }
    return $found
  }]
}
