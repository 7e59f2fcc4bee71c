# Clock tree, routing, extraction, GDS and the slice's hand-off views
#
#   make cts LEVEL=...      clock tree and its repair (5_cts.odb)
#   make grt LEVEL=...      global route, repair and decap (6_grt.odb)
#   make route LEVEL=...    detailed route (6_route.odb); a level's route_steps.tcl, where
#                           it has one, runs flow/scripts/route.tcl with the router stepped
#   make eco LEVEL=...      last setup and hold repairs on the routed database (6_eco.odb)
#   make final LEVEL=...    extraction, netlist, SPEF and DEF (7_final.*)
#   make gds LEVEL=...      the level's GDS (7_final.gds)
#   make views              the routed slice's LEF and timing model of each corner
#   make views-cts          the same from the slice's clock tree stage, for the top

CTS_TIMEOUT ?= 5400
GRT_TIMEOUT ?= 14400
# The top's router schedule to pass 14 took 4 h 3 min at 14 threads alone
# (run top_route_12); its rip-up-all passes after it
# (flow/fbc_top/route_steps.tcl) come on top.
ROUTE_TIMEOUT ?= 25200
ECO_TIMEOUT ?= 10800
FINAL_TIMEOUT ?= 3600
GDS_TIMEOUT ?= 1800

.PHONY: cts grt route eco final gds views views-cts

# Cell layouts for the GDS: the three flavours and, at the top, the slice
cell_gds := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
cell_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram7_64x256 fakeram_256x128 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)

