# Event counters ECO on the recovered top

.PHONY: eco-counters eco-counters-copy eco-counters-bench eco-counters-model eco-counters-equiv eco-counters-equiv-broken \
        eco-counters-scan eco-counters-figures

CNT := $(BUILD)/egc_top_counters
CNT_SRC := $(CNT)/src
CNT_PATCH := eco/counters.patch
CNT_DESIGN := $(CNT)/egc_top_counters.json
CNT_SOURCES := rtl model tb tests designs
CNT_BASE := $(sort $(shell git ls-files $(CNT_SOURCES) 2>/dev/null))

# Every ECO stage runs on the pinned thread count
$(CNT)/%: THREADS := $(ECO_THREADS)

eco-counters: $(CNT)/6_final.gds $(CNT)/reports/counters_final_setup.txt $(CNT)/counters_west.png

# ---------------------------------------------------------------- patched copy
# A copy of the release sources with the patch applied, and its design
# description with the paths from the project's root
eco-counters-copy: $(CNT_DESIGN)

$(CNT)/stamps/copy.sha: FORCE
	$(call stamp,$(CNT_PATCH) $(CNT_BASE) flow/eco/copy_design.py)

# Two makes that start together both find the copy out of date: the lock
# lets one make it, and the other then finds it made from the same stamp
# and leaves it alone, so that no copy is rewritten while another make
# reads it.
$(CNT_DESIGN): $(CNT)/stamps/copy.sha
	@mkdir -p $(CNT)/stamps
	flock $(CNT)/stamps/copy.lock sh -c 'if [ -f $@ ] && cmp -s $< $(CNT)/stamps/copy.made; then \
	  echo "eco-counters-copy: the copy was already made from these inputs"; \
	  else $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cnt-copy-locked; fi'

.PHONY: cnt-copy-locked
cnt-copy-locked:
	rm -f $(CNT)/stamps/copy.made $(CNT_DESIGN)
	rm -rf $(CNT_SRC) && mkdir -p $(CNT_SRC)
	git archive HEAD $(CNT_SOURCES) | tar -x -C $(CNT_SRC)
	@git diff --quiet HEAD -- $(CNT_SOURCES) || { echo "eco-counters-copy: the sources differ from HEAD, commit them first"; exit 1; }
	patch -d $(CNT_SRC) -p1 --quiet --no-backup-if-mismatch < $(CNT_PATCH)
	$(PYTHON) flow/eco/copy_design.py --design $(CNT_SRC)/designs/egc_top.json --copy $(CNT_SRC) \
	  --spec doc/specification.rst --out $(CNT_DESIGN)
	cp $(CNT)/stamps/copy.sha $(CNT)/stamps/copy.made

# the patched bench and the model's own tests, on the copy
eco-counters-bench: $(CNT_DESIGN)
	cd $(CNT_SRC) && VERILATE="$(SIM_VERILATE)" bash tests/run_bench.sh --build $(CURDIR)/$(CNT)/bench

