# =============================================================================
# checks.mk : simulator command of the scan shift check
# =============================================================================

SIM         ?= poppy
SIM_THREADS ?= 4

# Zero-delay run of a netlist with the kit's cell models; $error exits 1.
# run_scan_sim SETUP_DIR FILES LOG
define run_scan_sim
$(SIM) sim --threads $(SIM_THREADS) -nospecify +incdir+$(1) $(2) \
    --top scan_shift_tb --seed 1 > $(3) 2>&1
endef
