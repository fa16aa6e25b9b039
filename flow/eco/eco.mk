# Vt recovery ECO

.PHONY: eco-tile eco-top eco-footprints eco-footprints-broken

ECO_THREADS := 4
TILE_VT := $(BUILD)/egc_tile_vt
TOP_VT := $(BUILD)/egc_top_vt
ECO_TILE_SDC := constraints/egc_tile.func.sdc
ECO_SCRIPTS := flow/eco/vt_swap.tcl flow/eco/footprints.py flow/common/wire_rc.tcl flow/common/extract.tcl $(TIMING_TABLES)
ECO_REPORT := flow/eco/vt_report.py
ECO_LEAKAGE := flow/eco/leakage.tcl

# Every ECO stage runs on the pinned thread count
$(TILE_VT)/%: THREADS := $(ECO_THREADS)
$(TOP_VT)/%: THREADS := $(ECO_THREADS)

# ---------------------------------------------------------------- footprints
# Each RVT, LVT and SLVT cell of one function must have the same size, site,
# pins and obstructions, so that a swap needs no new placement or routing.
eco-footprints: $(TILE_VT)/reports/footprints.txt

$(TILE_VT)/reports/footprints.txt: $(SC_LEFS) flow/eco/footprints.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/footprints.py $(SC_LEFS) | tee $@

# A copy of the LVT LEF with one pin shape moved must fail.
eco-footprints-broken: $(SC_LEFS) flow/eco/footprints.py
	@mkdir -p $(TILE_VT)/broken
	sed '0,/RECT 0.126 0.07 0.144 0.2 ;/s//RECT 0.126 0.07 0.144 0.216 ;/' $(word 2,$(SC_LEFS)) > $(TILE_VT)/broken/lvt.lef
	! cmp -s $(word 2,$(SC_LEFS)) $(TILE_VT)/broken/lvt.lef
	@if $(PYTHON) flow/eco/footprints.py $(word 1,$(SC_LEFS)) $(TILE_VT)/broken/lvt.lef $(word 3,$(SC_LEFS)); then \
	  echo "eco-footprints-broken: the moved pin shape passed"; exit 1; fi
	@echo "eco-footprints-broken: failed, as it must"

# ---------------------------------------------------------------- tile
eco-tile: $(TILE_VT)/reports/vt_recovery.txt $(TILE_VT)/6_final.gds $(TILE_VT)/egc_tile.lef $(TILE_VT)/reports/check_views.txt

# swap by slack on the closed tile, with its DEF, netlist and parasitics
$(TILE_VT)/stamps/swap.sha: $(TILE)/6_final.odb $(TILE)/6_final.spef $(TILE_VT)/reports/footprints.txt FORCE
	$(call stamp,$(TILE)/6_final.odb $(TILE)/6_final.spef $(ECO_TILE_SDC) $(ECO_SCRIPTS),$(SS_LIBS) $(FF_LIBS))

$(TILE_VT)/6_final.odb $(TILE_VT)/6_final.def $(TILE_VT)/6_final.v $(TILE_VT)/6_final.spef &: $(TILE_VT)/stamps/swap.sha
	$(call logged,6_vt_swap,$(TILE_VT),env LIB_FILES="$(SS_LIBS)" FAST_LIB_FILES="$(FF_LIBS)" \
	  IN_DB=$(TILE)/6_final.odb SPEF_SLOW=$(TILE)/6_final.spef SPEF_FAST=$(TILE)/6_final.spef \
	  SDC_FILE=$(ECO_TILE_SDC) REPORTS=$(TILE_VT)/reports OUT_DB=$(TILE_VT)/6_final.odb \
	  OUT_DEF=$(TILE_VT)/6_final.def OUT_NETLIST=$(TILE_VT)/6_final.v OUT_SPEFS=$(TILE_VT)/6_final.spef \
	  $(call PNR_RUN,$(TILE_VT)/logs/6_vt_swap.tool.log,flow/eco/vt_swap.tcl))
	@grep -h "^vt_swap: \(start\|after\|extracted\|[0-9]* \|[A-Z]* to\)" $(TILE_VT)/logs/6_vt_swap.log

