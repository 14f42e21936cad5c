# CLOCK TREE
# Clock buffers are LVT like the flops. Clusters of 24 flops keep a leaf
# load near 20 fF.
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_MACRO_RADIUS = 20
export CTS_SETUP_MARGIN_PS = 0
# Setup repair after the tree starts from the worst endpoint only. A share
# of 5% ran for over 30 minutes on an earlier netlist.
export CTS_SETUP_TNS_PERCENT = 0
export CTS_HOLD_MARGIN_PS = 12
export CTS_BALANCE_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export HOLD_CELLS = HB*_ASAP7_75t_R

# GLOBAL ROUTE
# With a flat 0.25 the first global route had no overflow, M2 and M3 at
# 40% of their tracks and M6 and M7 at 15% and 5%. More of M2 and M3 is
# kept for pin access in detailed routing, and longer wires go up.
export GRT_LAYER_ADJUSTMENTS = M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15
# The routed extraction read slews up to 4% above the global-route
# estimate on long nets of many loads (324 ps against the 320 ps limit at
# SS), which no threshold swap after routing could mend.
export GRT_SLEW_MARGIN_PCT = 10
export GRT_SETUP_MARGIN_PS = 0
export GRT_SETUP_TNS_PERCENT = 0
# Each hold margin is the final margin (9 ps, as the ECO's) plus the larger
# of the pooled spread of routed hold below the global-route estimate and
# the routed branch tolerance plus the spread of the endpoints that cross
# between branches. Pooled: 5.4 ps (2,577 endpoints under 40 ps, third
# sign-off run). Branch tolerance at FF: 7 ps, half the smallest balancing
# step (one BUFx2 moved a bank group by 8.2 ps at FF on this tree) plus the
# 3 ps by which the tree's estimate of the AXI branch missed sign-off's
# routed arrival in the fourth run. Crossing spread: 2.8 ps, the ports in
# the third run. 9 + max(5.4, 7 + 2.8) = 18.8 ps, in both modes.
export GRT_HOLD_MARGIN_PS = 19
export GRT_SHIFT_HOLD_MARGIN_PS = 19

# FILL
# Each threshold flavour needs its own fill, to continue its implant.
flavours = $(foreach flavour,$(PLACE_VTS),$(addsuffix _ASAP7_75t_$(flavour),$(1)))
export DECAP_CELLS = $(call flavours,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1)
export FILL_CELLS = $(call flavours,FILLER FILLERxp5)

# DETAILED ROUTE
export DRT_END_ITERATION = 30
# The whole-block route runs alone on the machine's 15 cores: 8 threads
# took 34 minutes for the first pass alone (run record "Release 1.1 flow,
# first run through") at 7.6 cores busy on average. The count is pinned,
# so that a rebuild repeats the route exactly.
export DRT_THREADS = 12

# ECO
# The routed database is repaired on its extracted wires, first by
# threshold swaps, which route no net again, then by delay cells for hold.
export ECO_SETUP_MARGIN_PS = 10
# Read after the parasitics, the flow's hold at FF equals sign-off's. The
# ECO aims 4 ps above the 5 ps goal, for the chip's flat timing. Each mode
# gets a session of its own, functional first. A session that inserts no
# cell routes nothing; one that does routes only the changed nets.
export ECO_HOLD_MARGIN_PS = 9
export ECO_HOLD_CELL = HB4xp67_ASAP7_75t_R
# A net still over the slew limit at SS after the swaps gets a stronger
# driver (flow/eco_slew.tcl) that leaves 5% of the 320 ps limit, the share
# by which routed slews have read above the global-route estimate.
export ECO_SLEW_MARGIN_PS = 16

# HAND-OFF
export HANDOFF_VIEWS = func_SS func_TT func_FF shift_SS shift_FF

