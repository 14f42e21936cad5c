SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES
# Yosys's ABC hangs where TERM is unset or TMPDIR is long.
export TMPDIR := /tmp
export TERM ?= xterm

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys -q -c
R := $(RESULTS_DIR)
LOG := $(R)/logs

.PHONY: all synth floorplan place ci check-floorplan check-scan-enable check-scan-enable-final check-floorplan-final check-views signoff-ci signoff-early model-tests bench-positions signoff clean FORCE
all: place

# STAGE KEYS
# A key holds the hash of a stage's inputs and of the key before it, and is
# rewritten only when that hash changes, so make restarts from the first
# stage whose inputs changed, whatever the file dates say.
SYNTH_SETTINGS := DESIGN_NAME SYNTH_CORNER SYNTH_VTS CLOCK_PERIOD_PS DONT_USE_CELLS TIE_CELLS BUFFER_CELL MACRO_MASTERS SLVT_LIMIT_PCT
FLOORPLAN_SETTINGS := CORE_WIDTH CORE_HEIGHT CORE_MARGIN CHANNEL_WIDTH MACRO_HALO TAP_DISTANCE SITE
PINS_SETTINGS := PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL
PDN_SETTINGS := SUPPLY_PIN_LAYER
GPLACE_SETTINGS := PLACE_VTS PLACE_DENSITY GPL_TIMING_DRIVEN TIMING_REWEIGHT_OVERFLOW
SCAN_SETTINGS := SCAN_CHAINS
DPLACE_SETTINGS := SETUP_MARGIN_PS SLVT_LIMIT_PCT

settings = $(foreach name,$(1),$(name)=$($(name));)
define make_key
	@mkdir -p $(@D)
	@{ echo '$(call settings,$(1))'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON := flow/config.mk flow/libraries.tcl flow/corners.tcl flow/load.tcl constraints/func.sdc

$(R)/synth.key: FORCE
	$(call make_key,$(SYNTH_SETTINGS),$(RTL_FILES) flow/synth.tcl flow/libraries.tcl)
$(R)/floorplan.key: $(R)/synth.key FORCE
	$(call make_key,$(FLOORPLAN_SETTINGS),$< $(COMMON) flow/floorplan.tcl)
$(R)/pins.key: $(R)/floorplan.key FORCE
	$(call make_key,$(PINS_SETTINGS),$< $(COMMON) flow/io.tcl)
$(R)/pdn.key: $(R)/pins.key FORCE
	$(call make_key,$(PDN_SETTINGS),$< $(COMMON) flow/pdn.tcl)
$(R)/gplace.key: $(R)/pdn.key FORCE
	$(call make_key,$(GPLACE_SETTINGS),$< $(COMMON) flow/place.tcl)
$(R)/scan.key: $(R)/gplace.key FORCE
	$(call make_key,$(SCAN_SETTINGS),$< $(COMMON) flow/scan.tcl constraints/shift.sdc)
$(R)/dplace.key: $(R)/scan.key FORCE
	$(call make_key,$(DPLACE_SETTINGS),$< $(COMMON) flow/dplace.tcl)

# STAGES
$(R)/synth.v: $(R)/synth.key
	@mkdir -p $(LOG)
	$(YOSYS) flow/synth.tcl -l $(LOG)/1_synth.log

$(R)/2_floorplan.odb: $(R)/floorplan.key $(R)/synth.v
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG)/2_floorplan.log

$(R)/2_pins.odb: $(R)/pins.key $(R)/2_floorplan.odb
	$(OPENROAD) flow/io.tcl 2>&1 | tee $(LOG)/2_pins.log

$(R)/3_pdn.odb: $(R)/pdn.key $(R)/2_pins.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG)/3_pdn.log

$(R)/4_gplace.odb: $(R)/gplace.key $(R)/3_pdn.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG)/4_gplace.log

$(R)/5_scan.odb: $(R)/scan.key $(R)/4_gplace.odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOG)/5_scan.log