$(TILE_VT)/6_final.gds: $(TILE_VT)/6_final.def flow/common/def2gds.py
	$(call logged,6_gds,$(TILE_VT),$(PYTHON) flow/common/def2gds.py --def $< --top egc_tile \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) --gds $(TILE_CELL_GDS) --out $@)
	@grep -h "^def2gds: wrote" $(TILE_VT)/logs/6_gds.log

# LEF and one timing model a corner, each in a session of its own
ECO_TILE_VIEW_ENV = SDC_FUNC=$(ECO_TILE_SDC) IN_DB=$(TILE_VT)/6_final.odb SPEF=$(TILE_VT)/6_final.spef

$(TILE_VT)/egc_tile.lef: $(TILE_VT)/6_final.odb flow/tile/abstract.tcl
	$(call logged,7_abstract_lef,$(TILE_VT),env $(ECO_TILE_VIEW_ENV) LIB_FILES="$(SS_LIBS)" VIEW=lef OUT_VIEW=$@ \
	  $(call PNR_RUN,$(TILE_VT)/logs/7_abstract_lef.tool.log,flow/tile/abstract.tcl))

$(TILE_VT)/egc_tile_ss.lib: $(TILE_VT)/6_final.odb flow/tile/abstract.tcl
	$(call logged,7_abstract_ss,$(TILE_VT),env $(ECO_TILE_VIEW_ENV) LIB_FILES="$(SS_LIBS)" VIEW=SS OUT_VIEW=$@ \
	  $(call PNR_RUN,$(TILE_VT)/logs/7_abstract_ss.tool.log,flow/tile/abstract.tcl))

$(TILE_VT)/egc_tile_tt.lib: $(TILE_VT)/6_final.odb flow/tile/abstract.tcl
	$(call logged,7_abstract_tt,$(TILE_VT),env $(ECO_TILE_VIEW_ENV) LIB_FILES="$(TT_LIBS)" VIEW=TT OUT_VIEW=$@ \
	  $(call PNR_RUN,$(TILE_VT)/logs/7_abstract_tt.tool.log,flow/tile/abstract.tcl))

$(TILE_VT)/egc_tile_ff.lib: $(TILE_VT)/6_final.odb flow/tile/abstract.tcl
	$(call logged,7_abstract_ff,$(TILE_VT),env $(ECO_TILE_VIEW_ENV) LIB_FILES="$(FF_LIBS)" VIEW=FF OUT_VIEW=$@ \
	  $(call PNR_RUN,$(TILE_VT)/logs/7_abstract_ff.tool.log,flow/tile/abstract.tcl))

$(TILE_VT)/reports/check_views.txt: $(addprefix $(TILE_VT)/egc_tile_,ss.lib tt.lib ff.lib) $(CHECK_VIEWS)
	$(PYTHON) $(CHECK_VIEWS) --slow $(TILE_VT)/egc_tile_ss.lib --typical $(TILE_VT)/egc_tile_tt.lib \
	  --fast $(TILE_VT)/egc_tile_ff.lib | tee $@

# leakage at TT of the closed and the recovered tile
$(TILE_VT)/reports/leakage_closed.txt: $(TILE)/6_final.odb $(ECO_LEAKAGE)
	@mkdir -p $(@D)
	LIB_FILES="$(TT_LIBS)" IN_DB=$< REPORT=$@ $(PNR_CMD) $(ECO_LEAKAGE) 2>&1 | grep -e '^leakage' -e 'Error'

$(TILE_VT)/reports/leakage_recovered.txt: $(TILE_VT)/6_final.odb $(ECO_LEAKAGE)
	LIB_FILES="$(TT_LIBS)" IN_DB=$< REPORT=$@ $(PNR_CMD) $(ECO_LEAKAGE) 2>&1 | grep -e '^leakage' -e 'Error'

# Vt mix and leakage report
$(TILE_VT)/reports/vt_recovery.txt: $(TILE_VT)/6_final.def $(TILE_VT)/reports/leakage_closed.txt \
    $(TILE_VT)/reports/leakage_recovered.txt $(ECO_REPORT)
	$(PYTHON) flow/common/vt_mix.py $(TILE_VT)/6_final.def
	$(PYTHON) $(ECO_REPORT) --level egc_tile --closed-def $(TILE)/6_final.def --recovered-def $(TILE_VT)/6_final.def \
	  --closed-leakage $(TILE_VT)/reports/leakage_closed.txt --recovered-leakage $(TILE_VT)/reports/leakage_recovered.txt \
	  --swap-log $(TILE_VT)/logs/6_vt_swap.log --kept $(TILE_VT)/reports/vt_kept.tsv --out $@

# ---------------------------------------------------------------- top
# The top is timed with the recovered tile's views, so the tile's ECO comes first.
eco-top: $(TOP_VT)/reports/vt_recovery.txt $(TOP_VT)/6_final.gds $(TOP_VT)/power/VDD.vsrc

# supply sources of the recovered top's sign-off configuration, from the top's floorplan
$(TOP_VT)/power/VDD.vsrc $(TOP_VT)/power/VSS.vsrc &: $(TOP_BUILD)/2_floorplan.def $(TOP_FLOW)/power_sources.py
	@mkdir -p $(@D)
	$(PYTHON) $(TOP_FLOW)/power_sources.py $(TOP_BUILD)/2_floorplan.def --toml signoff/egc_top_vt.toml --vsrc $(@D)

TOP_VT_TILE_VIEWS := $(TILE_VT)/egc_tile.lef $(addprefix $(TILE_VT)/egc_tile_,ss.lib tt.lib ff.lib)

$(TOP_VT)/stamps/swap.sha: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final_slow.spef $(TOP_BUILD)/6_final_fast.spef \
    $(TOP_VT_TILE_VIEWS) $(TILE_VT)/reports/footprints.txt FORCE
	$(call stamp,$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final_slow.spef $(TOP_BUILD)/6_final_fast.spef \
	  $(TOP_VT_TILE_VIEWS) $(TOP_FUNC_SDC) $(ECO_SCRIPTS),$(TOP_PLACE_LIBS) $(TOP_FAST_LIBS) $(TOP_SRAM_LIB) $(TOP_SRAM_LEF))

# The routed top is read from its DEF over the recovered tile's LEF.
$(TOP_VT)/6_final.odb $(TOP_VT)/6_final.def $(TOP_VT)/6_final.v \
$(TOP_VT)/6_final_slow.spef $(TOP_VT)/6_final_fast.spef &: $(TOP_VT)/stamps/swap.sha
	$(call logged,6_vt_swap,$(TOP_VT),env PLATFORM_DIR=$(TOP_PLATFORM) \
	  LEF_FILES="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(TILE_VT)/egc_tile.lef" IN_DEF=$(TOP_BUILD)/6_final.def \
	  LIB_FILES="$(TOP_PLACE_LIBS) $(TOP_SRAM_LIB) $(TILE_VT)/egc_tile_ss.lib" \
	  FAST_LIB_FILES="$(TOP_FAST_LIBS) $(TOP_SRAM_LIB) $(TILE_VT)/egc_tile_ff.lib" \
	  SPEF_SLOW=$(TOP_BUILD)/6_final_slow.spef SPEF_FAST=$(TOP_BUILD)/6_final_fast.spef \
	  SDC_FILE=$(TOP_FUNC_SDC) REPORTS=$(TOP_VT)/reports OUT_DB=$(TOP_VT)/6_final.odb \
	  OUT_DEF=$(TOP_VT)/6_final.def OUT_NETLIST=$(TOP_VT)/6_final.v \
	  OUT_SPEFS="$(TOP_VT)/6_final_slow.spef $(TOP_VT)/6_final_fast.spef" \
	  $(call PNR_RUN,$(TOP_VT)/logs/6_vt_swap.tool.log,flow/eco/vt_swap.tcl))
	@grep -h "^vt_swap: \(start\|after\|extracted\|[0-9]* \|[A-Z]* to\)" $(TOP_VT)/logs/6_vt_swap.log

# GDS with the recovered tile's own GDS; the SRAM stays a black box
$(TOP_VT)/6_final.gds: $(TOP_VT)/6_final.def $(TILE_VT)/6_final.gds $(TILE_VT)/egc_tile.lef $(TOP_FLOW)/stream.py
	$(call logged,6_gds,$(TOP_VT),$(PYTHON) $(TOP_FLOW)/stream.py --def $(TOP_VT)/6_final.def \
	  --tech $(TOP_LAYER_TECH) --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(TILE_VT)/egc_tile.lef \
	  --cells $(TOP_CELL_GDS) --blocks $(TILE_VT)/6_final.gds --black-box fakeram_256x64 --top $(TOP_DESIGN) --out $@)
	@tail -1 $(TOP_VT)/logs/6_gds.log

# Leakage at TT of the top's own cells and SRAMs. The tiles' timing models
# carry no leakage, so the report adds the tile's own figure for each copy.
$(TOP_VT)/reports/leakage_closed.txt: $(TOP_BUILD)/6_final.odb $(ECO_LEAKAGE)
	@mkdir -p $(@D)
	LIB_FILES="$(TOP_TYPICAL_LIBS) $(TOP_SRAM_LIB)" IN_DB=$< REPORT=$@ $(PNR_CMD) $(ECO_LEAKAGE) 2>&1 | grep -e '^leakage' -e 'Error'

$(TOP_VT)/reports/leakage_recovered.txt: $(TOP_VT)/6_final.odb $(ECO_LEAKAGE)
	LIB_FILES="$(TOP_TYPICAL_LIBS) $(TOP_SRAM_LIB)" IN_DB=$< REPORT=$@ $(PNR_CMD) $(ECO_LEAKAGE) 2>&1 | grep -e '^leakage' -e 'Error'

$(TOP_VT)/reports/vt_recovery.txt: $(TOP_VT)/6_final.def $(TOP_VT)/reports/leakage_closed.txt \
    $(TOP_VT)/reports/leakage_recovered.txt $(TILE_VT)/reports/vt_recovery.txt $(ECO_REPORT)
	$(PYTHON) $(ECO_REPORT) --level egc_top --closed-def $(TOP_BUILD)/6_final.def --recovered-def $(TOP_VT)/6_final.def \
	  --closed-leakage $(TOP_VT)/reports/leakage_closed.txt --recovered-leakage $(TOP_VT)/reports/leakage_recovered.txt \
	  --swap-log $(TOP_VT)/logs/6_vt_swap.log --kept $(TOP_VT)/reports/vt_kept.tsv \
	  --tile-leakage $(TILE_VT)/reports/leakage_closed.txt $(TILE_VT)/reports/leakage_recovered.txt --tiles 14 --out $@

# picture of the recovered top, drawn from its DEF over the recovered tile's LEF
.PHONY: image-top-vt
image-top-vt: $(TOP_VT)/6_final.png

$(TOP_VT)/6_final.png: $(TOP_VT)/6_final.def $(TILE_VT)/egc_tile.lef $(TOP_FLOW)/image.tcl
	$(call logged,6_final_image,$(TOP_VT),env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TOP_TECH_LEF) SC_LEF="$(TOP_CELL_LEFS)" \
	  ADDITIONAL_LEFS="$(TOP_SRAM_LEF) $(TILE_VT)/egc_tile.lef" DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit $(TOP_FLOW)/image.tcl)
