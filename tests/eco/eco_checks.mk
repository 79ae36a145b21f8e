# ECO check self-test

PYTHON ?= python3
BUILD ?= build
ECO_CASES := tests/cases/eco
ECO_SELFTEST_DIR ?= $(BUILD)/eco-checks-selftest
ECO_TOUCHED := $(PYTHON) scripts/eco_touched.py
CLOCK_COMPARE := $(PYTHON) scripts/clock_compare.py
ROUTER_MARKERS := $(PYTHON) scripts/router_markers.py

.PHONY: eco-checks-selftest

# Run each check on its good case and on bad ones. A case is right only with the expected result and a line
# naming the expected reason, so that a bad case failing for another reason is caught.
eco-checks-selftest:
	@rm -rf $(ECO_SELFTEST_DIR)
	@mkdir -p $(ECO_SELFTEST_DIR)
	@wrong=0; \
	check() { \
	  name=$$1; expected=$$2; text=$$3; shift 3; \
	  if "$$@" > $(ECO_SELFTEST_DIR)/$$name.log 2>&1; then result=pass; else result=fail; fi; \
	  if [ $$result = $$expected ] && grep -qE -- "$$text" $(ECO_SELFTEST_DIR)/$$name.log; then \
	    printf 'eco-checks: %-26s %s as expected\n' $$name $$result; \
	  else \
	    printf 'eco-checks: %-26s WRONG, %s, expected %s with a line /%s/\n' $$name $$result $$expected "$$text"; \
	    sed 's/^/    /' $(ECO_SELFTEST_DIR)/$$name.log; \
	    wrong=$$((wrong + 1)); \
	  fi; \
	}; \
	check touched-same pass '0 of 40 base instances touched' \
	  $(ECO_TOUCHED) $(ECO_CASES)/base.def $(ECO_CASES)/base.def; \
	check touched-good pass 'PASS, 2.50 %' \
	  $(ECO_TOUCHED) $(ECO_CASES)/base.def $(ECO_CASES)/eco_good.def; \
	check touched-classes pass '7 of 40 base instances touched' \
	  $(ECO_TOUCHED) $(ECO_CASES)/base.def $(ECO_CASES)/eco_classes.def --limit 20; \
	for line in 'added +1 ' 'removed +2 ' 'resized +1 ' 'vt_swapped +1 ' 'moved +2 '; do \
	  if ! grep -qE "^eco_touched: $$line" $(ECO_SELFTEST_DIR)/touched-classes.log; then \
	    echo "eco-checks: touched-classes WRONG, no line /$$line/"; \
	    wrong=$$((wrong + 1)); \
	  fi; \
	done; \
	check touched-over-limit fail '5.00 % of the instances are touched' \
	  $(ECO_TOUCHED) $(ECO_CASES)/base.def $(ECO_CASES)/eco_over.def; \
	check touched-macro-moved fail 'macro u_table changed' \
	  $(ECO_TOUCHED) $(ECO_CASES)/base.def $(ECO_CASES)/eco_macro_moved.def; \
	check touched-register-missing fail 'register u_ctrl.count.*missing' \
	  $(ECO_TOUCHED) $(ECO_CASES)/base.def $(ECO_CASES)/eco_register_missing.def; \
	check touched-pin-moved fail 'pin stub_valid changed' \
	  $(ECO_TOUCHED) $(ECO_CASES)/base.def $(ECO_CASES)/eco_pin_moved.def; \
	check touched-truncated fail 'ends inside COMPONENTS' \
	  $(ECO_TOUCHED) $(ECO_CASES)/base.def $(ECO_CASES)/eco_truncated.def; \
	check touched-truncated-nets fail 'ends inside NETS' \
	  $(ECO_TOUCHED) $(ECO_CASES)/base.def $(ECO_CASES)/eco_truncated_nets.def; \
	check touched-count fail 'declares 47 COMPONENTS, 46 were read' \
	  $(ECO_TOUCHED) $(ECO_CASES)/base.def $(ECO_CASES)/eco_count.def; \
	check touched-unparsed fail 'unparsed component u_buf_3' \
	  $(ECO_TOUCHED) $(ECO_CASES)/base.def $(ECO_CASES)/eco_unparsed.def; \
	check touched-unparsed-top fail 'unparsed line: MOVED' \
	  $(ECO_TOUCHED) $(ECO_CASES)/base.def $(ECO_CASES)/eco_unparsed_top.def; \
	check touched-no-pins fail 'no PINS section' \
	  $(ECO_TOUCHED) $(ECO_CASES)/base.def $(ECO_CASES)/eco_no_pins.def; \
	check touched-missing-file fail 'No such file' \
	  $(ECO_TOUCHED) $(ECO_CASES)/base.def $(ECO_CASES)/absent.def; \
	check clock-same pass 'PASS' \
	  $(CLOCK_COMPARE) $(ECO_CASES)/clock_base.txt $(ECO_CASES)/clock_base.txt; \
	check clock-good pass 'PASS' \
	  $(CLOCK_COMPARE) $(ECO_CASES)/clock_base.txt $(ECO_CASES)/clock_good.txt; \
	check clock-skew-grown fail 'slow: skew grew by 4.3 ps' \
	  $(CLOCK_COMPARE) $(ECO_CASES)/clock_base.txt $(ECO_CASES)/clock_skew_grown.txt; \
	check clock-insertion-grown fail 'slow: longest insertion grew by 3.1 ps' \
	  $(CLOCK_COMPARE) $(ECO_CASES)/clock_base.txt $(ECO_CASES)/clock_insertion_grown.txt; \
	check clock-insertion-over fail 'slow: insertion 351.4 ps .* is over 350.0 ps' \
	  $(CLOCK_COMPARE) $(ECO_CASES)/clock_insertion_over.txt $(ECO_CASES)/clock_insertion_over.txt; \
	check clock-skew-over fail 'slow: skew 81.2 ps is over 80.0 ps' \
	  $(CLOCK_COMPARE) $(ECO_CASES)/clock_skew_over.txt $(ECO_CASES)/clock_skew_over.txt; \
	check clock-sinks fail '28076 sinks after the ECO' \
	  $(CLOCK_COMPARE) $(ECO_CASES)/clock_base.txt $(ECO_CASES)/clock_sinks.txt; \
	check clock-unparsed fail 'clock_unparsed.txt:3: unparsed line' \
	  $(CLOCK_COMPARE) $(ECO_CASES)/clock_base.txt $(ECO_CASES)/clock_unparsed.txt; \
	check clock-no-fast fail 'no line for the fast corner' \
	  $(CLOCK_COMPARE) $(ECO_CASES)/clock_base.txt $(ECO_CASES)/clock_no_fast.txt; \
	check clock-missing-file fail 'No such file' \
	  $(CLOCK_COMPARE) $(ECO_CASES)/clock_base.txt $(ECO_CASES)/clock_absent.txt; \
	check markers-none pass 'PASS, no marker' \
	  $(ROUTER_MARKERS) $(ECO_CASES)/markers_none.rpt; \
	check markers-two fail 'FAIL, 2 markers left' \
	  $(ROUTER_MARKERS) $(ECO_CASES)/markers_two.rpt; \
	check markers-unparsed fail 'holds no marker line' \
	  $(ROUTER_MARKERS) $(ECO_CASES)/markers_unparsed.rpt; \
	check markers-missing-file fail 'cannot read' \
	  $(ROUTER_MARKERS) $(ECO_CASES)/markers_absent.rpt; \
	echo "eco-checks: $$wrong cases wrong, logs in $(ECO_SELFTEST_DIR)"; \
	test $$wrong -eq 0
