# The chip was planned with the LEF abstract of release 1.2. A new build
# must present the same block: outline, signal pins in their order, the
# twenty supply taps and the obstructions.
ABSTRACT_REFERENCE ?= views/reference/$(TOP)_1_2.lef
ABSTRACT_BUILT ?= $(VIEWS_DIR)/$(TOP).lef
ABSTRACT_CASES_DIR = $(VIEWS_DIR)/compare_cases

VIEWS_CHECKS += views-compare

.PHONY: views-compare views-compare-cases

views-compare: $(ABSTRACT_BUILT)
	@test -f $(ABSTRACT_REFERENCE) || { echo "FAIL: no reference abstract at $(ABSTRACT_REFERENCE)"; exit 1; }
	python3 scripts/compare_abstract.py $(ABSTRACT_BUILT) $(ABSTRACT_REFERENCE)

# Each case is a copy of the reference with one fault, and must fail with
# the named pin, layer or line in its message. The reference against itself
# must pass.
views-cases: views-compare-cases

views-compare-cases:
	@test -f $(ABSTRACT_REFERENCE) || { echo "FAIL: no reference abstract at $(ABSTRACT_REFERENCE)"; exit 1; }
	rm -rf $(ABSTRACT_CASES_DIR)
	mkdir -p $(ABSTRACT_CASES_DIR)
	status=0
	judge() {
	  local name=$$1 expected=$$2 lef=$$3 result=0
	  python3 scripts/compare_abstract.py $$lef $(ABSTRACT_REFERENCE) > $$lef.log 2>&1 || result=$$?
	  if [ $$result -ne 0 ] && grep -qF -- "$$expected" $$lef.log; then
	    echo "$$name: fail, fail expected ($$(grep -m1 -F -- "$$expected" $$lef.log))"
	  else
	    echo "$$name: exit $$result without '$$expected', a failure on it expected (log $$lef.log)"
	    status=1
	  fi
	}

	case=$(ABSTRACT_CASES_DIR)/same.lef
	cp $(ABSTRACT_REFERENCE) $$case
	if python3 scripts/compare_abstract.py $$case $(ABSTRACT_REFERENCE) > $$case.log 2>&1; then
	  echo "reference against itself: pass, pass expected"
	else
	  echo "reference against itself: failed, a pass expected (log $$case.log)"
	  status=1
	fi

	case=$(ABSTRACT_CASES_DIR)/moved_pin.lef
	python3 tests/cases/views/faults.py move_pin clk_core $(ABSTRACT_REFERENCE) $$case > /dev/null
	judge "clk_core one track east" "pin clk_core: Metal4 RECT" $$case

	case=$(ABSTRACT_CASES_DIR)/moved_tap.lef
	python3 tests/cases/views/faults.py move_pin VDD $(ABSTRACT_REFERENCE) $$case > /dev/null
	judge "first VDD tap one track east" "supply pin VDD: TopMetal1 RECT" $$case

	case=$(ABSTRACT_CASES_DIR)/swapped_pins.lef
	python3 tests/cases/views/abstract_faults.py swap_pins clk_core $(ABSTRACT_REFERENCE) $$case > /dev/null
	judge "clk_core after the pin that follows it" "pin order: pin clk_fab" $$case

	case=$(ABSTRACT_CASES_DIR)/open_metal5.lef
	python3 tests/cases/views/abstract_faults.py drop_obstruction Metal5 $(ABSTRACT_REFERENCE) $$case > /dev/null
	judge "no obstruction on Metal5" "obstruction: Metal5 RECT" $$case

	case=$(ABSTRACT_CASES_DIR)/unread_line.lef
	python3 tests/cases/views/abstract_faults.py add_property clk_core $(ABSTRACT_REFERENCE) $$case > /dev/null
	judge "a PROPERTY line in clk_core" "cannot read the line: PROPERTY spare 1 ;" $$case

	exit $$status