$(R)/6_dplace.odb: $(R)/dplace.key $(R)/5_scan.odb
	$(OPENROAD) flow/dplace.tcl 2>&1 | tee $(LOG)/6_dplace.log

$(R)/6_dplace.png: $(R)/6_dplace.odb flow/image.tcl
	@rm -f $@
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/image.tcl > $(LOG)/6_image.log 2>&1
	@test -s $@

synth: $(R)/synth.v
floorplan: $(R)/3_pdn.odb
place: $(R)/6_dplace.odb $(R)/6_dplace.png

# CONTINUOUS INTEGRATION
signoff-ci:
	signoff run signoff/btb.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

model-tests:
	python3 -m pytest -q model/tests

# The bench at the other decoder widths. Verilator sets no parameter below
# the top, so each width is built from a copy of btb.sv with its default
# changed.
bench-positions:
	python3 scripts/run_bench.py --positions 32 64

signoff-early: $(R)/5_scan.odb
	signoff run signoff/btb.toml --early $(R)/5_scan.odb --out build/signoff/early

check-floorplan: $(R)/5_scan.odb
	openroad -python -no_splash flow/check_floorplan.py

# scan_en to every scan and test enable in the shift mode, on placement
# wires in CI and on the extraction after routing.
check-scan-enable: $(R)/5_scan.odb
	SCAN_ENABLE_DB=$< SCAN_ENABLE_WIRES=placement SCAN_ENABLE_CORNER=SS SCAN_ENABLE_SLACK=0 \
	  $(OPENROAD) flow/check_scan_enable.tcl

check-scan-enable-final: $(R)/10_final.odb
	for corner in SS FF; do \
	  SCAN_ENABLE_DB=$< SCAN_ENABLE_WIRES=$(R)/final.spef SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_SLACK=1 \
	    $(OPENROAD) flow/check_scan_enable.tcl || exit 1; \
	done

# The bench, the model tests and the flow run side by side, then the checks
# of the placed database. CI places without timing weights, which take
# about 20 minutes at 110,000 cells; every check of the flow still runs.
CI_SETTINGS := GPL_TIMING_DRIVEN=0

ci:
	$(MAKE) --no-print-directory --output-sync=target -j4 $(CI_SETTINGS) signoff-ci model-tests bench-positions $(R)/5_scan.odb
	$(MAKE) --no-print-directory --output-sync=target -j3 $(CI_SETTINGS) signoff-early check-floorplan check-scan-enable

# BACK END
# Clock tree, routing, GDS and hand-off views, one stage each.
include flow/backend.mk

include tb/netlist.mk

# SIGN-OFF
# From the checkout to the GDS and the hand-off views, then the sign-off
# run and the project's own checks of the routed design. Every check runs,
# whatever the one before it gave, and only SIGNOFF PASS passes.
# The routed block's outputs are independent of one another, and the run
# has the machine to itself from the final stage on.
SIGNOFF_JOBS := 12

signoff: $(R)/10_final.odb
	$(MAKE) --no-print-directory --output-sync=target -j4 gds handoff picture branches
	mkdir -p build/signoff; status=0; \
	signoff run signoff/btb.toml -j $(SIGNOFF_JOBS) --out build/signoff/btb | tee build/signoff/btb.log || status=1; \
	tail -1 build/signoff/btb.log | grep -q '^SIGNOFF PASS' || status=1; \
	$(MAKE) --no-print-directory --output-sync=target -k -j4 check-floorplan-final scan-flush reset-x check-views check-scan-enable-final || status=1; \
	exit $$status

check-floorplan-final: $(R)/10_final.odb
	openroad -python -no_splash flow/check_floorplan.py --placed $(R)/final.odb

# Each committed timing view against its mode's timing session of the
# final database.
check-views: $(R)/10_final.odb
	python3 flow/check_views.py --threads 2 $(HANDOFF_VIEWS)

clean:
	rm -rf $(R)

FORCE:
