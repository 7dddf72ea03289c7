# ==========================================================================
# Makefile : GROUT-DIR build, checks and sign-off
# ==========================================================================

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 4
LEVELS  := grout_bank grout_engine grout_dir

# Speed grades. The layout is closed at the faster one, and every level is
# judged at both. The constraints read the grade's clk period in ps.
GRADES            := 937 1067
GRADE_PERIOD_937  := 1066.6
GRADE_PERIOD_1067 := 937.5
GRADE_SUFFIX_937  :=
GRADE_SUFFIX_1067 := _1067
LAYOUT_GRADE      := 1067
CLK_PERIOD        ?= $(GRADE_PERIOD_$(LAYOUT_GRADE))
export CLK_PERIOD

# Sign-off configurations, partitions first
PARTITION_CONFIGS := $(foreach grade,$(GRADES),$(addsuffix $(GRADE_SUFFIX_$(grade)),grout_bank grout_engine))
TOP_CONFIGS       := $(foreach grade,$(GRADES),grout_dir$(GRADE_SUFFIX_$(grade)))
CONFIGS           := $(PARTITION_CONFIGS) $(TOP_CONFIGS)

# A metal-only ECO on the routed top is prepared under eco/NAME when one is
# needed, and ECO names it
ECO           ?=
ECO_BUILD     := $(BUILD)/eco
ECO_SOURCE    := $(ECO_BUILD)/src
ECO_SYNTH_OUT := $(ECO_BUILD)/synth

# Tool commands, synthesis and simulation rules
include tools/tools.mk
include tools/sim.mk

# Layout flow
include flow/flow.mk

# Metal-only ECO on the routed top
ifneq ($(ECO),)
include eco/eco.mk
endif

# Own checks beside the sign-off command
include scripts/checks.mk

# Protocol models, run outside CI
include protocol/protocol.mk

.PHONY: help signoff

help:
	@echo "make ci          the landing checks (what .ci/run calls)"
	@echo "make synth       synthesis of every level"
	@echo "make place       every level through detailed placement"
	@echo "make model       protocol models"
	@echo "make signoff     every level to GDS, the sign-off command on each, then the own checks"
	@echo "make release     the sign-off command's release bars on every level"
	@echo "make handoff     the hand-off views of every level, checked and read back"
	@echo "make own-checks  scan shift, flat timing and the other own checks"

# --------------------------------------------------------------------------
# Sign-off command
# --------------------------------------------------------------------------

.PHONY: lock lock-configs bench bench-grout_bank bench-grout_engine early-grout_bank early-grout_engine early-grout_dir

lock:
	signoff lock

# The lock of every configuration, both grades
lock-configs:
	@mkdir -p $(BUILD)/signoff
	@status=0; for config in $(CONFIGS); do \
	    signoff run signoff/$$config.toml --only lock --out $(BUILD)/signoff/lock-$$config \
	        > $(BUILD)/signoff/lock-$$config.log 2>&1 || status=1; \
	    echo "$$config: $$(tail -n 1 $(BUILD)/signoff/lock-$$config.log)"; \
	done; exit $$status

# Design, bench, coverage and mutants once per level, since both grades share
# the RTL and the testbench
bench:
	signoff run signoff/grout_dir.toml --only design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci-grout_dir

bench-grout_bank:
	signoff run signoff/grout_bank.toml --only design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci-grout_bank

bench-grout_engine:
	signoff run signoff/grout_engine.toml --only design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci-grout_engine

# The design descriptions of the faster grade are generated from the others
.PHONY: grade-designs check-grade-designs
grade-designs:
	python3 scripts/grade_designs.py

check-grade-designs:
	python3 scripts/grade_designs.py --check

# The early checks run at the layout's own grade. The bank is judged on its
# placed DEF, the others on their netlists.
early-grout_bank: $(BUILD)/grout_bank/place_global.def
	signoff run signoff/grout_bank$(GRADE_SUFFIX_$(LAYOUT_GRADE)).toml --early $< --out $(BUILD)/signoff/early-grout_bank

