# pst build

# A report piped through tee still fails the target when its tool fails
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Put unchanged sources back to the dates of the last build, so that a new
# checkout rebuilds only the stages that its changed files reach
ifeq ($(MAKELEVEL),0)
SOURCE_TIMES := $(shell python3 scripts/source_times.py $(CURDIR))
endif

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/pst/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/pst/$(FLOW_VARIANT)

# The platform's list, with DFFHQx4 added because it has no scan twin.
# It goes on the command line, since the platform assigns it after the design's settings.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) DONT_USE_CELLS='$(DONT_USE_CELLS)'
FLOW_RUN = . $(FLOW_OBJECTS)/vars.sh && SCRIPTS_DIR=$(FLOW_HOME)/scripts openroad -no_init -no_splash -threads 14 -exit

.PHONY: synth units floorplan place cts grt route eco final timing timing-final image units-image congestion-image check_floorplan check-scan-crossing ci-flow clean signoff scan-shift

# Stages
synth floorplan cts grt route:
	$(ORFS) $@

place:
	$(ORFS) place
	$(MAKE) --no-print-directory timing image

# Each step's wall time goes to build/stage_times.txt (scripts/timed.sh)
STAGE_TIMES = $(CURDIR)/build/stage_times.txt
TIMED = scripts/timed.sh $(STAGE_TIMES)

final:
	mkdir -p build
	$(TIMED) route $(ORFS) route
	$(TIMED) eco $(MAKE) --no-print-directory eco
	$(TIMED) finish $(ORFS) finish
	$(TIMED) timing-final $(MAKE) --no-print-directory timing-final
	$(TIMED) images $(MAKE) --no-print-directory image IMAGE_STAGE=6_final
	$(MAKE) --no-print-directory units-image
	$(MAKE) --no-print-directory congestion-image

# Timing ECO on the routed database
# The route stage's database is kept as 5_2_route_drt.odb, and the ECO writes
# 5_2_route.odb again, so that fill and the final stage start from it.
ROUTE_RESULTS = $(FLOW_WORK)/results/asap7/pst/$(FLOW_VARIANT)
ECO_REPORT = $(FLOW_REPORTS)/5_eco.txt

eco: $(ECO_REPORT)

# An ECO route that stops with DRT-1231 is run again, up to three times,
# once flow/eco_open_pins.tcl has taken the wires off the nets it names.
# flow/eco_trim.tcl then slows the clock slew repair's buffers where
# the routed extraction shows hold misses, flow/eco_hold.tcl puts hold
# buffers in front of the inputs that still miss, and flow/eco_markers.tcl
# takes the wires off nets that the route left with a marker of their own;
# when either changes a net, the ECO route runs again. flow/eco_cuts.tcl
# then mends cut spacing at one-track jogs that the last route left, on the
# routed wire (flow/eco_cuts_check.tcl runs the router's checker for it).
ECO_ROUTE = for attempt in 1 2 3; do \
	  $(FLOW_RUN) flow/eco_route.tcl 2>&1 | tee $@.route; status=$$?; cat $@.route >> $@.partial; \
	  [ $$status = 0 ] && break; \
	  pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $@.route); \
	  [ -n "$$pins" ] && [ $$attempt -lt 3 ] || exit 1; \
	  . $(FLOW_OBJECTS)/vars.sh && PST_ECO_OPEN_PINS="$$pins" openroad -no_init -no_splash -exit flow/eco_open_pins.tcl 2>&1 \
	    | tee -a $@.partial || exit 1; \
	done

$(ECO_REPORT): $(ROUTE_RESULTS)/5_2_route.odb flow/eco_extract.tcl flow/eco.tcl flow/eco_clock.tcl flow/eco_route.tcl flow/eco_trim.tcl flow/eco_hold.tcl \
  flow/eco_markers.tcl flow/eco_cuts.tcl flow/eco_cuts_check.tcl flow/eco_timing.tcl flow/eco_open_pins.tcl flow/port_timing.tcl \
  flow/hold_repair.tcl $(FLOW_OBJECTS)/vars.sh
	if [ ! -e $@ ] || [ $(ROUTE_RESULTS)/5_2_route.odb -nt $@ ]; then \
	  cp $(ROUTE_RESULTS)/5_2_route.odb $(ROUTE_RESULTS)/5_2_route_drt.odb; fi
	rm -f $(ROUTE_RESULTS)/5_2_route_eco_after.spef $(FLOW_REPORTS)/5_route_eco_drc.rpt
	$(FLOW_RUN) flow/eco_extract.tcl 2>&1 | tee $@.partial
	$(FLOW_RUN) flow/eco.tcl 2>&1 | tee -a $@.partial
	$(ECO_ROUTE)
	$(FLOW_RUN) flow/eco_trim.tcl 2>&1 | tee -a $@.partial
	$(FLOW_RUN) flow/eco_hold.tcl 2>&1 | tee -a $@.partial
	$(FLOW_RUN) flow/eco_markers.tcl 2>&1 | tee -a $@.partial
	if [ -s $(ROUTE_RESULTS)/5_2_route_eco_hold.txt ] || [ -s $(ROUTE_RESULTS)/5_2_route_eco_markers.txt ]; then $(ECO_ROUTE); fi
	$(FLOW_RUN) flow/eco_cuts.tcl 2>&1 | tee -a $@.partial
	rm -f $@.route
	mv $@.partial $@

