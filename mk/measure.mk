# Measurements that sign-off does not make

PYTHON ?= python3
MEASURE_OUT = $(CURDIR)/build/measure
MEASURE_ODB ?= $(FLOW_WORK)/results/asap7/pst/$(FLOW_VARIANT)/6_final.odb
# The SPEF beside the database, if there is one; otherwise parasitics are estimated from placement
MEASURE_SPEF ?= $(wildcard $(basename $(MEASURE_ODB)).spef)
MEASURE_SCHEDULE = $(CURDIR)/constraints/clock_schedule.csv
MACRO_POWER_VIEWS = $(CURDIR)/build/macro_power

# Limits from the hand-off sheet's Targets
MEASURE_UTILIZATION_TOLERANCE = 1
MEASURE_INSERTION_LIMIT = 350
MEASURE_SKEW_LIMIT = 80
MEASURE_OFFSET_LIMIT = 150
MEASURE_HOLD_LIMIT = 10
MEASURE_SLVT_LIMIT = 28
MEASURE_IDLE_LIMIT = 15
# Share of pins with simulated activity, as sign-off asks of its own power run
MEASURE_ANNOTATED_LIMIT = 95

# The chip's M8 straps, one VDD and one VSS every 21.6 um, offsets from the die's lower edge
MEASURE_M8_PITCH = 21.6
MEASURE_M8_VDD_OFFSET = 5.4
MEASURE_M8_VSS_OFFSET = 16.2

MEASURE_ENV = . $(FLOW_OBJECTS)/vars.sh && export FLOW_HOME=$(FLOW_HOME) \
  MEASURE_ODB=$(MEASURE_ODB) MEASURE_SPEF=$(MEASURE_SPEF) MEASURE_SCHEDULE=$(MEASURE_SCHEDULE) \
  MEASURE_UTILIZATION_TOLERANCE=$(MEASURE_UTILIZATION_TOLERANCE) \
  MEASURE_INSERTION_LIMIT=$(MEASURE_INSERTION_LIMIT) MEASURE_SKEW_LIMIT=$(MEASURE_SKEW_LIMIT) \
  MEASURE_OFFSET_LIMIT=$(MEASURE_OFFSET_LIMIT) MEASURE_HOLD_LIMIT=$(MEASURE_HOLD_LIMIT) \
  MEASURE_SLVT_LIMIT=$(MEASURE_SLVT_LIMIT) MEASURE_IR_SOURCES=$(MEASURE_OUT)/ir_sources.toml \
  MEASURE_M8_PITCH=$(MEASURE_M8_PITCH) MEASURE_M8_VDD_OFFSET=$(MEASURE_M8_VDD_OFFSET) \
  MEASURE_M8_VSS_OFFSET=$(MEASURE_M8_VSS_OFFSET) MEASURE_IDLE_LIMIT=$(MEASURE_IDLE_LIMIT) \
  MEASURE_ANNOTATED_LIMIT=$(MEASURE_ANNOTATED_LIMIT) &&
MEASURE_RUN = $(MEASURE_ENV) openroad -no_init -no_splash -threads 4 -exit

MEASUREMENTS = utilization clock_tree clock_offsets hold_buffers slvt_share ir_sources crossing_hold

.PHONY: measure macro_power measure-power measure-modes measure-clock_offsets_fast $(addprefix measure-,$(MEASUREMENTS))

# Every measurement; make -k shows them all
measure: $(addprefix measure-,$(MEASUREMENTS)) measure-clock_offsets_fast measure-power macro_power

# Database figures
$(addprefix measure-,$(MEASUREMENTS)): measure-%: $(FLOW_OBJECTS)/vars.sh
	mkdir -p $(MEASURE_OUT)
	$(MEASURE_RUN) scripts/measure/$*.tcl 2>&1 | tee $(MEASURE_OUT)/$*.txt

# The scheduled offsets' paths at the fast corner, hold (clock_offsets is the
# slow corner's setup); each corner is read in a run of its own
measure-clock_offsets_fast: $(FLOW_OBJECTS)/vars.sh
	mkdir -p $(MEASURE_OUT)
	$(MEASURE_ENV) export MEASURE_CORNER=fast && openroad -no_init -no_splash -threads 4 -exit \
	  scripts/measure/clock_offsets.tcl 2>&1 | tee $(MEASURE_OUT)/clock_offsets_fast.txt

# Worst slack of each mode alone at the slow corner, with its own SDC
# (MEASURE_PROPAGATED = 0 on a database before the clock tree)
MEASURE_PROPAGATED ?= 1
measure-modes: $(FLOW_OBJECTS)/vars.sh
	mkdir -p $(MEASURE_OUT)
	for mode in func shift; do \
	  $(MEASURE_ENV) export MEASURE_MODE=$$mode MEASURE_PROPAGATED=$(MEASURE_PROPAGATED) && \
	  openroad -no_init -no_splash -threads 4 -exit scripts/measure/mode_timing.tcl \
	  > $(MEASURE_OUT)/mode_timing-$$mode.txt 2>&1; status=$$?; \
	  grep '^mode_timing:' $(MEASURE_OUT)/mode_timing-$$mode.txt; [ $$status = 0 ] || exit 1; done

# Idle against full-load power, from gate-level runs of the bench
measure-power: $(FLOW_OBJECTS)/vars.sh
	mkdir -p $(MEASURE_OUT)
	$(MEASURE_ENV) $(PYTHON) scripts/measure/power.py --work $(MEASURE_OUT)/power 2>&1 | tee $(MEASURE_OUT)/power.txt

# Power views of the SRAM macros for the IR analysis
macro_power:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/macro_power.py $(MACRO_POWER_VIEWS)
