# Hand-off views of both levels

HANDOFF ?= $(BUILD)/handoff
TOP_TILE_TYPICAL_LIB ?= build/egc_tile/egc_tile_tt.lib
TOP_TYPICAL_LIBS := $(call top_libs,RVT LVT SLVT,TT)
TOP_SHIFT_SDC := constraints/egc_top.shift.sdc
CHECK_VIEWS := flow/common/check_views.py

.PHONY: abstract-top check-views-top check-views-tile check-views-broken handoff handoff-top handoff-tile

# ---------------------------------------------------------------- top views
# LEF and one timing model a corner, each in a session of its own with only
# that corner's libraries and tile view. The kit's extraction rules hold one
# RC model, so the slow and the fast SPEF are the same extraction.
abstract-top: $(TOP_BUILD)/egc_top.lef check-views-top

TOP_VIEW_ENV = DESIGN_NAME=$(TOP_DESIGN) PLATFORM_DIR=$(TOP_PLATFORM) IN_DB=$(TOP_BUILD)/6_final.odb SDC_FILE=$(TOP_FUNC_SDC)
TOP_VIEW_COMMON := $(TOP_BUILD)/6_final.odb $(TOP_FUNC_SDC) $(TOP_FLOW)/abstract.tcl $(TOP_SRAM_LIB)

$(TOP_STAMPS)/abstract_lef.sha: $(TOP_BUILD)/6_final.odb FORCE
	$(call stamp,$(TOP_BUILD)/6_final.odb $(TOP_FLOW)/abstract.tcl)

$(TOP_BUILD)/egc_top.lef: $(TOP_STAMPS)/abstract_lef.sha
	$(call logged,7_abstract_lef,$(TOP_BUILD),env $(TOP_VIEW_ENV) VIEW=lef OUT_VIEW=$@ \
	  $(call PNR_RUN,$(TOP_BUILD)/logs/7_abstract_lef.tool.log,$(TOP_FLOW)/abstract.tcl))
	@grep -h "^abstract:" $(TOP_BUILD)/logs/7_abstract_lef.log

$(TOP_STAMPS)/abstract_ss.sha: $(TOP_BUILD)/6_final.odb $(TOP_TILE_LIB) FORCE
	$(call stamp,$(TOP_VIEW_COMMON) $(TOP_BUILD)/6_final_slow.spef $(TOP_TILE_LIB),$(TOP_PLACE_LIBS))

$(TOP_BUILD)/egc_top_ss.lib: $(TOP_STAMPS)/abstract_ss.sha
	$(call logged,7_abstract_ss,$(TOP_BUILD),env $(TOP_VIEW_ENV) VIEW=SS OUT_VIEW=$@ \
	  LIB_FILES="$(TOP_PLACE_LIBS)" ADDITIONAL_LIBS="$(TOP_SRAM_LIB) $(TOP_TILE_LIB)" SPEF=$(TOP_BUILD)/6_final_slow.spef \
	  $(call PNR_RUN,$(TOP_BUILD)/logs/7_abstract_ss.tool.log,$(TOP_FLOW)/abstract.tcl))
	@grep -h "^abstract:" $(TOP_BUILD)/logs/7_abstract_ss.log

$(TOP_STAMPS)/abstract_tt.sha: $(TOP_BUILD)/6_final.odb $(TOP_TILE_TYPICAL_LIB) FORCE
	$(call stamp,$(TOP_VIEW_COMMON) $(TOP_BUILD)/6_final_slow.spef $(TOP_TILE_TYPICAL_LIB),$(TOP_TYPICAL_LIBS))

$(TOP_BUILD)/egc_top_tt.lib: $(TOP_STAMPS)/abstract_tt.sha
	$(call logged,7_abstract_tt,$(TOP_BUILD),env $(TOP_VIEW_ENV) VIEW=TT OUT_VIEW=$@ \
	  LIB_FILES="$(TOP_TYPICAL_LIBS)" ADDITIONAL_LIBS="$(TOP_SRAM_LIB) $(TOP_TILE_TYPICAL_LIB)" SPEF=$(TOP_BUILD)/6_final_slow.spef \
	  $(call PNR_RUN,$(TOP_BUILD)/logs/7_abstract_tt.tool.log,$(TOP_FLOW)/abstract.tcl))
	@grep -h "^abstract:" $(TOP_BUILD)/logs/7_abstract_tt.log

