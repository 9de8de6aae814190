# Endpoints under each timing exception of a sign-off run: its effective SDC
# of each mode, on the layout, parasitics and SRAM views that it timed.
# EXCEPTIONS_BASELINE may name the folder of another run's table, whose
# endpoints are then compared.
EXCEPTIONS_SIGNOFF ?= $(VIEWS_SIGNOFF)
EXCEPTIONS_DIR ?= $(BUILD)/exceptions
EXCEPTIONS_BASELINE ?=
EXCEPTIONS_MODES := func shift mbist
EXCEPTIONS_CORNER := slow_1p08V_125C
EXCEPTIONS_THREADS := 4
EXCEPTIONS_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_$(EXCEPTIONS_CORNER).lib \
  $(foreach sram,$(VIEWS_SRAMS),$(EXCEPTIONS_SIGNOFF)/liberty$(KIT_DIR)/lib/$(sram)_$(EXCEPTIONS_CORNER).lib)
EXCEPTIONS_FILES = $(foreach mode,$(EXCEPTIONS_MODES),$(EXCEPTIONS_DIR)/$(mode).tsv)

.PHONY: exception-endpoints

exception-endpoints:
	@test -d $(EXCEPTIONS_SIGNOFF)/timing || { echo "FAIL: no sign-off timing in $(EXCEPTIONS_SIGNOFF)"; exit 1; }
	modes=$$(ls $(EXCEPTIONS_SIGNOFF)/timing | sort | tr '\n' ' ')
	expected=$$(printf '%s\n' $(EXCEPTIONS_MODES) | sort | tr '\n' ' ')
	[ "$$modes" = "$$expected" ] || { echo "FAIL: sign-off timed the modes $$modes, the table reads $$expected"; exit 1; }
	rm -rf $(EXCEPTIONS_DIR)
	mkdir -p $(EXCEPTIONS_DIR)
	for mode in $(EXCEPTIONS_MODES); do
	  env EXCEPTIONS_SIGNOFF=$(abspath $(EXCEPTIONS_SIGNOFF)) EXCEPTIONS_MODE=$$mode EXCEPTIONS_CORNER=$(EXCEPTIONS_CORNER) \
	    EXCEPTIONS_LIBS="$(EXCEPTIONS_LIBS)" EXCEPTIONS_WORK=$(abspath $(EXCEPTIONS_DIR)) \
	    EXCEPTIONS_OUT=$(abspath $(EXCEPTIONS_DIR))/$$mode.tsv \
	    openroad -threads $(EXCEPTIONS_THREADS) -no_splash -exit scripts/exception_endpoints.tcl \
	    > $(EXCEPTIONS_DIR)/$$mode.log 2>&1 || { tail -5 $(EXCEPTIONS_DIR)/$$mode.log; exit 1; }
	  grep 'covers' $(EXCEPTIONS_DIR)/$$mode.log
	done
	python3 scripts/exception_table.py $(EXCEPTIONS_FILES) --rst $(EXCEPTIONS_DIR)/table.rst \
	  $(if $(EXCEPTIONS_BASELINE),--baseline $(foreach mode,$(EXCEPTIONS_MODES),$(EXCEPTIONS_BASELINE)/$(mode).tsv)) \
	  | tee $(EXCEPTIONS_DIR)/table.txt
