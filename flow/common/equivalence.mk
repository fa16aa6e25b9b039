# Equivalence of the changed RTL with the release

RTL_EQUIV_COMMIT ?= a5e989a
RTL_EQUIV_BUILD ?= $(BUILD)/rtl_equivalence
RTL_EQUIV_JOBS ?= 2
RTL_EQUIV_THREADS ?= 3
RTL_EQUIV_WALL ?= 600
RTL_EQUIV_ARGS ?=
RTL_EQUIV_RUN = $(PYTHON) tools/rtl_equivalence.py --commit $(RTL_EQUIV_COMMIT) --wall $(RTL_EQUIV_WALL) \
  --jobs $(RTL_EQUIV_JOBS) --threads $(RTL_EQUIV_THREADS) --libs $(SS_LIBS) \
  --macro-libs $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib --synth-libs $(SYNTH_LIBS) \
  --dont-use "$(SYNTH_DONT_USE)" --clock-gate $(CLOCK_GATE_CELL) --clock-gate-bits $(CLOCK_GATE_BITS)

.PHONY: rtl-equivalence rtl-equivalence-broken

# every module that differs from the release, each at its own ports
rtl-equivalence:
	$(RTL_EQUIV_RUN) --folder $(RTL_EQUIV_BUILD)/modules $(RTL_EQUIV_ARGS)

# A copy of the RTL whose output stage samples the token fields when no
# insertion comes must be reported as not equal.
rtl-equivalence-broken:
	rm -rf $(RTL_EQUIV_BUILD)/broken_tree && mkdir -p $(RTL_EQUIV_BUILD)/broken_tree && cp -r rtl $(RTL_EQUIV_BUILD)/broken_tree/rtl
	sed -i 's/^    if (insert) begin$$/    if (!insert) begin/' $(RTL_EQUIV_BUILD)/broken_tree/rtl/tile/egc_tile_output.sv
	! cmp -s rtl/tile/egc_tile_output.sv $(RTL_EQUIV_BUILD)/broken_tree/rtl/tile/egc_tile_output.sv
	@if $(RTL_EQUIV_RUN) --tree $(RTL_EQUIV_BUILD)/broken_tree --module egc_tile_output \
	    --folder $(RTL_EQUIV_BUILD)/broken | tee $(RTL_EQUIV_BUILD)/broken.log; then \
	  echo "rtl-equivalence-broken: the copy with the inverted enable passed"; exit 1; fi
	@grep -q "^  egc_tile_output  *not equal" $(RTL_EQUIV_BUILD)/broken.log || \
	  { echo "rtl-equivalence-broken: egc_tile_output is not reported as not equal"; exit 1; }
	@echo "rtl-equivalence-broken: egc_tile_output not equal, as it must"