$(TOP_STAMPS)/abstract_ff.sha: $(TOP_BUILD)/6_final.odb $(TOP_TILE_FAST_LIB) FORCE
	$(call stamp,$(TOP_VIEW_COMMON) $(TOP_BUILD)/6_final_fast.spef $(TOP_TILE_FAST_LIB),$(TOP_FAST_LIBS))

$(TOP_BUILD)/egc_top_ff.lib: $(TOP_STAMPS)/abstract_ff.sha
	$(call logged,7_abstract_ff,$(TOP_BUILD),env $(TOP_VIEW_ENV) VIEW=FF OUT_VIEW=$@ \
	  LIB_FILES="$(TOP_FAST_LIBS)" ADDITIONAL_LIBS="$(TOP_SRAM_LIB) $(TOP_TILE_FAST_LIB)" SPEF=$(TOP_BUILD)/6_final_fast.spef \
	  $(call PNR_RUN,$(TOP_BUILD)/logs/7_abstract_ff.tool.log,$(TOP_FLOW)/abstract.tcl))
	@grep -h "^abstract:" $(TOP_BUILD)/logs/7_abstract_ff.log

# ---------------------------------------------------------------- views after Vt recovery
# The hand-off set comes from the databases after Vt recovery (make eco-tile
# eco-top), whose folders the ECO stage fills. The top's views are written
# as above, with the recovered tile's view of each corner.
HANDOFF_TILE_SRC ?= $(BUILD)/egc_tile_vt
HANDOFF_TOP_SRC ?= $(BUILD)/egc_top_vt
HANDOFF_TOP_VIEW_ENV = DESIGN_NAME=$(TOP_DESIGN) PLATFORM_DIR=$(TOP_PLATFORM) IN_DB=$(HANDOFF_TOP_SRC)/6_final.odb \
  SDC_FILE=$(TOP_FUNC_SDC)

.PHONY: abstract-top-vt
abstract-top-vt: $(HANDOFF_TOP_SRC)/reports/check_views.txt

$(HANDOFF_TOP_SRC)/stamps/abstract_lef.sha: $(HANDOFF_TOP_SRC)/6_final.odb FORCE
	$(call stamp,$(HANDOFF_TOP_SRC)/6_final.odb $(TOP_FLOW)/abstract.tcl)

$(HANDOFF_TOP_SRC)/egc_top.lef: $(HANDOFF_TOP_SRC)/stamps/abstract_lef.sha
	$(call logged,7_abstract_lef,$(HANDOFF_TOP_SRC),env $(HANDOFF_TOP_VIEW_ENV) VIEW=lef OUT_VIEW=$@ \
	  $(call PNR_RUN,$(HANDOFF_TOP_SRC)/logs/7_abstract_lef.tool.log,$(TOP_FLOW)/abstract.tcl))

# $(call top_vt_view,CORNER,CELL LIBRARIES,TILE VIEW,SPEF)
define top_vt_view
$(HANDOFF_TOP_SRC)/stamps/abstract_$(1).sha: $(HANDOFF_TOP_SRC)/6_final.odb $(3) FORCE
	$$(call stamp,$(HANDOFF_TOP_SRC)/6_final.odb $(4) $(3) $(TOP_FUNC_SDC) $(TOP_FLOW)/abstract.tcl $(TOP_SRAM_LIB),$(2))

$(HANDOFF_TOP_SRC)/egc_top_$(1).lib: $(HANDOFF_TOP_SRC)/stamps/abstract_$(1).sha
	$$(call logged,7_abstract_$(1),$(HANDOFF_TOP_SRC),env $$(HANDOFF_TOP_VIEW_ENV) VIEW=$(shell echo $(1) | tr a-z A-Z) OUT_VIEW=$$@ \
	  LIB_FILES="$(2)" ADDITIONAL_LIBS="$(TOP_SRAM_LIB) $(3)" SPEF=$(4) \
	  $$(call PNR_RUN,$(HANDOFF_TOP_SRC)/logs/7_abstract_$(1).tool.log,$(TOP_FLOW)/abstract.tcl))
