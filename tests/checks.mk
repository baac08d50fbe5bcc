# Netlist checks of our own: four-state reset, scan shift and reset paths

FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR := build/checks
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: xcheck scan-sim reset-check

# Kit cell models under all three flavour names
# The kit ships RVT models only, and the flavours differ in timing alone.
# Flop and latch outputs get 10 ps in the copies, because with zero delay a
# flop behind a clock gate or a tree buffer sees its edge a few delta cycles
# after its driver has changed and takes the new value.
$(CELL_MODELS): tests/checks.mk
	@mkdir -p $(@D)
	for flavour in L R SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      -e 's/^\(\s*buf\) (\(QN\?\), \(int_fwire_IQN\?\));/\1 #0.01 (\2, \3);/' \
	      $(KIT_CELL_MODELS)/asap7sc7p5t_*.v || exit 1; \
	done > $@.new
	grep -q 'buf #0.01 (QN' $@.new
	mv $@.new $@

xcheck: build/bsu/1_synth.v $(CELL_MODELS)
	CELL_MODELS=$(CELL_MODELS) bash tests/xcheck/run.sh build/bsu/1_synth.v

# On the placed database by default; make signoff runs it on the final one,
# whose chains the tree stage has put in tree order
SCAN_DB ?= build/bsu/3_place.odb
SCAN_CHAINS ?= build/bsu/scan_chains.txt

scan-sim: $(SCAN_DB) $(CELL_MODELS)
	CELL_MODELS=$(CELL_MODELS) bash tests/scan/run.sh $(SCAN_DB) $(SCAN_CHAINS)

# Reset ports and the outputs of registers with a clear or preset, against
# their synchronizers. No prerequisites, so that a planted fault is checked
# as it lies; make signoff runs it on the final netlist.
NETLIST ?= build/bsu/1_synth.v

reset-check:
	@mkdir -p $(LOGS)
	NETLIST=$(NETLIST) openroad -no_init -exit scripts/reset_check.tcl 2>&1 | tee $(LOGS)/reset_check.log | grep -v '^\[INFO'
	@grep -q '^reset check: PASS' $(LOGS)/reset_check.log
