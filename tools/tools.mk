# Tool commands for synthesis, layout and equivalence

SYNTH_TOOL := gatesyn
OPENROAD_EXE := $(shell command -v laypnr)
EQUIV_TOOL := eqcheck
THREADS ?= 8

RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ascoli_rnnt.v
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELL_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib))
SLOW_LIBS = $(SLOW_CELL_LIBS) $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram7_64x256.lib

# Synthesis
# The stage reruns when the RTL, the script, the constraints or the tool change in content. It reads a copy
# of the RTL, which the equivalence check reads too.
$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) tools/synth.tcl constraints/func.sdc FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH_TOOL) --version; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(words $(RTL_FILES)) RTL files"
	rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl && cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) constraints/func.sdc $(SYNTH_DIR)/rtl/* > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Cells by unit and class
# A second synthesis with the module paths in the cell names, matched cell for cell with the main netlist.
CELLS_DIR := build/cells

.PHONY: cell-report
cell-report: $(SYNTH_NETLIST)
	@mkdir -p $(CELLS_DIR)
	$(SYNTH_TOOL) tools/synth_report.tcl $(CELLS_DIR) constraints/func.sdc $(SYNTH_DIR)/rtl/* \
		> $(CELLS_DIR)/synth.log 2>&1 || { tail -20 $(CELLS_DIR)/synth.log; exit 1; }
	tclsh scripts/cell_report.tcl -netlist $(SYNTH_NETLIST) -units $(CELLS_DIR)/ascoli_rnnt_units.v \
		-results $(SYNTH_DIR)/results.txt -out $(CELLS_DIR) $(addprefix -lib ,$(SLOW_LIBS))

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down. Scan is held off and scan_out, which the RTL ties low, is
# compared in neither design.
EQUIV_DIR = $(realpath build)/equiv
EQUIV_NETLIST = build/place/ascoli_rnnt.odb

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@echo "equivalence: $(EQUIV_NETLIST) against $(SYNTH_DIR)/rtl"
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in/lib
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	for lib in $(SLOW_LIBS); do \
		case $$lib in *.gz) zcat $$lib > $(EQUIV_DIR)/in/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(EQUIV_DIR)/in/lib/ ;; esac; \
	done
	ODB=$(EQUIV_NETLIST) NETLIST=$(EQUIV_DIR)/in/placed_ports.v $(OPENROAD_EXE) -exit flow/write_netlist.tcl \
		> $(EQUIV_DIR)/write_netlist.log 2>&1
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
		$(EQUIV_DIR)/in/placed_ports.v > $(EQUIV_DIR)/in/placed.v
	$(SYNTH_TOOL) ref --top ascoli_rnnt $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(SYNTH_DIR)/rtl/* > $(EQUIV_DIR)/ref.log 2>&1
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config $(abspath tools/eqcheck.yaml) > run.log 2>&1; \
		status=$$?; tail -5 run.log; exit $$status

# Tools on this machine
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) laypnr $(EQUIV_TOOL) poppy; do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@$(SYNTH_TOOL) --version | head -1
	@$(EQUIV_TOOL) --version | head -1

.PHONY: FORCE
FORCE:
