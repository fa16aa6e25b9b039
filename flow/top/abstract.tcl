# egc_top abstract views

# Read the routed top, with the libraries of this session's corner for a model
if {$::env(VIEW) ne "lef"} {
    foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
}
read_db $::env(IN_DB)

# Write the LEF
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_VIEW)
    puts "abstract: wrote $::env(OUT_VIEW)"
    exit
}

# Copy the constraints without set_driving_cell, which write_timing_model
# would add to every arc, and without the exceptions on scan ports. These
# stand only because the functional mode does not shift, and they took the
# setup arc of scan_en and the hold arcs of scan_in out of the model.
set sdc_copy [file rootname $::env(OUT_VIEW)].sdc
set source [open $::env(SDC_FILE)]
set copy [open $sdc_copy w]
set dropped_drivers 0
set dropped_exceptions 0
foreach line [split [read $source] \n] {
    set text [string trim $line]
    if {[string match set_driving_cell* $text]} {
        incr dropped_drivers
    } elseif {[regexp {^set_(false_path|max_delay|min_delay|multicycle_path)\M} $text] \
                  && [regexp {\mscan_(en|in|out)\M} $text]} {
        incr dropped_exceptions
        puts "abstract: dropped $text"
    } else {
        puts $copy $line
    }
}
close $source
close $copy
puts "abstract: $sdc_copy without $dropped_drivers set_driving_cell and $dropped_exceptions scan port exception lines"

# Time the extracted wires with the trees propagated, as the final stage does
set ::clock_tree_built 1
set ::scan_en_free 1
source $::env(FLOW_DIR)/common/wire_rc.tcl
read_spef $::env(SPEF)
read_sdc $sdc_copy
source $::env(TIMING_TABLES)
set_propagated_clock [all_clocks]

# Write the model of this corner
set library ${::env(DESIGN_NAME)}_[string tolower $::env(VIEW)]
write_timing_model -library_name $library $::env(OUT_VIEW)
puts "abstract: wrote $::env(OUT_VIEW) as library $library"

# Stop if the model lacks a setup or a hold arc on scan_en, or on every
# scan_in. An exception that the filter above missed, such as one on a
# variable, would take them out without a word.
set handle [open $::env(OUT_VIEW)]
set groups [lrange [split [string map [list "pin(\"" \x01] [read $handle]] \x01] 1 end]
close $handle
foreach port {scan_en scan_in} {
    set found 0
    foreach group $groups {
        if {[string match "${port}\[\"\[\]*" $group] && [string match *setup_rising* $group]
            && [string match *hold_rising* $group]} {
            set found 1
        }
    }
    if {!$found} {
        error "abstract: $::env(OUT_VIEW) has no $port pin with both setup and hold arcs"
    }
}
puts "abstract: scan_en and scan_in keep their setup and hold arcs"
