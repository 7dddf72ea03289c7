# ============================================================================
# checks.mk : the project's own checks beside the sign-off command
# ============================================================================

include tools/checks.mk

BUILD        ?= build
PNR          ?= openroad
PYTHON       ?= python3
SIGNOFF_OUT  ?= $(BUILD)/signoff

# Layout stage under check: final, route, or an earlier one such as clock.
# CHECK_STAGE_<level> sets one level apart, and the reports of such a run
# go to the folder named by CHECK_RUN.
CHECK_STAGE  ?= final
CHECK_RUN    ?= $(CHECK_STAGE)
CHECK_OUT    := $(BUILD)/checks/$(CHECK_RUN)

# Layouts are read from the flow's folders unless a copy is named
LAYOUT_DIR     ?= $(BUILD)
CHECK_LEVELS   := grout_bank grout_engine grout_dir
CHECK_PARTS    := grout_bank grout_engine
PARTITION_LEFS := $(foreach level,$(CHECK_PARTS),$(LAYOUT_DIR)/$(level)/$(level).lef)
CHECKS_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
PNR_THREADS    ?= 4

# Limits of the specification. A run may pass tighter ones to see a check
# fail.
INSERTION_LIMIT  ?= 595
SKEW_LIMIT       ?= 100
CLOCK_SLEW_LIMIT ?=
FLAT_SLACK_LIMIT ?= 0
TARGET_LIMITS    ?=

# ----------------------------------------------------------------------------
# Inputs by stage
# ----------------------------------------------------------------------------

# final: the sign-off command's routed netlist and extracted parasitics of
# each level. route: the router's own netlist and extraction, which serves
# both corners because the kit has one set of RC rules. Earlier stages get
# both from their DEF, with placement estimates for the wires. Where an ECO
# has its own sign-off configuration, SIGNOFF_NAME_<level> names its run
# and CHECK_DEF_<level> its DEF.
check_stage_of = $(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE))
check_signoff_dir = $(SIGNOFF_OUT)/$(or $(SIGNOFF_NAME_$(1)),$(1))
check_stage_dir = $(BUILD)/checks/$(call check_stage_of,$(1))/$(1)
check_routed = $(filter final route,$(call check_stage_of,$(1)))

check_def        = $(or $(CHECK_DEF_$(1)),$(LAYOUT_DIR)/$(1)/$(if $(call check_routed,$(1)),final,$(call check_stage_of,$(1))).def)
check_netlist    = $(if $(filter final,$(call check_stage_of,$(1))),$(call check_signoff_dir,$(1))/layout/final.v,$(if \
                   $(call check_routed,$(1)),$(LAYOUT_DIR)/$(1)/final.v,$(call check_stage_dir,$(1))/netlist.v))
check_parasitics = $(if $(filter final,$(call check_stage_of,$(1))),$(call check_signoff_dir,$(1))/parasitics,$(call check_stage_dir,$(1)))
check_inputs     = $(if $(filter route,$(call check_stage_of,$(1))),$(call check_stage_dir,$(1))/SS.spef,$(call check_netlist,$(1)))

define prepare_routed
$(call check_stage_dir,$(1))/SS.spef: $(LAYOUT_DIR)/$(1)/final.spef $(LAYOUT_DIR)/$(1)/final.v
	@mkdir -p $$(@D)
	ln -sf $$(abspath $$<) $$(@D)/SS.spef
	ln -sf $$(abspath $$<) $$(@D)/FF.spef
endef

define prepare_placed
$(call check_stage_dir,$(1))/netlist.v: $(call check_def,$(1)) scripts/check_prepare.tcl scripts/check_kit.tcl
	@mkdir -p $$(@D)
	THREADS=$(PNR_THREADS) CHECK_OUT=$$(@D) CHECK_DEF=$$< CHECK_SDC=constraints/$(1).func.sdc \
	PARTITION_LEFS="$(if $(filter grout_dir,$(1)),$(PARTITION_LEFS))" \
	    $(PNR) -no_init -exit scripts/check_prepare.tcl > $$(@D)/prepare.log 2>&1 || \
	    { tail -n 20 $$(@D)/prepare.log; exit 1; }
