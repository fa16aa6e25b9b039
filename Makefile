# Clusterer build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all FORCE synth-tile floorplan-tile place-tile abstract-tile early-tile \
        check-tile vt-tile equiv-tile image-tile tile bench clean-tile

all: place-tile

THREADS ?= 4
PYTHON ?= python3
BUILD := build
TILE := $(BUILD)/egc_tile

include tools/tools.mk

# kit views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
vt_tag = $(patsubst %VT,%,$(1))
SC_LEFS := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
kit_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)
SS_LIBS := $(call kit_libs,RVT LVT SLVT,SS)
FF_LIBS := $(call kit_libs,RVT LVT SLVT,FF)
TT_LIBS := $(call kit_libs,RVT LVT SLVT,TT)

# Synthesis takes RVT and LVT only, with flops on RVT cells that have a scan twin.
SYNTH_LIBS := $(call kit_libs,RVT LVT,SS)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_L

export FLOW_DIR := $(CURDIR)/flow
export PLATFORM_DIR TECH_LEF SC_LEFS

# Content stamps: each stage depends on a file that holds the sha256 of its
# inputs and is rewritten only when that sum changes, so a stage is redone
# when the content of an input changes and never for its date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# A stage's command with its log in the folder of $(2), whose tail is shown if the stage fails
define logged
	@mkdir -p $(2)/logs $(2)/reports
	@echo "$(1): running, log in $(2)/logs/$(1).log"
	@start=$$(date +%s); \
	if $(3) > $(2)/logs/$(1).log 2>&1; then \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -30 $(2)/logs/$(1).log; echo "$(1): failed"; exit 1; \
	fi
endef

-include flow/top/top.mk

# ---------------------------------------------------------------- tile
TILE_RTL ?= rtl/pkg/egc_pkg.sv rtl/common/egc_clock_gate.sv rtl/common/egc_sync.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/egc_tile.func.sdc
TILE_SHIFT_SDC := constraints/egc_tile.shift.sdc
TILE_STAMPS := $(TILE)/stamps
TILE_SETTINGS := flow/tile/settings.tcl
TILE_COMMON := flow/common/read_kit.tcl flow/common/open_stage.tcl flow/common/guard_queries.tcl $(TILE_SETTINGS) $(TILE_SDC)
TILE_ENV = LIB_FILES="$(SS_LIBS)" SDC_FUNC=$(TILE_SDC) REPORTS=$(TILE)/reports

synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
place-tile: $(TILE)/3_place.odb
abstract-tile: $(TILE)/egc_tile.lef $(TILE)/egc_tile_ss.lib $(TILE)/egc_tile_tt.lib $(TILE)/egc_tile_ff.lib
tile: place-tile abstract-tile check-tile vt-tile

