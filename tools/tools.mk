# =============================================================================
# tools.mk : tool commands, synthesis and equivalence rules
# =============================================================================

BUILD ?= build

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------
SYNTH         ?= gatesyn
PNR           ?= laypnr
SIM           ?= poppy
EQUIV         ?= eqcheck

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 4

# laypnr's own options, which the flow reads through this hook
PNR_HOOKS     ?= tools/pnr_hooks.tcl

# laypnr's timer settings for the hand-off views and their read-back
VIEW_TIMING_HOOKS ?= tools/view_timing.tcl

SIM_THREADS   ?= 4
EQUIV_THREADS ?= 8

# -----------------------------------------------------------------------------
# Sources by level
# -----------------------------------------------------------------------------
RTL_SHARED       := rtl/grout_clock_gate.v rtl/grout_sync.v rtl/grout_reset_sync.v \
                    rtl/grout_sram_sharer.v rtl/grout_sram_dirty.v
RTL_grout_bank   := rtl/grout_bank.v $(sort $(wildcard rtl/bank_*.v)) $(RTL_SHARED)
RTL_grout_engine := rtl/grout_engine.v $(sort $(wildcard rtl/engine_*.v)) $(RTL_SHARED)
RTL_grout_dir    := rtl/grout_dir.v $(sort $(wildcard rtl/top_*.v)) $(RTL_SHARED) \
                    rtl/grout_bank.v rtl/grout_engine.v

# The top is built with the partitions as black boxes.
BOXES_grout_bank   :=
BOXES_grout_engine :=
BOXES_grout_dir    := grout_bank grout_engine

CLOCKS_grout_bank   := clk
CLOCKS_grout_engine := clk
CLOCKS_grout_dir    := clk hclk

RESETS_grout_bank   := rst_n
RESETS_grout_engine := rst_n
RESETS_grout_dir    := rst_n hresetn

SYNTH_OUT := $(BUILD)/synth
SYNTH_LEVELS := grout_bank grout_engine grout_dir

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
define synth_level
$(SYNTH_OUT)/$(1)/synth.v: $(RTL_$(1)) rtl/grout_defs.vh tools/synth.tcl \
        constraints/$(1).func.sdc constraints/$(1).ports.sdc constraints/grout_shared.sdc constraints/grout_grade.sdc
	@mkdir -p $$(@D)
	@rm -f $$@
	$(SYNTH) --run-record $$(@D)/run.json tools/synth.tcl $(1) $$(@D) \
	    constraints/$(1).func.sdc $(SYNTH_THREADS) "$(BOXES_$(1))" $(RTL_$(1)) \
	    > $$(@D)/synth.log 2>&1 || { tail -n 30 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log

.PHONY: synth-$(1)
synth-$(1): $(SYNTH_OUT)/$(1)/synth.v
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth
synth: $(foreach level,$(SYNTH_LEVELS),synth-$(level))

# Synthesis of the top from a patched copy of the RTL, for a metal-only ECO.
# ECO_SOURCE and ECO_SYNTH_OUT come from the Makefile.
ifneq ($(ECO),)
$(ECO_SYNTH_OUT)/grout_dir/synth.v: $(ECO_SOURCE)/applied tools/synth.tcl \
        constraints/grout_dir.func.sdc constraints/grout_dir.ports.sdc constraints/grout_shared.sdc
	@mkdir -p $(@D)
	@rm -f $@
	$(SYNTH) --run-record $(@D)/run.json tools/synth.tcl grout_dir $(@D) \
	    constraints/grout_dir.func.sdc $(SYNTH_THREADS) "$(BOXES_grout_dir)" $(addprefix $(ECO_SOURCE)/,$(RTL_grout_dir)) \
	    > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
endif

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The netlist under proof is the synthesized one until the layout flow sets
# EQUIV_NETLIST_<level> to its last netlist.
EQUIV_NETLIST_grout_bank   ?= $(SYNTH_OUT)/grout_bank/synth.v
EQUIV_NETLIST_grout_engine ?= $(SYNTH_OUT)/grout_engine/synth.v
EQUIV_NETLIST_grout_dir    ?= $(SYNTH_OUT)/grout_dir/synth.v

define equiv_level
.PHONY: equiv-$(1)
equiv-$(1): $$(EQUIV_NETLIST_$(1))
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh $(1) $$(EQUIV_NETLIST_$(1)) $(SYNTH_OUT)/$(1)/stages \
	    $(SYNTH_OUT)/$(1)/equiv $(EQUIV_THREADS) "$(CLOCKS_$(1))" "$(BOXES_$(1))" "$(RESETS_$(1))" \
	    $(RTL_$(1))
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call equiv_level,$(level))))

.PHONY: equiv
equiv: $(foreach level,$(SYNTH_LEVELS),equiv-$(level))
