# Block bsu, from RTL to the placed database

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build/bsu
LOGS := $(BUILD)/logs
LIBS := build/flow/lib
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

MAP_LIBS := $(patsubst $(PLATFORM_LIB)/%.lib.gz,$(LIBS)/%.lib,$(wildcard $(PLATFORM_LIB)/*_LVT_SS_*.lib.gz))

COMMON_TCL := flow/setup.tcl
SESSION_TCL := $(COMMON_TCL) flow/session.tcl flow/report.tcl
# The layout stages read only the functional constraints, the views both modes
FUNC_SDC := constraints/bsu_func.sdc
SDC := $(FUNC_SDC) constraints/bsu_shift.sdc

# Peak memory and wall time of every stage go to the end of its log
RUN = /usr/bin/time -f 'stage time %e s, peak memory %M kB'
OPENROAD = QT_QPA_PLATFORM=offscreen $(RUN) openroad -no_init -exit

# A stage reruns when the content of its inputs changes, not their dates:
# its .hash file is rewritten only when the hash of its inputs differs.
define stamp
	@mkdir -p $(@D)
	@$(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan global_place place check-floorplan signoff-early clean-bsu FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_scan.odb
global_place: $(BUILD)/3_global_place.odb
place: $(BUILD)/3_place.odb

# Mapping libraries, unpacked because ABC reads no gzip
$(LIBS)/%.lib: $(PLATFORM_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

# Synthesis
$(BUILD)/synth.hash: FORCE
	$(call stamp,{ echo $(RTL_FILES); cat $(RTL_FILES) $(COMMON_TCL) flow/synth.tcl; })

$(BUILD)/1_synth.v: $(BUILD)/synth.hash | $(MAP_LIBS)
	@mkdir -p $(LOGS)
	SYNTH_OUT=$@ REPORT_DIR=$(BUILD)/reports $(RUN) yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@tail -1 $(LOGS)/1_synth.log

# Floorplan, power grid and scan flops
$(BUILD)/floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call stamp,cat $(BUILD)/1_synth.v $(SESSION_TCL) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/spare.tcl $(FUNC_SDC))

$(BUILD)/2_scan.odb: $(BUILD)/floorplan.hash
	@mkdir -p $(LOGS)
	SYNTH_NETLIST=$(BUILD)/1_synth.v $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 \
	  || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@tail -1 $(LOGS)/2_floorplan.log

# Global placement and scan chains
$(BUILD)/global_place.hash: $(BUILD)/2_scan.odb FORCE
	$(call stamp,cat $(BUILD)/floorplan.hash $(SESSION_TCL) flow/global_place.tcl flow/scan.tcl flow/spare.tcl flow/tree_spacing.tcl)

$(BUILD)/3_global_place.odb: $(BUILD)/global_place.hash
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/3_global_place.log 2>&1 \
	  || { tail -20 $(LOGS)/3_global_place.log; exit 1; }
	@tail -1 $(LOGS)/3_global_place.log

# Repair and detailed placement
$(BUILD)/place.hash: $(BUILD)/3_global_place.odb FORCE
	$(call stamp,cat $(BUILD)/global_place.hash $(SESSION_TCL) flow/place.tcl)

$(BUILD)/3_place.odb: $(BUILD)/place.hash
	$(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 \
	  || { tail -20 $(LOGS)/3_place.log; exit 1; }
	@tail -1 $(LOGS)/3_place.log

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/3_place.odb
	openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -v '^\[INFO'
	@grep -q '^floorplan check: PASS' $(LOGS)/check_floorplan.log

signoff-early: $(BUILD)/3_place.odb
	signoff run signoff/bsu.toml --early $(BUILD)/3_place.odb --out build/signoff-early

clean-bsu:
	rm -rf $(BUILD)
