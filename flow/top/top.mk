# Top level flow

TOP_DESIGN := egc_top
TOP_BUILD ?= build/egc_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_THREADS ?= 4
TOP_FLOW := flow/top
PYTHON ?= python3

# Kit views at the slow and fast corners
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR := $(TOP_PLATFORM)/lib/NLDM
top_libs = $(foreach vt,$(1), \
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)
TOP_TECH_LEF := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS := $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_CELL_GDS := $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LAYER_TECH := $(TOP_PLATFORM)/KLayout/asap7.lyt
TOP_SRAM_LEF := $(TOP_PLATFORM)/lef/fakeram_256x64.lef
TOP_SRAM_LIB := $(TOP_LIB_DIR)/fakeram_256x64.lib

# Synthesis maps to RVT and LVT, with RVT flops that have a scan twin.
# Repair may also take SLVT, but flops and clock gates stay RVT.
TOP_SYNTH_LIBS := $(call top_libs,RVT LVT,SS)
TOP_PLACE_LIBS := $(call top_libs,RVT LVT SLVT,SS)
TOP_FAST_LIBS := $(call top_libs,RVT LVT SLVT,FF)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_L
TOP_PLACE_DONT_USE := $(TOP_DONT_USE) DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL

# Hardened tile, from its own flow
TOP_TILE_LEF ?= build/egc_tile/egc_tile.lef
TOP_TILE_LIB ?= build/egc_tile/egc_tile_ss.lib
TOP_TILE_FAST_LIB ?= build/egc_tile/egc_tile_ff.lib
TOP_TILE_GDS ?= build/egc_tile/6_final.gds
TOP_TILE_INTERFACE := $(TOP_BUILD)/tile_interface.txt

# Sources
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
TOP_SYNTH_RTL := rtl/pkg/egc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(TOP_RTL)
TOP_FUNC_SDC := constraints/egc_top.func.sdc
TOP_MACRO_LIBS := $(TOP_SRAM_LIB) $(TOP_TILE_LIB)
TOP_FAST_MACRO_LIBS := $(TOP_SRAM_LIB) $(TOP_TILE_FAST_LIB)

# Every stage runs on the pinned thread count
$(TOP_BUILD)/%: THREADS := $(TOP_THREADS)

# Settings that the layout scripts read
TOP_ENV = DESIGN_NAME=$(TOP_DESIGN) \
  PLATFORM_DIR=$(TOP_PLATFORM) \
  TECH_LEF=$(TOP_TECH_LEF) \
  SC_LEF="$(TOP_CELL_LEFS)" \
  ADDITIONAL_LEFS="$(TOP_SRAM_LEF) $(TOP_TILE_LEF)" \
  LIB_FILES="$(TOP_PLACE_LIBS)" \
  ADDITIONAL_LIBS="$(TOP_MACRO_LIBS)" \
  FAST_LIB_FILES="$(TOP_FAST_LIBS)" \
  FAST_ADDITIONAL_LIBS="$(TOP_FAST_MACRO_LIBS)" \
  DONT_USE_CELLS="$(TOP_PLACE_DONT_USE)" \
  SDC_FILE=$(TOP_FUNC_SDC) \
  POWER_SOURCES_DIR=$(TOP_BUILD)/power \
  RESULTS_DIR=$(TOP_BUILD) \
  REPORTS_DIR=$(TOP_BUILD)/reports

# wire models, the timing tables and the extraction session of every stage
TOP_MODELS := flow/common/wire_rc.tcl flow/common/extract.tcl $(TIMING_TABLES)

# The layout's inputs that every stage from the clock tree on reads
TOP_VIEWS := $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(TOP_FUNC_SDC) \
  $(addprefix $(TOP_FLOW)/,corners.tcl report_paths.tcl)
TOP_KIT := $(TOP_PLACE_LIBS) $(TOP_FAST_LIBS) $(TOP_SRAM_LEF) $(TOP_SRAM_LIB) $(TOP_PLACE_DONT_USE)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top gds-top power-sources-top \
        early-top check-top vt-top image-top congestion-top signoff-top top ci-top

top: final-top gds-top image-top

# Synthesis, floorplan and placement read only the tile's outline and pins,
# so that new timing views of the same tile redo the top from the clock
# tree on. This digest changes with the outline and pins alone.
$(TOP_TILE_INTERFACE): $(TOP_TILE_LEF) $(TOP_TILE_LIB) FORCE
	@mkdir -p $(@D)
	@$(PYTHON) $(TOP_FLOW)/tile_interface.py --macro egc_tile --lef $(TOP_TILE_LEF) --lib $(TOP_TILE_LIB) --out $@

# Synthesis
synth-top: $(TOP_BUILD)/1_synth.v

# Synthesis times the top against the tile's view, so a new view redoes it.
$(TOP_STAMPS)/synth.sha: $(TOP_TILE_INTERFACE) FORCE
	$(call stamp,$(TOP_SYNTH_RTL) $(TOP_FUNC_SDC) $(TOP_SRAM_LIB) $(TOP_TILE_LIB) $(TOP_TILE_LEF) $(TOP_TILE_INTERFACE) tools/synth.tcl,$(TOP_SYNTH_LIBS) $(TOP_DONT_USE) $(CLOCK_GATE_CELL) $(CLOCK_GATE_BITS))

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth.sha
	$(call logged,1_synth,$(TOP_BUILD),env SYNTH_TOP=$(TOP_DESIGN) SYNTH_REPORTS=$(TOP_BUILD)/reports \
	  SYNTH_THREADS=$(TOP_THREADS) SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(TOP_TILE_LEF)" \
	  SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_BLACKBOXES=none SYNTH_RTL="$(TOP_SYNTH_RTL)" \
	  SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_MIN_BITS=$(word 1,$(CLOCK_GATE_BITS)) \
	  SYNTH_CLOCK_GATE_MAX_BITS=$(word 2,$(CLOCK_GATE_BITS)) \
	  SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_OUT=$@ $(SYNTH_CMD))
	@grep -h "^cells\|^registers\|^area" $(TOP_BUILD)/reports/synth_results.txt | paste -sd ' ' | sed 's/^/1_synth: /'

# Floorplan: outline, macros, taps, grid, pins and fences
floorplan-top: $(TOP_BUILD)/2_floorplan.odb

$(TOP_STAMPS)/floorplan.sha: $(TOP_BUILD)/1_synth.v FORCE
	$(call stamp,$(TOP_BUILD)/1_synth.v $(TOP_TILE_INTERFACE) $(TOP_FUNC_SDC) $(TOP_MODELS) \
	  $(addprefix $(TOP_FLOW)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl fences.tcl) flow/common/scan_swap.tcl,$(TOP_KIT))

$(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/2_floorplan.def &: $(TOP_STAMPS)/floorplan.sha
	$(call logged,2_floorplan,$(TOP_BUILD),env $(TOP_ENV) \
	  $(call PNR_RUN,$(TOP_BUILD)/logs/2_floorplan.tool.log,$(TOP_FLOW)/floorplan.tcl))
	@grep -h "^floorplan:\|^macros: spine\|^scan_swap:" $(TOP_BUILD)/logs/2_floorplan.log

# Placement of the top's own cells around the fixed macros
place-top: $(TOP_BUILD)/3_place.odb

$(TOP_STAMPS)/place.sha: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(TOP_BUILD)/2_floorplan.odb $(TOP_TILE_INTERFACE) $(TOP_FUNC_SDC) $(TOP_MODELS) \
	  $(addprefix $(TOP_FLOW)/,place.tcl scan_stitch.tcl report_paths.tcl),$(TOP_KIT))

$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.def &: $(TOP_STAMPS)/place.sha
	$(call logged,3_place,$(TOP_BUILD),env $(TOP_ENV) \
	  $(call PNR_RUN,$(TOP_BUILD)/logs/3_place.tool.log,$(TOP_FLOW)/place.tcl))
	@grep -h "^scan_stitch:\|^place:\|^worst slack\|^tns" $(TOP_BUILD)/logs/3_place.log

# Clock trees, SRAM clock taps, setup repair at SS and hold at both corners.
# The stage reads the placed DEF over the tile's current LEF.
cts-top: $(TOP_BUILD)/4_cts.odb

$(TOP_STAMPS)/cts.sha: $(TOP_BUILD)/3_place.def $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) FORCE
	$(call stamp,$(TOP_MODELS) $(TOP_BUILD)/3_place.def $(TOP_VIEWS) $(addprefix $(TOP_FLOW)/,cts.tcl sram_clock.tcl),$(TOP_KIT))