endef

$(foreach level,$(CHECK_LEVELS),$(if $(filter route,$(call check_stage_of,$(level))),$(eval $(call prepare_routed,$(level))),$(if \
    $(filter final,$(call check_stage_of,$(level))),,$(eval $(call prepare_placed,$(level))))))

CHECK_INPUTS   := $(foreach level,$(CHECK_LEVELS),$(call check_inputs,$(level)))
CHECK_NETLISTS := $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)))

FLAT_ENV = THREADS=$(PNR_THREADS) $(foreach level,$(CHECK_LEVELS),NETLIST_$(level)=$(call check_netlist,$(level)) \
           PARASITICS_$(level)=$(call check_parasitics,$(level)))

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_MODELS := $(PLATFORM_DIR)/verilog/fakeram_256x128.v models/fakeregfile_64x64.v

scan_netlists_grout_bank   := $(call check_netlist,grout_bank)
scan_netlists_grout_engine := $(call check_netlist,grout_engine)
scan_netlists_grout_dir    := $(CHECK_NETLISTS)
scan_inputs_grout_bank     := $(call check_inputs,grout_bank)
scan_inputs_grout_engine   := $(call check_inputs,grout_engine)
scan_inputs_grout_dir      := $(CHECK_INPUTS)
scan_hclk_grout_dir        := 15
scan_through_grout_dir     := 0:u_engine/0 1:u_engine/1 2:u_engine/2 3:u_engine/3 4:u_engine/4 5:u_engine/5
scan_segments_grout_dir    := 6 7 8 9 10 11 12 13 14

# The longest chain of the top's ports may exceed their mean length by this
# many percent
scan_balance_grout_dir     := 10

# The chains are traced in the netlists under test unless scan_trace_LEVEL
# names others, such as an intact copy beside a doctored one. A fault of
# the trace fails the check after the simulation has run.
comma := ,
empty :=
space := $(empty) $(empty)

define scan_level
scan_trace_$(1) ?= $$(scan_netlists_$(1))

.PHONY: check-scan-$(1)
check-scan-$(1): $$(scan_inputs_$(1))
	@mkdir -p $(CHECK_OUT)/scan/$(1)
	@$(PYTHON) scripts/scan_chains.py --top $(1) --out $(CHECK_OUT)/scan/$(1) --hclk-chains "$(scan_hclk_$(1))" \
	    --through "$(scan_through_$(1))" --segment-chains "$(scan_segments_$(1))" \
	    $$(if $$(scan_balance_$(1)),--balance $$(scan_balance_$(1))) \
	    --chains-from $$(subst $$(space),$$(comma),$$(strip $$(scan_trace_$(1)))) \
	    $$(foreach netlist,$$(scan_netlists_$(1)),--netlist $$(netlist)); \
	trace=$$$$?; \
	$(call run_scan_sim,$(CHECK_OUT)/scan/$(1),$(CHECK_OUT)/scan/$(1)/cells.v $(SCAN_MODELS) \
	    $$(scan_netlists_$(1)) tb/scan/scan_shift_tb.sv,$(CHECK_OUT)/scan/$(1)/shift.log); \
	simulation=$$$$?; \
	grep -v "^warning" $(CHECK_OUT)/scan/$(1)/shift.log | grep -E "^(chain|MISMATCH|SCAN|ERROR)" | head -n 60; \
	grep -q "SCAN PASS" $(CHECK_OUT)/scan/$(1)/shift.log && test $$$$trace -eq 0 -a $$$$simulation -eq 0
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_level,$(level))))

.PHONY: check-scan
check-scan:
	@status=0; for level in $(CHECK_LEVELS); do $(CHECKS_MAKE) check-scan-$$level || status=1; done; exit $$status

# ----------------------------------------------------------------------------
# Flat timing of the assembly
# ----------------------------------------------------------------------------

