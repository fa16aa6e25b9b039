# Clusterer build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all FORCE synth-tile floorplan-tile place-tile cts-tile route-tile final-tile gds-tile \
        abstract-tile early-tile check-tile vt-tile equiv-tile image-tile tile bench clean-tile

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
# Synthesis turns register enables of 4 bits or more into clock gates on the
# cell that egc_clock_gate uses, with up to 32 flops behind a gate, because
# every gate is itself clocked in every cycle.
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
CLOCK_GATE_BITS := 4 32

export FLOW_DIR := $(CURDIR)/flow
export PLATFORM_DIR TECH_LEF SC_LEFS
export TIMING_TABLES

# Detailed extraction of a routed DEF, which the final stages and the ECO
# call. It runs in OpenROAD, as sign-off's does, because the router's own
# extraction of the same DEF gave 10% more wire capacitance.
EXTRACT := flow/common/extract.tcl
export SPEF_EXTRACT = openroad -no_init -no_splash -threads $(THREADS) -exit $(CURDIR)/$(EXTRACT)

# Content stamps: each stage depends on a file that holds the sha256 of its
# inputs and is rewritten only when that sum changes, so a stage is redone
# when the content of an input changes and never for its date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)) && echo '$(2)'; } | sha256sum > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm -f $@.new.$$PPID; else mv $@.new.$$PPID $@; echo "$(notdir $@): inputs changed"; fi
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
-include flow/top/handoff.mk
-include flow/top/flat.mk
-include flow/common/clock.mk
-include flow/common/power.mk
-include flow/common/equivalence.mk
-include flow/eco/eco.mk
-include flow/eco/counters.mk

# ---------------------------------------------------------------- tile
TILE_RTL ?= rtl/pkg/egc_pkg.sv rtl/common/egc_clock_gate.sv rtl/common/egc_sync.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/egc_tile.func.sdc
TILE_SHIFT_SDC := constraints/egc_tile.shift.sdc
TILE_STAMPS := $(TILE)/stamps
TILE_SETTINGS := flow/tile/settings.tcl
TILE_COMMON := flow/common/read_kit.tcl flow/common/open_stage.tcl flow/common/wire_rc.tcl $(TIMING_TABLES) \
  flow/common/guard_queries.tcl $(TILE_SETTINGS) $(TILE_SDC)
TILE_ENV = LIB_FILES="$(SS_LIBS)" SDC_FUNC=$(TILE_SDC) REPORTS=$(TILE)/reports

synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
place-tile: $(TILE)/3_place.odb
cts-tile: $(TILE)/4_cts.odb
route-tile: $(TILE)/5_2_route.odb
final-tile: $(TILE)/6_final.odb
gds-tile: $(TILE)/6_final.gds
abstract-tile: $(TILE)/egc_tile.lef $(TILE)/egc_tile_ss.lib $(TILE)/egc_tile_tt.lib $(TILE)/egc_tile_ff.lib
tile: place-tile abstract-tile check-tile vt-tile

# synthesis
$(TILE_STAMPS)/synth.sha: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(TILE_RTL) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL) $(CLOCK_GATE_BITS))

