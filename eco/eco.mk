# ============================================================================
# eco.mk : metal-only ECO on the routed top
# ============================================================================

# The frozen design is built by the rules of the flow. A change NAME (make
# ECO=NAME) is a set of patches under eco/NAME, applied to a copy of the RTL
# and testbench, and a script eco/NAME/grout_dir.tcl that rewires spare cells
# of the routed top in metal only, judged by signoff/grout_dir_eco.toml and
# designs/grout_dir_eco.json. The partitions are not touched. Release 1.2
# was made this way (ECO=zero_enable_store) and has since been folded into
# the RTL. Its patches, script, sign-off configuration and design
# description stay in eco/zero_enable_store for reference: they run at
# commit 30507a2, where the configuration and description stood in signoff/
# and designs/. No later layout needs them, and neither the build nor CI
# reads them.
ECO_PATCHES   := $(addprefix eco/$(ECO)/,rtl.patch model.patch bench.patch)
ECO_SCRIPT    := eco/$(ECO)/grout_dir.tcl
ECO_LEVEL_DIR := $(ECO_BUILD)/grout_dir

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(wildcard rtl/*.v rtl/*.vh tb/*.sv tb/*.v models/*.v)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -a rtl tb models $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

.PHONY: eco-source eco-synth
eco-source: $(ECO_SOURCE)/applied
eco-synth: $(ECO_SYNTH_OUT)/grout_dir/synth.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ECO_ENV = LEVEL=grout_dir LEVEL_DIR=$(abspath $(ECO_LEVEL_DIR)) THREADS=$(PNR_THREADS) CORNERS="slow fast" \
          PNR_HOOKS=$(if $(PNR_HOOKS),$(abspath $(PNR_HOOKS))) SDC=$(abspath $(SDC_grout_dir)) \
          NETLIST=$(abspath $(NETLIST_grout_dir)) ABSTRACTS="$(abspath $(ABSTRACTS))" BANK_DEF=$(abspath $(BANK_DEF))

$(ECO_LEVEL_DIR)/route_detail.odb: $(BUILD)/grout_dir/final.odb $(ECO_SCRIPT) flow/lib/run_metal_eco.tcl \
        flow/lib/eco_edit.tcl
	@mkdir -p $(ECO_LEVEL_DIR)/logs
	@rm -f $@
	$(ECO_ENV) BASE_DB=$(abspath $<) ECO_SCRIPT=$(abspath $(ECO_SCRIPT)) \
	    $(PNR) -no_init -exit flow/lib/run_metal_eco.tcl > $(ECO_LEVEL_DIR)/logs/route_detail.log 2>&1 || \
	    { rm -f $@; grep -E "ERROR|Error" $(ECO_LEVEL_DIR)/logs/route_detail.log | tail -n 20; exit 1; }
	@grep -hE "FLW-00(4[01]|7[0-9])" $(ECO_LEVEL_DIR)/logs/route_detail.log || true

$(ECO_LEVEL_DIR)/final.odb $(ECO_LEVEL_DIR)/final.def $(ECO_LEVEL_DIR)/final.v $(ECO_LEVEL_DIR)/final.spef &: \
        $(ECO_LEVEL_DIR)/route_detail.odb flow/lib/run_final.tcl
	@rm -f $(ECO_LEVEL_DIR)/final.odb
	$(ECO_ENV) FINAL_SOURCE=route_detail $(PNR) -no_init -exit flow/lib/run_final.tcl > $(ECO_LEVEL_DIR)/logs/final.log 2>&1 || \
	    { rm -f $(ECO_LEVEL_DIR)/final.odb; grep -E "ERROR|Error" $(ECO_LEVEL_DIR)/logs/final.log | tail -n 20; exit 1; }

$(ECO_LEVEL_DIR)/final.gds: $(ECO_LEVEL_DIR)/final.def flow/lib/write_gds.py $(GDS_BLOCKS_grout_dir)
	KLAYOUT_TECH=$(KLAYOUT_TECH) GDS_LEFS="$(abspath $(CELL_LEFS) $(PICTURE_LEFS_grout_dir))" \
	GDS_CELLS="$(CELL_GDS)" GDS_BLOCKS="$(abspath $(GDS_BLOCKS_grout_dir))" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	    $(PYTHON_EXE) flow/lib/write_gds.py $< $@ > $(ECO_LEVEL_DIR)/logs/gds.log 2>&1 || \
	    { rm -f $@; tail -n 20 $(ECO_LEVEL_DIR)/logs/gds.log; exit 1; }
	@tail -n 1 $(ECO_LEVEL_DIR)/logs/gds.log

$(ECO_LEVEL_DIR)/pictures/final.png: $(ECO_LEVEL_DIR)/final.def scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	PICTURE_LEFS="$(PICTURE_LEFS_grout_dir)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl > $(ECO_LEVEL_DIR)/logs/picture_final.log 2>&1

# The change's window (x0 y0 x1 y1, um) and the spare cells it uses, with the
# rerouted nets highlighted and other signal wires hidden
ECO_PICTURE_AREA       ?= 0 0 226 339
ECO_PICTURE_CELLS      ?= spare_*
ECO_PICTURE_RESOLUTION ?= 0.04

$(ECO_LEVEL_DIR)/pictures/change.png: $(ECO_LEVEL_DIR)/final.def $(ECO_LEVEL_DIR)/route_detail.odb scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	PICTURE_NETS=$(ECO_LEVEL_DIR)/reports/eco.nets.txt PICTURE_CELLS="$(ECO_PICTURE_CELLS)" \
	PICTURE_LEFS="$(PICTURE_LEFS_grout_dir)" PICTURE_RESOLUTION=$(ECO_PICTURE_RESOLUTION) \
	    $(OPENROAD) -gui -no_init -no_splash -exit scripts/picture.tcl > $(ECO_LEVEL_DIR)/logs/picture_change.log 2>&1 || \
	    { tail -n 20 $(ECO_LEVEL_DIR)/logs/picture_change.log; exit 1; }

.PHONY: eco-pictures
eco-pictures: $(ECO_LEVEL_DIR)/pictures/final.png $(ECO_LEVEL_DIR)/pictures/change.png

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_LEVEL_DIR)/final.odb
eco-gds: $(ECO_LEVEL_DIR)/final.gds

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-eco release-eco own-checks-eco bench-eco
signoff-eco: $(ECO_LEVEL_DIR)/final.gds $(ECO_SYNTH_OUT)/grout_dir/synth.v
	signoff run signoff/grout_dir_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/grout_dir_eco

release-eco: $(ECO_SOURCE)/applied
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/grout_dir_eco.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/release-grout_dir_eco \
	    > $(BUILD)/signoff/release-grout_dir_eco.log 2>&1; status=$$?; \
	    tail -n 1 $(BUILD)/signoff/release-grout_dir_eco.log; exit $$status

# The own checks on the assembly with the changed top
own-checks-eco:
	$(MAKE) --no-print-directory own-checks CHECK_RUN=eco SIGNOFF_NAME_grout_dir=grout_dir_eco \
	    CHECK_DEF_grout_dir=$(ECO_LEVEL_DIR)/final.def

# The patched design's bench, coverage and mutants, for CI
bench-eco: $(ECO_SOURCE)/applied
	signoff run signoff/grout_dir_eco.toml --only design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci-grout_dir_eco