endef
$(eval $(call top_vt_view,ss,$(TOP_PLACE_LIBS),$(HANDOFF_TILE_SRC)/egc_tile_ss.lib,$(HANDOFF_TOP_SRC)/6_final_slow.spef))
$(eval $(call top_vt_view,tt,$(TOP_TYPICAL_LIBS),$(HANDOFF_TILE_SRC)/egc_tile_tt.lib,$(HANDOFF_TOP_SRC)/6_final_slow.spef))
$(eval $(call top_vt_view,ff,$(TOP_FAST_LIBS),$(HANDOFF_TILE_SRC)/egc_tile_ff.lib,$(HANDOFF_TOP_SRC)/6_final_fast.spef))

$(HANDOFF_TOP_SRC)/reports/check_views.txt: $(addprefix $(HANDOFF_TOP_SRC)/egc_top_,ss.lib tt.lib ff.lib) $(CHECK_VIEWS)
	@mkdir -p $(@D)
	$(PYTHON) $(CHECK_VIEWS) --slow $(HANDOFF_TOP_SRC)/egc_top_ss.lib --typical $(HANDOFF_TOP_SRC)/egc_top_tt.lib \
	  --fast $(HANDOFF_TOP_SRC)/egc_top_ff.lib | tee $@

# ---------------------------------------------------------------- corner order of the views
# Every clock-to-output arc and minimum period must be faster at FF than
# at TT, and at TT than at SS.
check-views-top: $(TOP_BUILD)/reports/check_views.txt
check-views-tile: $(TILE)/reports/check_views.txt

$(TOP_BUILD)/reports/check_views.txt: $(addprefix $(TOP_BUILD)/egc_top_,ss.lib tt.lib ff.lib) $(CHECK_VIEWS)
	@mkdir -p $(@D)
	$(PYTHON) $(CHECK_VIEWS) --slow $(TOP_BUILD)/egc_top_ss.lib --typical $(TOP_BUILD)/egc_top_tt.lib \
	  --fast $(TOP_BUILD)/egc_top_ff.lib | tee $@

$(TILE)/reports/check_views.txt: $(addprefix $(TILE)/egc_tile_,ss.lib tt.lib ff.lib) $(CHECK_VIEWS)
	@mkdir -p $(@D)
	$(PYTHON) $(CHECK_VIEWS) --slow $(TILE)/egc_tile_ss.lib --typical $(TILE)/egc_tile_tt.lib \
	  --fast $(TILE)/egc_tile_ff.lib | tee $@

# The SS view given as both corners, and the two views swapped, must each fail.
check-views-broken: $(TILE)/egc_tile_ss.lib $(TILE)/egc_tile_ff.lib
	@for pair in "ss ss" "ff ss"; do set -- $$pair; \
	  echo "check-views-broken: $$1 view as SS, $$2 view as FF"; \
	  if $(PYTHON) $(CHECK_VIEWS) --slow $(TILE)/egc_tile_$$1.lib --fast $(TILE)/egc_tile_$$2.lib | tail -3; then \
	    echo "check-views-broken: the check passed on $$1 as SS and $$2 as FF"; exit 1; fi; \
	  echo "check-views-broken: failed, as it must"; \
	done

# ---------------------------------------------------------------- hand-off set
# The routed views of each level with their SDC by mode, a README and a
# MANIFEST of sha256 sums and the commit. Every copy must exist, and the
# tile's views must come from its routed database.
handoff: handoff-top handoff-tile

HANDOFF_TOP := $(HANDOFF)/egc_top
HANDOFF_TILE := $(HANDOFF)/egc_tile

define HANDOFF_TOP_README
egc_top hand-off views
======================