$(TILE)/1_synth.v: $(TILE_STAMPS)/synth.sha
	$(call logged,1_synth,$(TILE),env SYNTH_TOP=egc_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_MIN_BITS=$(word 1,$(CLOCK_GATE_BITS)) \
	  SYNTH_CLOCK_GATE_MAX_BITS=$(word 2,$(CLOCK_GATE_BITS)) \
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

# Stages behind the tree time the slow and the fast corner together.
TILE_CORNER_ENV = $(TILE_ENV) FAST_LIB_FILES="$(FF_LIBS)"
TILE_LATE := $(TILE_COMMON) flow/common/report_corners.tcl

# clock tree, with setup and hold repair at both corners
$(TILE_STAMPS)/cts.sha: $(TILE)/3_place.odb FORCE
	$(call stamp,$(TILE)/3_place.odb $(TILE_LATE) flow/tile/cts.tcl flow/common/vt_cap.tcl,$(FF_LIBS))

$(TILE)/4_cts.odb: $(TILE_STAMPS)/cts.sha
	$(call logged,4_cts,$(TILE),env $(TILE_CORNER_ENV) IN_DB=$(TILE)/3_place.odb OUT_DB=$@ \
	  $(call PNR_RUN,$(TILE)/logs/4_cts.tool.log,flow/tile/cts.tcl))
	@grep -h "^4_cts: \(slow\|fast\|[0-9]* cells\)\|^vt_cap:\|^Design area\|CTS-0901" $(TILE)/logs/4_cts.log

# global routing, with repair on the global routes
$(TILE_STAMPS)/grt.sha: $(TILE)/4_cts.odb FORCE
	$(call stamp,$(TILE)/4_cts.odb $(TILE_LATE) flow/tile/route_global.tcl flow/common/vt_cap.tcl,$(FF_LIBS))

$(TILE)/5_1_grt.odb: $(TILE_STAMPS)/grt.sha
	$(call logged,5_1_grt,$(TILE),env $(TILE_CORNER_ENV) IN_DB=$(TILE)/4_cts.odb OUT_DB=$@ \
	  $(call PNR_RUN,$(TILE)/logs/5_1_grt.tool.log,flow/tile/route_global.tcl))
	@grep -h "^5_1_grt.*: \(slow\|fast\|[0-9]* cells\)\|^vt_cap:\|^Design area\|[Oo]verflow" $(TILE)/logs/5_1_grt.log

# detailed routing, repair on the extracted wires, and fill
$(TILE_STAMPS)/route.sha: $(TILE)/5_1_grt.odb FORCE
	$(call stamp,$(TILE)/5_1_grt.odb $(TILE_COMMON) flow/tile/route_detail.tcl,$(FF_LIBS))

$(TILE)/5_2_route.odb: $(TILE_STAMPS)/route.sha
	$(call logged,5_2_route,$(TILE),env $(TILE_CORNER_ENV) IN_DB=$(TILE)/5_1_grt.odb OUT_DB=$@ \
	  $(call PNR_RUN,$(TILE)/logs/5_2_route.tool.log,flow/tile/route_detail.tcl))
	@grep -h "^5_2_route:\|DRT-9903\|DRT-9906\|DPL-0001" $(TILE)/logs/5_2_route.log

# final database, DEF, netlist and parasitics, and the tile's timing on them
$(TILE_STAMPS)/final.sha: $(TILE)/5_2_route.odb FORCE
	$(call stamp,$(TILE)/5_2_route.odb $(TILE_LATE) flow/tile/final.tcl $(EXTRACT),$(FF_LIBS))

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef &: $(TILE_STAMPS)/final.sha
	$(call logged,6_final,$(TILE),env $(TILE_CORNER_ENV) IN_DB=$(TILE)/5_2_route.odb OUT_DB=$(TILE)/6_final.odb \
	  OUT_DEF=$(TILE)/6_final.def OUT_NETLIST=$(TILE)/6_final.v OUT_SPEF=$(TILE)/6_final.spef \
	  $(call PNR_RUN,$(TILE)/logs/6_final.tool.log,flow/tile/final.tcl))
	@grep -h "^6_final: \(slow\|fast\|[0-9]* cells\)\|^Design area" $(TILE)/logs/6_final.log

# GDS from the final DEF, with the kit's cell layouts as instances
TILE_CELL_GDS := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(TILE)/6_final.gds: $(TILE)/6_final.def flow/common/def2gds.py
	$(call logged,6_gds,$(TILE),$(PYTHON) flow/common/def2gds.py --def $< --top egc_tile \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) --gds $(TILE_CELL_GDS) --out $@)
	@grep -h "^def2gds: wrote" $(TILE)/logs/6_gds.log

# abstract: LEF, and a timing model a corner, each in a session of its own.
# The views come from the routed tile with its extracted wires once that
# exists, else from the placed tile; TILE_VIEWS=place or final picks one.
TILE_VIEWS ?= $(if $(wildcard $(TILE)/6_final.odb),final,place)
ifeq ($(TILE_VIEWS),final)
TILE_VIEW_DB := $(TILE)/6_final.odb
TILE_VIEW_SPEF := $(TILE)/6_final.spef
else
TILE_VIEW_DB := $(TILE)/3_place.odb
TILE_VIEW_SPEF :=
endif
TILE_VIEW_ENV = $(TILE_ENV) IN_DB=$(TILE_VIEW_DB) SPEF=$(TILE_VIEW_SPEF)