# Once with the router's timer as it stands, which times a gate's inputs that
# carry one signal as switching together, and once with each input on its
# own as the sign-off timer does. Either run fails the check.
FLAT_SETTINGS      := joint single
FLAT_HOOKS_joint   :=
FLAT_HOOKS_single  := $(VIEW_TIMING_HOOKS)

define flat_run
.PHONY: check-flat-timing-$(1)
check-flat-timing-$(1): $(CHECK_INPUTS)
	@mkdir -p $(CHECK_OUT)/flat
	@$(FLAT_ENV) FLAT_CORNERS="slow fast" FLAT_SDC=constraints/grout_dir.func.sdc \
	FLAT_TIMING_HOOKS=$$(if $$(FLAT_HOOKS_$(1)),$$(abspath $$(FLAT_HOOKS_$(1)))) \
	FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT) FLAT_REPORT=$(CHECK_OUT)/flat/timing.$(1).txt \
	    $(PNR) -no_init -exit scripts/flat_timing.tcl > $(CHECK_OUT)/flat/timing.$(1).log 2>&1; \
	    status=$$$$?; grep -E "^(setup|hold|check|FLAT|# timer|connection|unconnected|unloaded|loaded )" $(CHECK_OUT)/flat/timing.$(1).txt || \
	    tail -n 20 $(CHECK_OUT)/flat/timing.$(1).log; test $$$$status -eq 0
endef
$(foreach setting,$(FLAT_SETTINGS),$(eval $(call flat_run,$(setting))))

.PHONY: check-flat-timing
check-flat-timing:
	@status=0; for setting in $(FLAT_SETTINGS); do $(CHECKS_MAKE) check-flat-timing-$$setting || status=1; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Targets that the sign-off command does not measure
# ----------------------------------------------------------------------------

# Clock checks one corner and mode a session: func at SS and FF for
# insertion delay, skew and slew, shift for slew alone
CLOCK_RUNS := func.slow func.fast shift.slow shift.fast

define clock_run
.PHONY: check-clock-$(1)
check-clock-$(1): $(CHECK_INPUTS)
	@mkdir -p $(CHECK_OUT)/flat
	@$(FLAT_ENV) FLAT_CORNERS=$(word 2,$(subst ., ,$(1))) FLAT_MODE=$(word 1,$(subst ., ,$(1))) \
	FLAT_SDC=constraints/grout_dir.$(word 1,$(subst ., ,$(1))).sdc \
	INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) CLOCK_SLEW_LIMIT="$(CLOCK_SLEW_LIMIT)" \
	FLAT_REPORT=$(CHECK_OUT)/flat/clock.$(1).txt \
	    $(PNR) -no_init -exit scripts/flat_clock.tcl > $(CHECK_OUT)/flat/clock.$(1).log 2>&1; \
	    status=$$$$?; grep -E "^(clk|hclk|clock|MISS|FLAT|worst|no set| +[0-9.]+ ps)" $(CHECK_OUT)/flat/clock.$(1).txt || \
	    tail -n 20 $(CHECK_OUT)/flat/clock.$(1).log; test $$$$status -eq 0
endef
$(foreach run,$(CLOCK_RUNS),$(eval $(call clock_run,$(run))))

# The insertion delay table per partition is a hand-off file of both corners
.PHONY: check-clock
check-clock:
	@status=0; for run in $(CLOCK_RUNS); do $(CHECKS_MAKE) check-clock-$$run || status=1; done; \
	{ sed -n '2,7p' $(CHECK_OUT)/flat/clock.func.slow.txt; echo; \
	  for corner in slow fast; do sed -n '/^# clock insertion delay/,/^worst boundary/p' \
	    $(CHECK_OUT)/flat/clock.func.$$corner.txt; echo; done; } > $(CHECK_OUT)/insertion_delay.txt; \
	echo "insertion delay table: $(CHECK_OUT)/insertion_delay.txt"; exit $$status

