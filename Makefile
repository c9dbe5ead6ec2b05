TOP = csi_predictor
PYTHON = python3

# the product, or with VARIANT=ram32 the derivative csi_predictor_ram32, whose state memories are built from
# 256x32 slices, or with VARIANT=tall the derivative csi_predictor_tall, the product's RTL in a portrait
# outline; each has its own sign-off configuration, flow settings and build folder, and a derivative with RTL
# of its own its own design description
VARIANT ?=
comma := ,
NAME = $(TOP)$(if $(VARIANT),_$(VARIANT))
DESIGN_JSON = $(if $(wildcard designs/$(NAME).json),designs/$(NAME).json,design.json)
CONFIG = signoff/$(NAME).toml
BUILD = $(if $(VARIANT),build/$(NAME),build)
FLOW_SETTINGS = flow/settings.tcl $(if $(VARIANT),flow/settings_$(VARIANT).tcl)
# csi_predictor_fast takes the product's slot, and so its outline, pins and macro places
OUTLINE = $(if $(filter-out fast,$(VARIANT)),flow/outline_$(VARIANT).tcl,flow/outline.tcl)
# feed points that a configuration's grid stage reads in place of deriving a pitch (flow/settings_fast.tcl)
GRID_FEEDS = $(if $(filter fast,$(VARIANT)),signoff/feeds.toml)
export FLOW_VARIANT = $(VARIANT)

.DELETE_ON_ERROR:
.PHONY: all synth equiv floorplan place cts route final eco power gds picture views start release-1.0 outline outline-1.0 model cases tests units num-mac mutant-proofs release-compare ram32-wrapper gated-banks bench lint ci signoff clean FORCE

all: gds

# build/ is a link into /var/cache here and a plain folder in a fresh checkout
$(shell mkdir -p "$$(readlink -f build)")

# sources
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
BENCH_TOP := $(shell jq -r '.bench.top // empty' $(DESIGN_JSON) 2>/dev/null)
BENCH_FILES := $(shell jq -r '.bench.files[]?' $(DESIGN_JSON) 2>/dev/null)
PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON) 2>/dev/null)
SIM_MODELS = sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_256x32.sv sim/fakeram7_256x256.sv
# a configuration with a clock of its own (csi_predictor_fast) has its own functional constraints and
# synthesis border times
FUNC_SDC = $(if $(wildcard constraints/func_$(VARIANT).sdc),constraints/func_$(VARIANT).sdc,constraints/func.sdc)
SYNTH_BORDERS_FILE = tools/synth_borders$(if $(filter fast,$(VARIANT)),_fast).txt
SHIFT_SDC = constraints/shift.sdc
SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC) constraints/common.sdc

# results
STAMPS = $(BUILD)/stamps
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR = $(BUILD)/equiv
EQUIV_NETLIST = $(SYNTH_NETLIST)
BENCH_DIR = $(BUILD)/bench
PNR_DIR = $(BUILD)/pnr
RELEASE_1_5 = 5df49c60a8b64a229861087168c225a140f0db6f
RELEASE_1_6 = 2677858d6bbb1eb400b8b54d04e984cb0bf37bfb
RELEASE_1_7 = ebd52772c9e8eb5063de2bb0b8130d8b2b74b04e
START_DIR = $(BUILD)/start

# stage stamps
# A stamp holds the checksums of its stage's inputs and the tool's version, and is rewritten only when
# these change, so a stage runs again on new content and never on a new date alone.
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) && $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

include tools/tools.mk