$(TILE_STAMPS)/abstract.sha: $(TILE_VIEW_DB) $(TILE_VIEW_SPEF) FORCE
	$(call stamp,$(TILE_VIEW_DB) $(TILE_VIEW_SPEF) $(TILE_COMMON) flow/tile/abstract.tcl)

$(TILE)/egc_tile.lef: $(TILE_STAMPS)/abstract.sha
	$(call logged,7_abstract_lef,$(TILE),env $(TILE_VIEW_ENV) VIEW=lef OUT_VIEW=$@ \
	  $(call PNR_RUN,$(TILE)/logs/7_abstract_lef.tool.log,flow/tile/abstract.tcl))

$(TILE)/egc_tile_ss.lib: $(TILE_STAMPS)/abstract.sha
	$(call logged,7_abstract_ss,$(TILE),env $(TILE_VIEW_ENV) VIEW=SS OUT_VIEW=$@ \
	  $(call PNR_RUN,$(TILE)/logs/7_abstract_ss.tool.log,flow/tile/abstract.tcl))

$(TILE)/egc_tile_tt.lib: $(TILE_STAMPS)/abstract.sha
	$(call logged,7_abstract_tt,$(TILE),env $(TILE_VIEW_ENV) LIB_FILES="$(TT_LIBS)" VIEW=TT OUT_VIEW=$@ \
	  $(call PNR_RUN,$(TILE)/logs/7_abstract_tt.tool.log,flow/tile/abstract.tcl))

$(TILE)/egc_tile_ff.lib: $(TILE_STAMPS)/abstract.sha
	$(call logged,7_abstract_ff,$(TILE),env $(TILE_VIEW_ENV) LIB_FILES="$(FF_LIBS)" VIEW=FF OUT_VIEW=$@ \
	  $(call PNR_RUN,$(TILE)/logs/7_abstract_ff.tool.log,flow/tile/abstract.tcl))

# pictures of the placed and the routed tile, drawn from the DEF
image-tile: $(TILE)/3_place.png $(TILE)/6_final.png

$(TILE)/3_place.png: $(TILE)/3_place.odb
	$(call logged,3_image,$(TILE),env QT_QPA_PLATFORM=offscreen IN_DEF=$(TILE)/3_place.def OUT_IMAGE=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/tile/image.tcl)

$(TILE)/6_final.png: $(TILE)/6_final.def
	$(call logged,6_image,$(TILE),env QT_QPA_PLATFORM=offscreen IN_DEF=$(TILE)/6_final.def OUT_IMAGE=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/tile/image.tcl)

# checks of the placed tile
early-tile: $(TILE)/3_place.odb
	signoff run signoff/egc_tile.toml --early $(TILE)/3_place.def

# The tile's outline is frozen at RTL freeze.
TILE_DIE := 76.896 104.760
# Release 1.1's clock gating grew the tile's synthesized area by 3.4% with
# the outline frozen, so the tile starts at 61.6%. The check reports that
# miss without failing, and fails if it ever passes.
TILE_START_MISS := "release 1.1 grew the synthesized area by 3.4% with the outline frozen"
TILE_CHECK_BASE = $(PYTHON) flow/common/check_floorplan.py --level tile --settings $(TILE_SETTINGS) \
  --netlist $(TILE)/1_synth.v --limits signoff/egc_tile.limits.toml --die $(TILE_DIE) --lef $(TECH_LEF) $(SC_LEFS)
TILE_CHECK = $(TILE_CHECK_BASE) --listed-miss "starting utilization" $(TILE_START_MISS)

check-tile: $(TILE)/3_place.odb
	$(TILE_CHECK) --def $(TILE)/3_place.def

VT_TILE_DEF ?= $(TILE)/3_place.def
vt-tile: $(VT_TILE_DEF)
	$(PYTHON) flow/common/vt_mix.py $(VT_TILE_DEF)

