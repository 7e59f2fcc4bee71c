# Flat timing across both levels, and clock arrival at the slice edges and top ports
#
#   make flat-timing       setup and hold at SS, TT and FF in func and shift
#   make port-skew         port register clock arrival at SS, TT and FF
#   make flat-dev-views    netlists and estimated SPEF of the placed levels, with a stand-in clock tree
#   make test-flat         both checks on bad inputs, each of which must fail with its message
#
# FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF and FLAT_SLICE_SPEF point the checks at other
# inputs than the routed levels, for example those of flat-dev-views.

FLAT_TOP_NETLIST ?= build/fbc_top/7_final.v
FLAT_SLICE_NETLIST ?= build/fbc_slice/7_final.v
FLAT_TOP_SPEF ?= build/fbc_top/7_final.spef
FLAT_SLICE_SPEF ?= build/fbc_slice/7_final.spef
FLAT_SDC_DIR ?= constraints/fbc_top
FLAT_CLOCKS ?= propagated
FLAT_CORNERS ?= SS TT FF
FLAT_MODES ?= func shift
FLAT_TIMEOUT ?= 1800
FLAT_JOBS ?= 3
FLAT_THREADS ?= 2
FLAT_STA ?= sta
FLAT_OUT := build/checks/flat
export FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SDC_DIR FLAT_CLOCKS \
  FLAT_CORNERS FLAT_MODES FLAT_TIMEOUT FLAT_JOBS FLAT_STA

.PHONY: flat-timing port-skew flat-dev-views test-flat

flat-timing port-skew flat-dev-views test-flat: $(SRAM_VIEWS)

flat-timing:
	@checks/flat/run.sh timing $(FLAT_OUT)/timing

port-skew:
	@checks/flat/run.sh port_skew $(FLAT_OUT)/port_skew

# Development views
# The placed levels have no clock tree, so each gets an unrepaired stock
# tree before its netlist and SPEF are written. Figures from these views are
# estimates. The databases are read as they stand: naming them as
# prerequisites would let make rebuild the flow's stages from here.
FLAT_DEV := $(FLAT_OUT)/dev
FLAT_DEV_VIEWS := $(FLAT_DEV)/fbc_slice.v $(FLAT_DEV)/fbc_slice.spef $(FLAT_DEV)/fbc_top.v $(FLAT_DEV)/fbc_top.spef

# dev_views LEVEL
define dev_views
	@test -f build/$(1)/4_place.odb || { echo "no placed database build/$(1)/4_place.odb"; exit 1; }
	@echo "$(1) placed views: log in $(FLAT_DEV)/$(1).log"
	@env LEVEL=$(1) DATABASE=build/$(1)/4_place.odb OUT_DIR=$(FLAT_DEV) CLOCK_TREE=1 THREADS=$(FLAT_THREADS) \
	  SLICE_LEF=build/fbc_slice/views/fbc_slice.lef \
	  timeout $(FLAT_TIMEOUT) $(OPENROAD) -no_init -exit checks/flat/dev_views.tcl > $(FLAT_DEV)/$(1).log 2>&1 || \
	  { tail -n 20 $(FLAT_DEV)/$(1).log; rm -f $(FLAT_DEV)/$(1).v $(FLAT_DEV)/$(1).spef; exit 1; }
endef

flat-dev-views:
	@mkdir -p $(FLAT_DEV)
	$(call dev_views,fbc_slice)
	$(call dev_views,fbc_top)

# Self-tests
# Each case runs one session on the development views (or on the views that
# TEST_FLAT_DIR names) and must fail with its own message. The two timing
# cases also run a control on the unchanged views, because those views fail
# elsewhere: the cut period must turn a passing setup line into a failing
# one, and the delay cell must move the slice's port registers by over 30 ps.
TEST_FLAT_DIR ?= $(FLAT_DEV)
TEST_FLAT := $(FLAT_OUT)/test
FLAT_CASES := tests/cases/flat
test_flat_inputs = FLAT_TOP_NETLIST=$(TEST_FLAT_DIR)/fbc_top.v FLAT_SLICE_NETLIST=$(TEST_FLAT_DIR)/fbc_slice.v \
  FLAT_TOP_SPEF=$(TEST_FLAT_DIR)/fbc_top.spef FLAT_SLICE_SPEF=$(TEST_FLAT_DIR)/fbc_slice.spef \
  FLAT_SDC_DIR=constraints/fbc_top FLAT_CLOCKS=propagated FLAT_TIMEOUT=1800 FLAT_JOBS=1 FLAT_STA=sta

# flat_case NAME CHECK CORNERS MODES SETTINGS
flat_case = env $(test_flat_inputs) FLAT_CORNERS="$(3)" FLAT_MODES="$(4)" $(5) \
  checks/flat/run.sh $(2) $(TEST_FLAT)/$(1) > $(TEST_FLAT)/$(1).out 2>&1