CTS_SETTINGS := CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_BUFFER CTS_MACRO_RADIUS CTS_SETUP_MARGIN_PS CTS_SETUP_TNS_PERCENT CTS_HOLD_MARGIN_PS CTS_BALANCE_BUFFERS HOLD_CELLS
GRT_SETTINGS := GRT_LAYER_ADJUSTMENTS GRT_SLEW_MARGIN_PCT GRT_SETUP_MARGIN_PS GRT_SETUP_TNS_PERCENT GRT_HOLD_MARGIN_PS GRT_SHIFT_HOLD_MARGIN_PS HOLD_CELLS
DRT_SETTINGS := DECAP_CELLS FILL_CELLS DRT_END_ITERATION DRT_THREADS
ECO_SETTINGS := ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_HOLD_CELL ECO_SLEW_MARGIN_PS DRT_END_ITERATION DRT_THREADS
FINISH_SETTINGS := FILL_CELLS
HANDOFF_SETTINGS := HANDOFF_VIEWS
BACKEND_COMMON := flow/config.mk flow/libraries.tcl flow/corners.tcl constraints/func.sdc constraints/environment.tcl

.PHONY: cts route eco final gds handoff picture views branches

# STAGE KEYS
$(R)/cts.key: $(R)/dplace.key FORCE
	$(call make_key,$(CTS_SETTINGS),$< $(BACKEND_COMMON) constraints/shift.sdc flow/branches.tcl flow/cts.tcl flow/cts_repair.tcl)
$(R)/grt.key: $(R)/cts.key FORCE
	$(call make_key,$(GRT_SETTINGS),$< $(BACKEND_COMMON) constraints/shift.sdc flow/branches.tcl flow/grt.tcl)
$(R)/drt.key: $(R)/grt.key FORCE
	$(call make_key,$(DRT_SETTINGS),$< $(BACKEND_COMMON) flow/drt.tcl)
$(R)/eco.key: $(R)/drt.key FORCE
	$(call make_key,$(ECO_SETTINGS),$< $(BACKEND_COMMON) flow/branches.tcl flow/eco_extract.tcl flow/eco.tcl flow/eco_apply.tcl flow/eco_slew.tcl constraints/shift.sdc flow/eco_hold.tcl)
$(R)/finish.key: $(R)/eco.key FORCE
	$(call make_key,$(FINISH_SETTINGS),$< $(BACKEND_COMMON) flow/finish.tcl)
$(R)/gds.key: $(R)/finish.key FORCE
	$(call make_key,,$< flow/gds.py)
$(R)/handoff.key: $(R)/gds.key FORCE
	$(call make_key,$(HANDOFF_SETTINGS),$< $(BACKEND_COMMON) constraints/shift.sdc flow/handoff.tcl)
$(R)/picture.key: $(R)/finish.key FORCE
	$(call make_key,,$< flow/picture.tcl)

# STAGES
# Sessions that route take the router's thread count, the ECO's too.
ROUTER := $(subst -threads $(THREADS),-threads $(DRT_THREADS),$(OPENROAD))

$(R)/7_cts.odb: $(R)/cts.key $(R)/6_dplace.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG)/7_cts.log
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOG)/7_cts_repair.log

$(R)/8_grt.odb: $(R)/grt.key $(R)/7_cts.odb
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOG)/8_grt.log

$(R)/9_drt.odb: $(R)/drt.key $(R)/8_grt.odb
	$(ROUTER) flow/drt.tcl 2>&1 | tee $(LOG)/9_drt.log

$(R)/9_eco.odb: $(R)/eco.key $(R)/9_drt.odb
	$(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(LOG)/9_eco_extract.log
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG)/9_eco.log
	$(OPENROAD) flow/eco_apply.tcl 2>&1 | tee $(LOG)/9_eco_apply.log
	$(OPENROAD) flow/eco_slew.tcl 2>&1 | tee $(LOG)/9_eco_slew.log
	ECO_HOLD_MODE=func ECO_HOLD_FROM=9_eco_swapped ECO_HOLD_FROM_SPEF=9_drt ECO_HOLD_TO=9_eco_func \
	  $(ROUTER) flow/eco_hold.tcl 2>&1 | tee $(LOG)/9_eco_hold_func.log
	ECO_HOLD_MODE=shift ECO_HOLD_FROM=9_eco_func ECO_HOLD_FROM_SPEF=9_eco_func ECO_HOLD_TO=9_eco \
	  $(ROUTER) flow/eco_hold.tcl 2>&1 | tee $(LOG)/9_eco_hold_shift.log

