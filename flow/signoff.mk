FSE_VIEWS = $(FSE_WORK)/views/$(FSE_VARIANT)
FSE_SIGNOFF_OUT ?= build/signoff/fse.full
FSE_SIGNOFF_SCRIPTS ?= reset-sim scan-sim count-rules count-rules-bad clock-figures integration-trial integration-trial-bad

.PHONY: flow-cts flow-global-route flow-detail-route flow-eco flow-route flow-final flow-views flow-views-only signoff signoff-resume signoff-paths

# CLOCK TREE, ROUTING AND FINISHING
flow-cts: flow-place
	$(FSE_ORFS) cts

flow-global-route: flow-cts
	$(FSE_ORFS) grt

flow-detail-route: flow-global-route
	$(FSE_ORFS) $(FSE_RESULTS)/5_2_route.odb

# ECO on the routed database (flow/eco.tcl): the router's database is kept as
# 5_2_route_pre_eco.odb, and the stage runs again whenever the router writes a new one.
# FSE_ECO=0 skips it, so that the detailed router's database goes on to fill and the final
# database, as in release 1.0, whose ECO stopped on congested guides (DRT-0352, runs/release.rst).
FSE_ECO ?= 1
FSE_ECO_DONE = $(FSE_RESULTS)/5_2_eco.done

flow-eco: flow-detail-route
ifeq ($(FSE_ECO),1)
	@if [ ! -f $(FSE_ECO_DONE) ] || [ $(FSE_RESULTS)/5_2_route.odb -nt $(FSE_ECO_DONE) ]; then \
	  cp $(FSE_RESULTS)/5_2_route.odb $(FSE_RESULTS)/5_2_route_pre_eco.odb && \
	  $(FSE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco && \
	  touch $(FSE_ECO_DONE); \
	else echo "flow-eco: 5_2_route.odb already holds the ECO"; fi
else
	@echo "flow-eco: the ECO stage is off (FSE_ECO=0); 5_2_route.odb is the detailed router's database"
endif

flow-route: flow-eco
	$(FSE_ORFS) route

flow-final: flow-route
	$(FSE_ORFS) finish

# HAND-OFF VIEWS
$(FSE_RESULTS)/fse_views.sdc: flow/fse_func.sdc
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@

flow-views: flow-final
	$(MAKE) --no-print-directory flow-views-only

# SPEF for each corner: the flow's extraction of the final database with the platform's rules is
# the typical one; the slow corner reads its capacitance 12% higher and the fast corner 12% lower,
# the corner RC that the specification's sign-off takes for this kit ("about 11% from nominal").
# Only the SPEF's capacitance unit changes, so every value scales alike; resistance stays nominal.
# The ECO stage (flow/eco.tcl) times its corners with the same factors.
export FSE_SPEF_CAP_SLOW = 1.12
export FSE_SPEF_CAP_FAST = 0.88

define corner_spef
	grep -q '^\*C_UNIT 1 PF$$' $(FSE_RESULTS)/6_final.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(2) PF/' $(FSE_RESULTS)/6_final.spef > $(FSE_VIEWS)/fse_$(1).spef
	grep -q '^\*C_UNIT $(2) PF$$' $(FSE_VIEWS)/fse_$(1).spef
endef

flow-views-only: $(FSE_RESULTS)/fse_views.sdc
	mkdir -p $(FSE_VIEWS)
	rm -f $(FSE_VIEWS)/fse.spef
	cp $(FSE_RESULTS)/6_final.spef $(FSE_VIEWS)/fse_typ.spef
	$(call corner_spef,slow,$(FSE_SPEF_CAP_SLOW))
	$(call corner_spef,fast,$(FSE_SPEF_CAP_FAST))
	$(FSE_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_slow \
	  CORNERS=slow FSE_VIEWS=$(FSE_VIEWS) FSE_VIEW_LAYOUT=1 FSE_VIEW_SPEF=$(FSE_VIEWS)/fse_slow.spef
	$(FSE_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_fast \
	  CORNERS=fast FSE_VIEWS=$(FSE_VIEWS) FSE_VIEW_LAYOUT=0 FSE_VIEW_SPEF=$(FSE_VIEWS)/fse_fast.spef
	cp $(FSE_RESULTS)/6_final.gds $(FSE_VIEWS)/fse.gds
	cp $(FSE_RESULTS)/6_final.v $(FSE_VIEWS)/fse.v
	for mode in func shift; do \
	  $(FSE_RUN) RUN_SCRIPT=$(CURDIR)/flow/view_sdc.tcl RUN_LOG_NAME_STEM=7_views_sdc_$$mode CORNERS=slow \
	    FSE_VIEW_SDC_SOURCE=$(CURDIR)/flow/fse_$$mode.sdc FSE_VIEW_SDC=$(FSE_VIEWS)/fse_$$mode.sdc || exit 1; \
	  ! grep -q '/opt/signoff' $(FSE_VIEWS)/fse_$$mode.sdc || exit 1; \
	done
	cd $(FSE_VIEWS) && sha256sum fse.lef fse_slow.lib fse_fast.lib fse_pins.csv fse.gds fse.v fse_slow.spef fse_typ.spef fse_fast.spef \
	  fse_func.sdc fse_shift.sdc > fse.sha256
	@ls -l $(FSE_VIEWS)

# SIGN-OFF
# The flow is rebuilt from nothing. The sign-off run goes in the background while the project's
# own scripts run, and the target fails when either fails. signoff-resume does the same from
# the stages already built, and reruns only those whose inputs changed.
signoff:
	$(MAKE) --no-print-directory flow-clean
	$(MAKE) --no-print-directory signoff-resume

signoff-resume:
	$(MAKE) --no-print-directory flow-views
	mkdir -p $(dir $(FSE_SIGNOFF_OUT))
	signoff run signoff/fse.toml --out $(FSE_SIGNOFF_OUT) -j 8 > $(FSE_SIGNOFF_OUT).log 2>&1 & \
	signoff_pid=$$!; \
	$(MAKE) --no-print-directory -k $(FSE_SIGNOFF_SCRIPTS) SCAN_DB=$(FSE_ROUTED); scripts=$$?; \
	wait $$signoff_pid; signoff=$$?; \
	tail -n 40 $(FSE_SIGNOFF_OUT).log; \
	echo "signoff run: exit $$signoff, project scripts ($(FSE_SIGNOFF_SCRIPTS)): exit $$scripts"; \
	test $$signoff -eq 0 && test $$scripts -eq 0

# WORST PATHS
# A short excerpt of a sign-off run's timing: the ten worst setup and hold endpoints of each mode
# and corner, and the long stages of the worst setup path.
FSE_PATHS_OUT ?= build/signoff/fse_paths.txt

signoff-paths:
	python3 scripts/signoff_paths.py $(FSE_SIGNOFF_OUT) > $(FSE_PATHS_OUT)
	@echo "worst paths of $(FSE_SIGNOFF_OUT) in $(FSE_PATHS_OUT)"