# expect_flat NAME OUTCOME MESSAGE: fail needs a non-zero exit, any takes either, and the message must be there
define expect_flat
	@if [ "$(2)" = fail ] && [ "$$(cat $(TEST_FLAT)/$(1).status)" = 0 ]; then \
	  echo "test-flat: $(1) passed where it must fail"; tail -n 3 $(TEST_FLAT)/$(1).out; exit 1; fi
	@grep -q -- "$(3)" $(TEST_FLAT)/$(1).out || \
	  { echo "test-flat: $(1) lacks '$(3)'"; tail -n 5 $(TEST_FLAT)/$(1).out; exit 1; }
	@echo "test-flat: $(1): $$(grep -m 1 -- "$(3)" $(TEST_FLAT)/$(1).out)"
endef

# run_flat NAME CHECK CORNERS MODES SETTINGS: the case's exit status goes to NAME.status
run_flat = { $(call flat_case,$(1),$(2),$(3),$(4),$(5)); echo $$? > $(TEST_FLAT)/$(1).status; }

test-flat:
	@for view in $(addprefix $(TEST_FLAT_DIR)/,fbc_slice.v fbc_slice.spef fbc_top.v fbc_top.spef); do \
	  test -s $$view || { echo "test-flat: no $$view (make flat-dev-views writes it)"; exit 1; }; done
	@rm -rf $(TEST_FLAT)
	@mkdir -p $(TEST_FLAT)
	@tclsh $(FLAT_CASES)/drop_nets.tcl $(TEST_FLAT_DIR)/fbc_slice.spef $(TEST_FLAT)/dropped_nets.spef 'u_reader.sram_read_data*'
	@tclsh $(FLAT_CASES)/slow_slice_clock.tcl $(TEST_FLAT_DIR)/fbc_top.v $(TEST_FLAT_DIR)/fbc_top.spef \
	  $(TEST_FLAT)/slow_slice_clock.v $(TEST_FLAT)/slow_slice_clock.spef u_slice5
	@echo "test-flat: running the cases, outputs in $(TEST_FLAT)"
	@$(call run_flat,missing_spef,timing,TT,func,FLAT_SLICE_SPEF=$(TEST_FLAT)/none.spef)
	@$(call run_flat,black_box,timing,TT,func,FLAT_SLICE_NETLIST=$(FLAT_CASES)/slice_without_module.v)
	@$(call run_flat,dropped_nets,timing,TT,func,FLAT_SLICE_SPEF=$(TEST_FLAT)/dropped_nets.spef)
	@$(call run_flat,time_out,timing,TT,func,FLAT_TIMEOUT=5)
	@$(call run_flat,crash,timing,TT,func,FLAT_STA=false)
	@$(call run_flat,ideal_clocks,port_skew,TT,func,FLAT_CLOCKS=ideal)
	@$(call run_flat,cut_period_control,timing,SS,shift,) & \
	  $(call run_flat,cut_period,timing,SS,shift,FLAT_SDC_DIR=$(FLAT_CASES)/cut_period) & \
	  $(call run_flat,slow_slice_clock_control,port_skew,SS,func,) & \
	  $(call run_flat,slow_slice_clock,port_skew,SS,func,FLAT_TOP_NETLIST=$(TEST_FLAT)/slow_slice_clock.v FLAT_TOP_SPEF=$(TEST_FLAT)/slow_slice_clock.spef) & \
	  wait
	$(call expect_flat,missing_spef,fail,FAIL func TT inputs *no slice SPEF at)
	$(call expect_flat,black_box,fail,u_slice0 is a black box of fbc_slice)
	$(call expect_flat,dropped_nets,fail,FAIL func TT annotation *[1-9][0-9]* loaded drivers unannotated)
	$(call expect_flat,time_out,fail,FAIL func TT session timed out after 5 s)
	$(call expect_flat,crash,fail,FAIL func TT session exited 1 without a failure line)
	$(call expect_flat,ideal_clocks,fail,FAIL func TT clocks *clocks are ideal)
	$(call expect_flat,cut_period_control,any,PASS shift SS setup)
	$(call expect_flat,cut_period,fail,FAIL shift SS setup *WNS -)
	$(call expect_flat,slow_slice_clock,fail,FAIL SS u_slice5/link_in_\* edge)
	@control=$$(sed -n 's|.*SS u_slice5/link_in_\* slice .*latency mean \([-0-9.]*\) ps.*|\1|p' $(TEST_FLAT)/slow_slice_clock_control.out); \
	late=$$(sed -n 's|.*SS u_slice5/link_in_\* slice .*latency mean \([-0-9.]*\) ps.*|\1|p' $(TEST_FLAT)/slow_slice_clock.out); \
	if [ -z "$$control" ] || [ -z "$$late" ] || ! awk -v a="$$control" -v b="$$late" 'BEGIN { exit !(b - a > 30) }'; then \
	  echo "test-flat: the delay cell moved u_slice5's link_in_ registers from '$$control' to '$$late' ps, not over 30 ps"; exit 1; fi; \
	echo "test-flat: slow_slice_clock: u_slice5's link_in_ registers from $$control to $$late ps"
	@echo "test-flat: every case behaved as expected"
