# Back end of bsu, from the placed database to GDS and hand-off views

BACK_TCL := $(SESSION_TCL) flow/corners.tcl
SIGNOFF_OUT := build/signoff/bsu
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: cts route eco final gds views rules clock-report design-figures figures signoff

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
views: $(BUILD)/bsu_ss.lib $(BUILD)/bsu_ff.lib

# Clock tree and repair at both corners
$(BUILD)/cts.hash: $(BUILD)/3_place.odb FORCE
	$(call stamp,cat $(BUILD)/place.hash $(BACK_TCL) flow/cts.tcl flow/clock_tree.tcl $(SDC))

$(BUILD)/4_cts.odb: $(BUILD)/cts.hash
	$(OPENROAD) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 \
	  || { tail -20 $(LOGS)/4_cts.log; exit 1; }
	@tail -1 $(LOGS)/4_cts.log

# Global route and repair on its estimate
$(BUILD)/global_route.hash: $(BUILD)/4_cts.odb FORCE
	$(call stamp,cat $(BUILD)/cts.hash $(BACK_TCL) flow/route.tcl)

$(BUILD)/5_1_grt.odb: $(BUILD)/global_route.hash
	ROUTE_STEP=global $(OPENROAD) flow/route.tcl > $(LOGS)/5_1_grt.log 2>&1 \
	  || { tail -20 $(LOGS)/5_1_grt.log; exit 1; }
	@tail -1 $(LOGS)/5_1_grt.log

# Detailed route
$(BUILD)/route.hash: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,cat $(BUILD)/global_route.hash $(BACK_TCL) flow/route.tcl)

$(BUILD)/5_2_route.odb: $(BUILD)/route.hash
	ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl > $(LOGS)/5_2_route.log 2>&1 \
	  || { tail -20 $(LOGS)/5_2_route.log; exit 1; }
	@tail -1 $(LOGS)/5_2_route.log

# Timing ECO on the extracted routing, which passes the database on
# unchanged when setup and hold are met
$(BUILD)/eco.hash: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,cat $(BUILD)/route.hash $(BACK_TCL) flow/eco.tcl $(SDC))

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.hash
	$(OPENROAD) flow/eco.tcl > $(LOGS)/5_3_eco.log 2>&1 \
	  || { tail -20 $(LOGS)/5_3_eco.log; exit 1; }
	@tail -1 $(LOGS)/5_3_eco.log

# Fill, final database, DEF, picture and GDS
$(BUILD)/final.hash: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp,cat $(BUILD)/eco.hash $(SESSION_TCL) flow/final.tcl)

$(BUILD)/6_final.odb: $(BUILD)/final.hash
	$(OPENROAD) flow/final.tcl > $(LOGS)/6_final.log 2>&1 \
	  || { tail -20 $(LOGS)/6_final.log; exit 1; }
	@tail -1 $(LOGS)/6_final.log

# flow/final.tcl streams the GDS before it saves the database
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	@test -s $@

# Hand-off views, one corner a session
$(BUILD)/views.hash: $(BUILD)/6_final.odb FORCE
	$(call stamp,cat $(BUILD)/final.hash $(BACK_TCL) flow/views.tcl constraints/bsu_func.sdc)

$(BUILD)/bsu_ss.lib: $(BUILD)/views.hash
	VIEW_CORNER=ss $(OPENROAD) flow/views.tcl > $(LOGS)/6_views_ss.log 2>&1 \
	  || { tail -20 $(LOGS)/6_views_ss.log; exit 1; }
	@tail -1 $(LOGS)/6_views_ss.log

$(BUILD)/bsu_ff.lib: $(BUILD)/bsu_ss.lib
	VIEW_CORNER=ff $(OPENROAD) flow/views.tcl > $(LOGS)/6_views_ff.log 2>&1 \
	  || { tail -20 $(LOGS)/6_views_ff.log; exit 1; }
	@tail -1 $(LOGS)/6_views_ff.log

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
	for target in rules clock-report design-figures xcheck; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(BUILD)/6_final.odb || failed="$$failed scan-sim"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"
