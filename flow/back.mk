# Back end of bsu, from the placed database to GDS and hand-off views

BACK_TCL := $(SESSION_TCL) flow/corners.tcl
SIGNOFF_OUT := build/signoff/bsu
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: cts route eco final gds views abstract-check views-commit rules-tracks rules-padding rules-clock-layers rules clock-report stream-check model-check design-figures figures signoff spare-report

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
views: $(BUILD)/bsu_ss.lib $(BUILD)/bsu_ff.lib

# Clock tree and repair at both corners
$(BUILD)/cts.hash: $(BUILD)/3_place.odb FORCE
	$(call stamp,cat $(BUILD)/place.hash $(BACK_TCL) flow/cts.tcl flow/clock_tree.tcl flow/tree_spacing.tcl flow/clock_guides.tcl flow/scan_order.tcl $(FUNC_SDC))

$(BUILD)/4_cts.odb: $(BUILD)/cts.hash
	$(OPENROAD) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 \
	  || { tail -20 $(LOGS)/4_cts.log; exit 1; }
	@tail -1 $(LOGS)/4_cts.log

# Global route and repair on its estimate
$(BUILD)/global_route.hash: $(BUILD)/4_cts.odb FORCE
	$(call stamp,cat $(BUILD)/cts.hash $(BACK_TCL) flow/route.tcl flow/decap.tcl)

$(BUILD)/5_1_grt.odb: $(BUILD)/global_route.hash
	$(OPENROAD) flow/route.tcl > $(LOGS)/5_1_grt.log 2>&1 \
	  || { tail -20 $(LOGS)/5_1_grt.log; exit 1; }
	@tail -1 $(LOGS)/5_1_grt.log

# Clock nets alone, trunk and branch nets and then leaf nets, then the
# other nets around them
CLOCK_ROUTE_TCL := flow/detail_route.tcl flow/clock_guides.tcl flow/clock_route.tcl

$(BUILD)/trunk_route.hash: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,cat $(BUILD)/global_route.hash $(BACK_TCL) $(CLOCK_ROUTE_TCL))

$(BUILD)/5_2_trunk.odb: $(BUILD)/trunk_route.hash
	ROUTE_STEP=trunk $(OPENROAD) flow/detail_route.tcl > $(LOGS)/5_2_trunk.log 2>&1 \
	  || { tail -20 $(LOGS)/5_2_trunk.log; exit 1; }
	@tail -1 $(LOGS)/5_2_trunk.log

$(BUILD)/leaf_route.hash: $(BUILD)/5_2_trunk.odb FORCE
	$(call stamp,cat $(BUILD)/trunk_route.hash $(BACK_TCL) $(CLOCK_ROUTE_TCL))

$(BUILD)/5_2_leaf.odb: $(BUILD)/leaf_route.hash
	ROUTE_STEP=leaf $(OPENROAD) flow/detail_route.tcl > $(LOGS)/5_2_leaf.log 2>&1 \
	  || { tail -20 $(LOGS)/5_2_leaf.log; exit 1; }
	@tail -1 $(LOGS)/5_2_leaf.log

$(BUILD)/signal_route.hash: $(BUILD)/5_2_leaf.odb FORCE
	$(call stamp,cat $(BUILD)/leaf_route.hash $(BACK_TCL) $(CLOCK_ROUTE_TCL))

$(BUILD)/5_2_signal.odb: $(BUILD)/signal_route.hash
	ROUTE_STEP=signal $(OPENROAD) flow/detail_route.tcl > $(LOGS)/5_2_signal.log 2>&1 \
	  || { tail -20 $(LOGS)/5_2_signal.log; exit 1; }
	@tail -1 $(LOGS)/5_2_signal.log

# Repair of the whole block, every net an ordinary route again. An attempt
# that ends with status 3 has taken wires off around pins without access,
# or off leaf nets lifted above M4, and saved 5_2_retry.odb for the next
# one.
$(BUILD)/route.hash: $(BUILD)/5_2_signal.odb FORCE
	$(call stamp,cat $(BUILD)/signal_route.hash $(BACK_TCL) flow/clock_route.tcl flow/repair_route.tcl)

$(BUILD)/5_2_route.odb: $(BUILD)/route.hash
	@rm -f $(BUILD)/5_2_retry.odb $(LOGS)/5_2_route.log
	@for attempt in 1 2 3 4; do \
	  $(OPENROAD) flow/repair_route.tcl >> $(LOGS)/5_2_route.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then tail -1 $(LOGS)/5_2_route.log; exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -20 $(LOGS)/5_2_route.log; exit 1; fi; \
	  grep '^repair route:' $(LOGS)/5_2_route.log | tail -1; \
	done; \
	echo "repair route: still failing after four attempts"; exit 1