# Every stage to GDS, the whole sign-off run, the project's own measurements
# and the hand-off views with their read-back checks
# The sign-off run, the measurements and the views read the same final files, so they
# run side by side; the sign-off run's log is build/signoff_run.log. The
# stage table build/stage_times.txt starts empty and the flow's own step
# times go to build/flow_elapsed.txt. The sign-off run writes its figures to
# runs/signoff.csv.
SIGNOFF_JOBS = 10
signoff: macro_power
	mkdir -p build && rm -f $(STAGE_TIMES)
	$(TIMED) synth $(MAKE) --no-print-directory synth
	$(TIMED) floorplan $(MAKE) --no-print-directory floorplan
	$(TIMED) place $(MAKE) --no-print-directory place
	$(TIMED) cts $(MAKE) --no-print-directory cts
	$(TIMED) grt $(MAKE) --no-print-directory grt
	$(MAKE) --no-print-directory final
	$(TIMED) ir_sources $(MAKE) --no-print-directory measure-ir_sources
	cp build/measure/ir_sources.toml signoff/pst_ir_sources.toml
	$(TIMED) signoff+measure sh -c '(signoff run signoff/pst.toml -j $(SIGNOFF_JOBS) --record > build/signoff_run.log 2>&1; \
	  echo $$? > build/signoff_run.rc) & $(MAKE) --no-print-directory -k measure scan-shift handoff-check; m=$$?; wait; \
	  tail -40 build/signoff_run.log; [ "$$(cat build/signoff_run.rc)" = 0 ] && [ $$m = 0 ]'
	$(ORFS) elapsed > build/flow_elapsed.txt 2>&1 || true
	cat $(STAGE_TIMES)

# Shift through every scan chain of the final netlist
scan-shift:
	python3 tests/scan/scan_shift.py $(FLOW_WORK)/results/asap7/pst/$(FLOW_VARIANT)/6_final.v --work build/scan

# Cells by unit, from a synthesis that keeps the hierarchy
units:
	$(MAKE) --no-print-directory FLOW_VARIANT=units unit-count

.PHONY: unit-count
unit-count: $(FLOW_OBJECTS)/vars.sh
	$(ORFS) SYNTH_HIERARCHICAL=1 synth
	$(FLOW_RUN) flow/units.tcl | tee $(FLOW_REPORTS)/synth_units.txt

# Flow settings for the project's own scripts
$(FLOW_OBJECTS)/vars.sh: flow/config.mk
	$(ORFS) vars

# Placed timing at both corners
timing: $(FLOW_OBJECTS)/vars.sh
	$(FLOW_RUN) flow/report_timing.tcl | tee $(FLOW_REPORTS)/3_place_timing.txt

# Routed timing at both corners, on the final extraction
timing-final: $(FLOW_OBJECTS)/vars.sh
	$(FLOW_RUN) flow/report_final_timing.tcl | tee $(FLOW_REPORTS)/6_final_timing.txt

# Picture of the layout at a stage (3_place by default, 6_final after routing)
IMAGE_STAGE ?= 3_place
image:
	IMAGE_ODB=$(FLOW_WORK)/results/asap7/pst/$(FLOW_VARIANT)/$(IMAGE_STAGE).odb IMAGE_FILE=$(FLOW_REPORTS)/$(IMAGE_STAGE).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/save_image.tcl

# Picture of the final layout with each unit in its own colour and its name
# where its cells are densest (the README's picture)
units-image:
	IMAGE_ODB=$(FLOW_WORK)/results/asap7/pst/$(FLOW_VARIANT)/6_final.odb IMAGE_FILE=$(FLOW_REPORTS)/6_final_units.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 1 -exit flow/save_units_image.tcl

# Picture of the estimated congestion of the routed placement
congestion-image:
	IMAGE_ODB=$(FLOW_WORK)/results/asap7/pst/$(FLOW_VARIANT)/6_final.odb IMAGE_FILE=$(FLOW_REPORTS)/6_final_congestion.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/save_congestion.tcl

# Floorplan targets on the placed design
check_floorplan: $(FLOW_OBJECTS)/vars.sh
	$(FLOW_RUN) scripts/check_floorplan.tcl

# The grant FIFO crossing's D paths capture nothing in shift (the proof of
# the exception in both constraint files)
CHECK_ODB ?= $(FLOW_WORK)/results/asap7/pst/$(FLOW_VARIANT)/3_place.odb
check-scan-crossing: $(FLOW_OBJECTS)/vars.sh
	. $(FLOW_OBJECTS)/vars.sh && CHECK_ODB=$(CHECK_ODB) openroad -no_init -no_splash -threads 4 -exit \
	  scripts/check_scan_crossing.tcl 2>&1 | grep -v '^read_liberty' | tee $(FLOW_REPORTS)/check_scan_crossing.txt
	grep -q '^check_scan_crossing: PASS' $(FLOW_REPORTS)/check_scan_crossing.txt

ci-flow: place check_floorplan check-scan-crossing

clean:
	rm -rf $(FLOW_WORK)
include mk/tests.mk
include mk/measure.mk
include mk/handoff.mk
include mk/model.mk

# Leakage recovery study on the final database (not part of the flow): threshold
# swaps where setup slack allows, leakage by kind of cell before and after, and
# the worst slack of each mode and corner with the swaps applied
STUDY_DIR = build/study
STUDY_RUN = . $(FLOW_OBJECTS)/vars.sh && STUDY_ODB=$(ROUTE_RESULTS)/6_final.odb STUDY_SPEF=$(ROUTE_RESULTS)/6_final.spef \
  STUDY_SWAPS=$(STUDY_DIR)/masters.txt STUDY_MARGIN=10 openroad -no_init -no_splash -threads 1 -exit
.PHONY: leakage-study
leakage-study: $(FLOW_OBJECTS)/vars.sh
	mkdir -p $(STUDY_DIR)
	$(STUDY_RUN) scripts/studies/leakage_recovery.tcl 2>&1 | tee $(STUDY_DIR)/leakage_recovery.txt
	grep -q "masters of every instance" $(STUDY_DIR)/leakage_recovery.txt
	for case in func:SS func:FF shift:SS shift:FF; do \
	  export STUDY_MODE=$${case%:*} STUDY_CORNER=$${case#*:}; $(STUDY_RUN) scripts/studies/swap_timing.tcl 2>&1 \
	    | tee $(STUDY_DIR)/swap_timing_$${case%:*}_$${case#*:}.txt | grep -v "^\[WARNING STA-1212\]"; \
	  grep -q "after [0-9]* swaps" $(STUDY_DIR)/swap_timing_$${case%:*}_$${case#*:}.txt || exit 1; \
	done

# Port timing once the constraints are sourced again: the check of
# flow/port_timing.tcl must stop on run 31's written SDC, in which every
# clk_scan path was cut, and pass on the final SDC that the flow writes now
# (scripts/studies/port_timing_check.tcl)
PORT_CHECK_BAD_SDC = runs/reports/31-6_final.sdc
PORT_CHECK_SDC ?= $(ROUTE_RESULTS)/6_final.sdc
PORT_CHECK_ENV = . $(FLOW_OBJECTS)/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts PST_SDC_FILE=$(CURDIR)/constraints/pst_flow.sdc
PORT_CHECK_RUN = openroad -no_init -no_splash -threads 4 -exit scripts/studies/port_timing_check.tcl 2>&1 | grep -v "^\[WARNING STA-1212\]"
.PHONY: port-timing-check
port-timing-check: $(FLOW_OBJECTS)/vars.sh
	mkdir -p $(STUDY_DIR)
	$(PORT_CHECK_ENV) STUDY_SDC=$(PORT_CHECK_BAD_SDC) && ! $(PORT_CHECK_RUN) | tee $(STUDY_DIR)/port_check_bad.txt
	grep -q "stopped: pst sdc: no timed path at the ports" $(STUDY_DIR)/port_check_bad.txt
	$(PORT_CHECK_ENV) STUDY_SDC=$(PORT_CHECK_SDC) && $(PORT_CHECK_RUN) | tee $(STUDY_DIR)/port_check.txt
	grep -q "port check: .*: ports timed" $(STUDY_DIR)/port_check.txt
