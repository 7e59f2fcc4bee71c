# Slamet-FBC implementation flow, from RTL to placement for both levels
#
#   make synth LEVEL=fbc_slice     one stage of one level (synth, floorplan, pdn, place)
#   make ci-place SLICE_VIEW_SET=place   both levels through placement, with the CI checks
#   make check-floorplan           placed layouts against the floorplan and scan targets
#   make ci                        what CI runs on every landing

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL ?= fbc_slice
LEVELS := fbc_slice fbc_top
THREADS ?= 8

# Threads of each level's stages
# Pinned, because a stage repeats exactly only at a fixed count. The slice
# takes six so that its sign-off can run beside the top's stages, and the
# top's detailed route and ECO stage, which run alone, take 14. The ECO
# stage's rounds each route again, so each level's take its route's count.
THREADS_fbc_slice ?= 6
THREADS_fbc_top ?= 8
ROUTE_THREADS_fbc_slice ?= 6
ROUTE_THREADS_fbc_top ?= 14
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= $(shell command -v python3)
export FLOW_HOME PYTHON_EXE OPENROAD

SYNTH_TIMEOUT ?= 3600
FLOORPLAN_TIMEOUT ?= 1200
PDN_TIMEOUT ?= 1200
PLACE_TIMEOUT ?= 5400
CHECK_TIMEOUT ?= 1800

# RTL of each level, as its design file lists it
rtl_files = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null | head -1) $(shell $(OPENROAD) -version 2>/dev/null | head -1)
COMMON := flow/config.tcl flow/scripts/open.tcl

# SRAM views at SS and FF
# The kit's typical view of each SRAM, scaled by the spread of the kit's own
# cells. Every stage and check that reads Liberty takes them, synthesis aside.
SRAM_MASTERS := fakeram7_64x256 fakeram_256x128 fakeram7_64x28
SRAM_VIEWS := $(foreach corner,SS FF,$(foreach master,$(SRAM_MASTERS),build/sram_views/$(master)_$(corner).lib))
$(SRAM_VIEWS) &: scripts/sram_views.py $(foreach master,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib) | build
	$(PYTHON_EXE) scripts/sram_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM build/sram_views $(SRAM_MASTERS)
.PHONY: sram-views
sram-views: $(SRAM_VIEWS)

# Slice views for the top
# The top is built on the routed slice's views, one timing model a corner:
# by default on the slice's hand-off, the routed views committed in
# views/fbc_slice, so that the top need not wait for the slice's route. The
# slice rebuilt from the same commit writes the same views, which sign-off's
# rebuilt check and make check-handoff compare. SLICE_VIEW_SET=route takes
# the views of the slice routed in this build folder.
# SLICE_VIEW_SET=cts builds it on the views of the slice's clock tree stage,
# so that it need not wait for the slice's route; the top's clock tree and
# hold repair then see a slice that the routed one is not: at FF the clock
# tree stage's views of commit 2d5f3b0 give clock-to-output 16 ps later than
# the routed views on average and up to 63 ps, and hold arcs from 21 ps
# shorter to 15 ps longer (388 arcs). SLICE_VIEW_SET=place takes the
# estimate from the slice's placement (CI). The ECO and final stages, the GDS
# and sign-off always take the routed views of the build.
SLICE_VIEW_SET ?= committed
ROUTED_VIEWS_DIR := build/fbc_slice/views
ROUTED_SLICE_VIEWS := $(ROUTED_VIEWS_DIR)/fbc_slice.lef $(foreach corner,SS TT FF,$(ROUTED_VIEWS_DIR)/fbc_slice_$(corner).lib)
ifeq ($(SLICE_VIEW_SET),place)
SLICE_VIEWS_DIR := build/fbc_slice/views_place
SLICE_VIEWS := $(SLICE_VIEWS_DIR)/fbc_slice.lef $(SLICE_VIEWS_DIR)/fbc_slice_SS.lib
else ifeq ($(SLICE_VIEW_SET),cts)
SLICE_VIEWS_DIR := build/fbc_slice/views_cts
SLICE_VIEWS := $(SLICE_VIEWS_DIR)/fbc_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS_DIR)/fbc_slice_$(corner).lib)
else ifeq ($(SLICE_VIEW_SET),route)
SLICE_VIEWS_DIR := $(ROUTED_VIEWS_DIR)
SLICE_VIEWS := $(ROUTED_SLICE_VIEWS)
else ifeq ($(SLICE_VIEW_SET),committed)
SLICE_VIEWS_DIR := views/fbc_slice
SLICE_VIEWS := $(SLICE_VIEWS_DIR)/fbc_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS_DIR)/fbc_slice_$(corner).lib)
else
$(error SLICE_VIEW_SET is place, cts, route or committed, not $(SLICE_VIEW_SET))
endif
export SLICE_VIEWS_DIR
PLACE_VIEWS := build/fbc_slice/views_place/fbc_slice.lef build/fbc_slice/views_place/fbc_slice_SS.lib

.PHONY: synth floorplan pdn place checks abstract check-floorplan test-check-floorplan test-place-checks \
  pin-order check-pin-order ci-place ci count-cells fourstate model FORCE \
  ci-slice-place ci-slice-checks ci-slice-floorplan ci-top-place ci-top-checks ci-top-floorplan ci-flow-tests
FORCE:

# Build folder
# A working checkout may link build/ to a cache by hand. A fresh clone gets a
# plain folder, so that a landing check starts empty.
build:
	@mkdir -p build

# run LEVEL STAGE TIMEOUT COMMAND [THREADS]
# Each stage's start and end go to build/LEVEL/logs/times.txt.
define run
	@mkdir -p build/$(1)/logs
	@echo "$(1) $(2): log in build/$(1)/logs/$(2).log"
	@echo "$(2) start $$(date -u +%FT%TZ) threads $(or $(5),$(THREADS_$(1)))" >> build/$(1)/logs/times.txt
	@if ! env LEVEL=$(1) OUT_DIR=build/$(1) BUILD_DIR=build THREADS=$(or $(5),$(THREADS_$(1))) \
	    timeout $(3) $(4) > build/$(1)/logs/$(2).log 2>&1; then \
	  tail -n 25 build/$(1)/logs/$(2).log; echo "$(1) $(2) failed"; exit 1; fi
	@echo "$(2) end $$(date -u +%FT%TZ)" >> build/$(1)/logs/times.txt
endef

stamp = @flow/stamp.sh $@ $(1) -- "$(TOOL_VERSIONS)" $(2)

# The slice's placement writes its scan chains, which the top stitches through.
SLICE_CHAINS := build/fbc_slice/reports/scan_chains.txt
$(SLICE_CHAINS): build/fbc_slice/4_place.odb ;

# Stages of one level
# level_rules LEVEL ABSTRACTS FLOORPLAN_INPUTS TIMING_VIEWS
define level_rules
$(foreach stage,floorplan pdn place checks check_floorplan,build/$(1)/stamps/$(stage)): $(SRAM_VIEWS)
build/$(1)/stamps/synth: FORCE | build
	$$(call stamp,designs/$(1).json $$(call rtl_files,$(1)) $(COMMON) flow/$(1)/settings.tcl \
	  flow/scripts/synth.tcl flow/scripts/abc.script)
build/$(1)/1_synth.v: build/$(1)/stamps/synth
	$$(call run,$(1),synth,$(SYNTH_TIMEOUT),env RTL_FILES="$$(call rtl_files,$(1))" $(YOSYS) -c flow/scripts/synth.tcl)

build/$(1)/stamps/floorplan: build/$(1)/1_synth.v $(2) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(COMMON) flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl \
	  flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl flow/scripts/pins.tcl flow/scripts/report_floorplan.tcl $(3))
build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	$$(call run,$(1),floorplan,$(FLOORPLAN_TIMEOUT),$(OPENROAD) -no_init -exit flow/scripts/floorplan.tcl)

build/$(1)/stamps/pdn: build/$(1)/2_floorplan.odb $(2) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(COMMON) flow/$(1)/settings.tcl flow/$(1)/pdn.tcl flow/scripts/pdn.tcl flow/scripts/grid_check.tcl flow/scripts/supply_grids.tcl \
	  $(wildcard flow/$(1)/grid_alignment.tcl))
build/$(1)/3_pdn.odb: build/$(1)/stamps/pdn
	$$(call run,$(1),pdn,$(PDN_TIMEOUT),$(OPENROAD) -no_init -exit flow/scripts/pdn.tcl)

