EQCHECK ?= /usr/local/bin/eqcheck

EQUIV_DIR = $(BUILD)/equiv
EQUIV_THREADS := 4
EQUIV_BUDGET := 1200
EQUIV_CLOCKS := clk_core clk_axi clk_fab
EQUIV_CONSTANTS := {test_se: 0}
EQUIV_SCAN_OUTPUTS := test_so
EQUIV_MUTATION := tests/cases/equiv_swap_gate.py
EQUIV_MUTATED_REGISTERS := u_axil_slave.s_axil_rdata

# the flow's final netlist, else one written from its latest database
EQUIV_NETLIST ?=
EQUIV_FINAL = $(FLOW_RESULTS)/6_final.v
EQUIV_DATABASES = $(addprefix $(FLOW_RESULTS)/,5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb)

EQUIV_COMMA := ,
EQUIV_LIST = [$(subst $() ,$(EQUIV_COMMA) ,$(strip $(1)))]

# The hints are the stages of the project's own synthesis, run again with
# -stages added to its synthesize command. The stages do not change the netlist. A metal-only
# change takes the stages of the synthesis of the release it edits, whose
# netlist the edited one mostly equals.
EQUIV_HINT_RTL ?= $(RTL_FILES)
EQUIV_STAGES = EQUIV_STAGES_DIR=$(2) $(subst tools/synth.tcl,-e 'set ::env(SYNTH_THREADS) $(EQUIV_THREADS)' \
  'rename synthesize synthesize_as_given' \
  'proc synthesize {args} {synthesize_as_given -stages $$::env(EQUIV_STAGES_DIR) {*}$$args}' \
  'source tools/synth.tcl',$(call SYNTHESIZE,$(1),$(1)/files.f,$(SYNTH_PARAMETERS)))

EQUIV_REFERENCE = $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(EQUIV_THREADS) \
  $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix -I ,$(RTL_INCLUDES)) \
  -o $(1)/ref.v --findings $(1)/ref.findings $(RTL_FILES)

.PHONY: equiv equiv-bad

# $(1): run folder, $(2): name in the summary, $(3): step that changes in/net.v
define EQUIV_RUN
run=$$(realpath -m $(EQUIV_DIR)/$(1))
trap 'echo "$(2): FAIL, stopped at line $$LINENO of the recipe, see $$run/out"' ERR
rm -rf $$run
mkdir -p $$run/in $$run/out $$run/synth
if [ ! -f $(SYNTH_STAMP) ]; then
  echo "$(2): FAIL, the RTL or the synthesis inputs changed after $(SYNTH_DIR) was built, so no netlist of the flow matches them"
  exit 1
fi

# netlist
netlist=$(EQUIV_NETLIST)
name=$$netlist
if [ -z "$$netlist" ] && [ -f $(EQUIV_FINAL) ]; then
  netlist=$(EQUIV_FINAL)
  name=$(EQUIV_FINAL:$(CURDIR)/%=%)
fi
if [ -z "$$netlist" ]; then
  for database in $(EQUIV_DATABASES); do
    [ -f $$database ] || continue
    netlist=$$run/out/$$(basename $$database .odb).v
    name="the netlist of $${database#$(CURDIR)/}"
    $(call CHECKS_WRITE_NETLIST,$$database,$$netlist) > $$run/out/write_netlist.log 2>&1
    break
  done
fi
if [ -z "$$netlist" ]; then
  echo "$(2): FAIL, no netlist or database in $(FLOW_RESULTS:$(CURDIR)/%=%)"
  exit 1
fi
if [ ! -s "$$netlist" ]; then
  echo "$(2): FAIL, $$name is missing or empty"
  exit 1
fi
echo "netlist: $$name, sha256 $$(sha256sum < $$netlist | cut -c1-16)" > $$run/out/equiv.log