# Timing ECO on the extracted routing, which passes the database on
# unchanged when setup and hold are met
$(BUILD)/eco.hash: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,cat $(BUILD)/route.hash $(BACK_TCL) flow/eco.tcl $(FUNC_SDC))

# With nothing to repair the stage copies the routed database, which keeps
# that file's date, so the target is touched to stand newer than its hash.
# A route attempt that ends with status 3 has saved 5_3_retry.odb for the
# next one, in a new session.
$(BUILD)/5_3_eco.odb: $(BUILD)/eco.hash
	@rm -f $(BUILD)/5_3_retry.odb $(BUILD)/5_3_retry.txt $(LOGS)/5_3_eco.log
	@for attempt in 1 2 3 4; do \
	  $(OPENROAD) flow/eco.tcl >> $(LOGS)/5_3_eco.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then touch $@; tail -1 $(LOGS)/5_3_eco.log; exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -20 $(LOGS)/5_3_eco.log; exit 1; fi; \
	  grep '^eco: route attempt' $(LOGS)/5_3_eco.log | tail -1; \
	done; \
	echo "eco: detailed route still failing after four attempts"; exit 1

# Fill, final database, DEF, picture and GDS
$(BUILD)/final.hash: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp,cat $(BUILD)/eco.hash $(SESSION_TCL) flow/final.tcl flow/stream.tcl flow/spare.tcl scripts/gds_fixed_time.py)

$(BUILD)/6_final.odb: $(BUILD)/final.hash
	$(OPENROAD) flow/final.tcl > $(LOGS)/6_final.log 2>&1 \
	  || { tail -20 $(LOGS)/6_final.log; exit 1; }
	@tail -1 $(LOGS)/6_final.log

# flow/final.tcl streams the GDS and writes the spare list before it saves
# the database
$(BUILD)/6_final.gds $(BUILD)/bsu_spares.csv: $(BUILD)/6_final.odb
	@test -s $@

# Hand-off views, one corner a session. The SS session also writes the
# SPEF, netlist, abstract and pin order. Each corner's raw timing model is
# then fitted to the block's own timing, as a model for max (setup) and one
# for min (hold) analysis, after the hand-off constraints of both modes
# have been written with the port budgets resolved to numbers.
VIEWS := $(BUILD)/views
MODEL_TCL := flow/views.tcl flow/handoff.tcl flow/port_timing.tcl flow/model_wrapper.tcl flow/model_fit.py
VIEW_FILES := $(addprefix $(VIEWS)/,bsu.gds bsu.lef bsu_pins.csv bsu_ss.lib bsu_ss_min.lib bsu_ff.lib bsu_ff_min.lib \
  bsu.v bsu_ss.spef bsu_ff.spef bsu_func_ss.sdc bsu_func_ff.sdc bsu_shift_ss.sdc bsu_shift_ff.sdc bsu_spares.csv bsu_rules.rpt)

$(BUILD)/views.hash: $(BUILD)/6_final.odb FORCE
	$(call stamp,cat $(BUILD)/final.hash $(BACK_TCL) $(MODEL_TCL) $(SDC))

define view_corner
	VIEW_CORNER=$(1) $(OPENROAD) flow/views.tcl > $(LOGS)/6_views_$(1).log 2>&1 \
	  || { tail -20 $(LOGS)/6_views_$(1).log; exit 1; }
	@tail -1 $(LOGS)/6_views_$(1).log
	for mode in func shift; do \
	  VIEW_CORNER=$(1) MODE=$$mode $(OPENROAD) flow/handoff.tcl > $(LOGS)/6_handoff_$${mode}_$(1).log 2>&1 \
	    || { tail -20 $(LOGS)/6_handoff_$${mode}_$(1).log; exit 1; }; \
	  grep '^handoff:' $(LOGS)/6_handoff_$${mode}_$(1).log; \
	done
	for mode in shift func; do \
	  VIEW_CORNER=$(1) MODE=$$mode STEP=slews $(OPENROAD) flow/handoff.tcl > $(LOGS)/6_slews_$${mode}_$(1).log 2>&1 \
	    || { tail -20 $(LOGS)/6_slews_$${mode}_$(1).log; exit 1; }; \
	  grep '^handoff:' $(LOGS)/6_slews_$${mode}_$(1).log; \
	done
	$(PYTHON) flow/model_fit.py $(1) $(BUILD)/model/raw_$(1).lib $(BUILD)/bsu_$(1).lib $(BUILD)/bsu_$(1)_min.lib \
	  > $(LOGS)/6_model_fit_$(1).log 2>&1 || { tail -20 $(LOGS)/6_model_fit_$(1).log; exit 1; }
	@tail -1 $(LOGS)/6_model_fit_$(1).log
