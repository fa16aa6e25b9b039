# Timing corners of the top

# Setup is repaired at SS and hold at FF, each with its own views of the
# tile. The SRAM has one typical view, which serves both.
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] { read_liberty -corner fast $lib }