early-grout_engine: $(BUILD)/synth/grout_engine/synth.v
	signoff run signoff/grout_engine$(GRADE_SUFFIX_$(LAYOUT_GRADE)).toml --early $< --out $(BUILD)/signoff/early-grout_engine

early-grout_dir: $(BUILD)/synth/grout_dir/synth.v
	signoff run signoff/grout_dir$(GRADE_SUFFIX_$(LAYOUT_GRADE)).toml --early $< --out $(BUILD)/signoff/early-grout_dir

# --------------------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------------------

.PHONY: ci ci-place ci-equiv

# The bank's placed netlist, scan flops included, against the RTL.
ci-equiv: $(BUILD)/grout_bank/place_global.def
	$(MAKE) --no-print-directory equiv-grout_bank EQUIV_NETLIST_grout_bank=$(BUILD)/grout_bank/place_global.v

ci-place: place_global-grout_bank floorplan-check-grout_bank

CI_STEPS := lock lock-configs check-grade-designs check-bump-sources xcheck bench bench-grout_bank bench-grout_engine \
            ci-place ci-equiv early-grout_bank early-grout_engine early-grout_dir

ci:
	BUILD=$(BUILD) scripts/ci_steps.sh $(CI_STEPS)

# --------------------------------------------------------------------------
# Full sign-off
# --------------------------------------------------------------------------

# Every level from the committed files to GDS, partitions first, then the
# sign-off command on each level at both grades and the own checks at both.
# The four partition runs go side by side with the top's layout, and the two
# top runs side by side after them. Every step runs, a failed one too.
PARTITION_SIGNOFF_JOBS ?= 3
TOP_SIGNOFF_JOBS       ?= 6

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 5 SIGNOFF_JOBS=$(PARTITION_SIGNOFF_JOBS) \
	    $(foreach config,$(PARTITION_CONFIGS),signoff-$(config)) gds-grout_dir || status=1; \
	$(MAKE) --no-print-directory -k -j 2 SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS) \
	    $(foreach config,$(TOP_CONFIGS),signoff-$(config)) || status=1; \
	$(MAKE) --no-print-directory -k -j 2 $(foreach grade,$(GRADES),own-checks-$(grade)) || status=1; \
	exit $$status

# The configurations of the faster grade judge the same layouts
define grade_signoff
.PHONY: signoff-$(1)$(GRADE_SUFFIX_1067)
signoff-$(1)$(GRADE_SUFFIX_1067): $(BUILD)/$(1)/final.gds
	signoff run signoff/$(1)$(GRADE_SUFFIX_1067).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)$(GRADE_SUFFIX_1067)
endef
$(foreach level,$(LEVELS),$(eval $(call grade_signoff,$(level))))

# The own checks of one grade, in a folder of their own
.PHONY: $(foreach grade,$(GRADES),own-checks-$(grade))
$(foreach grade,$(GRADES),own-checks-$(grade)):
	$(MAKE) --no-print-directory own-checks CLK_PERIOD=$(GRADE_PERIOD_$(@:own-checks-%=%)) \
	    CHECK_RUN=final-$(@:own-checks-%=%) \
	    $(foreach level,$(LEVELS),SIGNOFF_NAME_$(level)=$(level)$(GRADE_SUFFIX_$(@:own-checks-%=%)))

# The release bars on every configuration, the partitions side by side and
# then the tops, on the layouts that make signoff built. An open item fails
# a release run.
.PHONY: release $(foreach config,$(CONFIGS),release-$(config))
$(foreach config,$(CONFIGS),release-$(config)):
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/$(@:release-%=%).toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$@ \
	    > $(BUILD)/signoff/$@.log 2>&1; status=$$?; tail -n 1 $(BUILD)/signoff/$@.log; exit $$status

release:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 4 SIGNOFF_JOBS=$(PARTITION_SIGNOFF_JOBS) \
	    $(foreach config,$(PARTITION_CONFIGS),release-$(config)) || status=1; \
	$(MAKE) --no-print-directory -k -j 2 SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS) \
	    $(foreach config,$(TOP_CONFIGS),release-$(config)) || status=1; \
	exit $$status