# doctored copies that the checks must fail
.PHONY: vt-broken check-broken
BROKEN := $(BUILD)/broken

# Copies of the placed tile with every RVT cell renamed to SLVT, and to LVT,
# must fail on the SLVT ceiling and on the RVT floor.
vt-broken: $(VT_TILE_DEF)
	@mkdir -p $(BROKEN)
	@for broken in "SL SLVT" "L RVT"; do set -- $$broken; \
	  copy=$(BROKEN)/vt_rvt_as_$$1.def; log=$(BROKEN)/vt_rvt_as_$$1.log; \
	  sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^( *- \S+ \S+_ASAP7_75t_)R /\1'$$1' /' $< > $$copy; \
	  if cmp -s $< $$copy; then echo "vt-broken: no cell was renamed"; exit 1; fi; \
	  if $(PYTHON) flow/common/vt_mix.py $$copy | tee $$log; then \
	    echo "vt-broken: the copy with RVT cells as $$1 passed"; exit 1; fi; \
	  grep -q "^vt_mix: FAIL $$2 " $$log || { echo "vt-broken: $$2 is not the share named"; exit 1; }; \
	  echo "vt-broken: RVT cells as $$1 failed on $$2, as they must"; \
	done

# $(call check_broken,NAME,DEF,SED SCRIPT,CHECK,ITEM): a copy of DEF edited by
# the sed script must fail the check, with ITEM among its failures.
define check_broken
	@mkdir -p $(BROKEN)
	sed -E '$(3)' $(2) > $(BROKEN)/$(1).def
	@if cmp -s $(2) $(BROKEN)/$(1).def; then echo "check-broken: $(1) is unchanged"; exit 1; fi
	@if $(4) --def $(BROKEN)/$(1).def | tee $(BROKEN)/$(1).log; then \
	  echo "check-broken: $(1) passed"; exit 1; fi
	@grep -q "^check_floorplan: FAIL $(5):" $(BROKEN)/$(1).log || { echo "check-broken: $(1) did not fail on $(5)"; exit 1; }
	@echo "check-broken: $(1) failed on $(5), as it must"
endef

# The dies grow by one 0.432 um step, and each level's clock pin moves to
# another edge.
WIDER_TILE := s/^DIEAREA \( 0 0 \) \( 76896 104760 \)/DIEAREA ( 0 0 ) ( 77328 104760 )/
WIDER_TOP := s/^DIEAREA \( 0 0 \) \( 686016 216270 \)/DIEAREA ( 0 0 ) ( 686448 216270 )/
TILE_CLOCK_WEST := /^ *- clk_core \+ NET/,/;$$/ s/\+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)/+ \1 ( 0 52380 )/
TOP_CLOCK_EAST := /^ *- clk_core \+ NET/,/;$$/ s/\+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)/+ \1 ( 685974 108156 )/

check-broken: $(TILE)/3_place.odb $(TOP_BUILD)/2_floorplan.def
	$(call check_broken,tile_wider_die,$(TILE)/3_place.def,$(WIDER_TILE),$(TILE_CHECK),die)
	$(call check_broken,tile_clock_west,$(TILE)/3_place.def,$(TILE_CLOCK_WEST),$(TILE_CHECK),pin sides and layers)
	$(call check_broken,top_wider_die,$(TOP_BUILD)/2_floorplan.def,$(WIDER_TOP),$(TOP_CHECK),die)
	$(call check_broken,top_clock_east,$(TOP_BUILD)/2_floorplan.def,$(TOP_CLOCK_EAST),$(TOP_CHECK),cell stream pins)
	@if $(TILE_CHECK_BASE) --def $(TILE)/3_place.def | tee $(BROKEN)/tile_start_unlisted.log; then \
	  echo "check-broken: the tile passed without its listed miss"; exit 1; fi
	@grep -q "^check_floorplan: FAIL starting utilization:" $(BROKEN)/tile_start_unlisted.log || \
	  { echo "check-broken: the tile did not fail on starting utilization"; exit 1; }
	@echo "check-broken: the tile without its listed miss failed on starting utilization, as it must"

