# Setup endpoints under a slack limit, grouped by the units that launch and
# capture them, with the worst path of each group and its cause, read from a
# sign-off output folder. The timing sessions run one mode at a time.
PATHS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
PATHS_DIR ?= $(BUILD)/paths
PATHS_MODES ?= func mbist
PATHS_CORNER ?= slow_1p08V_125C
PATHS_LIMIT ?= 0.8
PATHS_THREADS ?= 4

.PHONY: path-classes path-classes-case

path-classes:
	mkdir -p $(PATHS_DIR)
	for mode in $(PATHS_MODES); do \
	  rm -f $(PATHS_DIR)/endpoints_$$mode.tsv $(PATHS_DIR)/paths_$$mode.rpt; \
	  PATHS_SIGNOFF=$(PATHS_SIGNOFF) PATHS_MODE=$$mode PATHS_CORNER=$(PATHS_CORNER) PATHS_LIMIT=$(PATHS_LIMIT) \
	  PATHS_OUT=$(PATHS_DIR) openroad -no_splash -no_init -threads $(PATHS_THREADS) -exit scripts/path_classes.tcl \
	    > $(PATHS_DIR)/$$mode.log 2>&1 || { tail -5 $(PATHS_DIR)/$$mode.log; exit 1; }; \
	done
	python3 scripts/path_classes.py $(PATHS_DIR) --modes $(PATHS_MODES) --corner $(PATHS_CORNER) \
	  --limit $(PATHS_LIMIT) --table $(PATHS_DIR)/path_classes.rst

# a report cut short must fail
path-classes-case:
	verdict=pass; \
	python3 scripts/path_classes.py tests/cases/path_classes --modes func --corner slow_1p08V_125C --limit 0.8 || verdict=fail; \
	echo "tests/cases/path_classes: $$verdict, fail expected"; \
	[ $$verdict = fail ]