build/$(1)/stamps/place: build/$(1)/3_pdn.odb $(2) $(4) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) build/$(1)/1_synth.kept $(COMMON) flow/$(1)/settings.tcl flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
	  flow/scripts/sdc.tcl flow/scripts/report_place.tcl flow/scripts/render.py $$(wildcard constraints/$(1)/*),THREADS=$(THREADS_$(1)))
build/$(1)/4_place.odb: build/$(1)/stamps/place
	$$(call run,$(1),place,$(PLACE_TIMEOUT),$(OPENROAD) -no_init -exit flow/scripts/place.tcl)

build/$(1)/stamps/checks: build/$(1)/4_place.odb $(2) $(4) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(COMMON) flow/$(1)/settings.tcl flow/scripts/checks.tcl flow/scripts/grid_check.tcl flow/scripts/supply_grids.tcl \
	  flow/scripts/sdc.tcl $$(wildcard constraints/$(1)/*))
build/$(1)/reports/checks.txt: build/$(1)/stamps/checks
	$$(call run,$(1),checks_func,$(CHECK_TIMEOUT),env MODE=func $(OPENROAD) -no_init -exit flow/scripts/checks.tcl)
	$$(call run,$(1),checks_shift,$(CHECK_TIMEOUT),env MODE=shift $(OPENROAD) -no_init -exit flow/scripts/checks.tcl)
	@cat build/$(1)/reports/checks_func.txt build/$(1)/reports/checks_shift.txt > $$@
	@cat $$@

build/$(1)/stamps/check_floorplan: build/$(1)/4_place.odb $(2) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(COMMON) flow/$(1)/settings.tcl flow/scripts/check_floorplan.tcl \
	  build/$(1)/reports/floorplan.txt $(wildcard flow/$(1)/grid_alignment.tcl) $(3))
build/$(1)/reports/check_floorplan.txt: build/$(1)/stamps/check_floorplan
	$$(call run,$(1),check_floorplan,$(CHECK_TIMEOUT),$(OPENROAD) -no_init -exit flow/scripts/check_floorplan.tcl)
endef

# The top's floorplan and grid take the slice's abstract only, and its
# placement the timing views and the slice's scan chains as well, so that a slice rebuilt with the same
# outline and pins reruns the top from placement.
$(eval $(call level_rules,fbc_slice,,,))
$(eval $(call level_rules,fbc_top,$(SLICE_VIEWS_DIR)/fbc_slice.lef,flow/fbc_top/south_pins.txt,$(SLICE_VIEWS) $(SLICE_CHAINS)))

# Slice views from placement
build/fbc_slice/stamps/abstract: build/fbc_slice/4_place.odb $(SRAM_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(COMMON) flow/fbc_slice/settings.tcl flow/scripts/abstract.tcl \
	  flow/scripts/sdc.tcl $(wildcard constraints/fbc_slice/*))
$(PLACE_VIEWS) &: build/fbc_slice/stamps/abstract
	$(call run,fbc_slice,abstract,$(CHECK_TIMEOUT),$(OPENROAD) -no_init -exit flow/scripts/abstract.tcl)

# South edge pin order
# The committed file must be exactly what its generator writes.
pin-order:
	tclsh flow/fbc_top/pin_order.tcl > flow/fbc_top/south_pins.txt

check-pin-order:
	@tclsh flow/fbc_top/pin_order.tcl | cmp -s - flow/fbc_top/south_pins.txt || \
	  { echo "flow/fbc_top/south_pins.txt differs from what flow/fbc_top/pin_order.tcl writes"; exit 1; }

# Named targets
synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
pdn: build/$(LEVEL)/3_pdn.odb
place: build/$(LEVEL)/4_place.odb
checks: build/$(LEVEL)/reports/checks.txt
abstract: $(PLACE_VIEWS)

check-floorplan: $(foreach level,$(LEVELS),build/$(level)/reports/check_floorplan.txt)
	@cat $^

# The check must fail on a settings file that puts an SRAM in the wrong orientation.
test-check-floorplan: build/fbc_slice/4_place.odb
	@mkdir -p build/fbc_slice/logs
	@if env LEVEL=fbc_slice OUT_DIR=build/fbc_slice BUILD_DIR=build THREADS=$(THREADS) \
	    SETTINGS_OVERRIDE=tests/cases/check_floorplan/wrong_orientation.tcl \
	    REPORT=build/fbc_slice/reports/check_floorplan_test.txt \
	    timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit flow/scripts/check_floorplan.tcl \
	    > build/fbc_slice/logs/check_floorplan_test.log 2>&1; then \
	  echo "check-floorplan passed a wrong SRAM orientation"; exit 1; fi
	@grep -q "FAIL macro orientation" build/fbc_slice/logs/check_floorplan_test.log || \
	  { echo "check-floorplan failed, but not on the orientation"; tail -n 20 build/fbc_slice/logs/check_floorplan_test.log; exit 1; }
	@echo "check-floorplan rejects a wrong SRAM orientation"

# The placement check must fail in shift once scan_en holds the clock gates' SE at 1.
test-place-checks: build/fbc_slice/4_place.odb
	@mkdir -p build/fbc_slice/logs
	@rm -f build/fbc_slice/reports/checks_held_gates.txt
	@if env LEVEL=fbc_slice OUT_DIR=build/fbc_slice BUILD_DIR=build THREADS=$(THREADS) MODE=shift \
	    CHECK_EXTRA_SDC=tests/cases/checks/scan_en_held.sdc CHECK_REPORT=build/fbc_slice/reports/checks_held_gates.txt \
	    timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit flow/scripts/checks.tcl \
	    > build/fbc_slice/logs/checks_held_gates.log 2>&1; then \
	  echo "the placement check passed shift with scan_en held at 1"; exit 1; fi
	@grep -q "^FAIL shift check_setup .* behind a held clock gate" build/fbc_slice/reports/checks_held_gates.txt || \
	  { echo "the placement check failed, but not on the held clock gates"; tail -n 20 build/fbc_slice/logs/checks_held_gates.log; exit 1; }
	@echo "the placement check rejects shift with scan_en held at 1: $$(grep -o '[0-9]* findings, [0-9]* of them behind a held clock gate' build/fbc_slice/reports/checks_held_gates.txt)"

# CI groups
# scripts/ci.sh runs these side by side, each on its own threads, and
# ci-place runs them all in turn. A check added to ci-place goes in a group.
ci-slice-place: build/fbc_slice/4_place.odb $(PLACE_VIEWS)
ci-slice-checks: build/fbc_slice/reports/checks.txt test-place-checks
ci-slice-floorplan: build/fbc_slice/reports/check_floorplan.txt test-check-floorplan
	@cat $<
ci-top-place: build/fbc_top/4_place.odb
ci-top-checks: build/fbc_top/reports/checks.txt
ci-top-floorplan: build/fbc_top/reports/check_floorplan.txt
	@cat $<
ci-flow-tests: check-pin-order test-drc-report

# The detailed router's DRC report parses into its violations, and a report
# with a line that does not parse, or none at all, stops the stage.
.PHONY: test-drc-report
test-drc-report:
	@tclsh tests/flow/drc_report.tcl

ci-place: ci-slice-place ci-slice-checks ci-slice-floorplan ci-top-place ci-top-checks ci-top-floorplan ci-flow-tests

ci:
	bash scripts/ci.sh

# Later stages, scan and the project's own sign-off checks
include $(sort $(wildcard mk/*.mk))

# Reset check in four-state simulation
fourstate:
	bash tests/fourstate/run.sh

# Murphi models of the header protocol (rumur, outside CI)
model:
	bash model/murphi/run.sh

# Slice cell counts at each legal PIXELS_PER_CYCLE, for sizing only
count-cells: | build
	@for pixels in 1 2 4; do \
	  out=build/fbc_slice/count/p$$pixels; mkdir -p $$out; \
	  echo "fbc_slice at PIXELS_PER_CYCLE=$$pixels: log in $$out/synth.log"; \
	  env LEVEL=fbc_slice OUT_DIR=$$out RTL_FILES="$(call rtl_files,fbc_slice)" PARAMS=PIXELS_PER_CYCLE=$$pixels \
	    timeout $(SYNTH_TIMEOUT) $(YOSYS) -c flow/scripts/synth.tcl > $$out/synth.log 2>&1 || \
	    { tail -n 20 $$out/synth.log; exit 1; }; \
	  tail -n 5 $$out/reports/synth_cells.txt; \
	done
