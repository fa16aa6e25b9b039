# Flat timing of the routed top

FLAT_DIR := $(TOP_BUILD)/flat
FLAT_SCRIPT := $(TOP_FLOW)/flat_timing.tcl
FLAT_TILE_NETLIST ?= build/egc_tile/6_final.v
FLAT_TILE_SPEF ?= build/egc_tile/6_final.spef

# Give each corner its own cells and the top's SPEF of that corner
FLAT_LIBS_ss := $(TOP_PLACE_LIBS)
FLAT_LIBS_ff := $(TOP_FAST_LIBS)
FLAT_RC_ss := slow
FLAT_RC_ff := fast
FLAT_ENV = SRAM_LIB=$(TOP_SRAM_LIB) TOP_NETLIST=$(TOP_BUILD)/6_final.v TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  TILE_SPEF=$(FLAT_TILE_SPEF) SDC_FILE=$(TOP_FUNC_SDC)

.PHONY: flat-timing flat-timing-broken

flat-timing: $(FLAT_DIR)/ss_summary.txt $(FLAT_DIR)/ff_summary.txt

# Stamp the routed netlists and parasitics of both levels
FLAT_ROUTED := $(addprefix $(TOP_BUILD)/,6_final.v 6_final_slow.spef 6_final_fast.spef) \
  $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)

$(TOP_STAMPS)/flat.sha: $(FLAT_ROUTED) FORCE
	$(call stamp,$(FLAT_ROUTED) $(TOP_FUNC_SDC) $(TOP_SRAM_LIB) $(FLAT_SCRIPT) $(TOP_FLOW)/report_paths.tcl,$(TOP_PLACE_LIBS) $(TOP_FAST_LIBS))

# Time each corner in a session of its own, and show setup at SS and hold at FF
FLAT_SHOW_ss := setup_\|clock_tile_minus_top\|budget_shift
FLAT_SHOW_ff := hold_\|clock_tile_minus_top\|budget_shift

$(FLAT_DIR)/%_summary.txt: $(TOP_STAMPS)/flat.sha
	$(call logged,flat_$*,$(TOP_BUILD),env $(FLAT_ENV) OUT_DIR=$(FLAT_DIR) CORNER=$* LIB_FILES="$(FLAT_LIBS_$*)" \
	  TOP_SPEF=$(TOP_BUILD)/6_final_$(FLAT_RC_$*).spef $(call PNR_RUN,$(TOP_BUILD)/logs/flat_$*.tool.log,$(FLAT_SCRIPT)))
	@grep -h "^flat: $* \($(FLAT_SHOW_$*)\)" $(TOP_BUILD)/logs/flat_$*.log

# Check that a tile SPEF that lost most of its nets, and a tile netlist
# without the tile's module, each stop the run with their own message
flat-timing-broken: THREADS := $(TOP_THREADS)
flat-timing-broken: $(TOP_STAMPS)/flat.sha
	@mkdir -p $(FLAT_DIR)/broken $(TOP_BUILD)/logs
	awk '/^\*D_NET/ {nets++} nets < 1000' $(FLAT_TILE_SPEF) > $(FLAT_DIR)/broken/part.spef
	echo "module unrelated (); endmodule" > $(FLAT_DIR)/broken/no_tile.v
	@for case in "spef|TILE_SPEF=$(FLAT_DIR)/broken/part.spef|drivers with loads have no parasitics" \
	    "netlist|TILE_NETLIST=$(FLAT_DIR)/broken/no_tile.v|is a leaf cell, not the tile's netlist"; do \
	  IFS='|' read -r label setting expected <<< "$$case"; \
	  log=$(TOP_BUILD)/logs/flat_broken_$$label.log; \
	  echo "flat-timing-broken: running with $$setting, log in $$log"; \
	  if env $(FLAT_ENV) OUT_DIR=$(FLAT_DIR)/broken CORNER=ss LIB_FILES="$(FLAT_LIBS_ss)" \
	      TOP_SPEF=$(TOP_BUILD)/6_final_slow.spef $$setting $(PNR_CMD) $(FLAT_SCRIPT) > $$log 2>&1; then \
	    echo "flat-timing-broken: the run with $$setting passed"; exit 1; fi; \
	  grep -q "$$expected" $$log || { tail -5 $$log; echo "flat-timing-broken: no '$$expected' in $$log"; exit 1; }; \
	  echo "flat-timing-broken: $$setting stopped the run, as it must"; \
	done
