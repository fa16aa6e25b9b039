# Stage opening

# read the libraries and the stage before
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)

# The scan enable stays free in the layout, so that shift paths are repaired too.
set ::scan_en_free 1
source $::env(FLOW_DIR)/common/guard_queries.tcl
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_dont_use $slvt_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