# Figures of builds side by side for the run records, as LABEL=BUILD pairs,
# after the columns of committed run records, as LABEL=FILE pairs
RELEASE_TABLE_BUILDS  ?= 2.2=$(BUILD)
RELEASE_TABLE_RECORDS ?=

.PHONY: release-table
release-table:
	python3 scripts/release_table.py $(foreach record,$(RELEASE_TABLE_RECORDS),--record $(record)) \
	    $(foreach build,$(RELEASE_TABLE_BUILDS),--build $(build))

# --------------------------------------------------------------------------
# IR feed points at the bumps
# --------------------------------------------------------------------------

# The top's die as its floorplan stage prints it. check-bump-die holds it to
# the top's floorplan, so it runs with the own checks and not in CI.
BUMP_DIE     := 225.99 338.85
BUMP_SOURCES := signoff/grout_dir.sources.toml
BUMP_DEF     ?= $(BUILD)/grout_dir/floorplan.def

.PHONY: bump-sources check-bump-sources check-bump-die
check-bump-die:
	python3 scripts/bump_sources.py --rule flow/grout_dir/bumps.tcl --die $(BUMP_DIE) --floorplan $(BUMP_DEF)

bump-sources:
	python3 scripts/bump_sources.py --rule flow/grout_dir/bumps.tcl --die $(BUMP_DIE) --out $(BUMP_SOURCES)

check-bump-sources:
	@scratch=$$(mktemp) && trap 'rm -f $$scratch' EXIT && \
	python3 scripts/bump_sources.py --rule flow/grout_dir/bumps.tcl --die $(BUMP_DIE) --out $$scratch && \
	diff -u $(BUMP_SOURCES) $$scratch || { echo "$(BUMP_SOURCES) differs from the bump rule: run make bump-sources"; exit 1; }

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# Each level's views come from its final layout and its sign-off run as they
# stand. The layout files are held old, so that no layout stage runs again
# here: make signoff brings them up to date first.
HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# Each level's layout and its sign-off run of the faster grade, whose
# parasitics are the same at both grades
HANDOFF_LAYOUT_grout_bank    := $(BUILD)/grout_bank
HANDOFF_LAYOUT_grout_engine  := $(BUILD)/grout_engine
HANDOFF_LAYOUT_grout_dir     := $(BUILD)/grout_dir
HANDOFF_SIGNOFF_grout_bank   := $(BUILD)/signoff/grout_bank_1067
HANDOFF_SIGNOFF_grout_engine := $(BUILD)/signoff/grout_engine_1067
HANDOFF_SIGNOFF_grout_dir    := $(BUILD)/signoff/grout_dir_1067

HANDOFF_HELD    := $(foreach level,$(LEVELS),$(foreach file,final.odb final.def final.v final.spef final.gds, \
                   -o $(HANDOFF_LAYOUT_$(level))/$(file)))

CORNER_TAG_slow    := SS
CORNER_TAG_typical := TT
CORNER_TAG_fast    := FF

# File names of one level's views in its hand-off folder. The constraints
# come for each mode and grade, and the other views serve both grades.
handoff_views = $(1).gds $(1).v $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1).$(corner).lib $(1).$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(GRADES),$(1).$(mode)$(GRADE_SUFFIX_$(grade)).sdc))

# The top's views are timed with the partitions' own hand-off views
HANDOFF_ABSTRACTS_grout_bank   :=
HANDOFF_ABSTRACTS_grout_engine :=
HANDOFF_ABSTRACTS_grout_dir    := $(HANDOFF)/grout_bank/grout_bank.lef $(HANDOFF)/grout_engine/grout_engine.lef