$(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts.def &: $(TOP_STAMPS)/cts.sha
	$(call logged,4_cts,$(TOP_BUILD),env $(TOP_ENV) \
	  $(call PNR_RUN,$(TOP_BUILD)/logs/4_cts.tool.log,$(TOP_FLOW)/cts.tcl))
	@grep -h "^sram_clock:\|^cts:" $(TOP_BUILD)/logs/4_cts.log

# Global routing and repair on the global routes. The stage ends with the
# overflow and the slack in a summary, which detailed routing reads first.
grt-top: $(TOP_BUILD)/5_1_grt.odb

$(TOP_STAMPS)/grt.sha: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp,$(TOP_MODELS) $(TOP_BUILD)/4_cts.odb $(TOP_VIEWS) $(TOP_FLOW)/global_route.tcl,$(TOP_KIT))

$(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/reports/5_1_grt_summary.txt &: $(TOP_STAMPS)/grt.sha
	$(call logged,5_1_grt,$(TOP_BUILD),env $(TOP_ENV) \
	  $(call PNR_RUN,$(TOP_BUILD)/logs/5_1_grt.tool.log,$(TOP_FLOW)/global_route.tcl))
	@grep -h "^grt:" $(TOP_BUILD)/logs/5_1_grt.log

# Map of the overflowing gcell edges over the macros
congestion-top: $(TOP_BUILD)/reports/5_1_congestion.png

$(TOP_STAMPS)/congestion.sha: $(TOP_BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/4_cts.def $(TOP_SRAM_LEF) $(TOP_TILE_LEF) $(TOP_FLOW)/congestion_map.py)

$(TOP_BUILD)/reports/5_1_congestion.png: $(TOP_STAMPS)/congestion.sha
	$(PYTHON) $(TOP_FLOW)/congestion_map.py --def $(TOP_BUILD)/4_cts.def --lef $(TOP_SRAM_LEF) $(TOP_TILE_LEF) \
	  --report $(TOP_BUILD)/reports/5_1_congestion.rpt --out $@

# Detailed routing and fillers
route-top: $(TOP_BUILD)/5_2_route.odb

$(TOP_STAMPS)/route.sha: $(TOP_BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(TOP_MODELS) $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/reports/5_1_grt_summary.txt $(TOP_VIEWS) \
	  $(TOP_FLOW)/route.tcl,$(TOP_KIT))

$(TOP_BUILD)/5_2_route.odb: $(TOP_STAMPS)/route.sha
	$(call logged,5_2_route,$(TOP_BUILD),env $(TOP_ENV) \
	  $(call PNR_RUN,$(TOP_BUILD)/logs/5_2_route.tool.log,$(TOP_FLOW)/route.tcl))
	@grep -h "^route:\|DRT-9041\|violations" $(TOP_BUILD)/logs/5_2_route.log | tail -3

# Bump sources of the supply mesh, for the sign-off configuration and the
# flow's own drop estimate
power-sources-top: $(TOP_BUILD)/power/VDD.vsrc

$(TOP_STAMPS)/power.sha: $(TOP_BUILD)/2_floorplan.def FORCE
	$(call stamp,$(TOP_BUILD)/2_floorplan.def $(TOP_FLOW)/power_sources.py)

$(TOP_BUILD)/power/VDD.vsrc $(TOP_BUILD)/power/VSS.vsrc &: $(TOP_STAMPS)/power.sha
	@mkdir -p $(@D)
	$(PYTHON) $(TOP_FLOW)/power_sources.py $(TOP_BUILD)/2_floorplan.def --toml signoff/egc_top.toml --vsrc $(@D)

# Final database, DEF, netlist and a SPEF a corner
final-top: $(TOP_BUILD)/6_final.odb

$(TOP_STAMPS)/final.sha: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/power/VDD.vsrc FORCE
	$(call stamp,$(TOP_MODELS) $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/power/VDD.vsrc $(TOP_BUILD)/power/VSS.vsrc \
	  $(TOP_VIEWS) $(TOP_FLOW)/final.tcl,$(TOP_KIT))

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v \
$(TOP_BUILD)/6_final_slow.spef $(TOP_BUILD)/6_final_fast.spef &: $(TOP_STAMPS)/final.sha
	$(call logged,6_final,$(TOP_BUILD),env $(TOP_ENV) \
	  $(call PNR_RUN,$(TOP_BUILD)/logs/6_final.tool.log,$(TOP_FLOW)/final.tcl))
	@grep -h "^final:\|^tns\|^Design area\|PSM-0.*drop" $(TOP_BUILD)/logs/6_final.log

# GDS of the top with the kit's cells and the tile's own GDS. The SRAM has
# no layout in the kit and stays a black box.
gds-top: $(TOP_BUILD)/6_final.gds

$(TOP_STAMPS)/gds.sha: $(TOP_BUILD)/6_final.def $(TOP_TILE_GDS) FORCE
	$(call stamp,$(TOP_BUILD)/6_final.def $(TOP_TILE_GDS) $(TOP_TILE_LEF) $(TOP_FLOW)/stream.py,$(TOP_CELL_GDS))

$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/gds.sha
	$(call logged,6_gds,$(TOP_BUILD),$(PYTHON) $(TOP_FLOW)/stream.py --def $(TOP_BUILD)/6_final.def \
	  --tech $(TOP_LAYER_TECH) --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(TOP_TILE_LEF) \
	  --cells $(TOP_CELL_GDS) --blocks $(TOP_TILE_GDS) --black-box fakeram_256x64 --top $(TOP_DESIGN) --out $@)
	@tail -1 $(TOP_BUILD)/logs/6_gds.log

# Pictures of the placed and the routed layout, drawn from the DEF
image-top: $(TOP_BUILD)/3_place.png $(TOP_BUILD)/6_final.png

.PRECIOUS: $(TOP_STAMPS)/image_%.sha

$(TOP_STAMPS)/image_%.sha: $(TOP_BUILD)/%.def FORCE
	$(call stamp,$(TOP_BUILD)/$*.def $(TOP_FLOW)/image.tcl)

$(TOP_BUILD)/%.png: $(TOP_STAMPS)/image_%.sha
	$(call logged,$*_image,$(TOP_BUILD),env QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF_FILE=$(TOP_BUILD)/$*.def IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_FLOW)/image.tcl)

# Constraints and taps before routing
early-top: $(TOP_BUILD)/3_place.def
	signoff run signoff/egc_top.toml --early $(TOP_BUILD)/3_place.def

# Floorplan rules of the top, whose outline is frozen at RTL freeze
TOP_DIE := 686.016 216.270
TOP_CHECK = $(PYTHON) flow/common/check_floorplan.py --level top --limits signoff/egc_top.limits.toml \
  --die $(TOP_DIE) --lef $(TOP_SRAM_LEF) $(TOP_TILE_LEF)

check-top: $(TOP_BUILD)/2_floorplan.def
	$(TOP_CHECK) --def $<

# Threshold voltage mix of the top's own placed cells
VT_TOP_DEF ?= $(TOP_BUILD)/3_place.def
vt-top: $(VT_TOP_DEF)
	$(PYTHON) flow/common/vt_mix.py --macro egc_tile --macro fakeram_256x64 $(VT_TOP_DEF)

# The whole sign-off of the routed top, which needs the tile's own run
signoff-top: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.gds
	signoff run signoff/egc_top.toml -j 5

# The top's part of continuous integration
ci-top: check-top vt-top early-top