These are the views of the routed egc_top after its Vt recovery, collected
by ``make handoff``.
MANIFEST gives the commit that made them and the sha256 sum of each file.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - egc_top.gds
     - the routed block, with the tiles' own GDS placed in it
   * - egc_top.lef
     - outline, pins, and every layer that the block uses blocked over the whole outline
   * - egc_top_ss.lib, egc_top_tt.lib, egc_top_ff.lib
     - timing model of each corner, written in a session with only that corner's libraries
   * - egc_top.v
     - gate-level netlist of the routed block, with egc_tile and fakeram_256x64 as cells
   * - egc_top_ss.spef, egc_top_tt.spef, egc_top_ff.spef
     - parasitics of the top's own nets
   * - egc_top.func.sdc, egc_top.shift.sdc
     - the block's constraints of the functional and the shift mode

The kit's extraction rules hold one RC model, so each corner's SPEF is the
same extraction.
The SPEF covers the top's own nets only. The tiles' nets are in the SPEF of
the egc_tile hand-off, to be read for each tile instance.

The kit has no layout of fakeram_256x64, so the eight SRAMs are black boxes
in the GDS, and their layout must be merged where the SRAM's GDS is held.

The kit gives fakeram_256x64 a typical timing view only, so the SRAM paths
of egc_top_ss.lib and egc_top_ff.lib rest on typical SRAM timing and are
estimates.

The timing models are written from the functional constraints with scan_en
free, and without their set_driving_cell line and their exceptions on scan
ports, so that they also hold the setup and hold arcs of scan_en and
scan_in.
The setup arc of scan_en is longer than the functional period, so hold
scan_en at 0 in the functional mode, as egc_top.func.sdc does.
The constraint files source the sign-off helper ``/opt/signoff/sdc.tcl``
for the mean clock arrival, which is not part of this set.
endef

define HANDOFF_TILE_README
egc_tile hand-off views
=======================

These are the views of the routed egc_tile after its Vt recovery, collected
by ``make handoff``.
MANIFEST gives the commit that made them and the sha256 sum of each file.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - egc_tile.gds
     - the routed tile
   * - egc_tile.lef
     - outline, pins, and every layer that the tile uses blocked over the whole outline
   * - egc_tile_ss.lib, egc_tile_tt.lib, egc_tile_ff.lib
     - timing model of each corner, written in a session with only that corner's libraries
   * - egc_tile.v
     - gate-level netlist of the routed tile
   * - egc_tile_ss.spef, egc_tile_tt.spef, egc_tile_ff.spef
     - parasitics of the tile's nets
   * - egc_tile.func.sdc, egc_tile.shift.sdc
     - the tile's constraints of the functional and the shift mode

The kit's extraction rules hold one RC model, so each corner's SPEF is the
same extraction.

The timing models are written from the functional constraints without
their set_driving_cell line and with scan_en free, so that they also hold
the scan arcs.
The constraint files source the sign-off helper ``/opt/signoff/sdc.tcl``
for the mean clock arrival, which is not part of this set.
endef

export HANDOFF_TOP_README HANDOFF_TILE_README

# Write the MANIFEST of a folder: the commit, whether the tree was dirty and
# what changed, and the sum of every file
define handoff_manifest
	@set -e; commit=$$(git rev-parse HEAD); changes=$$(git status --porcelain); \
	if [ -n "$$changes" ]; then tree=dirty; else tree=clean; fi; \
	( echo "commit $$commit"; echo "tree $$tree"; \
	  if [ -n "$$changes" ]; then echo "$$changes" | sed 's/^/changed /'; fi; \
	  cd $(1) && sha256sum $$(ls | grep -v '^MANIFEST') ) > $(1)/MANIFEST.new; \
	mv $(1)/MANIFEST.new $(1)/MANIFEST; \
	echo "handoff: $(1), $$(ls $(1) | wc -l) files, commit $$commit, tree $$tree"
endef

TOP_HANDOFF_INPUTS := $(HANDOFF_TOP_SRC)/6_final.gds $(HANDOFF_TOP_SRC)/egc_top.lef \
  $(addprefix $(HANDOFF_TOP_SRC)/egc_top_,ss.lib tt.lib ff.lib) $(HANDOFF_TOP_SRC)/6_final.v \
  $(HANDOFF_TOP_SRC)/6_final_slow.spef $(HANDOFF_TOP_SRC)/6_final_fast.spef $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)