# equivalence of the placed netlist with the RTL, with scan_en held low and
# the scan outputs left out of both
equiv-tile: $(TILE)/3_place.odb
	$(EQUIV_RUN) --top egc_tile --rtl $(TILE_RTL) --netlist $(TILE)/3_place.v --folder $(TILE)/equivalence \
	  --hints $(TILE)/1_synth_stages --clock clk_core --hold scan_en=0 --drop-output scan_out --libs $(SS_LIBS)

clean-tile:
	rm -rf $(TILE)

# ---------------------------------------------------------------- mutant survivors
# Proofs of the mutants check's survivors, each at its own module
MUTANT_PROOF_RUN = $(PYTHON) tools/mutant_proofs.py --threads $(THREADS) --wall 600 \
  --libs $(SS_LIBS) --synth-libs $(SYNTH_LIBS) --dont-use "$(SYNTH_DONT_USE)"
.PHONY: mutant-proofs-tile mutant-proofs-top
mutant-proofs-tile:
	$(MUTANT_PROOF_RUN) --design designs/egc_tile.json \
	  --csv $(BUILD)/signoff/egc_tile/mutants/mutants.csv --folder $(BUILD)/mutant_proofs/tile
mutant-proofs-top:
	$(MUTANT_PROOF_RUN) --design designs/egc_top.json \
	  --csv $(BUILD)/signoff/egc_top/mutants/mutants.csv --folder $(BUILD)/mutant_proofs/top

# Proof by induction of the invariant behind the clock enable of pass 2's
# contribution_s7, which shows that the tile's mutant that holds a term of
# that enable at 1 changes no output; and the same script on a false claim,
# which must fail.
PASS2_PROOF := $(PYTHON) tests/formal/pass2_contribution_proof.py
.PHONY: pass2-proof pass2-proof-broken
pass2-proof:
	$(PASS2_PROOF) --folder $(BUILD)/formal/pass2
pass2-proof-broken:
	@if $(PASS2_PROOF) --bad --folder $(BUILD)/formal/pass2_bad; then \
	  echo "pass2-proof-broken: the false claim passed"; exit 1; fi
	@echo "pass2-proof-broken: the false claim failed, as it must"

# ---------------------------------------------------------------- bench
bench:
	VERILATE="$(SIM_VERILATE)" bash tests/run_bench.sh

# the replay_queue and late_replay cases on egc_top with 12 and with 16 tiles
.PHONY: queue-tiles
queue-tiles:
	VERILATE="$(SIM_VERILATE)" bash tests/queue_tiles.sh --build $(BUILD)/queue_tiles

# The late_replay run on a copy of the RTL whose tiles hold a beat of valid
# cells at their east edge while a masked row follows, which its masked rows
# step must fail.
.PHONY: masked-rows-broken
masked-rows-broken:
	VERILATE="$(SIM_VERILATE)" bash tests/masked_rows_broken.sh --build $(BUILD)/masked_rows_broken

FORCE:

# ---------------------------------------------------------------- continuous integration
# The test command: model self-test, the bench and its sign-off groups at
# both levels, the masked rows step on a faulty copy, the tile's flow
# through placement with its guard, the
# equivalence proof of its placed netlist, the floorplan and Vt checks
# with their doctored copies, and the early sign-off of each level.
.PHONY: ci model-test signoff-function
ci: model-test signoff-function queue-tiles masked-rows-broken place-tile abstract-tile check-views-tile check-views-broken check-tile vt-tile vt-broken check-broken equiv-tile early-tile ci-top ci-counters
	@echo "ci: all steps passed"

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# The event counters' patched copy: its model self-test, and the lock,
# design and bench checks of its sign-off configuration
.PHONY: ci-counters
ci-counters: eco-counters-model
	signoff run signoff/egc_top_counters.toml --only lock,design,bench --out $(BUILD)/signoff/ci_counters

signoff-function:
	signoff run signoff/egc_tile.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_tile_function
	signoff run signoff/egc_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_top_function

# ---------------------------------------------------------------- sign-off
# Both levels to GDS from the committed sources, the sign-off command on
# each, and the project's own checks, with a summary in build/signoff_all.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
.PHONY: signoff
signoff:
	THREADS=$(THREADS) MAKE="$(MAKE)" BUILD=$(BUILD) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash flow/signoff_all.sh