endef

$(BUILD)/bsu_ss.lib: $(BUILD)/views.hash
	$(call view_corner,ss)

$(BUILD)/bsu_ff.lib: $(BUILD)/bsu_ss.lib
	$(call view_corner,ff)

$(BUILD)/bsu.lef $(BUILD)/bsu_pins.csv $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/bsu_ss.lib
	@test -s $@

$(BUILD)/bsu_ss_min.lib $(BUILD)/bsu_func_ss.sdc $(BUILD)/bsu_shift_ss.sdc: $(BUILD)/bsu_ss.lib
	@test -s $@

$(BUILD)/bsu_ff_min.lib $(BUILD)/bsu_func_ff.sdc $(BUILD)/bsu_shift_ff.sdc: $(BUILD)/bsu_ff.lib
	@test -s $@

# GDS and SPEF are linked, not copied. ASAP7 has one extraction rule set,
# so both corners get the same SPEF.
$(VIEWS)/bsu.gds: $(BUILD)/6_final.gds
$(VIEWS)/bsu_ss.spef $(VIEWS)/bsu_ff.spef: $(BUILD)/6_final.spef
$(VIEWS)/bsu.gds $(VIEWS)/bsu_ss.spef $(VIEWS)/bsu_ff.spef:
	@mkdir -p $(@D)
	ln -f $< $@

HANDOFF_VIEWS := bsu.lef bsu_pins.csv bsu_ss.lib bsu_ss_min.lib bsu_ff.lib bsu_ff_min.lib \
  bsu_func_ss.sdc bsu_func_ff.sdc bsu_shift_ss.sdc bsu_shift_ff.sdc bsu_spares.csv
$(VIEWS)/bsu.v: $(BUILD)/6_final.v
$(addprefix $(VIEWS)/,$(HANDOFF_VIEWS)): $(VIEWS)/%: $(BUILD)/%
$(VIEWS)/bsu.v $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS)):
	@mkdir -p $(@D)
	cp $< $@

# The rules report goes out with its verdict, which make rules judges
$(VIEWS)/bsu_rules.rpt: $(BUILD)/6_final.odb scripts/rules_report.tcl
	@mkdir -p $(@D)
	-openroad -no_init -exit scripts/rules_report.tcl 2>&1 | grep -v '^\[INFO' > $@.new
	@grep -q '^rules report: \(PASS\|FAIL\)' $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

views: $(VIEW_FILES)

# The abstract in a small test top: every reserved M7 track open over a
# copy in each orientation on its grid, then for each orientation a net to
# every pin and two cells in the keep-out, routed.
# ABSTRACT and PINS choose other files. No prerequisites, so that a planted
# fault is checked as it lies.
ABSTRACT ?= $(BUILD)/bsu.lef
PINS ?= $(BUILD)/bsu_pins.csv
abstract-check:
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/abstract_check.log
	for part in tracks R0 MX MY R180; do \
	  PART=$$part ABSTRACT=$(ABSTRACT) PINS=$(PINS) openroad -no_init -exit scripts/check_abstract.tcl 2>&1 \
	    | grep -v '^\[INFO' | tee -a $(LOGS)/abstract_check.log; \
	done
	@test `grep -c '^abstract check: PASS' $(LOGS)/abstract_check.log` -eq 5

# One part of the rules report at a time, for the planted faults, so that
# each fault is caught by the part it breaks and by no other
RULES_PART_rules-tracks := shapes on reserved M7 tracks
RULES_PART_rules-padding := listed instances without padding
RULES_PART_rules-clock-layers := trunk and branch wiring off\|leaf wiring above
rules-tracks rules-padding rules-clock-layers:
	@mkdir -p $(LOGS)
	-openroad -no_init -exit scripts/rules_report.tcl 2>&1 | grep -v '^\[INFO' > $(LOGS)/$@.log
	@grep -q '^rules report: \(PASS\|FAIL\)' $(LOGS)/$@.log || { cat $(LOGS)/$@.log; exit 1; }
	@! grep '^FAIL .*\($(RULES_PART_$@)\)' $(LOGS)/$@.log
	@echo "$@: PASS"

# Committed views, renewed from the ones just built, which the sign-off
# run compares with them
views-commit: $(addprefix $(BUILD)/,$(HANDOFF_VIEWS))
	@mkdir -p views
	cp $^ views/

