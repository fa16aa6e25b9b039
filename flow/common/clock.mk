# Clock tree reports

CLOCK_SCRIPT := flow/common/clock_report.tcl

.PHONY: clock-report clock-tile clock-top clock-tile-ss clock-tile-ff clock-top-ss clock-top-ff

clock-report: clock-tile clock-top
clock-tile: clock-tile-ss clock-tile-ff
clock-top: clock-top-ss clock-top-ff

# Each corner's cells, macro views and SPEF. The SRAM has a typical view
# alone, which serves both corners.
CLOCK_TILE_LIBS_ss = $(SS_LIBS)
CLOCK_TILE_LIBS_ff = $(FF_LIBS)
CLOCK_TOP_LIBS_ss = $(TOP_PLACE_LIBS)
CLOCK_TOP_LIBS_ff = $(TOP_FAST_LIBS)
CLOCK_TOP_MACRO_LIBS_ss = $(TOP_SRAM_LIB) $(TOP_TILE_LIB)
CLOCK_TOP_MACRO_LIBS_ff = $(TOP_SRAM_LIB) $(TOP_TILE_FAST_LIB)
CLOCK_TOP_SPEF_ss = $(TOP_BUILD)/6_final_slow.spef
CLOCK_TOP_SPEF_ff = $(TOP_BUILD)/6_final_fast.spef

# The tile has clk_core alone. At the top the SRAMs' and the tiles' clock
# pins are measured against the mean of the clk_core registers.
CLOCK_TILE_ENV = DESIGN_NAME=egc_tile IN_DB=$(TILE)/6_final.odb SPEF=$(TILE)/6_final.spef \
  SDC_FILE=$(TILE_SDC) CLOCKS=clk_core
CLOCK_TOP_ENV = DESIGN_NAME=$(TOP_DESIGN) IN_DB=$(TOP_BUILD)/6_final.odb SDC_FILE=$(TOP_FUNC_SDC) \
  CLOCKS="clk_core clk_cfg" CLOCK_MACROS="clk_core fakeram_256x64 clk clk_core egc_tile clk_core"

# Run one corner in a session of its own, with its log beside the report:
# $(call clock_session,LEVEL FOLDER,CORNER,SETTINGS)
define clock_session
	@mkdir -p $(1)/reports
	@echo "$@: running, log in $(1)/reports/clock_$(2).log"
	@if env $(3) CORNER=$(2) REPORT=$(1)/reports/clock_$(2).txt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_CMD) $(CLOCK_SCRIPT) > $(1)/reports/clock_$(2).log 2>&1; then \
	  grep -h "^clock_report: .* at [0-9]" $(1)/reports/clock_$(2).log; \
	else \
	  tail -20 $(1)/reports/clock_$(2).log; echo "$@: failed"; exit 1; \
	fi
endef

# The reports read the routed layouts as they stand and build none of them.
clock-tile-ss clock-tile-ff: clock-tile-%:
	$(call clock_session,$(TILE),$*,$(CLOCK_TILE_ENV) LIB_FILES="$(CLOCK_TILE_LIBS_$*)")

clock-top-ss clock-top-ff: clock-top-%:
	$(call clock_session,$(TOP_BUILD),$*,$(CLOCK_TOP_ENV) LIB_FILES="$(CLOCK_TOP_LIBS_$*)" \
	  ADDITIONAL_LIBS="$(CLOCK_TOP_MACRO_LIBS_$*)" SPEF=$(CLOCK_TOP_SPEF_$*))