# copy without the scan outputs, which become plain wires
python3 -c '
import re, sys
text = open(sys.argv[1]).read()
head, semicolon, body = text.partition(";")
ports = "|".join(sys.argv[3:])
head, listed = re.subn(r"\s*,\s*(" + ports + r")\b", "", head)
body, declared = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s+(" + ports + r")\s*;", r"wire\1 \2;", body)
if listed != len(sys.argv[3:]) or declared != listed: sys.exit(f"{sys.argv[1]} lacks an output of {sys.argv[3:]}")
open(sys.argv[2], "w").write(head + semicolon + body)
' $$netlist $$run/in/net.v $(EQUIV_SCAN_OUTPUTS)
$(3)

# reference and hints
$(call EQUIV_REFERENCE,$$run/in) > $$run/out/reference.log 2>&1
printf '%s\n' $(EQUIV_HINT_RTL) > $$run/synth/files.f
$(call EQUIV_STAGES,$$run/synth,$$run/in/stages) > $$run/synth/synth.log 2>&1
test -f $$run/in/stages/hints.lec

# The last stage, sized.v, holds 19 register bits of the normalizer products
# more than the netlist (8,660 against 8,641), and the ladder's link from it to
# the netlist stays open, so the ladder ends at mapped.v. eqcheck believes
# nothing in the hints, so this changes the search and not what is proved.
sed -i '/^stage\tsized\t/d' $$run/in/stages/ladder.txt
if cmp -s $$run/synth/$(TOP).v $(SYNTH_DIR)/$(TOP).v; then
  echo "hints: stages of a synthesis whose netlist equals $(SYNTH_DIR)/$(TOP).v" >> $$run/out/equiv.log
else
  echo "hints: stages of a synthesis whose netlist differs from $(SYNTH_DIR)/$(TOP).v" >> $$run/out/equiv.log
fi

# job
cd $$run
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(TOP)'" \
  "verilog_design2_top: '$(TOP)'" \
  "liberty_files: $(call EQUIV_LIST,$(foreach lib,$(SLOW_LIBS),'$(lib)'))" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: $(call EQUIV_LIST,$(EQUIV_CLOCKS))" \
  "control_rule: off" \
  "constants: $(EQUIV_CONSTANTS)" \
  "hints: ['in/stages']" \
  "threads: $(EQUIV_THREADS)" \
  "budget_wall_s: $(EQUIV_BUDGET)" \
  "report_json: out/report.json" \
  "log_file: out/eqcheck.log" > job.yaml

# proof
start=$$(date +%s)
status=0
timeout -k 60 $$(( $(EQUIV_BUDGET) + 300 )) $(EQCHECK) --config job.yaml > out/eqcheck.txt 2>&1 || status=$$?
seconds=$$(( $$(date +%s) - start ))
grep -h 'Verdict' out/eqcheck.txt >> out/equiv.log || echo "no verdict, exit $$status" >> out/equiv.log
python3 -c 'import json; print(*json.load(open("out/report.json"))["assumes"], sep="\n")' >> out/equiv.log || true
endef

equiv:
	@$(call EQUIV_RUN,proof,equiv,)
	if [ $$status -eq 0 ]; then
	  echo "equiv: PASS $$name in $$seconds s" | tee -a out/equiv.log
	else
	  echo "equiv: FAIL $$name, exit $$status after $$seconds s, see $$run/out/equiv.log" | tee -a out/equiv.log
	  exit 1
	fi

# The same job on a copy of the netlist in which one gate before the AXI4-Lite
# read data register has the dual function (and2 and or2, nand2 and nor2). It
# passes only when eqcheck reports the difference (exit 1).
equiv-bad:
	@$(call EQUIV_RUN,mutant,equiv-bad,python3 $(EQUIV_MUTATION) $$run/in/net.v $$run/in/net.v $(EQUIV_MUTATED_REGISTERS) > $$run/out/mutation.txt)
	if [ $$status -eq 1 ]; then
	  echo "equiv-bad: PASS, $$name with $$(cat out/mutation.txt) is not equivalent, $$seconds s" | tee -a out/equiv.log
	else
	  echo "equiv-bad: FAIL, $$name with one gate changed ended with exit $$status after $$seconds s" | tee -a out/equiv.log
	  exit 1
	fi
