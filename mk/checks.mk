# The project's own sign-off checks, their self-tests and the whole sign-off run
#
#   make slvt-share LEVEL=...       SLVT share of the level's cells
#   make channel-width              channels between the slices at the top
#   make clock-slew LEVEL=...       clock network slew at every corner and mode
#   make own-checks                 all three, on both levels where they apply
#   make test-checks                each check on damaged copies of the placed databases
#   make signoff                    both levels to GDS, signoff, every own check and the summary
#
# CHECK_ODB names another database than build/LEVEL/7_final.odb.

CHECK_ODB ?=
OWN_CHECK_TIMEOUT ?= 3600
OTHER_CHECK_TIMEOUT ?= 14400
SIGNOFF_JOBS ?= 8

.PHONY: slvt-share channel-width clock-slew own-checks test-checks signoff

# own_check NAME LEVEL SCRIPT
# The checks read the routed slice's views, whatever views the top was built on.
own_check = checks/run.sh $(1) $(2) $(OWN_CHECK_TIMEOUT) \
  env ODB=$(CHECK_ODB) THREADS=$(THREADS) SLICE_VIEWS_DIR=$(ROUTED_VIEWS_DIR) $(OPENROAD) -no_init -exit checks/$(3).tcl

slvt-share:
	@$(call own_check,slvt_share,$(LEVEL),slvt_share)

clock-slew own-checks test-checks: $(SRAM_VIEWS)

channel-width:
	@$(call own_check,channel_width,fbc_top,channel_width)

clock-slew:
	@$(call own_check,clock_slew,$(LEVEL),clock_slew)

# Every check runs, and the target fails at the end if one did.
own-checks:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(call own_check,slvt_share,$$level,slvt_share) || failed=1; \
	  $(call own_check,clock_slew,$$level,clock_slew) || failed=1; \
	done; \
	$(call own_check,channel_width,fbc_top,channel_width) || failed=1; \
	exit $$failed

# Self-tests
# Each case must fail with its own message, and each control must pass.
# Damaged copies are made from the placed databases in build/checks/test.
TEST_CHECKS := build/checks/test
CASES := tests/cases/checks
comma := ,

# expect_fail NAME LEVEL MESSAGE COMMAND [TIMEOUT]
define expect_fail
	@if CHECKS_DIR=$(TEST_CHECKS) checks/run.sh $(1) $(2) $(or $(5),$(OWN_CHECK_TIMEOUT)) $(4) > /dev/null; then \
	  echo "test-checks: $(1) passed where it must fail: $$(tail -n 1 $(TEST_CHECKS)/$(2)/$(1).txt)"; exit 1; fi
	@tail -n 1 $(TEST_CHECKS)/$(2)/$(1).txt | grep -q -- "$(3)" || \
	  { echo "test-checks: $(1) failed, but not with '$(3)': $$(tail -n 1 $(TEST_CHECKS)/$(2)/$(1).txt)"; exit 1; }
	@echo "test-checks: as expected, $$(tail -n 1 $(TEST_CHECKS)/$(2)/$(1).txt)"
endef

# expect_pass NAME LEVEL COMMAND
define expect_pass
	@CHECKS_DIR=$(TEST_CHECKS) checks/run.sh $(1) $(2) $(OWN_CHECK_TIMEOUT) $(3) > /dev/null || \
	  { echo "test-checks: $(1) failed a control: $$(tail -n 1 $(TEST_CHECKS)/$(2)/$(1).txt)"; exit 1; }
	@echo "test-checks: control passes, $$(tail -n 1 $(TEST_CHECKS)/$(2)/$(1).txt)"
endef

# expect_summary MESSAGE STATUS PENDING SIGNOFF_LOG RESULTS
define expect_summary
	@$(PYTHON_EXE) checks/summary.py --pending $(CASES)/summary/$(3) --signoff $(CASES)/summary/$(4) \
	  $(addprefix $(CASES)/summary/,$(5)) > $(TEST_CHECKS)/summary.out; \
	status=$$?; \
	if [ $$status -ne $(2) ] || ! grep -q -- "$(1)" $(TEST_CHECKS)/summary.out; then \
	  echo "test-checks: summary exited $$status without '$(1)'"; cat $(TEST_CHECKS)/summary.out; exit 1; fi
	@echo "test-checks: summary gives '$(1)'"