.PHONY: check-layout-targets
check-layout-targets:
	@mkdir -p $(CHECK_OUT)
	$(PYTHON) scripts/check_targets.py --report $(CHECK_OUT)/targets.txt --lef $(PARTITION_LEFS) \
	    $(foreach level,$(CHECK_PARTS),--floorplan $(level) $(LAYOUT_DIR)/$(level)/floorplan.def) \
	    $(foreach level,$(CHECK_LEVELS),--layout $(level) $(call check_def,$(level))) $(TARGET_LIMITS)

.PHONY: check-targets
check-targets:
	@status=0; for target in check-layout-targets check-clock; do \
	    $(CHECKS_MAKE) $$target || status=1; done; exit $$status

# ----------------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------------

# Every check runs, a failed one too, and the summary names each
.PHONY: own-checks
own-checks:
	@failed=""; for target in check-scan check-flat-timing check-targets check-port-spread check-drop check-bump-die; do \
	    $(CHECKS_MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# ----------------------------------------------------------------------------
# Setup and hold requirement at one SRAM macro input
# ----------------------------------------------------------------------------
# A report, not a check: the bank's routed netlist timed under MACRO_SDC,
# with the library setup and hold requirement at MACRO_PIN and the worst
# slack to it, at SS and FF. MACRO_TAG names the report, so that the same
# pin under two SDCs can be set side by side.
MACRO_PIN ?= u_sharer_pipe.g_macro[0].u_sram.u_ram/we_in
MACRO_SDC ?= constraints/grout_bank.func.sdc
MACRO_TAG ?= committed

.PHONY: macro-window
macro-window:
	@mkdir -p $(CHECK_OUT)
	@NETLIST=$(call check_netlist,grout_bank) PARASITICS=$(call check_parasitics,grout_bank) \
	SDC=$(MACRO_SDC) PIN='$(MACRO_PIN)' CORNERS="slow fast" THREADS=$(PNR_THREADS) \
	CLK_PERIOD=$(CLK_PERIOD) REPORT=$(CHECK_OUT)/macro_window.$(MACRO_TAG).txt \
	    $(PNR) -no_init -exit scripts/macro_window.tcl > $(CHECK_OUT)/macro_window.$(MACRO_TAG).log 2>&1 || \
	    { tail -n 20 $(CHECK_OUT)/macro_window.$(MACRO_TAG).log; exit 1; }
	@cat $(CHECK_OUT)/macro_window.$(MACRO_TAG).txt

# ----------------------------------------------------------------------------
# Clock arrival of each port register
# ----------------------------------------------------------------------------
# The report: PORT_LEVEL's port registers on PORT_CLOCK at PORT_CORNER,
# latest first, with the cell that drives each clock pin, from the flow's
# routed DEF and the sign-off run's extraction of that corner. PORT_ROWS
# limits the rows (0: all).
PORT_LEVEL  ?= grout_dir
PORT_CLOCK  ?= clk
PORT_CORNER ?= slow
PORT_ROWS   ?= 40
PORT_TAG_slow := SS
PORT_TAG_fast := FF
PORT_SPEF   ?= $(call check_signoff_dir,$(PORT_LEVEL))/parasitics/$(PORT_TAG_$(PORT_CORNER)).spef
PORT_SDC    ?= constraints/$(PORT_LEVEL).func.sdc
PORT_LEFS_grout_bank   := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PORT_LEFS_grout_engine :=
PORT_LEFS_grout_dir    := $(PORT_LEFS_grout_bank) $(PARTITION_LEFS)
# The macros have one view for both corners, the partitions one per corner
port_libs_grout_bank   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
port_libs_grout_engine =
port_libs_grout_dir    = $(foreach level,$(CHECK_PARTS),$(LAYOUT_DIR)/$(level)/$(level).$(1).lib)

.PHONY: port-spread
port-spread:
	@mkdir -p $(CHECK_OUT)
	@CLK_PERIOD=$(CLK_PERIOD) LEVEL=$(PORT_LEVEL) CORNER=$(PORT_CORNER) SDC=$(PORT_SDC) \
	CLOCK_DEF=$(LAYOUT_DIR)/$(PORT_LEVEL)/final.def SPEF=$(PORT_SPEF) EXTRA_LEFS="$(PORT_LEFS_$(PORT_LEVEL))" \
	EXTRA_LIBS="$(call port_libs_$(PORT_LEVEL),$(PORT_CORNER))" PORT_CLOCK=$(PORT_CLOCK) PORT_ROWS=$(PORT_ROWS) \
	REPORT=$(CHECK_OUT)/port_spread.$(PORT_LEVEL).$(PORT_CORNER).txt \
	    $(PNR) -no_init -exit scripts/port_spread.tcl > $(CHECK_OUT)/port_spread.$(PORT_LEVEL).$(PORT_CORNER).log 2>&1 || \
	    { tail -n 20 $(CHECK_OUT)/port_spread.$(PORT_LEVEL).$(PORT_CORNER).log; exit 1; }
	@cat $(CHECK_OUT)/port_spread.$(PORT_LEVEL).$(PORT_CORNER).txt

# The check: every port register of each level within PORT_SPREAD_LIMIT ps
# of the mean arrival of its clock's flip-flops, early or late, at SS and
# at FF (design specification, section 6.3), on the layout under check
PORT_SPREAD_LIMIT ?= 15
PORT_CORNERS      := slow fast

define port_spread_run
.PHONY: check-port-spread-$(1)-$(2)
check-port-spread-$(1)-$(2): $(call check_inputs,$(1))
	@mkdir -p $(CHECK_OUT)/ports
	@CLK_PERIOD=$(CLK_PERIOD) LEVEL=$(1) CORNER=$(2) SDC=constraints/$(1).func.sdc CLOCK_DEF=$(call check_def,$(1)) \
	SPEF=$(call check_parasitics,$(1))/$(PORT_TAG_$(2)).spef EXTRA_LEFS="$(PORT_LEFS_$(1))" \
	EXTRA_LIBS="$(call port_libs_$(1),$(2))" PORT_CLOCK=clk PORT_ROWS=20 PORT_SPREAD_LIMIT=$(PORT_SPREAD_LIMIT) \
	REPORT=$(CHECK_OUT)/ports/spread.$(1).$(2).txt \
	    $(PNR) -no_init -exit scripts/port_spread.tcl > $(CHECK_OUT)/ports/spread.$(1).$(2).log 2>&1; \
	    status=$$$$?; sed -n '/^# port registers about/,$$$$p' $(CHECK_OUT)/ports/spread.$(1).$(2).txt 2>/dev/null | \
	    grep -E "^(#|clk|hclk|MISS|PORT SPREAD)" | head -n 30 | grep . || tail -n 20 $(CHECK_OUT)/ports/spread.$(1).$(2).log; \
	    test $$$$status -eq 0
endef
$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(PORT_CORNERS),$(eval $(call port_spread_run,$(level),$(corner)))))

.PHONY: check-port-spread
check-port-spread:
	@status=0; for level in $(CHECK_LEVELS); do for corner in $(PORT_CORNERS); do \
	    $(CHECKS_MAKE) check-port-spread-$$level-$$corner || status=1; done; done; exit $$status

# ----------------------------------------------------------------------------
# The top's static drop at 1066.7 MHz
# ----------------------------------------------------------------------------
# The sign-off command judges each level's drop against its share of the
# specification's 3%. Release 2.1 set the top's drop at 1066.7 MHz, the
# grade with the most current, to at most DROP_LIMIT percent of VDD on each
# rail. The check reads both rails' figures from the sign-off run of that
# grade, DROP_RUN, at either grade's own checks.
DROP_LIMIT ?= 1.80
DROP_RUN   ?= $(SIGNOFF_OUT)/grout_dir$(GRADE_SUFFIX_1067)

.PHONY: check-drop
check-drop:
	@mkdir -p $(CHECK_OUT)
	@$(PYTHON) scripts/check_drop.py --run $(DROP_RUN)/report.json --limit $(DROP_LIMIT) \
	    --report $(CHECK_OUT)/drop.txt
