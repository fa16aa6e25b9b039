# Stage opening

# read the libraries, with the fast corner beside the slow one once it is given
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(IN_DB)

# The scan enable stays free in the layout, so that shift paths are repaired too.
# A stage behind the clock tree sets ::clock_tree_built first, so that the
# port budgets count from the tree's mean arrival.
set ::scan_en_free 1
source $::env(FLOW_DIR)/common/guard_queries.tcl
read_sdc $::env(SDC_FUNC)

# scan_en is left free for the hold of the shift paths alone. Its setup is
# timed at 10 ns in the shift mode, and functional sign-off holds it at 0, so
# the functional period must not bind it here. It would bind the clock gates'
# test enables, which the tree clocks well before the registers.
set_false_path -setup -from [get_ports $scan_enable_port]

# time cell delays as sign-off does
source $::env(TIMING_TABLES)

source $::env(FLOW_DIR)/common/wire_rc.tcl
set_dont_use $dont_use
set_dont_use $slvt_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
