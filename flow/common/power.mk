# Power breakdown by group and by unit

.PHONY: power-report-tile power-report-top enable-duty

POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_TILE_NAME ?= egc_tile
POWER_TOP_NAME ?= egc_top
POWER_TILE_NETLIST ?= $(TILE)/6_final.v
POWER_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
POWER_TILE_OUT ?= $(TILE)/reports
POWER_TOP_OUT ?= $(TOP_BUILD)/reports
POWER_DUTY_OUT ?= $(BUILD)/power
POWER_RTL ?= .
POWER_LIMITS := signoff/egc_top.limits.toml

# The netlists are read where they stand and are no prerequisites, so that
# a report never starts the flow. The reports are remade every time.

# The clock-pin split is an analysis session of the open timing engine,
# which reads sign-off's own libraries, layout, parasitics and activity.
POWER_STA = openroad -no_init -no_splash -threads 1 -exit
POWER_SPLIT_SCRIPT := flow/common/power_split.tcl
POWER_REPORT_SCRIPT := flow/common/power_report.py

# One level's split session: $(call power_split,SIGN-OFF FOLDER,TABLE)
define power_split
	@mkdir -p $(dir $(2))
	@echo "power-split: running on $(1), log in $(2:.tsv=.log)"
	@if env LIB_FILES="$(TT_LIBS) $(wildcard $(1)/power/macro*.lib)" IN_DB=$(1)/layout/final.odb \
	    SPEF=$(1)/parasitics/TT.spef PORTS_SDC=$(1)/power/ports.sdc ACTIVITY=$(1)/activity/activity.tcl \
	    REPORT=$(2).new $(POWER_STA) $(POWER_SPLIT_SCRIPT) > $(2:.tsv=.log) 2>&1 && [ -s $(2).new ]; then \
	  grep -h "^power_split: flops" $(2:.tsv=.log); mv $(2).new $(2); \
	else \
	  tail -20 $(2:.tsv=.log); rm -f $(2).new; echo "power-split: failed"; exit 1; \
	fi
endef

# One level's report: $(call power_report,SIGN-OFF FOLDER,NETLIST,SPLIT,OUT FOLDER,CLOCKS,EXTRA)
define power_report
	$(PYTHON) $(POWER_REPORT_SCRIPT) --power $(1)/power --activity $(1)/activity/activity.tcl \
	  --netlist $(2) --split $(3) --liberty $(TT_LIBS) $(wildcard $(1)/power/macro*.lib) \
	  --clocks $(5) --report $(1)/report.json --label "($(notdir $(1)))" \
	  --out $(4)/power_report.txt --registers $(4)/power_registers.tsv $(6)
endef

POWER_TILE_SIGNOFF = $(POWER_SIGNOFF)/$(POWER_TILE_NAME)
POWER_TOP_SIGNOFF = $(POWER_SIGNOFF)/$(POWER_TOP_NAME)
POWER_INPUTS = $(addprefix $(1)/,power/instances.tsv power/ports.sdc activity/activity.tcl \
  layout/final.odb parasitics/TT.spef report.json)

# tile
power-report-tile: $(POWER_TILE_OUT)/power_registers.tsv

$(POWER_TILE_OUT)/power_split.tsv: $(call POWER_INPUTS,$(POWER_TILE_SIGNOFF)) $(POWER_SPLIT_SCRIPT)
	$(call power_split,$(POWER_TILE_SIGNOFF),$@)

$(POWER_TILE_OUT)/power_registers.tsv: $(POWER_TILE_OUT)/power_split.tsv \
    $(call POWER_INPUTS,$(POWER_TILE_SIGNOFF)) $(POWER_REPORT_SCRIPT) FORCE
	$(call power_report,$(POWER_TILE_SIGNOFF),$(POWER_TILE_NETLIST),$<,$(POWER_TILE_OUT),clk_core,)

# top, with each tile at its own sign-off figure and the SRAM additions of the limits
power-report-top: $(POWER_TOP_OUT)/power_registers.tsv

$(POWER_TOP_OUT)/power_split.tsv: $(call POWER_INPUTS,$(POWER_TOP_SIGNOFF)) $(POWER_SPLIT_SCRIPT)
	$(call power_split,$(POWER_TOP_SIGNOFF),$@)

$(POWER_TOP_OUT)/power_registers.tsv: $(POWER_TOP_OUT)/power_split.tsv \
    $(call POWER_INPUTS,$(POWER_TOP_SIGNOFF)) $(POWER_TILE_SIGNOFF)/report.json $(POWER_LIMITS) $(POWER_REPORT_SCRIPT) FORCE
	$(call power_report,$(POWER_TOP_SIGNOFF),$(POWER_TOP_NETLIST),$<,$(POWER_TOP_OUT),clk_core clk_cfg,\
	  --tile-report $(POWER_TILE_SIGNOFF)/report.json --limits $(POWER_LIMITS))

# register duty and valid shares from the RTL on the workload
enable-duty: $(POWER_TILE_OUT)/power_registers.tsv $(POWER_TOP_OUT)/power_registers.tsv
	@mkdir -p $(POWER_DUTY_OUT)
	$(PYTHON) tests/enable_duty.py --rtl $(POWER_RTL) --build $(POWER_DUTY_OUT)/bench \
	  --verilate "$(SIM_VERILATE)" --jobs 2 --registers $^ --out $(POWER_DUTY_OUT)/enable_duty.txt

# Estimate of the current layouts' power at TT on the activity of an earlier
# sign-off run (POWER_EST_FROM), for judging a layout change without a new
# workload simulation: $(call power_estimate,SIGN-OFF FOLDER,DEF,SPEF,LEFS,CLOCKS,TABLE)
.PHONY: power-estimate-tile power-estimate-top
POWER_EST_FROM ?= $(BUILD)/signoff
POWER_EST_SCRIPT := flow/common/power_estimate.tcl
define power_estimate
	@mkdir -p $(dir $(6))
	@echo "power-estimate: $(2) on the activity of $(1), log in $(6:.tsv=.log)"
	@env LIB_FILES="$(TT_LIBS) $(wildcard $(1)/power/macro*.lib)" LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(4)" \
	  DEF=$(2) SPEF=$(3) PORTS_SDC=$(1)/power/ports.sdc ACTIVITY=$(1)/activity/activity.tcl CLOCKS="$(5)" \
	  REPORT=$(6) $(POWER_STA) $(POWER_EST_SCRIPT) > $(6:.tsv=.log) 2>&1 || { tail -5 $(6:.tsv=.log); exit 1; }
	@grep "^power_estimate:" $(6:.tsv=.log)
endef

power-estimate-tile:
	$(call power_estimate,$(POWER_EST_FROM)/$(POWER_TILE_NAME),$(TILE)/6_final.def,$(TILE)/6_final.spef,,clk_core 0.89285,$(TILE)/reports/power_estimate.tsv)

power-estimate-top:
	$(call power_estimate,$(POWER_EST_FROM)/$(POWER_TOP_NAME),$(TOP_BUILD)/6_final.def,$(TOP_BUILD)/6_final_slow.spef,$(TOP_SRAM_LEF) $(TOP_TILE_LEF),clk_core 0.89285 clk_cfg 10,$(TOP_BUILD)/reports/power_estimate.tsv)