eco-counters-model: $(CNT_DESIGN)
	cd $(CNT_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# ---------------------------------------------------------------- synthesis
CNT_RTL = $(CNT_SRC)/rtl/pkg/egc_pkg.sv $(sort $(wildcard $(CNT_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(CNT_SRC)/rtl/top/*.sv))

# The whole patched top, as synthesis makes it from the copy: the reference
# of sign-off's equivalence check
$(CNT)/1_synth.v: $(CNT_DESIGN) $(TOP_TILE_INTERFACE) tools/synth.tcl $(TOP_FUNC_SDC)
	$(call logged,1_synth,$(CNT),env SYNTH_TOP=$(TOP_DESIGN) SYNTH_REPORTS=$(CNT)/reports \
	  SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(TOP_TILE_LEF)" \
	  SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_BLACKBOXES=none SYNTH_RTL="$(CNT_RTL)" \
	  SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_MIN_BITS=$(word 1,$(CLOCK_GATE_BITS)) \
	  SYNTH_CLOCK_GATE_MAX_BITS=$(word 2,$(CLOCK_GATE_BITS)) \
	  SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_OUT=$@ $(SYNTH_CMD))
	@grep -h "^cells\|^registers\|^area" $(CNT)/reports/synth_results.txt | paste -sd ' ' | sed 's/^/1_synth: /'

# The patch alone, on the libraries of the top's synthesis, from the
# counters of the copy and the patch module that binds them to the
# existing nets
CNT_PATCH_RTL = $(CNT_SRC)/rtl/common/egc_clock_gate.sv $(CNT_SRC)/rtl/top/egc_event_counter.sv \
  $(CNT_SRC)/rtl/top/egc_event_counters.sv eco/egc_counters_patch.sv
CNT_PATCH_LIBS = $(TOP_SYNTH_LIBS)

$(CNT)/patch/patch.v: $(CNT_DESIGN) eco/egc_counters_patch.sv eco/counters_synth.sdc tools/synth.tcl
	$(call logged,1_synth_patch,$(CNT),env SYNTH_TOP=egc_counters_patch SYNTH_REPORTS=$(CNT)/patch \
	  SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(CNT_PATCH_LIBS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	  SYNTH_RTL="$(CNT_PATCH_RTL)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
	  SYNTH_CLOCK_GATE_MIN_BITS=$(word 1,$(CLOCK_GATE_BITS)) SYNTH_CLOCK_GATE_MAX_BITS=$(word 2,$(CLOCK_GATE_BITS)) \
	  SYNTH_SDC=eco/counters_synth.sdc SYNTH_OUT=$@ $(SYNTH_CMD))
	@grep -h "^cells\|^registers\|^area" $(CNT)/patch/synth_results.txt | paste -sd ' ' | sed 's/^/1_synth_patch: /'

# The patch's cells as a list, the flops named as in the patched top
$(CNT)/patch/patch.tcl: $(CNT)/patch/patch.v flow/eco/patch_cells.py
	$(PYTHON) flow/eco/patch_cells.py --netlist $< --prefix counters_patch. --out $@ \
	  --rename 'u_counters.=u_regfile.u_counters.' --rename 'counter_rdata_q[=u_cfg_port.counter_rdata_q[' \
	  --rename 'overflow_count$$_SDFF_PP0_=u_seed_dispatch.overflow_count$$_SDFF_PP0_'

# ---------------------------------------------------------------- layout
CNT_LEFS = $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(TILE_VT)/egc_tile.lef
CNT_ENV = LIB_FILES="$(TOP_PLACE_LIBS) $(TOP_SRAM_LIB) $(TILE_VT)/egc_tile_ss.lib" \
  FAST_LIB_FILES="$(TOP_FAST_LIBS) $(TOP_SRAM_LIB) $(TILE_VT)/egc_tile_ff.lib" \
  LEF_FILES="$(CNT_LEFS)" SDC_FILE=$(TOP_FUNC_SDC) REPORTS=$(CNT)/reports

# new cells placed in the recovered top, stitched and repaired
$(CNT)/stamps/place.sha: $(TOP_VT)/6_final.def $(TOP_VT)/6_final_slow.spef $(CNT)/patch/patch.tcl FORCE
	$(call stamp,$(TOP_VT)/6_final.def $(TOP_VT)/6_final_slow.spef $(TOP_VT)/6_final_fast.spef \
	  $(CNT)/patch/patch.tcl $(TOP_VT_TILE_VIEWS) $(TOP_FUNC_SDC) $(ECO_SCRIPTS) flow/eco/counters_place.tcl,$(TOP_KIT))

$(CNT)/6_1_place.odb: $(CNT)/stamps/place.sha
	$(call logged,6_1_place,$(CNT),env $(CNT_ENV) IN_DEF=$(TOP_VT)/6_final.def \
	  SPEF_SLOW=$(TOP_VT)/6_final_slow.spef SPEF_FAST=$(TOP_VT)/6_final_fast.spef \
	  PATCH_CELLS=$(CNT)/patch/patch.tcl OUT_DB=$@ \
	  $(call PNR_RUN,$(CNT)/logs/6_1_place.tool.log,flow/eco/counters_place.tcl))
	@grep -h "^counters: " $(CNT)/logs/6_1_place.log

# fill, the new nets routed, and the final views with their parasitics
$(CNT)/stamps/route.sha: $(CNT)/6_1_place.odb FORCE
	$(call stamp,$(CNT)/6_1_place.odb $(CNT)/reports/counters_window.txt $(CNT)/reports/counters_cells.txt \
	  $(TOP_VT_TILE_VIEWS) $(TOP_FUNC_SDC) $(ECO_SCRIPTS) flow/eco/counters_route.tcl,$(TOP_KIT))

$(CNT)/6_final.odb $(CNT)/6_final.def $(CNT)/6_final.v \
$(CNT)/6_final_slow.spef $(CNT)/6_final_fast.spef &: $(CNT)/stamps/route.sha
	$(call logged,6_2_route,$(CNT),env $(CNT_ENV) IN_DB=$(CNT)/6_1_place.odb RESULTS=$(CNT) \
	  $(call PNR_RUN,$(CNT)/logs/6_2_route.tool.log,flow/eco/counters_route.tcl))
	@grep -h "^counters: \|DRT-9903\|DRT-9906" $(CNT)/logs/6_2_route.log

# timing of the routed layout in a session of its own
$(CNT)/reports/counters_final_setup.txt: $(CNT)/6_final.odb $(CNT)/6_final_slow.spef flow/eco/counters_timing.tcl
	$(call logged,6_3_timing,$(CNT),env $(CNT_ENV) IN_DB=$(CNT)/6_final.odb RESULTS=$(CNT) \
	  $(call PNR_RUN,$(CNT)/logs/6_3_timing.tool.log,flow/eco/counters_timing.tcl))
	@grep -h "^counters_timing: " $(CNT)/logs/6_3_timing.log

# GDS with the recovered tile's own GDS; the SRAM stays a black box
$(CNT)/6_final.gds: $(CNT)/6_final.def $(TILE_VT)/6_final.gds $(TILE_VT)/egc_tile.lef $(TOP_FLOW)/stream.py
	$(call logged,6_gds,$(CNT),$(PYTHON) $(TOP_FLOW)/stream.py --def $(CNT)/6_final.def \
	  --tech $(TOP_LAYER_TECH) --lef $(CNT_LEFS) \
	  --cells $(TOP_CELL_GDS) --blocks $(TILE_VT)/6_final.gds --black-box fakeram_256x64 --top $(TOP_DESIGN) --out $@)
	@tail -1 $(CNT)/logs/6_gds.log

# supply sources of the ECO's sign-off configuration, from the top's floorplan
$(CNT)/power/VDD.vsrc $(CNT)/power/VSS.vsrc &: $(TOP_BUILD)/2_floorplan.def $(TOP_FLOW)/power_sources.py
	@mkdir -p $(@D)
	$(PYTHON) $(TOP_FLOW)/power_sources.py $(TOP_BUILD)/2_floorplan.def --toml signoff/egc_top_counters.toml --vsrc $(@D)

# Vt mix and leakage at TT of the top's own cells and SRAMs
$(CNT)/reports/leakage.txt: $(CNT)/6_final.odb $(ECO_LEAKAGE)
	LIB_FILES="$(TOP_TYPICAL_LIBS) $(TOP_SRAM_LIB)" IN_DB=$< REPORT=$@ $(PNR_CMD) $(ECO_LEAKAGE) 2>&1 | grep -e '^leakage' -e 'Error'

eco-counters-figures: $(CNT)/6_final.def $(CNT)/reports/leakage.txt $(TOP_VT)/reports/leakage_recovered.txt
	$(PYTHON) flow/common/vt_mix.py --macro egc_tile --macro fakeram_256x64 $(CNT)/6_final.def
	@cat $(TOP_VT)/reports/leakage_recovered.txt $(CNT)/reports/leakage.txt

# picture of the patch's window with the new cells marked, drawn from the DEF
$(CNT)/counters_west.png: $(CNT)/6_final.def $(CNT)/reports/counters_cells.txt flow/eco/counters_picture.py
	$(PYTHON) flow/eco/counters_picture.py --def $(CNT)/6_final.def --lef $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) \
	  $(TILE_VT)/egc_tile.lef --cells $(CNT)/reports/counters_cells.txt \
	  --window $(CNT)/reports/counters_window.txt --out $@

# ---------------------------------------------------------------- checks
# equivalence of the ECO's netlist with the patched RTL, with the tile and
# the SRAM as cells of their views, scan_en held low and the scan outputs
# left out of both
eco-counters-equiv: $(CNT)/6_final.v $(CNT_DESIGN)
	$(EQUIV_RUN) --top egc_top --rtl $(CNT_RTL) --netlist $(CNT)/6_final.v --folder $(CNT)/equivalence \
	  --clock clk_core --clock clk_cfg --hold scan_en=0 --drop-output scan_out --wall 3000 \
	  --libs $(SS_LIBS) $(TOP_SRAM_LIB) $(TILE_VT)/egc_tile_ss.lib

# the same proof on a copy of the netlist in which one gate of the patch is
# an AND in place of an OR, which must end proved different (exit 1)
CNT_EQUIV_BROKEN_CELL := counters_patch._440_=AND2x2_ASAP7_75t_R
eco-counters-equiv-broken: $(CNT)/6_final.v $(CNT_DESIGN)
	@$(EQUIV_RUN) --top egc_top --rtl $(CNT_RTL) --netlist $(CNT)/6_final.v --folder $(CNT)/equivalence_broken \
	  --clock clk_core --clock clk_cfg --hold scan_en=0 --drop-output scan_out --wall 3000 \
	  --swap-master $(CNT_EQUIV_BROKEN_CELL) --libs $(SS_LIBS) $(TOP_SRAM_LIB) $(TILE_VT)/egc_tile_ss.lib; \
	code=$$?; if [ $$code -eq 1 ]; then echo "eco-counters-equiv-broken: proved different, as it must"; \
	else echo "eco-counters-equiv-broken: FAIL, exit $$code where a proved difference (1) was due"; exit 1; fi

# every chain of the patched top, through the recovered tile's netlist
eco-counters-scan: $(CNT)/6_final.v $(TILE_VT)/6_final.v
	$(SCAN_RUN) --top egc_top --netlist $(CNT)/6_final.v --netlist $(TILE_VT)/6_final.v --build $(BUILD)/scan/egc_top_counters

# four-state reset check of the patched RTL with the copy's reset bench,
# which also reads both counters
.PHONY: eco-counters-fourstate eco-counters-flat eco-counters-handoff
eco-counters-fourstate: $(CNT_DESIGN)
	SIM="$(SIM_CMD)" bash tools/fourstate.sh --rtl $(CNT_SRC)/rtl --bench $(CNT_SRC)/tb/egc_reset_tb.sv \
	  --build $(BUILD)/fourstate_counters

# flat timing of the patched top with every recovered tile's netlist and SPEF
eco-counters-flat: $(CNT)/6_final.v $(CNT)/6_final_slow.spef $(TILE_VT)/6_final.v $(TILE_VT)/6_final.spef
	$(MAKE) TOP_THREADS=$(THREADS) TOP_BUILD=$(CNT) FLAT_TILE_NETLIST=$(TILE_VT)/6_final.v \
	  FLAT_TILE_SPEF=$(TILE_VT)/6_final.spef -o $(CNT)/6_final.v -o $(CNT)/6_final_slow.spef \
	  -o $(CNT)/6_final_fast.spef -o $(TILE_VT)/6_final.v -o $(TILE_VT)/6_final.spef flat-timing

# hand-off views of the patched top, with the recovered tile's
eco-counters-handoff: $(CNT)/6_final.gds
	$(MAKE) TOP_THREADS=$(THREADS) HANDOFF_TOP_SRC=$(CNT) HANDOFF=$(BUILD)/handoff_counters handoff