# backend_rules LEVEL EXTRA_INPUTS GDS_BLOCKS LEF_BLOCKS FINAL_INPUTS FINAL_ENV
# The ECO and final stages take FINAL_INPUTS in place of EXTRA_INPUTS, and
# run with FINAL_ENV.
define backend_rules
$(foreach stage,cts grt route eco final,build/$(1)/stamps/$(stage)): $(SRAM_VIEWS)
build/$(1)/stamps/cts: build/$(1)/4_place.odb $(2) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(COMMON) flow/$(1)/settings.tcl flow/scripts/cts.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_structure.tcl \
	  flow/scripts/clock_groups.tcl flow/scripts/corners.tcl flow/scripts/corner_session.tcl flow/scripts/port_branches.tcl flow/scripts/scan_reorder.tcl \
	  flow/scripts/sdc.tcl flow/scripts/report_stage.tcl $$(wildcard constraints/$(1)/*),THREADS=$(THREADS_$(1)))
build/$(1)/5_cts.odb: build/$(1)/stamps/cts
	$$(call run,$(1),cts,$(CTS_TIMEOUT),$(OPENROAD) -no_init -exit flow/scripts/cts.tcl)

build/$(1)/stamps/grt: build/$(1)/5_cts.odb $(2) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(COMMON) flow/$(1)/settings.tcl $$(wildcard flow/$(1)/routing.tcl) flow/scripts/grt.tcl \
	  flow/scripts/grt_layers.tcl flow/scripts/port_branches.tcl flow/scripts/sdc.tcl flow/scripts/report_stage.tcl $$(wildcard constraints/$(1)/*),THREADS=$(THREADS_$(1)))
build/$(1)/6_grt.odb: build/$(1)/stamps/grt
	$$(call run,$(1),grt,$(GRT_TIMEOUT),$(OPENROAD) -no_init -exit flow/scripts/grt.tcl)

build/$(1)/stamps/route: build/$(1)/6_grt.odb $(2) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(COMMON) flow/$(1)/settings.tcl flow/scripts/route.tcl $$(wildcard flow/$(1)/route_steps.tcl) \
	  $$(wildcard flow/$(1)/routing.tcl),THREADS=$(ROUTE_THREADS_$(1)))
build/$(1)/6_route.odb: build/$(1)/stamps/route
	$$(call run,$(1),route,$(ROUTE_TIMEOUT),$(OPENROAD) -no_init -exit $$(firstword $$(wildcard flow/$(1)/route_steps.tcl) flow/scripts/route.tcl),$(ROUTE_THREADS_$(1)))

build/$(1)/stamps/eco: build/$(1)/6_route.odb $(5) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(COMMON) flow/$(1)/settings.tcl $$(wildcard flow/$(1)/routing.tcl) \
	  $$(wildcard flow/$(1)/eco_settings.tcl) flow/scripts/eco.tcl flow/scripts/drc_report.tcl flow/scripts/grt_layers.tcl flow/scripts/clock_balance.tcl \
	  flow/scripts/corners.tcl flow/scripts/sdc.tcl flow/scripts/report_stage.tcl \
	  $$(wildcard constraints/$(1)/*),THREADS=$(ROUTE_THREADS_$(1)))
build/$(1)/6_eco.odb: build/$(1)/stamps/eco
	$$(call run,$(1),eco,$(ECO_TIMEOUT),$(6) $(OPENROAD) -no_init -exit flow/scripts/eco.tcl,$(ROUTE_THREADS_$(1)))

build/$(1)/stamps/final: build/$(1)/6_eco.odb $(5) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(COMMON) flow/$(1)/settings.tcl flow/scripts/final.tcl \
	  flow/scripts/sdc.tcl flow/scripts/report_stage.tcl $$(wildcard constraints/$(1)/*))
build/$(1)/7_final.odb build/$(1)/7_final.v build/$(1)/7_final.spef build/$(1)/7_final.def &: build/$(1)/stamps/final
	$$(call run,$(1),final,$(FINAL_TIMEOUT),$(6) $(OPENROAD) -no_init -exit flow/scripts/final.tcl)

build/$(1)/stamps/gds: build/$(1)/7_final.def $(3) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/scripts/gds.py)
build/$(1)/7_final.gds: build/$(1)/stamps/gds
	$$(call run,$(1),gds,$(GDS_TIMEOUT),env GDS_LEFS="$(cell_lefs) $(4)" GDS_FILES="$(cell_gds) $(3)" \
	  GDS_ALLOW_EMPTY="^fakeram" $(PYTHON_EXE) flow/scripts/gds.py $(1) build/$(1)/7_final.def $$@.tmp)
	@mv $$@.tmp $$@
endef

# The top times each corner in a session of its own (corners_apart), with
# these scripts; the slice reads none of them.
CORNER_SESSION := flow/scripts/corners.tcl flow/scripts/corner_session.tcl flow/scripts/port_branches.tcl

$(eval $(call backend_rules,fbc_slice,,,,,))
$(eval $(call backend_rules,fbc_top,$(SLICE_VIEWS) $(CORNER_SESSION),build/fbc_slice/7_final.gds,$(ROUTED_VIEWS_DIR)/fbc_slice.lef,$(ROUTED_SLICE_VIEWS) $(CORNER_SESSION),env SLICE_VIEWS_DIR=$(ROUTED_VIEWS_DIR)))

# The top's detailed route waits for the slice's, so that it has the cores
# its thread count assumes.
build/fbc_top/6_route.odb: | build/fbc_slice/6_route.odb

# Routed slice views, each corner in a session of its own
ROUTED_VIEWS := build/fbc_slice/views/fbc_slice.lef $(foreach corner,SS TT FF,build/fbc_slice/views/fbc_slice_$(corner).lib)
build/fbc_slice/stamps/views: build/fbc_slice/7_final.odb build/fbc_slice/7_final.spef $(SRAM_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(COMMON) flow/fbc_slice/settings.tcl flow/scripts/views.tcl \
	  flow/scripts/sdc.tcl $(wildcard constraints/fbc_slice/*))
$(ROUTED_VIEWS) &: build/fbc_slice/stamps/views
	$(call run,fbc_slice,views_SS,$(CHECK_TIMEOUT),env CORNER=SS $(OPENROAD) -no_init -exit flow/scripts/views.tcl)
	$(call run,fbc_slice,views_TT,$(CHECK_TIMEOUT),env CORNER=TT $(OPENROAD) -no_init -exit flow/scripts/views.tcl)
	$(call run,fbc_slice,views_FF,$(CHECK_TIMEOUT),env CORNER=FF $(OPENROAD) -no_init -exit flow/scripts/views.tcl)

# Slice views from the clock tree stage, each corner in a session of its own,
# which the top is built on
CTS_VIEWS := build/fbc_slice/views_cts/fbc_slice.lef $(foreach corner,SS TT FF,build/fbc_slice/views_cts/fbc_slice_$(corner).lib)
build/fbc_slice/stamps/views_cts: build/fbc_slice/5_cts.odb $(SRAM_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(COMMON) flow/fbc_slice/settings.tcl flow/scripts/views.tcl \
	  flow/scripts/sdc.tcl $(wildcard constraints/fbc_slice/*))
$(CTS_VIEWS) &: build/fbc_slice/stamps/views_cts
	$(call run,fbc_slice,views_cts_SS,$(CHECK_TIMEOUT),env CORNER=SS VIEW_STAGE=cts $(OPENROAD) -no_init -exit flow/scripts/views.tcl)
	$(call run,fbc_slice,views_cts_TT,$(CHECK_TIMEOUT),env CORNER=TT VIEW_STAGE=cts $(OPENROAD) -no_init -exit flow/scripts/views.tcl)
	$(call run,fbc_slice,views_cts_FF,$(CHECK_TIMEOUT),env CORNER=FF VIEW_STAGE=cts $(OPENROAD) -no_init -exit flow/scripts/views.tcl)

cts: build/$(LEVEL)/5_cts.odb
grt: build/$(LEVEL)/6_grt.odb
route: build/$(LEVEL)/6_route.odb
eco: build/$(LEVEL)/6_eco.odb
final: build/$(LEVEL)/7_final.odb
gds: build/$(LEVEL)/7_final.gds
views: $(ROUTED_VIEWS)
views-cts: $(CTS_VIEWS)

# Bump model for the top's IR drop
# The committed file must be what the generator writes from the top's grid.
.PHONY: bumps check-bumps
bumps: build/fbc_top/3_pdn.odb
	env LEVEL=fbc_top OUT_DIR=build/fbc_top BUILD_DIR=build THREADS=$(THREADS) BUMPS_FILE=signoff/fbc_top.bumps.toml \
	  $(OPENROAD) -no_init -exit flow/fbc_top/bumps.tcl > build/fbc_top/logs/bumps.log 2>&1 || { tail build/fbc_top/logs/bumps.log; exit 1; }

check-bumps: build/fbc_top/3_pdn.odb
	@env LEVEL=fbc_top OUT_DIR=build/fbc_top BUILD_DIR=build THREADS=$(THREADS) BUMPS_FILE=build/fbc_top/bumps.toml \
	  $(OPENROAD) -no_init -exit flow/fbc_top/bumps.tcl > build/fbc_top/logs/bumps.log 2>&1 || { tail build/fbc_top/logs/bumps.log; exit 1; }
	@cmp -s build/fbc_top/bumps.toml signoff/fbc_top.bumps.toml || \
	  { echo "signoff/fbc_top.bumps.toml differs from what flow/fbc_top/bumps.tcl writes"; exit 1; }

# The GDS writer must refuse a block that no LEF holds and one whose layout
# does not cover its place, and pass one placed in N and FS.
GDS_CASES := tests/cases/gds
GDS_TEST := build/test_gds
test_gds = env GDS_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(GDS_CASES)/block_case.lef" \
  GDS_FILES=$(GDS_TEST)/$(1).gds $(PYTHON_EXE) flow/scripts/gds.py gds_case $(GDS_CASES)/$(2).def $(GDS_TEST)/out.gds \
  > $(GDS_TEST)/$(1)_$(2).log 2>&1
.PHONY: test-gds
test-gds: | build
	@mkdir -p $(GDS_TEST)
	@$(PYTHON_EXE) $(GDS_CASES)/make_block.py $(GDS_TEST)/fitting.gds 20 30
	@$(PYTHON_EXE) $(GDS_CASES)/make_block.py $(GDS_TEST)/narrow.gds 10 30
	@$(call test_gds,fitting,placed) || { cat $(GDS_TEST)/fitting_placed.log; echo "test-gds: a fitting block was refused"; exit 1; }
	@if $(call test_gds,fitting,missing_macro); then echo "test-gds: a block without LEF passed"; exit 1; fi
	@grep -q "no LEF holds unknown_case" $(GDS_TEST)/fitting_missing_macro.log || \
	  { cat $(GDS_TEST)/fitting_missing_macro.log; echo "test-gds: failed, but not on the missing LEF"; exit 1; }
	@if $(call test_gds,narrow,placed); then echo "test-gds: a block narrower than its place passed"; exit 1; fi
	@grep -q "is not where the DEF places one" $(GDS_TEST)/narrow_placed.log || \
	  { cat $(GDS_TEST)/narrow_placed.log; echo "test-gds: failed, but not on the block's place"; exit 1; }
	@echo "test-gds: a missing LEF and a misplaced block are refused, a fitting block passes"
ci-flow-tests: test-gds