# ---------------------------------------------------------------- documentation
# The README's picture: the released top, after Vt recovery, scaled down.
.PHONY: readme-picture
readme-picture: $(BUILD)/egc_top_vt/6_final.png
	@echo "readme-picture: doc/egc_top.png from $<"
	convert $< -resize 1000x doc/egc_top.png

# ---------------------------------------------------------------- leakage at TT
# Leakage of a level's newest database at the typical corner; at the top,
# of its own cells and SRAMs, since the tiles' timing models carry none.
.PHONY: leakage-tile leakage-top
leakage-tile leakage-top: leakage-%:
	@level=egc_$*; db=$$(ls -t $(BUILD)/$$level/[3-6]_*.odb | head -n 1); \
	extra=""; [ $* = top ] && extra="$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib"; \
	mkdir -p $(BUILD)/$$level/reports; \
	LIB_FILES="$(TT_LIBS) $$extra" IN_DB=$$db REPORT=$(BUILD)/$$level/reports/leakage_tt.txt \
	  $(PNR_CMD) flow/common/leakage.tcl 2>&1 | grep -e '^leakage' -e 'Error'

# ---------------------------------------------------------------- scan shift and reset checks
.PHONY: scan-tile scan-tile-broken scan-top fourstate fourstate-broken

SCAN_TILE_NETLIST ?= $(TILE)/3_place.v
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
SCAN_TOP_TILE_NETLIST ?= $(TILE)/6_final.v
SCAN_RUN = VERILATE="$(SIM_VERILATE)" $(PYTHON) tests/scan_shift.py --threads $(THREADS) --liberty $(SS_LIBS)

# shift a pattern through every chain of the stitched tile
scan-tile: $(SCAN_TILE_NETLIST)
	$(SCAN_RUN) --top egc_tile --netlist $< --build $(BUILD)/scan/egc_tile

# every chain of the routed top, through the routed tile's netlist
scan-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE_NETLIST)
	$(SCAN_RUN) --top egc_top --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TOP_TILE_NETLIST) --build $(BUILD)/scan/egc_top

# Copies with chain 1 broken at an SI pin and chain 0 at an SE pin must each
# fail on that chain alone.
scan-tile-broken: $(SCAN_TILE_NETLIST)
	@mkdir -p $(BUILD)/scan
	@for broken in "1 SI" "0 SE"; do set -- $$broken; \
	  log=$(BUILD)/scan/egc_tile_broken_$$2.log; \
	  if $(SCAN_RUN) --top egc_tile --netlist $< --build $(BUILD)/scan/egc_tile_broken_$$2 \
	      --break-chain $$1 --break-pin $$2 | tee $$log; then \
	    echo "scan-tile-broken: the copy with chain $$1 broken at $$2 passed"; exit 1; fi; \
	  grep -q "failed chains: $$1$$" $$log || { echo "scan-tile-broken: chain $$1 is not the one named"; exit 1; }; \
	  echo "scan-tile-broken: chain $$1 broken at $$2 failed, as it must"; \
	done

# reset from an unknown start and from random start states
fourstate:
	SIM="$(SIM_CMD)" bash tools/fourstate.sh --build $(BUILD)/fourstate

# a copy of the RTL whose merger counters lost their reset must fail
fourstate-broken:
	rm -rf $(BUILD)/fourstate_broken && mkdir -p $(BUILD)/fourstate_broken && cp -r rtl $(BUILD)/fourstate_broken/rtl
	sed -i 's/if (rst | (send & last)) begin/if (send \& last) begin/' $(BUILD)/fourstate_broken/rtl/top/egc_merger.sv
	! cmp -s rtl/top/egc_merger.sv $(BUILD)/fourstate_broken/rtl/top/egc_merger.sv
	@if SIM="$(SIM_CMD)" bash tools/fourstate.sh --rtl $(BUILD)/fourstate_broken/rtl --build $(BUILD)/fourstate_broken; then \
	  echo "fourstate-broken: the copy without the reset passed"; exit 1; fi
	@echo "fourstate-broken: failed, as it must"
