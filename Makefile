# icb: reference model, bench, implementation flow and sign-off

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
ROUTE_THREADS ?= 12

FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results
STAMPS = $(FLOW_WORK)/stamps
RTL ?= $(sort $(wildcard rtl/*.sv))

# The platform sets DONT_USE_CELLS with '=', so ours goes on the command
# line. DFFHQx4 is here because it has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Settings that change what the flow builds; they count in every stage's
# hash, with the stage's thread count. Routing runs on more threads than the
# stages before it.
FLOW_SETTINGS = 'DONT_USE_CELLS=$(DONT_USE_CELLS)'
ORFS_BASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_WORK)/logs \
  REPORTS_DIR=$(FLOW_WORK)/reports OBJECTS_DIR=$(FLOW_WORK)/objects $(FLOW_SETTINGS)
ORFS = $(ORFS_BASE) NUM_CORES=$(THREADS)
ORFS_ROUTE = $(ORFS_BASE) NUM_CORES=$(ROUTE_THREADS)

.PHONY: all
all: place

# Reference model and bench
.PHONY: model model-counterexamples bench function
model:
	$(MAKE) -C model

# Each protocol fix taken out in turn; passes only when the checker fails
model-counterexamples:
	$(MAKE) -C model model-counterexamples

bench:
	signoff run signoff/icb.toml --only lock,design,bench --out build/signoff/bench

# The bench with its coverage and mutants, run in CI (mutants since the bench
# first passed, coverage since RTL freeze)
function:
	signoff run signoff/icb.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Continuous integration: the function checks on the RTL, bench, coverage and
# mutants, then the flow through global placement with its checks and
# sign-off's early run. Each step runs even when one before it failed, and the
# last line counts them.
CI_STEPS = globalplace check-constraints check-floorplan early

# The function checks run beside the flow, since neither waits for the other;
# their log is printed when they end.
.PHONY: ci
ci:
	@mkdir -p build; \
	$(MAKE) --no-print-directory function > build/ci-function.log 2>&1 & function_job=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	if wait $$function_job; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "ci: step function failed"; fi; \
	cat build/ci-function.log; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Revision B: revision A's sources with every patch in eco/revb applied in
# name order, in build/revb/src. The copy is rebuilt when the content of a
# source or a patch changes. Its design.json names the copied files from the
# root of the repository, which is where signoff reads it.
REVB_SRC = build/revb/src
REVB_PATCHES = $(sort $(wildcard eco/revb/*.patch))
REVB_SOURCES = design.json $(sort $(shell find rtl tb model sim -type f))

.PHONY: revb-src
revb-src:
	@hash=$$( { echo $(REVB_SOURCES) $(REVB_PATCHES); cat $(REVB_SOURCES) $(REVB_PATCHES); } | sha256sum | cut -c1-64); \
	if [ -f $(REVB_SRC)/design.json ] && [ "$$hash" = "$$(cat build/revb/src.hash 2>/dev/null)" ]; then \
	  echo "revb-src: sources and patches unchanged"; \
	else \
	  rm -rf $(REVB_SRC) build/revb/src.hash && mkdir -p $(REVB_SRC) && \
	  cp -r rtl tb model sim design.json $(REVB_SRC)/ && \
	  for patch in $(REVB_PATCHES); do \
	    echo "revb-src: applying $$patch"; \
	    patch -d $(REVB_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch -s < $$patch \
	      || { echo "revb-src: $$patch does not apply"; rm -rf $(REVB_SRC); exit 1; }; \
	  done && \
	  sed -i -E 's#"(rtl|tb|model|sim)/#"$(REVB_SRC)/\1/#g' $(REVB_SRC)/design.json && \
	  echo $$hash > build/revb/src.hash; \
	fi

.PHONY: revb-bench
revb-bench: revb-src
	signoff run signoff/icb_revb.toml --only lock,design,bench --out build/signoff/revb-bench

# Flow stages. A stage reruns only when the hash of its inputs changes: its
# own scripts, the stamp of the stage before it, the flow settings and its
# thread count. The stamp is removed first, so a stage that fails runs again
# next time.
#   $(1) stage, $(2) input files, $(3) command, $(4) database it writes,
#   $(5) thread count
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { echo "$(FLOW_SETTINGS) NUM_CORES=$(5)"; cat $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  $(3) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

NETLIST_INPUTS = $(RTL) flow/config.mk
# The layout stages read the flow SDC and the port constraints that it
# sources; the mode SDCs serve the checks, the views and sign-off.
SYNTH_INPUTS = $(STAMPS)/netlist flow/sdc/icb_flow.sdc flow/sdc/icb_ports.sdc
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/floorplan.mk flow/io_placement.tcl flow/floorplan.tcl flow/scan_replace.tcl \
  flow/pass_through.tcl flow/macro_placement.tcl flow/pdn.tcl flow/setrc.tcl flow/checks/macros.tcl \
  flow/checks/supplies.tcl
GLOBAL_PLACE_INPUTS = $(STAMPS)/floorplan flow/place.mk flow/global_place.tcl flow/fences.tcl flow/scan_stitch.tcl \
  flow/checks/constraints.tcl flow/checks/supplies.tcl
PLACE_INPUTS = $(STAMPS)/globalplace flow/detail_place.tcl
CTS_INPUTS = $(STAMPS)/place flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl
GLOBAL_ROUTE_INPUTS = $(STAMPS)/cts flow/route.mk
ROUTE_INPUTS = $(STAMPS)/globalroute
FINAL_INPUTS = $(STAMPS)/route

.PHONY: netlist synth floorplan globalplace place cts globalroute route final
netlist:
	$(call stage,netlist,$(NETLIST_INPUTS),$(ORFS) do-yosys-canonicalize do-yosys,$(FLOW_RESULTS)/1_2_yosys.v,$(THREADS))

# The SDC is copied again here, so that a change of constraints needs no new
# netlist.
synth: netlist
	$(call stage,synth,$(SYNTH_INPUTS),cp flow/sdc/icb_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth \
	  && cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v,$(FLOW_RESULTS)/1_synth.odb,$(THREADS))

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(ORFS) do-floorplan,$(FLOW_RESULTS)/2_floorplan.odb,$(THREADS))

globalplace: floorplan
	$(call stage,globalplace,$(GLOBAL_PLACE_INPUTS),$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(FLOW_RESULTS)/3_3_place_gp.odb,$(THREADS))

place: globalplace
	$(call stage,place,$(PLACE_INPUTS),$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(FLOW_RESULTS)/3_place.odb,$(THREADS))

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(ORFS) do-cts,$(FLOW_RESULTS)/4_cts.odb,$(THREADS))

globalroute: cts
	$(call stage,globalroute,$(GLOBAL_ROUTE_INPUTS),$(ORFS_ROUTE) do-5_1_grt,$(FLOW_RESULTS)/5_1_grt.odb,$(ROUTE_THREADS))

route: globalroute
	$(call stage,route,$(ROUTE_INPUTS),$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(FLOW_RESULTS)/5_route.odb,$(ROUTE_THREADS))

final: route
	$(call stage,final,$(FINAL_INPUTS),$(ORFS_ROUTE) do-final do-gds,$(FLOW_RESULTS)/6_final.gds,$(ROUTE_THREADS))

# ECO on the routed database: sign-off extracts the final database, then
# flow/eco.tcl repairs timing on those parasitics and reroutes what changed,
# and the flow's final report and GDS steps run on its database. Sign-off,
# the own checks and the views read the ECO's results folder.
ECO_WORK = $(FLOW_WORK)/eco
ECO_RESULTS = $(ECO_WORK)/results
ECO_PARASITICS = $(ECO_WORK)/signoff/parasitics
ECO_THREADS ?= $(ROUTE_THREADS)
ORFS_ECO = $(ORFS_BASE) NUM_CORES=$(ECO_THREADS) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_WORK)/logs \
  REPORTS_DIR=$(ECO_WORK)/reports OBJECTS_DIR=$(ECO_WORK)/objects
ECO_INPUTS = $(STAMPS)/final flow/eco.tcl flow/eco_detail.tcl flow/eco_route.tcl

# Detailed routing of an ECO's database, in attempts: $(1) runs the flow's
# environment, $(2) is the results folder, $(3) the script, $(4) the log's
# stem. An attempt that stops on DRT-1231 adds the nets of the pins without
# access to $(2)/drt1231_nets.txt (flow/eco_route.tcl), and the next attempt
# removes their wires too and routes again from the same database. The route
# fails when an attempt fails without adding a net, or after five attempts.
define eco_route_attempts
rm -f $(2)/drt1231_nets.txt && for attempt in 1 2 3 4 5; do \
  found=$$(cat $(2)/drt1231_nets.txt 2>/dev/null | wc -l); \
  if $(1) run RUN_SCRIPT=$(CURDIR)/$(3) RUN_LOG_NAME_STEM=$(4)_$$attempt; then break; fi; \
  if [ $$(cat $(2)/drt1231_nets.txt 2>/dev/null | wc -l) -le $$found ]; then echo "eco: $(3) failed"; exit 1; fi; \
  echo "eco: attempt $$attempt stopped on DRT-1231; routing again"; \
done
endef

# Sign-off's verdict on the parasitics is not needed here, only its files.
ECO_EXTRACT = signoff run signoff/icb.toml --only parasitics -D results=$(FLOW_RESULTS) --out $(ECO_WORK)/signoff \
  -j $(ECO_THREADS); test -s $(ECO_PARASITICS)/SS.spef && test -s $(ECO_PARASITICS)/FF.spef
ECO_REPAIR = $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
  ICB_DATABASE=$(FLOW_RESULTS)/6_final.odb ICB_PARASITICS=$(ECO_PARASITICS) \
  ICB_ROUTE_DRC=$(FLOW_WORK)/reports/5_route_drc.rpt && test -s $(ECO_RESULTS)/6_eco_global.odb \
  && $(call eco_route_attempts,$(ORFS_ECO) ICB_PARASITICS=$(ECO_PARASITICS),$(ECO_RESULTS),flow/eco_detail.tcl,6_eco_detail)
ECO_FINAL = cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && cp $(FLOW_RESULTS)/1_synth.v $(ECO_RESULTS) \
  && $(ORFS_ECO) do-6_report do-gds

.PHONY: eco
eco: final
	$(call stage,eco,$(ECO_INPUTS),rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS) && { $(ECO_EXTRACT); } \
	  && $(ECO_REPAIR) && test -s $(ECO_RESULTS)/6_1_fill.odb && $(ECO_FINAL),$(ECO_RESULTS)/6_final.gds,$(ECO_THREADS))

# Revision B's layout, an ECO on revision A's final database. Revision B is
# synthesized with the flow's own settings from the patched copy, in a flow
# folder of its own. scripts/revb_patch.py compares the two synthesized
# netlists and lists the cones to replace, and flow/eco_revb.tcl puts them
# into a copy of revision A's final database, the one that revision A's ECO
# stage writes. REVB_BASE names the stage that builds that database, and can
# be left empty when REVB_START names one built elsewhere. Sign-off
# (signoff/icb_revb.toml), the own checks and the views read the routed
# database of revb-layout, whose repair on global routes keeps the margin
# that revision A's flow lost to the extraction.
REVB_WORK ?= $(CURDIR)/build/revb/flow
REVB_RESULTS = $(REVB_WORK)/results
REVB_BASE ?= eco
REVB_START ?= $(ECO_RESULTS)/6_final.odb
REVB_START_NETLIST = $(dir $(REVB_START))1_synth.v
REVB_PATCH = $(REVB_WORK)/revb_patch.tcl

# The link's CRC registers are replaced as well, although their logic is
# unchanged: the two syntheses build their XOR trees differently, and the
# equivalence check left 164 of them undecided.
REVB_REPLACE = 'u_link_tx.*crc*' 'u_link_rx.*crc*'
REVB_THREADS ?= $(ROUTE_THREADS)
REVB_ROUTE ?= 1
ORFS_REVB = $(ORFS_BASE) NUM_CORES=$(REVB_THREADS) WORK_HOME=$(REVB_WORK) RESULTS_DIR=$(REVB_RESULTS) \
  LOG_DIR=$(REVB_WORK)/logs REPORTS_DIR=$(REVB_WORK)/reports OBJECTS_DIR=$(REVB_WORK)/objects
# Two stages, each with its database: revb-global patches, places, repairs
# and routes globally (flow/eco_revb.tcl, 6_eco_revb_global.odb), and
# revb-layout routes in detail (flow/eco_revb_route.tcl), fills and writes
# the final views. Each stage's hash counts its input files and its settings
# (threads, routing, the replaced registers), not this Makefile, so that a
# change elsewhere in it does not route revision B again.
REVB_GLOBAL_INPUTS = $(REVB_WORK)/stamps/synth $(REVB_START) $(REVB_START_NETLIST) flow/eco_revb.tcl \
  scripts/revb_patch.py flow/config.mk
REVB_GLOBAL = rm -f $(REVB_RESULTS)/6_eco_revb_global.* $(REVB_RESULTS)/6_1_fill.odb $(REVB_RESULTS)/6_final.* \
  && python3 scripts/revb_patch.py $(REVB_START_NETLIST) $(REVB_RESULTS)/1_synth.v $(REVB_PATCH) \
    --replace $(REVB_REPLACE) \
  && $(ORFS_REVB) run RUN_SCRIPT=$(CURDIR)/flow/eco_revb.tcl RUN_LOG_NAME_STEM=6_eco_revb \
    ICB_DATABASE=$(REVB_START) ICB_PATCH=$(REVB_PATCH) ICB_ECO_ROUTE=$(REVB_ROUTE) \
  && test -s $(REVB_RESULTS)/6_eco_revb_global.odb
REVB_LAYOUT_INPUTS = $(STAMPS)/revb-global flow/eco_revb_route.tcl flow/eco_route.tcl
REVB_LAYOUT = rm -f $(REVB_RESULTS)/6_1_fill.odb $(REVB_RESULTS)/6_final.* \
  && $(call eco_route_attempts,$(ORFS_REVB) ICB_ECO_ROUTE=$(REVB_ROUTE),$(REVB_RESULTS),flow/eco_revb_route.tcl,6_eco_revb_route) \
  && test -s $(REVB_RESULTS)/6_1_fill.odb && cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/6_final.sdc \
  && $(ORFS_REVB) do-6_report do-gds

.PHONY: revb-synth revb-floorplan revb-global revb-layout
revb-synth: revb-src
	$(MAKE) --no-print-directory synth FLOW_WORK=$(REVB_WORK) "RTL=$$(echo $(REVB_SRC)/rtl/*.sv)" \
	  "VERILOG_FILES=$$(echo $(CURDIR)/$(REVB_SRC)/rtl/*.sv)"

# Revision B's own floorplan, for the area of its scan netlist in the frozen
# core that check-targets-revb reads from its log
revb-floorplan: revb-src
	$(MAKE) --no-print-directory floorplan FLOW_WORK=$(REVB_WORK) "RTL=$$(echo $(REVB_SRC)/rtl/*.sv)" \
	  "VERILOG_FILES=$$(echo $(CURDIR)/$(REVB_SRC)/rtl/*.sv)"

revb-global: $(REVB_BASE) revb-synth
	$(call stage,revb-global,$(REVB_GLOBAL_INPUTS),$(REVB_GLOBAL),$(REVB_RESULTS)/6_eco_revb_global.odb,$(REVB_THREADS) ROUTE=$(REVB_ROUTE) REPLACE=$(REVB_REPLACE))

revb-layout: revb-global
	$(call stage,revb-layout,$(REVB_LAYOUT_INPUTS),$(REVB_LAYOUT),$(REVB_RESULTS)/6_final.gds,$(REVB_THREADS) ROUTE=$(REVB_ROUTE))

# Threshold swap on the routed database (flow/eco_revb_vt.tcl): sign-off
# extracts revb-layout's database, combinational cells on paths short of
# setup there move to SLVT (the same layout, so no wire changes), and the
# flow's final report and GDS steps run on the result. Sign-off, the own
# checks and the views read this stage's results folder, REVB_FINAL.
REVB_VT_WORK = $(REVB_WORK)/vt
REVB_FINAL = $(REVB_VT_WORK)/results
ORFS_REVB_VT = $(ORFS_BASE) NUM_CORES=$(REVB_THREADS) RESULTS_DIR=$(REVB_FINAL) LOG_DIR=$(REVB_VT_WORK)/logs \
  REPORTS_DIR=$(REVB_VT_WORK)/reports OBJECTS_DIR=$(REVB_VT_WORK)/objects
REVB_VT_INPUTS = $(STAMPS)/revb-layout flow/eco_revb_vt.tcl
REVB_VT_EXTRACT = signoff run signoff/icb_revb.toml --only parasitics -D results=$(REVB_RESULTS) \
  -D frozen_start=$(REVB_START) --out $(REVB_VT_WORK)/signoff -j $(REVB_THREADS); \
  test -s $(REVB_VT_WORK)/signoff/parasitics/SS.spef && test -s $(REVB_VT_WORK)/signoff/parasitics/FF.spef
REVB_VT = rm -rf $(REVB_VT_WORK) && mkdir -p $(REVB_FINAL) && { $(REVB_VT_EXTRACT); } \
  && $(ORFS_REVB_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco_revb_vt.tcl RUN_LOG_NAME_STEM=6_eco_revb_vt \
    ICB_DATABASE=$(REVB_RESULTS)/6_final.odb ICB_PARASITICS=$(REVB_VT_WORK)/signoff/parasitics \
    ICB_ROUTED_SDC=$(REVB_RESULTS)/6_final.sdc \
  && test -s $(REVB_FINAL)/6_1_fill.odb && cp $(REVB_FINAL)/6_1_fill.sdc $(REVB_FINAL)/6_final.sdc \
  && cp $(REVB_RESULTS)/1_synth.v $(REVB_FINAL) && $(ORFS_REVB_VT) do-6_report do-gds

.PHONY: revb-vt
revb-vt: revb-layout
	$(call stage,revb-vt,$(REVB_VT_INPUTS),$(REVB_VT),$(REVB_FINAL)/6_final.gds,$(REVB_THREADS))

# CI: the flow through global placement, whose hooks stop on an illegal macro,
# an unconnected supply, an unconstrained endpoint or a constraint that matches
# nothing; then each mode's constraints, the floorplan and scan targets, and
# sign-off's early checks.
PLACED = $(FLOW_RESULTS)/3_3_place_gp.odb
RUN = $(ORFS) run ICB_DATABASE=$(PLACED)

.PHONY: ci-flow check-constraints check-floorplan early report-timing
ci-flow: globalplace check-constraints check-floorplan early

# Besides names and unconstrained endpoints, the flow's SDC must be no looser
# than either mode's at any endpoint, since the flow repairs under it alone
# (flow/checks/flow_covers_modes.py).
SLACK_FILES = $(FLOW_WORK)/reports/slack
check-constraints: globalplace
	mkdir -p $(SLACK_FILES)
	$(RUN) RUN_SCRIPT=$(CURDIR)/flow/checks/constraints.tcl RUN_LOG_NAME_STEM=constraints_func \
	  ICB_CHECK_SDC=$(CURDIR)/flow/sdc/icb_func.sdc
	$(RUN) RUN_SCRIPT=$(CURDIR)/flow/checks/constraints.tcl RUN_LOG_NAME_STEM=constraints_shift \
	  ICB_CHECK_SDC=$(CURDIR)/flow/sdc/icb_shift.sdc
	$(RUN) RUN_SCRIPT=$(CURDIR)/flow/checks/endpoint_slack.tcl RUN_LOG_NAME_STEM=slack_func \
	  ICB_CHECK_SDC=$(CURDIR)/flow/sdc/icb_func.sdc ICB_SLACK_FILE=$(SLACK_FILES)/func.txt
	$(RUN) RUN_SCRIPT=$(CURDIR)/flow/checks/endpoint_slack.tcl RUN_LOG_NAME_STEM=slack_shift \
	  ICB_CHECK_SDC=$(CURDIR)/flow/sdc/icb_shift.sdc ICB_SLACK_FILE=$(SLACK_FILES)/shift.txt
	$(RUN) RUN_SCRIPT=$(CURDIR)/flow/checks/endpoint_slack.tcl RUN_LOG_NAME_STEM=slack_flow \
	  ICB_CHECK_SDC=$(CURDIR)/flow/sdc/icb_flow.sdc ICB_SLACK_FILE=$(SLACK_FILES)/flow.txt \
	  'ICB_MODE_SLACK_FILES=$(SLACK_FILES)/func.txt $(SLACK_FILES)/shift.txt'
	python3 flow/checks/flow_covers_modes.py $(SLACK_FILES)/flow.txt $(SLACK_FILES)/func.txt $(SLACK_FILES)/shift.txt

check-floorplan: globalplace
	$(RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

early: globalplace
	signoff run signoff/icb.toml --early $(PLACED) --out build/signoff/early

# The router's own check on a routed database read back, in 28 um strips
# (scripts/router_markers.tcl), with the markers counted by type and layer:
# a diagnostic for the ECO's routing, not a sign-off check. DATABASE names
# the database (default: the flow's routed database before fill).
.PHONY: router-markers
router-markers:
	rm -rf build/router-markers && mkdir -p build/router-markers
	ICB_CHECK_DB=$(or $(DATABASE),$(FLOW_RESULTS)/5_2_route.odb) ICB_CHECK_DIR=$(CURDIR)/build/router-markers \
	  ICB_CHECK_STRIP=28 openroad -exit -no_init -no_splash -threads $(THREADS) scripts/router_markers.tcl \
	  > build/router-markers/router_markers.log 2>&1
	@grep -q "strips checked" build/router-markers/router_markers.log || { echo "router-markers: the check did not finish"; exit 1; }
	@for f in build/router-markers/strip_*.rpt; do echo "$$f $$(grep -c 'violation type' $$f)"; done
	@cat build/router-markers/strip_*.rpt | grep -o 'violation type: .*' | sort | uniq -c
	@cat build/router-markers/strip_*.rpt | grep -o 'on Layer [^ ]*' | sort | uniq -c

# Slack at both corners and the worst paths, of the detailed placement unless
# DATABASE names another
report-timing:
	$(ORFS) run ICB_DATABASE=$(or $(DATABASE),$(FLOW_RESULTS)/3_place.odb) \
	  RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_timing

# Sign-off builds revision A's layout to its ECO database, then runs the
# command and the project's own checks on revision A beside revision B's
# global stage and floorplan (their memory adds up to well under the
# machine's), waits for both, routes revision B alone (its detailed route
# needs about 40 GB), and runs the command and the own checks on revision
# B. Each check runs even when one before it failed; revision A's checks
# write their logs to build/signoff-logs, printed when they end, and the
# last line counts every check. Each part prints its start and end time.
SIGNOFF_STEPS_A = signoff-run scan-sim reset-sim check-targets
SIGNOFF_STEPS_B = signoff-run-revb scan-sim-revb reset-sim-revb check-targets-revb

.PHONY: signoff signoff-run reset-sim signoff-run-revb scan-sim-revb reset-sim-revb check-targets-revb
signoff:
	@echo "signoff: start $$(date -u '+%F %T')"; \
	$(MAKE) --no-print-directory eco; echo "signoff: revision A's layout ended $$(date -u '+%F %T')"; \
	mkdir -p build/signoff-logs; rm -f build/signoff-logs/*; \
	( for step in $(SIGNOFF_STEPS_A); do \
	    if $(MAKE) --no-print-directory $$step > build/signoff-logs/$$step.log 2>&1; then echo pass > build/signoff-logs/$$step.result; \
	    else echo fail > build/signoff-logs/$$step.result; fi; \
	  done ) & checks=$$!; \
	$(MAKE) --no-print-directory revb-global revb-floorplan; \
	wait $$checks; echo "signoff: revision A's checks and revision B's global stage ended $$(date -u '+%F %T')"; \
	for step in $(SIGNOFF_STEPS_A); do cat build/signoff-logs/$$step.log; done; \
	$(MAKE) --no-print-directory revb-vt; echo "signoff: revision B's layout ended $$(date -u '+%F %T')"; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS_A); do \
	  if [ "$$(cat build/signoff-logs/$$step.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: step $$step failed"; fi; \
	done; \
	for step in $(SIGNOFF_STEPS_B); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: step $$step failed"; fi; \
	done; \
	echo "signoff: end $$(date -u '+%F %T')"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run:
	signoff run signoff/icb.toml -D results=$(ECO_RESULTS) --out build/signoff/icb $(SIGNOFF_ARGS)

# The specification's targets that signoff does not measure, on the ECO's
# database unless DATABASE names another file in its results folder
.PHONY: check-targets
check-targets: DATABASE ?= 6_final.odb
check-targets:
	$(ORFS) run ICB_DATABASE=$(ECO_RESULTS)/$(DATABASE) \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=check_targets

signoff-run-revb:
	signoff run signoff/icb_revb.toml -D results=$(REVB_FINAL) -D frozen_start=$(REVB_START) \
	  --out build/signoff/icb_revb $(SIGNOFF_ARGS)

scan-sim-revb:
	sim/scan/scan_sim.sh $(REVB_FINAL)/6_final.v $(REVB_WORK)/reports/scan_chains.txt build/scan-sim-revb

reset-sim-revb: revb-src
	scripts/reset_sim.sh --out build/reset-revb $$(for file in $(REVB_SRC)/rtl/*.sv; do echo --replace $$file; done)

# Revision B's targets: utilization in the frozen core at most 56%
check-targets-revb:
	$(ORFS_BASE) NUM_CORES=$(THREADS) LOG_DIR=$(REVB_WORK)/logs REPORTS_DIR=$(REVB_WORK)/reports \
	  run ICB_DATABASE=$(REVB_FINAL)/6_final.odb ICB_FLOORPLAN_LOG=$(REVB_WORK)/logs/2_1_floorplan.log \
	  ICB_UTILIZATION_CEILING=56 RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=check_targets

# Scan shift at 100 MHz through every chain of a netlist or database, in Icarus
NETLIST ?= $(ECO_RESULTS)/6_final.v
CHAINS ?= $(FLOW_WORK)/reports/scan_chains.txt

.PHONY: scan-sim
scan-sim:
	sim/scan/scan_sim.sh $(NETLIST) $(CHAINS) build/scan-sim

# No control output unknown after either reset, in Icarus
reset-sim:
	scripts/reset_sim.sh --out build/reset

# Hand-off views of each revision's final database: GDS and netlist,
# abstract LEF, SPEF and functional-mode Liberty at each corner, SDC of each
# mode, and setup and hold reports of each mode at each corner. The kit has
# one set of extraction rules, so the two SPEF files hold the same
# extraction.
VIEWS = build/views
VIEW_FILES = icb.gds icb.v icb.lef icb_slow.lib icb_fast.lib icb_slow.spef icb_fast.spef icb_func.sdc icb_shift.sdc \
  $(foreach mode,func shift,$(foreach corner,slow fast,timing/$(mode)_$(corner).rpt))

#   $(1) database folder, $(2) views folder
define write_views
	rm -rf $(2) && mkdir -p $(2)/timing
	cp $(1)/6_final.gds $(2)/icb.gds
	cp $(1)/6_final.v $(2)/icb.v
	$(VIEW_RUN) ICB_DATABASE=$(1)/6_final.odb ICB_VIEWS=$(CURDIR)/$(2) ICB_VIEW=lef RUN_LOG_NAME_STEM=views_lef
	for corner in slow fast; do \
	  $(VIEW_RUN) ICB_DATABASE=$(1)/6_final.odb ICB_VIEWS=$(CURDIR)/$(2) ICB_VIEW=lib CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	  for mode in func shift; do \
	    $(VIEW_RUN) ICB_DATABASE=$(1)/6_final.odb ICB_VIEWS=$(CURDIR)/$(2) ICB_VIEW=timing CORNERS=$$corner \
	      ICB_MODE=$$mode RUN_LOG_NAME_STEM=views_$${mode}_$$corner || exit 1; \
	  done; \
	done
	for mode in func shift; do \
	  $(VIEW_RUN) ICB_DATABASE=$(1)/6_final.odb ICB_VIEWS=$(CURDIR)/$(2) ICB_VIEW=sdc ICB_MODE=$$mode \
	    RUN_LOG_NAME_STEM=views_$$mode || exit 1; \
	done
	@for file in $(VIEW_FILES); do \
	  test -s $(2)/$$file || { echo "views: $(2)/$$file was not written"; exit 1; }; \
	done; echo "views: $(words $(VIEW_FILES)) files in $(2)"
endef
VIEW_RUN = $(ORFS_BASE) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl

.PHONY: views views-icb views-revb
views: views-icb views-revb

views-icb: eco
	$(call write_views,$(ECO_RESULTS),$(VIEWS)/icb)

views-revb: revb-vt
	$(call write_views,$(REVB_FINAL),$(VIEWS)/icb_revb)

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/eco $(STAMPS)