# view_session LEVEL CORNERS SDC LOG [VIEW_SDC [CLK_PERIOD]], as one shell command
view_session = $(if $(6),CLK_PERIOD=$(6)) LEVEL=$(1) LEVEL_DIR=$(abspath $(HANDOFF_LAYOUT_$(1))) VIEW_DIR=$(abspath $(HANDOFF)/$(1)) \
    THREADS=$(PNR_THREADS) CORNERS="$(2)" SDC=$(abspath $(3)) PARASITICS=$(abspath $(HANDOFF_SIGNOFF_$(1))/parasitics) \
    ABSTRACTS="$(abspath $(HANDOFF_ABSTRACTS_$(1)))" $(if $(5),VIEW_SDC=$(5)) \
    VIEW_TIMING_HOOKS=$(if $(VIEW_TIMING_HOOKS),$(abspath $(VIEW_TIMING_HOOKS))) \
    $(PNR) -no_init -exit flow/lib/run_abstract.tcl > $(HANDOFF)/logs/$(4).log 2>&1 || \
    { tail -n 20 $(HANDOFF)/logs/$(4).log; exit 1; }

define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_LAYOUT_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_SIGNOFF_$(1))/layout/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1).$(corner).spef: $(HANDOFF_SIGNOFF_$(1))/parasitics/$(CORNER_TAG_$(corner)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
)

# Abstract and Liberty, one session a corner, from the sign-off parasitics
$(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(corner).lib) &: \
        $(HANDOFF_LAYOUT_$(1))/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF_$(1))/parasitics/$(CORNER_TAG_$(corner)).spef) \
        flow/lib/run_abstract.tcl $$(LEVEL_SDC_$(1)) $(HANDOFF_ABSTRACTS_$(1)) $(VIEW_TIMING_HOOKS)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	for corner in $(HANDOFF_CORNERS); do \
	    $(call view_session,$(1),$$$$corner,constraints/$(1).func.sdc,$(1).$$$$corner); \
	done

# Constraints, one session a mode and grade, with the reference pins picked
# at SS and FF
$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(GRADES),
$(HANDOFF)/$(1)/$(1).$(mode)$(GRADE_SUFFIX_$(grade)).sdc: $(HANDOFF_LAYOUT_$(1))/final.odb \
        $(HANDOFF_SIGNOFF_$(1))/parasitics/SS.spef $(HANDOFF_SIGNOFF_$(1))/parasitics/FF.spef flow/lib/run_abstract.tcl \
        $$(LEVEL_SDC_$(1)) $(HANDOFF_ABSTRACTS_$(1))
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	$(call view_session,$(1),slow fast,constraints/$(1).$(mode).sdc,$(1).$(mode)$(GRADE_SUFFIX_$(grade)),$$@,$(GRADE_PERIOD_$(grade)))
))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

HANDOFF_FILES := $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(call handoff_views,$(level))))

.PHONY: handoff handoff-views handoff-check
handoff:
	$(MAKE) --no-print-directory $(HANDOFF_HELD) handoff-views
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory $(HANDOFF_HELD) handoff-readback

handoff-views: $(HANDOFF_FILES)

# Every view must be there, whole, and not older than its database
handoff-check:
	tclsh scripts/check_views.tcl $(HANDOFF) \
	    $(foreach level,$(LEVELS),$(level) $(HANDOFF_LAYOUT_$(level)) $(HANDOFF_SIGNOFF_$(level)) \
	    "$(call handoff_views,$(level))")

# --------------------------------------------------------------------------
# Read-back of every level's abstract
# --------------------------------------------------------------------------

# Each level's LEF and Liberty under an empty wrapper against flat timing,
# port by port at SS and FF: the top against the whole assembly, a partition
# against its own netlist and parasitics. Each corner's view is read in a
# session of its own, so a view that carries another corner's delays shows.
# An abstract may read at most 5 ps more slack than flat timing, which is
# under the hold uncertainty, and at most 10 ps less. Views and read-back
# take the same timer settings (VIEW_TIMING_HOOKS), with a gate's inputs
# timed one at a time as the sign-off timer does.
READBACK             := $(HANDOFF)/readback
READBACK_LEVELS      := $(LEVELS)
READBACK_CORNERS     := slow fast
READBACK_OPTIMISTIC  ?= 5
READBACK_PESSIMISTIC ?= 10
$(foreach level,$(LEVELS),$(eval READBACK_LEF_$(level) ?= $(HANDOFF)/$(level)/$(level).lef))
$(foreach level,$(LEVELS),$(eval READBACK_LIB_DIR_$(level) ?= $(HANDOFF)/$(level)))

