# =============================================================================
# checks.mk : simulator command of the scan shift check
# =============================================================================

SIM              ?= poppy
SIM_THREADS      ?= 4
SCAN_SIM_SECONDS ?= 1800

# Zero-delay run of a netlist with the kit's cell models. $error exits 1,
# and a run past the time limit is stopped and fails.
# run_scan_sim SETUP_DIR FILES LOG
define run_scan_sim
timeout $(SCAN_SIM_SECONDS) $(SIM) sim --threads $(SIM_THREADS) -nospecify +incdir+$(1) $(2) \
    --top scan_shift_tb --seed 1 > $(3) 2>&1
endef
