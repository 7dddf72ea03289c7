# =============================================================================
# sim.mk : four-state simulation of the top after reset
# =============================================================================

SIM         ?= poppy
SIM_THREADS ?= 4
BUILD       ?= build

XCHECK_OUT   := $(BUILD)/xcheck
XCHECK_FILES := tb/grout_xcheck_tb.sv tb/grout_xcheck_models.v \
                $(sort $(wildcard rtl/*.v)) models/fakeregfile_64x64.v

# The run fails on any unknown control output, so its exit status is the
# verdict; the log keeps the first lines that name the output.
.PHONY: xcheck
xcheck: $(XCHECK_FILES) rtl/grout_defs.vh
	@mkdir -p $(XCHECK_OUT)
	$(SIM) sim --threads $(SIM_THREADS) +incdir+rtl $(XCHECK_FILES) \
	    --top grout_xcheck_tb --seed 1 > $(XCHECK_OUT)/xcheck.log 2>&1 \
	    || { tail -n 20 $(XCHECK_OUT)/xcheck.log; exit 1; }
	@grep -q "XCHECK PASS" $(XCHECK_OUT)/xcheck.log || { tail -n 20 $(XCHECK_OUT)/xcheck.log; exit 1; }
	@tail -n 1 $(XCHECK_OUT)/xcheck.log

# The same run on the patched copy of a metal-only change
ifneq ($(ECO),)
XCHECK_ECO_OUT := $(BUILD)/xcheck-eco

.PHONY: xcheck-eco
xcheck-eco: $(ECO_SOURCE)/applied
	@mkdir -p $(XCHECK_ECO_OUT)
	cd $(ECO_SOURCE) && $(SIM) sim --threads $(SIM_THREADS) +incdir+rtl $(XCHECK_FILES) \
	    --top grout_xcheck_tb --seed 1 > $(abspath $(XCHECK_ECO_OUT))/xcheck.log 2>&1 \
	    || { tail -n 20 $(XCHECK_ECO_OUT)/xcheck.log; exit 1; }
	@grep -q "XCHECK PASS" $(XCHECK_ECO_OUT)/xcheck.log || { tail -n 20 $(XCHECK_ECO_OUT)/xcheck.log; exit 1; }
	@tail -n 1 $(XCHECK_ECO_OUT)/xcheck.log
endif
