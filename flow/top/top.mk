# Top level flow

TOP_DESIGN := egc_top
TOP_BUILD ?= build/egc_top
TOP_THREADS ?= 4
TOP_FLOW := flow/top
PYTHON ?= python3

# Kit views at the slow corner
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR := $(TOP_PLATFORM)/lib/NLDM
top_libs = $(foreach vt,$(1), \
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TOP_TECH_LEF := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS := $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_SRAM_LEF := $(TOP_PLATFORM)/lef/fakeram_256x64.lef
TOP_SRAM_LIB := $(TOP_LIB_DIR)/fakeram_256x64.lib

# Synthesis maps to RVT and LVT, with RVT flops that have a scan twin.
# Repair may also take SLVT, but flops and clock gates stay RVT.
TOP_SYNTH_LIBS := $(call top_libs,RVT LVT)
TOP_PLACE_LIBS := $(call top_libs,RVT LVT SLVT)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_L
TOP_PLACE_DONT_USE := $(TOP_DONT_USE) DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL

# Hardened tile, from its own flow
TOP_TILE_LEF ?= build/egc_tile/egc_tile.lef
TOP_TILE_LIB ?= build/egc_tile/egc_tile_ss.lib

# Sources
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
TOP_RTL_ALL := rtl/pkg/egc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(TOP_RTL)
TOP_FUNC_SDC := constraints/egc_top.func.sdc

# The tile is a macro by its Liberty once that exists, else a black box of its RTL ports.
ifneq ($(wildcard $(TOP_TILE_LIB)),)
TOP_MACRO_LIBS := $(TOP_SRAM_LIB) $(TOP_TILE_LIB)
TOP_SYNTH_RTL := $(TOP_RTL_ALL)
TOP_BLACKBOXES := none
else
TOP_MACRO_LIBS := $(TOP_SRAM_LIB)
TOP_SYNTH_RTL := $(TOP_RTL_ALL) rtl/tile/egc_tile.sv
TOP_BLACKBOXES := egc_tile
endif

# Every stage runs on the pinned thread count, and a failing tool fails the
# step even though its log is teed.
$(TOP_BUILD)/%: THREADS := $(TOP_THREADS)
$(TOP_BUILD)/%: SHELL := /bin/bash
$(TOP_BUILD)/%: .SHELLFLAGS := -o pipefail -c

# Settings that the layout scripts read
TOP_ENV = DESIGN_NAME=$(TOP_DESIGN) \
  PLATFORM_DIR=$(TOP_PLATFORM) \
  TECH_LEF=$(TOP_TECH_LEF) \
  SC_LEF="$(TOP_CELL_LEFS)" \
  ADDITIONAL_LEFS="$(TOP_SRAM_LEF) $(TOP_TILE_LEF)" \
  LIB_FILES="$(TOP_PLACE_LIBS)" \
  ADDITIONAL_LIBS="$(TOP_MACRO_LIBS)" \
  DONT_USE_CELLS="$(TOP_PLACE_DONT_USE)" \
  SDC_FILE=$(TOP_FUNC_SDC) \
  RESULTS_DIR=$(TOP_BUILD) \
  REPORTS_DIR=$(TOP_BUILD)/reports

.PHONY: synth-top floorplan-top place-top early-top check-top vt-top image-top ci-top

# Synthesis
synth-top: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.v: $(TOP_SYNTH_RTL) $(TOP_FUNC_SDC) $(TOP_MACRO_LIBS) tools/synth.tcl
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	@echo "synth-top: synthesis of $(TOP_DESIGN), log in $(TOP_BUILD)/logs/1_synth.log"
	SYNTH_TOP=$(TOP_DESIGN) \
	SYNTH_REPORTS=$(TOP_BUILD)/reports \
	SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(wildcard $(TOP_TILE_LEF))" \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" \
	SYNTH_RTL="$(TOP_SYNTH_RTL)" \
	SYNTH_SDC=$(TOP_FUNC_SDC) \
	SYNTH_OUT=$@ \
	$(SYNTH_CMD) 2>&1 | tee $(TOP_BUILD)/logs/1_synth.log
	@grep -h "^cells\|^registers\|^area" $(TOP_BUILD)/reports/synth_results.txt | paste -sd ' ' | sed 's/^/synth-top: /'

# Floorplan: outline, macros, taps, grid, pins and fences
floorplan-top: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_TILE_LEF) $(TOP_FUNC_SDC) \
    $(addprefix $(TOP_FLOW)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl fences.tcl)
	$(TOP_ENV) $(PNR_CMD) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/2_floorplan.log

$(TOP_BUILD)/2_floorplan.def: $(TOP_BUILD)/2_floorplan.odb

# Placement of the top's own cells around the fixed macros
place-top: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_TILE_LIB) $(TOP_FUNC_SDC) \
    $(addprefix $(TOP_FLOW)/,place.tcl report_paths.tcl)
	$(TOP_ENV) $(PNR_CMD) $(TOP_FLOW)/place.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_place.log

$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/3_place.odb

# Picture of the placed layout, drawn from the DEF
image-top: $(TOP_BUILD)/3_place.png

$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.def $(TOP_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF_FILE=$< IMAGE_FILE=$@ \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_FLOW)/image.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_image.log

# Constraints and taps before routing
early-top: $(TOP_BUILD)/3_place.def
	signoff run signoff/egc_top.toml --early $(TOP_BUILD)/3_place.def

# Floorplan rules of the top
check-top: $(TOP_BUILD)/2_floorplan.def
	$(PYTHON) $(TOP_FLOW)/check_floorplan.py $< $(TOP_TILE_LEF) $(TOP_SRAM_LEF)

# Threshold voltage mix of the placed cells
vt-top: $(TOP_BUILD)/3_place.def
	$(PYTHON) $(TOP_FLOW)/vt_mix.py $<

# The top's part of continuous integration
ci-top: check-top vt-top early-top