handoff-top: $(TOP_HANDOFF_INPUTS) $(HANDOFF_TOP_SRC)/reports/check_views.txt
	@echo "handoff: collecting egc_top into $(HANDOFF_TOP) from $(HANDOFF_TOP_SRC)"
	@cmp -s $(HANDOFF_TOP_SRC)/6_final_slow.spef $(HANDOFF_TOP_SRC)/6_final_fast.spef || \
	  { echo "handoff: the slow and fast SPEF differ, so the README's single extraction no longer holds"; exit 1; }
	@rm -rf $(HANDOFF_TOP) && mkdir -p $(HANDOFF_TOP)
	cp -L $(HANDOFF_TOP_SRC)/6_final.gds $(HANDOFF_TOP)/egc_top.gds
	cp -L $(HANDOFF_TOP_SRC)/egc_top.lef $(addprefix $(HANDOFF_TOP_SRC)/egc_top_,ss.lib tt.lib ff.lib) $(HANDOFF_TOP)/
	cp -L $(HANDOFF_TOP_SRC)/6_final.v $(HANDOFF_TOP)/egc_top.v
	cp -L $(HANDOFF_TOP_SRC)/6_final_slow.spef $(HANDOFF_TOP)/egc_top_ss.spef
	cp -L $(HANDOFF_TOP_SRC)/6_final_slow.spef $(HANDOFF_TOP)/egc_top_tt.spef
	cp -L $(HANDOFF_TOP_SRC)/6_final_fast.spef $(HANDOFF_TOP)/egc_top_ff.spef
	cp -L $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(HANDOFF_TOP)/
	@printf '%s\n' "$$HANDOFF_TOP_README" > $(HANDOFF_TOP)/README.rst
	$(call handoff_manifest,$(HANDOFF_TOP))

TILE_HANDOFF_INPUTS := $(HANDOFF_TILE_SRC)/6_final.gds $(HANDOFF_TILE_SRC)/egc_tile.lef \
  $(addprefix $(HANDOFF_TILE_SRC)/egc_tile_,ss.lib tt.lib ff.lib) $(HANDOFF_TILE_SRC)/6_final.v \
  $(HANDOFF_TILE_SRC)/6_final.spef $(TILE_SDC) $(TILE_SHIFT_SDC)

handoff-tile: $(TILE_HANDOFF_INPUTS) $(HANDOFF_TILE_SRC)/reports/check_views.txt
	@echo "handoff: collecting egc_tile into $(HANDOFF_TILE) from $(HANDOFF_TILE_SRC)"
	@rm -rf $(HANDOFF_TILE) && mkdir -p $(HANDOFF_TILE)
	cp -L $(HANDOFF_TILE_SRC)/6_final.gds $(HANDOFF_TILE)/egc_tile.gds
	cp -L $(HANDOFF_TILE_SRC)/egc_tile.lef $(addprefix $(HANDOFF_TILE_SRC)/egc_tile_,ss.lib tt.lib ff.lib) $(HANDOFF_TILE)/
	cp -L $(HANDOFF_TILE_SRC)/6_final.v $(HANDOFF_TILE)/egc_tile.v
	for corner in ss tt ff; do cp -L $(HANDOFF_TILE_SRC)/6_final.spef $(HANDOFF_TILE)/egc_tile_$$corner.spef; done
	cp -L $(TILE_SDC) $(TILE_SHIFT_SDC) $(HANDOFF_TILE)/
	@printf '%s\n' "$$HANDOFF_TILE_README" > $(HANDOFF_TILE)/README.rst
	$(call handoff_manifest,$(HANDOFF_TILE))

# The recovered tile's boundary figures that the integration guide gives
.PHONY: view-figures-tile
view-figures-tile:
	$(PYTHON) flow/common/view_figures.py $(BUILD)/egc_tile_vt/egc_tile_ss.lib $(BUILD)/egc_tile_vt/egc_tile_ff.lib