# The final stage also writes final.def, final.v and final.spef. The
# sign-off configuration reads the database as final.odb.
$(R)/10_final.odb: $(R)/finish.key $(R)/9_eco.odb
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG)/10_final.log
	ln -f $@ $(R)/final.odb
$(R)/final.v $(R)/final.spef: $(R)/10_final.odb ;

$(R)/final.gds: $(R)/gds.key $(R)/10_final.odb
	klayout -zz -r flow/gds.py 2>&1 | tee $(LOG)/11_gds.log

# The session of the first view also writes the abstract, netlist,
# parasitics and layout, and the first corner of each mode its SDC.
$(R)/handoff/$(DESIGN_NAME)_%.lib: $(R)/handoff.key $(R)/final.gds
	@mkdir -p $(@D)
	HANDOFF_VIEW=$* $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOG)/12_handoff_$*.log

# The hand-off SDC of each mode, with axi_clk, from a session of its own.
$(R)/handoff/$(DESIGN_NAME)_%.sdc: $(R)/handoff.key $(R)/final.gds
	@mkdir -p $(@D)
	HANDOFF_SDC=1 HANDOFF_VIEW=$*_SS $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOG)/12_handoff_$*_sdc.log

# Each neighbour's edge, pin by pin in order along it.
EDGES := north south east west
PIN_ORDER := $(foreach edge,$(EDGES),$(R)/handoff/pins/$(DESIGN_NAME)_pins_$(edge).csv)
$(PIN_ORDER) &: $(R)/handoff.key $(R)/10_final.odb flow/pin_order.py
	openroad -python -no_splash flow/pin_order.py $(R)/10_final.odb $(R)/handoff/pins

$(R)/picture.png: $(R)/picture.key $(R)/10_final.odb
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/picture.tcl > $(LOG)/13_picture.log 2>&1
	@test -s $@
	@test $$(stat -c %s $@) -lt 204800 || { echo "$@ is over 200 KB"; exit 1; }

# CLOCK BRANCH REPORTS
# Each mode and corner of the final database in a session of its own.
BRANCH_VIEWS := shift_SS shift_FF func_SS func_FF
BRANCH_REPORTS := $(foreach view,$(BRANCH_VIEWS),$(R)/reports/branches_final_$(view).txt)
$(R)/reports/branches_final_%.txt: $(R)/10_final.odb constraints/shift.sdc flow/branches.tcl flow/report_branches.tcl
	@mkdir -p $(@D)
	BRANCH_STAGE=final BRANCH_MODE=$(word 1,$(subst _, ,$*)) BRANCH_CORNER=$(word 2,$(subst _, ,$*)) \
	  BRANCH_DB=$(R)/10_final.odb BRANCH_WIRES=$(R)/final.spef $(OPENROAD) flow/report_branches.tcl > $@.log 2>&1
	grep -E '^(BRANCH|GATE|CROSSING|TIMING) ' $@.log > $@

cts: $(R)/7_cts.odb
route: $(R)/9_drt.odb
eco: $(R)/9_eco.odb
final: $(R)/10_final.odb
gds: $(R)/final.gds
handoff: $(foreach view,$(HANDOFF_VIEWS),$(R)/handoff/$(DESIGN_NAME)_$(view).lib) $(foreach mode,func shift,$(R)/handoff/$(DESIGN_NAME)_$(mode).sdc) $(PIN_ORDER)
picture: $(R)/picture.png
branches: $(BRANCH_REPORTS)

# COMMITTED VIEWS
# Integration reads the abstract, the timing views and the pin orders from
# views/. make views copies them there from the hand-off folder, and every
# whole sign-off run checks that the two are equal.
VIEWS := $(DESIGN_NAME).lef $(foreach view,$(HANDOFF_VIEWS),$(DESIGN_NAME)_$(view).lib)
views: handoff
	mkdir -p views/pins
	cp $(addprefix $(R)/handoff/,$(VIEWS)) views/
	cp $(PIN_ORDER) views/pins/