# The timing models against the block's own timing at both corners, and
# the hand-off SDC against the block's own constraints. No prerequisites,
# so that a planted fault is checked as it lies.
MODEL_CHECK := $(BUILD)/model_check
model-check:
	@mkdir -p $(MODEL_CHECK) $(LOGS)
	@rm -f $(MODEL_CHECK)/*.tsv
	@set -o pipefail; for corner in ss ff; do \
	  CORNER=$$corner SDC=constraints/bsu_func.sdc TAG=own OUT_DIR=$(MODEL_CHECK) MODEL_LIB=$(BUILD)/bsu_$$corner.lib \
	    openroad -no_init -exit scripts/model_check_block.tcl 2>&1 | grep '^model check\|rror' || exit 1; \
	  CORNER=$$corner SDC=$(BUILD)/bsu_func_$$corner.sdc TAG=handoff OUT_DIR=$(MODEL_CHECK) \
	    openroad -no_init -exit scripts/model_check_block.tcl 2>&1 | grep '^model check\|rror' || exit 1; \
	  VIEW_CORNER=$$corner MODEL_LIB=$(BUILD)/bsu_$$corner.lib MODEL_MIN_LIB=$(BUILD)/bsu_$${corner}_min.lib \
	    WRAPPER_DIR=$(MODEL_CHECK) PORTS_OUT=$(MODEL_CHECK)/model_$$corner.tsv LIMITS=$(MODEL_CHECK)/limits_$$corner.tsv \
	    sta -no_init -no_splash -exit flow/model_wrapper.tcl 2>&1 | grep '^model wrapper\|rror' || exit 1; \
	done
	$(PYTHON) scripts/model_check.py $(MODEL_CHECK) | tee $(LOGS)/model_check.log
	@grep -q '^model check: PASS' $(LOGS)/model_check.log

# Our own checks on the final layout
rules: $(BUILD)/6_final.odb
	openroad -no_init -exit scripts/rules_report.tcl 2>&1 | tee $(LOGS)/rules_report.log | grep -v '^\[INFO'
	@grep -q '^rules report: PASS' $(LOGS)/rules_report.log

clock-report: $(BUILD)/bsu_ss.lib
	@rm -f $(LOGS)/clock_report.log
	for mode in func shift; do \
	  for corner in ss ff; do \
	    MODE=$$mode CORNER=$$corner openroad -no_init -exit scripts/clock_report.tcl 2>&1 \
	      | grep -v '^\[\(INFO\|WARNING STA-1111\)' | tee -a $(LOGS)/clock_report.log; \
	  done; \
	done
	@test `grep -c '^clock report: PASS' $(LOGS)/clock_report.log` -eq 4

# The final DEF streamed again gives the same checksum
stream-check: $(BUILD)/6_final.gds
	@mkdir -p $(LOGS)
	openroad -no_init -exit scripts/stream_check.tcl 2>&1 | tee $(LOGS)/stream_check.log | grep -v '^\[INFO'
	@grep -q '^stream check: PASS' $(LOGS)/stream_check.log

design-figures: $(BUILD)/6_final.odb
	openroad -no_init -exit scripts/design_figures.tcl 2>&1 | tee $(LOGS)/design_figures.log | grep -v '^\[INFO'
	@grep -q '^design figures: PASS' $(LOGS)/design_figures.log

# Pictures in doc/figures, scaled down from the flow's own by ImageMagick
figures: $(BUILD)/6_final.odb
	convert $(BUILD)/reports/final.png -resize 600x -colors 64 PNG8:doc/figures/bsu_routed.png
	convert $(BUILD)/reports/global_route_congestion.png -resize 600x -colors 64 PNG8:doc/figures/bsu_congestion.png

# Full sign-off and our own scripts. Every part runs, and the target fails
# if any of them failed.
signoff: $(BUILD)/6_final.gds $(BUILD)/bsu_ff.lib
	@failed=""; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	for target in rules clock-report design-figures abstract-check model-check xcheck stream-check spare-report; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(BUILD)/6_final.odb SCAN_CHAINS=$(BUILD)/scan_chains_tree.txt || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory reset-check NETLIST=$(BUILD)/6_final.v || failed="$$failed reset-check"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

# Spare coverage, decap capacitance and free sites per bin. No
# prerequisites, so that a planted fault is checked as it lies.
spare-report:
	@mkdir -p $(LOGS)
	openroad -no_init -exit scripts/spare_report.tcl 2>&1 | tee $(LOGS)/spare_report.log | grep -v '^\[INFO'
	@grep -q '^spare report: PASS' $(LOGS)/spare_report.log