$(eval $(call stamp,synth,$(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SYNTH_BORDERS_FILE) tools/tools.mk,$(SYNTH_VERSION)))
$(eval $(call stamp,equiv,$(SYNTH_DIR)/reference.v $(EQUIV_NETLIST) tools/tools.mk,$(EQUIV_VERSION)))
$(eval $(call stamp,floorplan,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_SETTINGS) flow/floorplan.tcl $(OUTLINE),$(PNR_VERSION)))
$(eval $(call stamp,scan,$(PNR_DIR)/1_floorplan.odb $(FLOW_SETTINGS) flow/scan_swap.tcl,$(PNR_VERSION)))
$(eval $(call stamp,pdn,$(PNR_DIR)/2_scan.odb $(SDC_FILES) $(FLOW_SETTINGS) flow/pdn.tcl $(GRID_FEEDS),$(PNR_VERSION)))
$(eval $(call stamp,place,$(PNR_DIR)/3_pdn.odb $(SDC_FILES) $(FLOW_SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl,$(PNR_VERSION)))
$(eval $(call stamp,cts,$(PNR_DIR)/4_place.odb $(SDC_FILES) $(FLOW_SETTINGS) flow/timing.tcl flow/cts.tcl flow/scan_reorder.tcl,$(PNR_VERSION)))
$(eval $(call stamp,route,$(PNR_DIR)/5_cts.odb $(SDC_FILES) $(FLOW_SETTINGS) flow/timing.tcl flow/route.tcl,$(PNR_VERSION)))
$(eval $(call stamp,final,$(PNR_DIR)/6_route.odb $(SDC_FILES) $(FLOW_SETTINGS) flow/timing.tcl flow/finish.tcl flow/extract.tcl,$(PNR_VERSION)))
$(eval $(call stamp,eco,$(PNR_DIR)/7_final.odb $(SDC_FILES) $(FLOW_SETTINGS) flow/timing.tcl flow/eco.tcl flow/extract.tcl,$(PNR_VERSION)))
$(eval $(call stamp,power,$(PNR_DIR)/8_eco.odb $(PNR_DIR)/8_eco.spef $(SDC_FILES) $(FLOW_SETTINGS) flow/timing.tcl flow/power.tcl flow/extract.tcl,$(PNR_VERSION)))

# synthesis and equivalence
synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/equivalent

# layout
floorplan: $(PNR_DIR)/3_pdn.odb

place: $(PNR_DIR)/4_place.odb

cts: $(PNR_DIR)/5_cts.odb

route: $(PNR_DIR)/6_route.odb

final: $(PNR_DIR)/7_final.odb

eco: $(PNR_DIR)/8_eco.odb

# the layout handed over: the routed layout after power recovery
FINAL = $(PNR_DIR)/9_power

power: $(FINAL).odb

gds: $(FINAL).gds

# the derivative's pictures carry its name
PICTURE = $(if $(VARIANT),_$(VARIANT))
picture: runs/layout$(PICTURE).png runs/placement$(PICTURE).png runs/clock_tree$(PICTURE).png

define pnr_stage
@mkdir -p $(PNR_DIR)
NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) PNR_DIR=$(PNR_DIR) \
  $(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/$(2).log 2>&1 || { tail -30 $(PNR_DIR)/$(2).log; exit 1; }
endef

$(PNR_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call pnr_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_scan.odb: $(STAMPS)/scan.sha256
	$(call pnr_stage,scan_swap,2_scan)

$(PNR_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha256
	$(call pnr_stage,pdn,3_pdn)

$(PNR_DIR)/4_place.odb $(PNR_DIR)/4_place.def &: $(STAMPS)/place.sha256
	$(call pnr_stage,place,4_place)

$(PNR_DIR)/5_cts.odb: $(STAMPS)/cts.sha256
	$(call pnr_stage,cts,5_cts)

$(PNR_DIR)/6_route.odb: $(STAMPS)/route.sha256
	$(call pnr_stage,route,6_route)

$(PNR_DIR)/7_final.odb $(PNR_DIR)/7_final.spef &: $(STAMPS)/final.sha256
	$(call pnr_stage,finish,7_final)

$(PNR_DIR)/8_eco.odb $(PNR_DIR)/8_eco.def $(PNR_DIR)/8_eco.v $(PNR_DIR)/8_eco.spef &: $(STAMPS)/eco.sha256
	$(call pnr_stage,eco,8_eco)

$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef &: $(STAMPS)/power.sha256
	$(call pnr_stage,power,9_power)

$(PNR_DIR)/%.gds: $(PNR_DIR)/%.def flow/gds.py
	$(PYTHON) flow/gds.py $(TOP) $< $@

# hand-off views, one corner a session so that each view carries its own corner's delays
# The constraints are resolved and timed in OpenROAD, one mode and corner a session, because the router's
# timer reads the reference pin of an output delay otherwise than sign-off does. Those sessions run for
# all corners at once. The views are written one corner after the other, since each writes the same LEF,
# netlist, SPEF and GDS.
VIEW_DIR = $(BUILD)/views
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_ENV = NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) PNR_DIR=$(PNR_DIR) VIEW_DIR=$(VIEW_DIR)

# $(1) for each corner at once and each mode in turn, logged as $(2)_MODE_CORNER.log
define view_sessions
pids=""; \
for corner in $(VIEW_CORNERS); do \
  { for mode in $(VIEW_MODES); do \
      log=$(VIEW_DIR)/$(2)_$${mode}_$$corner.log; \
      CORNER=$$corner MODE=$$mode $(VIEW_ENV) $(1) > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
    done; } & \
  pids="$$pids $$!"; \
done; \
status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status -eq 0
endef

views: $(VIEW_DIR)/checked

$(VIEW_DIR)/checked: $(FINAL).odb $(FINAL).gds flow/views.tcl flow/views_sdc.tcl flow/port_slacks.tcl \
    scripts/check_views.tcl scripts/check_views_timing.tcl scripts/gds_outline.py $(SDC_FILES)
	@mkdir -p $(VIEW_DIR)
	@$(call view_sessions,$(OPENROAD) flow/views_sdc.tcl,constraints)
	@for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner $(VIEW_ENV) $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/views_$$corner.log 2>&1 \
	    || { tail -30 $(VIEW_DIR)/views_$$corner.log; exit 1; }; \
	done
	@$(call view_sessions,$(OPENROAD) scripts/check_views_timing.tcl,timing)
	@$(VIEW_ENV) $(OPENROAD) scripts/check_views.tcl > $(VIEW_DIR)/check.log 2>&1; status=$$?; \
	  grep "^miss\|^VIEWS" $(VIEW_DIR)/check.log; test $$status -eq 0 && grep -q "^VIEWS PASS" $(VIEW_DIR)/check.log
	touch $@

# the layout picture that the README shows
runs/layout$(PICTURE).png: $(FINAL).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

# standard cells by unit, and the clock tree over the placement
runs/placement$(PICTURE).png: $(FINAL).def flow/picture.py
	$(PYTHON) flow/picture.py placement $< $@ > $(PNR_DIR)/placement_picture.log 2>&1 || { cat $(PNR_DIR)/placement_picture.log; exit 1; }

runs/clock_tree$(PICTURE).png: $(FINAL).def flow/picture.py
	$(PYTHON) flow/picture.py clock $< $@ > $(PNR_DIR)/clock_picture.log 2>&1 || { cat $(PNR_DIR)/clock_picture.log; exit 1; }

# reference model and test cases
model:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/make_cases.py

# project tests: model, schedule, arithmetic units and every NUM_MAC
tests: units num-mac mutant-proofs release-compare ram32-wrapper gated-banks
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_schedule.py

# the testbenches of releases 1.5 to 1.0, each on its own release's RTL and on this one, port by port
# and cycle by cycle, with the m words out of range taken out of their cases; the derivative against release 1.5
release-compare:
	$(PYTHON) tests/release_compare/compare.py --design $(DESIGN_JSON) --work $(BUILD)/release_compare \
	  $(if $(filter fast,$(VARIANT)),--release 1.7 --beats,$(if $(VARIANT),--release 1.5)) $(COMPARE_OPTIONS)

# the derivative's state memory wrapper against the product's, access by access
ram32-wrapper:
	$(PYTHON) tests/ram32/check_wrapper.py --work build/ram32_wrapper $(UNITS_OPTIONS)

# the assertions on the four gated register banks, each seen firing on a copy whose enable misses one load
.PHONY: gated-banks
gated-banks:
	$(PYTHON) tests/gated_banks/check_assertions.py --design $(DESIGN_JSON) --work $(BUILD)/gated_banks $(UNITS_OPTIONS)

# proofs that three mutant survivors change nothing within the range the block reaches
mutant-proofs:
	$(PYTHON) tests/mutants/prove_survivors.py --work build/mutant_proofs

units:
	$(PYTHON) tests/units/run_units.py $(UNITS_OPTIONS)

num-mac:
	bash tests/num_mac/run.sh

# testbench
bench: $(BENCH_DIR)/passed

lint: lint-rules
	verilator --lint-only -Wall --top-module $(TOP) $(RTL_FILES) $(SIM_MODELS)

# continuous integration
# The configurations' legs run side by side, each tool at its pinned thread count, and each leg's output is
# printed once it ends. A check of the RTL runs once for each RTL: a configuration that reads the product's
# RTL files runs no lint, bench or comparison of its own but the one its configuration is defined by.
CI_LEGS = ci-product ci-ram32 ci-tall ci-fast
.PHONY: ci $(CI_LEGS)
ci:
	@begin=$$(date +%s); \
	$(MAKE) --no-print-directory -j4 -Otarget $(CI_LEGS); status=$$?; \
	echo "make ci: $$(( $$(date +%s) - begin )) s, status $$status"; exit $$status

ci-product: lint tests
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(MAKE) place equiv
	$(PYTHON) flow/check_floorplan.py --def $(PNR_DIR)/4_place.def
	signoff run $(CONFIG) --early $(PNR_DIR)/4_place.def

ci-ram32 ci-tall ci-fast: ci-%:
	$(MAKE) VARIANT=$* ci-derivative

# a derivative's lint and function where its RTL is its own, the grade's beat comparison with release 1.7 and
# its equivalence, and every derivative's floorplan and placement
PRODUCT_RTL := $(shell jq -r '.files[]' design.json 2>/dev/null)
OWN_RTL = $(filter-out $(PRODUCT_RTL),$(RTL_FILES))
.PHONY: ci-derivative
ci-derivative: $(if $(OWN_RTL),lint) $(if $(OWN_RTL)$(filter fast,$(VARIANT)),release-compare)
	signoff run $(CONFIG) --only lock,design$(if $(OWN_RTL),$(comma)bench) --out build/signoff/ci_function_$(VARIANT)
	$(MAKE) place $(if $(filter fast,$(VARIANT)),equiv)
	$(PYTHON) flow/check_floorplan.py --def $(PNR_DIR)/4_place.def
	signoff run $(CONFIG) --early $(PNR_DIR)/4_place.def

# a released layout rebuilt from its own commit: $(1) the folder, $(2) the commit, $(3) the release's name,
# $(4) the target, $(5) the files to keep
# A release that rebuilds an older one inside its own tree finds the commits in this repository.
define rebuild_release
rm -rf $(1)
mkdir -p $(1)/tree
git archive $(2) | tar -x -C $(1)/tree
@begin=$$(date +%s); \
GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(1)/tree $(4) > $(1)/make.log 2>&1 || { tail -30 $(1)/make.log; exit 1; }; \
echo "$(3) rebuilt in $$(( $$(date +%s) - begin )) s"
cp $(addprefix $(1)/tree/,$(5)) $(1)/
endef

# the start of sign-off's frozen check, a routed layout after power recovery rebuilt from its own commit:
# release 1.5's for the product and release 1.6's derivative for csi_predictor_ram32, the layouts that release
# 1.7 laid out again in the same outline, macro places and pins, and release 1.7's product for
# csi_predictor_tall, whose ports and pin order it keeps in its own outline, and for csi_predictor_fast, whose
# outline, pins and feed points it takes
START_RELEASE = $(if $(filter tall fast,$(VARIANT)),1.7,$(if $(VARIANT),1.6,1.5))
START_COMMIT = $(if $(filter tall fast,$(VARIANT)),$(RELEASE_1_7),$(if $(VARIANT),$(RELEASE_1_6),$(RELEASE_1_5)))
# the starts of csi_predictor_tall and csi_predictor_fast are the product's, so the rebuild's command line
# clears the variant, which would reach it through make's flags
START_TARGET = $(if $(filter tall fast,$(VARIANT)),VARIANT=,$(if $(VARIANT),VARIANT=$(VARIANT))) power
START_BUILD = $(if $(filter tall fast,$(VARIANT)),build,$(BUILD))

start: $(START_DIR)/9_power.def

# the release's commit and target as the stamp, so that a start of another release is rebuilt
$(STAMPS)/start.txt: FORCE
	@mkdir -p $(STAMPS)
	@echo "release $(START_RELEASE) $(START_COMMIT) $(START_TARGET)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "start: release changed"; fi

$(START_DIR)/9_power.odb $(START_DIR)/9_power.def $(START_DIR)/9_power.v $(START_DIR)/9_power.spef &: $(STAMPS)/start.txt
	$(call rebuild_release,$(START_DIR),$(START_COMMIT),release $(START_RELEASE),$(START_TARGET),$(addprefix $(START_BUILD)/pnr/9_power.,odb def v spef))

# release 1.0's routed layout, rebuilt from its own commit, is the source of the outline
RELEASE_1_0 = 22adb55fd3c849101991f8c4d3e14518986ea7d2
RELEASE_1_0_DIR = build/release-1.0

release-1.0: $(RELEASE_1_0_DIR)/8_eco.def

$(RELEASE_1_0_DIR)/8_eco.def:
	$(call rebuild_release,$(RELEASE_1_0_DIR),$(RELEASE_1_0),release 1.0,eco,$(addprefix build/pnr/8_eco.,odb def v spef) build/pnr/feeds.toml build/pnr/feed_pitch.txt)

outline-1.0: $(RELEASE_1_0_DIR)/8_eco.def
	$(PYTHON) scripts/freeze_outline.py $< flow/outline_release_1_0.tcl \
	  --source "release 1.0's routed layout (8_eco.def of make eco at commit $(RELEASE_1_0))"

# release 1.5's outline, release 1.0's made smaller for the target utilization at the standard-cell area that the
# flow is expected to reach: the scan netlist's 7,374.3 um2 with the growth allowance of 5% (flow/settings.tcl)
# csi_predictor_ram32's outline is sized alike for its twenty macros, placed as its arrangement file places them,
# with 60 um2 more for the address, control and clock fan-out to sixteen macros in place of two (an estimate).
# csi_predictor_tall's is derived from the product's for the same cells in a die 1.2 times as tall as wide, with
# its arrangement's macros and each long edge's pins centred on the unit that takes them (decoder and output
# buffer, at their cells' centre in the chosen arrangement's placement).
# csi_predictor_fast has no outline of its own: it takes the product's.
OUTLINE_CELL_AREA = $(if $(filter ram32,$(VARIANT)),7800,7740)
OUTLINE_MACROS = $(if $(filter-out fast,$(VARIANT)),flow/macros_$(VARIANT).tcl)
# The west pins are centred on the decoder's cells in the east column's placement (run r18-2, runs/runs.rst).
# The east pins stand at 0.192 um, the product's least gap between them, centred on the 13.248 um of the east
# edge below the state macros, since the output buffer's centre (y 15.3 um in run r18-2) lies level with the
# stack's lower edge and a pin behind the stack could be reached only around it.
TALL_WEST_CENTRE = 79.4
TALL_EAST_CENTRE = 8.784
OUTLINE_SOURCE = $(if $(filter tall,$(VARIANT)),flow/outline.tcl,flow/outline_release_1_0.tcl)
OUTLINE_OPTIONS = $(if $(filter tall,$(VARIANT)),--portrait 1.2 --centre west=$(TALL_WEST_CENTRE) \
  --centre east=$(TALL_EAST_CENTRE) --pitch east=0.192 --source "release 1.7's product outline")
outline: $(OUTLINE_SOURCE) scripts/derive_outline.py $(OUTLINE_MACROS)
	@test "$(VARIANT)" != fast || { echo "csi_predictor_fast takes the product's outline (flow/outline.tcl)"; exit 1; }
	$(PYTHON) scripts/derive_outline.py $(OUTLINE_SOURCE) --cell-area $(OUTLINE_CELL_AREA) \
	  $(if $(OUTLINE_MACROS),--macros $(OUTLINE_MACROS)) $(OUTLINE_OPTIONS) --out $(OUTLINE)

# the project's tests, then the whole sign-off from a clean build and the project's own checks
# A failed view check does not stop the sign-off and the own checks; the target fails at the end.
signoff: lint tests
	$(MAKE) synth gds start
	@status=0; \
	$(MAKE) views || { echo "view check failed"; status=1; }; \
	signoff run $(CONFIG) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

include scripts/checks.mk

# setup endpoints of the functional mode at SS by class, with the worst path of each class
# (scripts/timing_classes.tcl), endpoints below CLASS_THRESHOLD ps; CLASS_DEF and CLASS_SPEF time another layout,
# such as a release rebuilt by make start
CLASS_DEF ?= $(FINAL).def
CLASS_SPEF ?= $(FINAL).spef
CLASS_DIR ?= $(BUILD)/timing_classes
CLASS_THRESHOLD ?= 10
.PHONY: timing-classes
timing-classes:
	@mkdir -p $(CLASS_DIR)
	FUNC_SDC=$(FUNC_SDC) DEF=$(CLASS_DEF) SPEF=$(CLASS_SPEF) CORNER=ss CLASS_THRESHOLD=$(CLASS_THRESHOLD) CLASS_DIR=$(CLASS_DIR) \
	  $(OPENROAD) scripts/timing_classes.tcl > $(CLASS_DIR)/classes.log 2>&1; status=$$?; \
	  grep -A30 "^class " $(CLASS_DIR)/classes.log || grep "TIMING CLASSES" $(CLASS_DIR)/classes.log; exit $$status

clean:
	find $(BUILD)/ -mindepth 1 -delete