endef

TEST_SLICE_ODB ?= build/fbc_slice/4_place.odb
TEST_TOP_ODB ?= build/fbc_top/4_place.odb
SUMMARY_RESULTS := fbc_slice/slvt_share.txt fbc_top/channel_width.txt fbc_top/clock_slew.txt
TEST_SLICE := $(TEST_CHECKS)/fbc_slice_place.odb
TEST_TOP := $(TEST_CHECKS)/fbc_top_place.odb
test_run = env ODB=$(1) THREADS=$(THREADS) $(2) $(OPENROAD) -no_init -exit checks/$(3).tcl

test-checks: $(TEST_SLICE_ODB) $(TEST_TOP_ODB)
	@mkdir -p $(TEST_CHECKS)
	@cp $(TEST_SLICE_ODB) $(TEST_SLICE)
	@cp $(TEST_TOP_ODB) $(TEST_TOP)
	@env IN_ODB=$(TEST_SLICE) OUT_ODB=$(TEST_CHECKS)/slvt_swap.odb $(OPENROAD) -no_init -exit $(CASES)/slvt_swap.tcl \
	  > $(TEST_CHECKS)/slvt_swap.log 2>&1 || { tail $(TEST_CHECKS)/slvt_swap.log; exit 1; }
	@env IN_ODB=$(TEST_TOP) OUT_ODB=$(TEST_CHECKS)/slice_shift.odb $(OPENROAD) -no_init -exit $(CASES)/slice_shift.tcl \
	  > $(TEST_CHECKS)/slice_shift.log 2>&1 || { tail $(TEST_CHECKS)/slice_shift.log; exit 1; }

	$(call expect_pass,slvt_share,fbc_slice,$(call test_run,$(TEST_SLICE),,slvt_share))
	$(call expect_fail,slvt_share,fbc_slice,SLVT [0-9]* of [0-9]* cells$(comma) 40\.[0-9]*%$(comma) limit 35%,$(call test_run,$(TEST_CHECKS)/slvt_swap.odb,,slvt_share))
	$(call expect_fail,slvt_share,fbc_slice,no database,$(call test_run,$(TEST_CHECKS)/none.odb,,slvt_share))

	$(call expect_pass,channel_width,fbc_top,$(call test_run,$(TEST_TOP),,channel_width))
	$(call expect_fail,channel_width,fbc_top,widest plain channel 17.664 um (u_slice0 to u_slice1)$(comma) 1 of 6 over,$(call test_run,$(TEST_CHECKS)/slice_shift.odb,,channel_width))

	$(call expect_fail,clock_slew,fbc_slice,no limit set: the SDC sets no clock-path slew limit (func: clk),$(call test_run,$(TEST_SLICE),MODES=func CORNERS=TT SDC=$(CASES)/clock_slew_no_limit.sdc,clock_slew))
	$(call expect_fail,clock_slew,fbc_slice,func TT: [0-9]* pins over the limit,$(call test_run,$(TEST_SLICE),MODES=func CORNERS=TT EXTRA_SDC=$(CASES)/clock_slew_tight.sdc,clock_slew))
	$(call expect_pass,clock_slew,fbc_slice,$(call test_run,$(TEST_SLICE),MODES=func CORNERS=TT EXTRA_SDC=$(CASES)/clock_slew_loose.sdc,clock_slew))

	$(call expect_fail,clock_slew,fbc_slice,timed out after 5 s,sleep 60,5)
	$(call expect_fail,clock_slew,fbc_slice,no single verdict,false)

	$(call expect_summary,SUMMARY OPEN,0,pending_open,signoff_open.log,$(SUMMARY_RESULTS))
	$(call expect_summary,clock_slew on fbc_top failed and is not in,1,pending_short,signoff_open.log,$(SUMMARY_RESULTS))
	$(call expect_summary,row channel_width stands$(comma) but the check passes,1,pending_stale,signoff_open.log,$(SUMMARY_RESULTS))
	$(call expect_summary,signoff_fail.log: SIGNOFF FAIL,1,pending_open,signoff_fail.log,$(SUMMARY_RESULTS))
	$(call expect_summary,truncated.txt ends without a verdict,1,pending_open,signoff_open.log,$(SUMMARY_RESULTS) fbc_top/truncated.txt)
	@echo "test-checks: every case behaved as expected"