READBACK_FLAT_grout_dir = $(foreach level,$(LEVELS),NETLIST_$(level)=$(HANDOFF_SIGNOFF_$(level))/layout/final.v \
                          PARASITICS_$(level)=$(HANDOFF_SIGNOFF_$(level))/parasitics)
READBACK_FLAT_grout_bank = NETLIST_grout_bank=$(HANDOFF_SIGNOFF_grout_bank)/layout/final.v \
                           PARASITICS_grout_bank=$(HANDOFF_SIGNOFF_grout_bank)/parasitics
READBACK_FLAT_grout_engine = NETLIST_grout_engine=$(HANDOFF_SIGNOFF_grout_engine)/layout/final.v \
                             PARASITICS_grout_engine=$(HANDOFF_SIGNOFF_grout_engine)/parasitics

# port_session LEVEL SIDE CORNER [ENV], as one shell command
port_session = THREADS=$(PNR_THREADS) PORT_LEVEL=$(1) PORT_SIDE=$(2) PORT_CORNER=$(3) PORT_SDC=constraints/$(1).func.sdc \
    PORT_TABLE=$(READBACK)/$(1)/$(2).$(3).txt VIEW_TIMING_HOOKS=$(if $(VIEW_TIMING_HOOKS),$(abspath $(VIEW_TIMING_HOOKS))) \
    $(4) $(PNR) -no_init -exit scripts/port_timing.tcl \
    > $(READBACK)/$(1)/$(2).$(3).log 2>&1 || { tail -n 20 $(READBACK)/$(1)/$(2).$(3).log; exit 1; }

define readback_level
.PHONY: handoff-readback-$(1)
handoff-readback-$(1): $$(READBACK_LEF_$(1)) $(foreach corner,$(READBACK_CORNERS),$$(READBACK_LIB_DIR_$(1))/$(1).$(corner).lib)
	@mkdir -p $(READBACK)/$(1)
	for corner in $(READBACK_CORNERS); do \
	    $$(call port_session,$(1),flat,$$$$corner,$$(READBACK_FLAT_$(1))); \
	    $$(call port_session,$(1),abstract,$$$$corner,ABSTRACT_LEF=$$(READBACK_LEF_$(1)) \
	        ABSTRACT_LIB=$$(READBACK_LIB_DIR_$(1))/$(1).$$$$corner.lib); \
	done
	tclsh scripts/compare_ports.tcl $(READBACK)/$(1)/readback.txt $(READBACK_OPTIMISTIC) $(READBACK_PESSIMISTIC) \
	    $(foreach corner,$(READBACK_CORNERS),$(corner) $(READBACK)/$(1)/flat.$(corner).txt $(READBACK)/$(1)/abstract.$(corner).txt) \
	    > $(READBACK)/$(1)/compare.log; status=$$$$?; grep -E "^(MISS|READBACK)" $(READBACK)/$(1)/compare.log | \
	    sed 's/^/$(1): /' | tail -n 15; exit $$$$status
endef

$(foreach level,$(READBACK_LEVELS),$(eval $(call readback_level,$(level))))

.PHONY: handoff-readback
handoff-readback:
	$(MAKE) --no-print-directory -k $(HANDOFF_HELD) $(foreach level,$(READBACK_LEVELS),handoff-readback-$(level))

# --------------------------------------------------------------------------
# Clock tables of the integration datasheet
# --------------------------------------------------------------------------

# Rewritten from the flat clock reports of one run of the own checks, which
# the tables then name
CLOCK_TABLE_RUN ?= $(CHECK_RUN)

.PHONY: clock-tables
clock-tables:
	tclsh scripts/clock_table.tcl $(BUILD)/checks/$(CLOCK_TABLE_RUN)/flat $(CLOCK_TABLE_RUN) doc/integration.rst