# synthesis
$(TILE_STAMPS)/synth.sha: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(TILE_RTL) $(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(TILE)/1_synth.v: $(TILE_STAMPS)/synth.sha
	$(call logged,1_synth,$(TILE),env SYNTH_TOP=egc_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_THREADS=$(THREADS) SYNTH_REPORTS=$(TILE)/reports SYNTH_STAGES=$(TILE)/1_synth_stages \
	  SYNTH_OUT=$@ $(SYNTH_CMD))
	@grep -h "^cells\|^registers\|^area\|^worst" $(TILE)/reports/synth_results.txt | paste -sd ' ' | sed 's/^/1_synth: /'

# floorplan: outline, taps, grid, pins and scan flops
$(TILE_STAMPS)/floorplan.sha: $(TILE)/1_synth.v FORCE
	$(call stamp,$(TILE)/1_synth.v $(TILE_COMMON) flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl flow/common/scan_swap.tcl)

$(TILE)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sha
	$(call logged,2_floorplan,$(TILE),env $(TILE_ENV) NETLIST=$(TILE)/1_synth.v OUT_DB=$@ \
	  $(call PNR_RUN,$(TILE)/logs/2_floorplan.tool.log,flow/tile/floorplan.tcl))
	@grep -h "^floorplan:\|^pins:\|^scan_swap:" $(TILE)/logs/2_floorplan.log

# global placement with scan stitching
$(TILE_STAMPS)/gplace.sha: $(TILE)/2_floorplan.odb FORCE
	$(call stamp,$(TILE)/2_floorplan.odb $(TILE_COMMON) flow/tile/place_global.tcl flow/common/scan_stitch.tcl flow/common/guard.tcl flow/common/guard_queries.tcl)

$(TILE)/3_1_gplace.odb: $(TILE_STAMPS)/gplace.sha
	$(call logged,3_1_gplace,$(TILE),env $(TILE_ENV) IN_DB=$(TILE)/2_floorplan.odb OUT_DB=$@ \
	  $(call PNR_RUN,$(TILE)/logs/3_1_gplace.tool.log,flow/tile/place_global.tcl))
	@grep -h "^scan_stitch:\|^worst slack\|^tns" $(TILE)/logs/3_1_gplace.log

# repair
$(TILE_STAMPS)/repair.sha: $(TILE)/3_1_gplace.odb FORCE
	$(call stamp,$(TILE)/3_1_gplace.odb $(TILE_COMMON) flow/tile/place_repair.tcl flow/common/vt_cap.tcl)

$(TILE)/3_2_repair.odb: $(TILE_STAMPS)/repair.sha
	$(call logged,3_2_repair,$(TILE),env $(TILE_ENV) IN_DB=$(TILE)/3_1_gplace.odb OUT_DB=$@ \
	  $(call PNR_RUN,$(TILE)/logs/3_2_repair.tool.log,flow/tile/place_repair.tcl))
	@grep -h "^vt_cap:\|^worst slack\|^tns" $(TILE)/logs/3_2_repair.log

# detailed placement, with the placed DEF and netlist
$(TILE_STAMPS)/dplace.sha: $(TILE)/3_2_repair.odb FORCE
	$(call stamp,$(TILE)/3_2_repair.odb $(TILE_COMMON) flow/tile/place_detail.tcl)

$(TILE)/3_place.odb $(TILE)/3_place.def $(TILE)/3_place.v &: $(TILE_STAMPS)/dplace.sha
	$(call logged,3_3_place,$(TILE),env $(TILE_ENV) IN_DB=$(TILE)/3_2_repair.odb OUT_DB=$@ \
	  OUT_DEF=$(TILE)/3_place.def OUT_NETLIST=$(TILE)/3_place.v \
	  $(call PNR_RUN,$(TILE)/logs/3_3_place.tool.log,flow/tile/place_detail.tcl))
	@grep -h "^worst slack\|^tns\|^Design area" $(TILE)/logs/3_3_place.log

# abstract: LEF, and a timing model a corner, each in a session of its own
$(TILE_STAMPS)/abstract.sha: $(TILE)/3_place.odb FORCE
	$(call stamp,$(TILE)/3_place.odb $(TILE_COMMON) flow/tile/abstract.tcl)

$(TILE)/egc_tile.lef: $(TILE_STAMPS)/abstract.sha
	$(call logged,4_abstract_lef,$(TILE),env $(TILE_ENV) IN_DB=$(TILE)/3_place.odb VIEW=lef OUT_VIEW=$@ \
	  $(call PNR_RUN,$(TILE)/logs/4_abstract_lef.tool.log,flow/tile/abstract.tcl))

$(TILE)/egc_tile_ss.lib: $(TILE_STAMPS)/abstract.sha
	$(call logged,4_abstract_ss,$(TILE),env $(TILE_ENV) IN_DB=$(TILE)/3_place.odb VIEW=SS OUT_VIEW=$@ \
	  $(call PNR_RUN,$(TILE)/logs/4_abstract_ss.tool.log,flow/tile/abstract.tcl))

$(TILE)/egc_tile_tt.lib: $(TILE_STAMPS)/abstract.sha
	$(call logged,4_abstract_tt,$(TILE),env $(TILE_ENV) LIB_FILES="$(TT_LIBS)" IN_DB=$(TILE)/3_place.odb VIEW=TT OUT_VIEW=$@ \
	  $(call PNR_RUN,$(TILE)/logs/4_abstract_tt.tool.log,flow/tile/abstract.tcl))

$(TILE)/egc_tile_ff.lib: $(TILE_STAMPS)/abstract.sha
	$(call logged,4_abstract_ff,$(TILE),env $(TILE_ENV) LIB_FILES="$(FF_LIBS)" IN_DB=$(TILE)/3_place.odb VIEW=FF OUT_VIEW=$@ \
	  $(call PNR_RUN,$(TILE)/logs/4_abstract_ff.tool.log,flow/tile/abstract.tcl))

# picture of the placed tile, drawn from the DEF
image-tile: $(TILE)/3_place.png

$(TILE)/3_place.png: $(TILE)/3_place.odb
	$(call logged,3_image,$(TILE),env QT_QPA_PLATFORM=offscreen IN_DEF=$(TILE)/3_place.def OUT_IMAGE=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/tile/image.tcl)

# checks of the placed tile
early-tile: $(TILE)/3_place.odb
	signoff run signoff/egc_tile.toml --early $(TILE)/3_place.def

check-tile: $(TILE)/3_place.odb
	$(PYTHON) flow/common/check_floorplan.py --def $(TILE)/3_place.def --settings $(TILE_SETTINGS) \
	  --limits signoff/egc_tile.limits.toml --lef $(TECH_LEF) $(SC_LEFS)

vt-tile: $(TILE)/3_place.odb
	$(PYTHON) flow/common/vt_mix.py $(TILE)/3_place.def

# equivalence of the placed netlist with the RTL, with scan_en held low and
# the scan outputs left out of both
equiv-tile: $(TILE)/3_place.odb
	$(EQUIV_RUN) --top egc_tile --rtl $(TILE_RTL) --netlist $(TILE)/3_place.v --folder $(TILE)/equivalence \
	  --hints $(TILE)/1_synth_stages --clock clk_core --hold scan_en=0 --drop-output scan_out --libs $(SS_LIBS)

clean-tile:
	rm -rf $(TILE)

# ---------------------------------------------------------------- bench
bench:
	SIM="$(SIM_CMD)" bash tests/run_bench.sh

FORCE:

# ---------------------------------------------------------------- continuous integration
# The test command: model self-test, the bench and its sign-off groups at
# both levels, the tile's flow through placement with its guard, the
# equivalence proof of its placed netlist, the floorplan and Vt checks,
# and the early sign-off of each level.
.PHONY: ci model-test signoff-function
ci: model-test signoff-function place-tile check-tile vt-tile equiv-tile early-tile ci-top
	@echo "ci: all steps passed"

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

signoff-function:
	signoff run signoff/egc_tile.toml --only lock,design,bench --out $(BUILD)/signoff/ci_tile_function
	signoff run signoff/egc_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_top_function

# ---------------------------------------------------------------- documentation
# The README's picture: the newest top layout picture, scaled down.
.PHONY: readme-picture
readme-picture:
	@picture=$$(ls -t $(BUILD)/egc_top/*.png | head -n 1); \
	echo "readme-picture: doc/egc_top.png from $$picture"; \
	convert "$$picture" -resize 1000x doc/egc_top.png