# Whole sign-off run
# Every step runs even when one before it fails, so that one run shows all
# the misses. The summary then holds each miss to the pending list. The
# hand-off copies of the committed views come first, because both sign-off
# runs compare views/ with them, and the flat timing step reads the verdict
# of the run that made the committed summary.
SIGNOFF_TIMEOUT ?= 21600
SIGNOFF_OUT ?= build/signoff
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from both runs.
SIGNOFF_FLAGS ?=
SIGNOFF_FINAL := $(foreach level,$(LEVELS),build/$(level)/7_final.gds build/$(level)/7_final.odb build/$(level)/7_final.spef)
OTHER_CHECK = checks/run.sh --status $(1) $(2) $(OTHER_CHECK_TIMEOUT) $(MAKE) --no-print-directory $(3)
OWN_RESULTS := $(foreach level,$(LEVELS),build/checks/$(level)/slvt_share.txt build/checks/$(level)/clock_slew.txt) \
  build/checks/fbc_top/channel_width.txt build/checks/design/flat_timing.txt build/checks/design/port_skew.txt \
  build/checks/fbc_slice/scan_shift.txt build/checks/fbc_top/scan_shift.txt build/checks/design/fourstate.txt

# The levels build side by side: the top on the slice's committed views while
# the slice routes, and the slice's sign-off while the top routes.
SIGNOFF_JOBS_fbc_slice ?= 3
SIGNOFF_JOBS_fbc_top ?= $(SIGNOFF_JOBS)
.PHONY: signoff-levels signoff-fbc_slice signoff-fbc_top
signoff-levels: signoff-fbc_slice signoff-fbc_top

# Each level's run also compares views/ with its hand-off copies, which
# mk/handoff.mk makes prerequisites of the run.
signoff-fbc_slice: $(foreach file,gds odb spef,build/fbc_slice/7_final.$(file)) $(ROUTED_SLICE_VIEWS)
signoff-fbc_top: $(SIGNOFF_FINAL) $(ROUTED_SLICE_VIEWS)
signoff-fbc_slice signoff-fbc_top: signoff-%: $(SRAM_VIEWS)
	@mkdir -p build/checks
	-timeout $(SIGNOFF_TIMEOUT) signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$* -j $(SIGNOFF_JOBS_$*) $(SIGNOFF_FLAGS) 2>&1 \
	  | tee build/checks/signoff_$*.log > /dev/null

signoff:
	@mkdir -p build/checks
	-@$(MAKE) --no-print-directory -j 3 signoff-levels
	-@cat build/checks/signoff_fbc_slice.log build/checks/signoff_fbc_top.log
	-@$(MAKE) --no-print-directory own-checks CHECK_ODB=
	-@$(call OTHER_CHECK,flat_timing,design,handoff-flat-timing)
	-@$(call OTHER_CHECK,port_skew,design,port-skew)
	-@$(call OTHER_CHECK,scan_shift,fbc_slice,scan-shift LEVEL=fbc_slice)
	-@$(call OTHER_CHECK,scan_shift,fbc_top,scan-shift LEVEL=fbc_top)
	-@$(call OTHER_CHECK,fourstate,design,fourstate)
	@$(PYTHON_EXE) checks/summary.py --pending signoff/pending \
	  --signoff build/checks/signoff_fbc_slice.log --signoff build/checks/signoff_fbc_top.log $(OWN_RESULTS) \
	  | tee build/checks/summary.txt; exit $${PIPESTATUS[0]}
