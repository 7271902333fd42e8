# CSI tracker: RTL to layout with the team's own Yosys and OpenROAD scripts.
# Each stage reads the previous stage's checkpoint under build/LEVEL/ and reruns
# only when the content of its inputs or settings has changed (flow/stage.sh).

NUM_THREADS ?= 8
export NUM_THREADS FLOW_HOME

PARTITION := csi_partition
TOP := csi_tracker
RTL_FILES := $(sort $(wildcard rtl/*.sv))

# Synthesis: flops and clock buffers in the first Vt listed
export SYNTH_VT ?= L R SL
export CLOCK_VT ?= L
export CLOCK_PERIOD_PS ?= 1176

# Floorplan of the partition: core sized for the grown cell area at the target
# utilization, wider than tall
export UTILIZATION ?= 0.53
export CELL_GROWTH ?= 1.20
export ASPECT ?= 1.3125

# Fences of the top's west column and PMI centre. The 80 um centre holds
# the PMI search at about 40% of its free area before repair, under the
# placement density.
export FENCES ?= 1

# Placement and repair
PLACE_DENSITY_$(PARTITION) ?= 0.62
PLACE_DENSITY_$(TOP) ?= 0.62
# Repair stops at this utilization; the top's counts its partitions.
MAX_UTILIZATION_$(PARTITION) ?= 70
MAX_UTILIZATION_$(TOP) ?= 95
export SETUP_MARGIN ?= 0
export MAX_FANOUT ?= 24
# Slew margin of design repair, in percent. The top's long nets, buffered on
# placement estimates, reached 0.42 to 0.48 ns of slew at SS once routed
# (limit 0.32, run signoff-2).
REPAIR_SLEW_MARGIN_$(PARTITION) ?= 0
REPAIR_SLEW_MARGIN_$(TOP) ?= 30
# Repeater pitch in um for the top's band nets, 0 for none. With the 30%
# margin alone, nets of 220 to 230 um to partition pins reached 0.34 ns at
# their BUFx3 drivers and up to 0.74 ns at the pins once routed (run
# signoff-4), since the estimates leave out the bands' coupling capacitance.
# At 100 um the estimate is about 150 ps.
REPAIR_MAX_WIRE_$(PARTITION) ?= 0
REPAIR_MAX_WIRE_$(TOP) ?= 100

# Clock tree and hold, in ps. The tree is built on the scan-stitched database
# (CTS_INPUT_<level> = place would skip the chains).
export HOLD_MARGIN ?= 10
# Setup repair after the tree aims this far past zero, for what global
# routing's wire estimate takes back (27 ps in run groute-p1)
export CTS_SETUP_MARGIN ?= 30
# The top's tree starts from the database in which the north band has its own
# clk net (flow/clock_split.tcl).
CTS_INPUT_$(PARTITION) ?= scan
CTS_INPUT_$(TOP) ?= clock_split
# Tree builder options per level. The top's register tree spans the strip, and
# its leaves past the partitions were fed through wires of up to 53 fF (clock
# slew 0.47 ns at a leaf input, run signoff-t1): its buffers stand at most
# CTS_BUFFER_DISTANCE_csi_tracker um apart.
CTS_BUFFER_DISTANCE_$(PARTITION) ?=
CTS_BUFFER_DISTANCE_$(TOP) ?= 60

# Routing: partitions up to M6, the top up to M7, both from M2
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER_csi_partition := M6
MAX_ROUTING_LAYER_csi_tracker := M7
export MIN_ROUTING_LAYER
# Repair on the global routes' parasitics, with its margins in ps
export GROUTE_REPAIR ?= 1
export GROUTE_SETUP_MARGIN ?= 10
export GROUTE_HOLD_MARGIN ?= 10
# The top's clk branches and aclk are balanced against the partitions' flops
# on global routes of their own (flow/csi_tracker_clock_balance.tcl) before
# its global routing.
GROUTE_INPUT_$(PARTITION) ?= cts
GROUTE_INPUT_$(TOP) ?= clock_balance
# Global-route capacity kept back on each layer (run groute-p1 for why the
# lower layers keep more), and the detailed router's iteration limit
export LAYER_ADJUSTMENTS ?= M2 0.55 M3 0.40 M4 0.25 M5 0.15 M6 0.15 M7 0.15
export ROUTE_ITERATIONS ?= 40

# Hold repair on the routed database, to this margin in ps on the extracted
# parasitics. Sign-off found hold 6 ps worse than the flow's routed estimate
# (run signoff-3), and flat timing finds a partition's paths some ps worse
# than the partition alone.
export ECO_REPAIR ?= 1
export ECO_HOLD_MARGIN ?= 8
export ECO_SETUP_MARGIN ?= 5

# The top's ECO routes the whole level again after its repairs, so its final
# parasitics are not those it repaired against. It repairs setup with more
# margin, and the trim stage then takes the last setup and slew misses on the
# final routes by Vt swaps alone, which keep every wire. The patch stage
# repairs what is left, clk across the hierarchy, slew and hold, and routes
# only the nets it changed. Its clock window leaves 12 ps of the
# specification's 100 for the new routes and flat timing, and its clock edits
# leave each group of flops this setup margin (flow/clock_patch.tcl).
ECO_SETUP_MARGIN_$(PARTITION) ?= $(ECO_SETUP_MARGIN)
ECO_SETUP_MARGIN_$(TOP) ?= 15
export TRIM_SETUP_MARGIN ?= 2
# Start 13 of run signoff-6 missed hold at FF by 0.03 ps in sign-off on a
# u_pmi path that the patch's own extraction had at +2.9 ps or more, with
# this margin at 4 ps
export PATCH_HOLD_MARGIN ?= 8
export PATCH_SETUP_MARGIN ?= 2
export PATCH_CLOCK_WINDOW ?= 88
export PATCH_PARTITION_SLEW ?= 80
# Band chains laid straight (flow/band_patch.tcl): those with setup slack at
# SS under 80 ps whose hops run over 1.1 times their way along the band, set
# 3 um off the partitions' edge. The view's optimism on a partition input
# behind a slow edge reached 43 ps on start 13 of run signoff-6.
export PATCH_BAND_SLACK ?= 80
export PATCH_BAND_DETOUR ?= 1.1
export PATCH_BAND_OFFSET ?= 3
# The top's last hold misses on the patched routes, mended by delay buffers
# at their endpoints (flow/fix.tcl): endpoints under FIX_HOLD_BELOW ps, to
# FIX_HOLD_MARGIN ps, and at most FIX_MAX_ENDPOINTS of them
export FIX_HOLD_BELOW ?= 2
export FIX_HOLD_MARGIN ?= 8
export FIX_MAX_ENDPOINTS ?= 20
FINAL_INPUT_$(PARTITION) ?= eco
FINAL_INPUT_$(TOP) ?= fix

# Per level
SDC_$(PARTITION) ?= constraints/$(PARTITION).sdc
SDC_$(TOP) ?= constraints/$(TOP).sdc
BLOCKS_$(TOP) := $(PARTITION)
BLACKBOXES_$(TOP) := $(PARTITION)
CORNERS := SS TT FF

# Scan chains: eight segments in the partition, 32 chains through the top
SCAN_SCRIPT_$(PARTITION) := flow/scan_stitch_partition.tcl
SCAN_SCRIPT_$(TOP) := flow/scan_stitch_top.tcl
SCAN_CHECK_$(PARTITION) := --count 8 --spread 1
SCAN_CHECK_$(TOP) := --count 32

# Report formatting is left out, so that a change to it reruns nothing.
FLOW_COMMON := flow/kit.tcl flow/common.tcl flow/stage.sh
sdc_files = $(SDC_$(1)) $(wildcard $(basename $(SDC_$(1)))_common.sdc)
block_chains = $(foreach block,$(BLOCKS_$(1)),build/$(block)/scan_chains.txt)
block_netlists = $(foreach block,$(BLOCKS_$(1)),build/$(block)/scan.v)
block_views = $(foreach block,$(BLOCKS_$(1)),build/$(block)/$(block).lef $(foreach corner,$(CORNERS),build/$(block)/$(block)_$(corner).lib))
block_clocks = $(foreach block,$(BLOCKS_$(1)),build/$(block)/$(block)_SS_clock.txt build/$(block)/$(block)_FF_clock.txt)
level_env = DESIGN=$(1) BUILD_DIR=build/$(1) SDC_FILE=$(SDC_$(1)) BLOCKS="$(BLOCKS_$(1))" \
	MAX_UTILIZATION=$(MAX_UTILIZATION_$(1)) PLACE_DENSITY=$(PLACE_DENSITY_$(1)) TOP_LAYER=$(MAX_ROUTING_LAYER_$(1)) \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" RTL_FILES="$(RTL_FILES)" CTS_BUFFER_DISTANCE="$(CTS_BUFFER_DISTANCE_$(1))" CTS_INPUT="$(CTS_INPUT_$(1))" REPAIR_SLEW_MARGIN=$(REPAIR_SLEW_MARGIN_$(1)) REPAIR_MAX_WIRE=$(REPAIR_MAX_WIRE_$(1)) GROUTE_INPUT=$(GROUTE_INPUT_$(1)) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) FINAL_INPUT=$(FINAL_INPUT_$(1))

# $(call stage,LEVEL,STAGE,INPUTS,OUTPUTS,SETTINGS,COMMAND)
stage = $(level_env) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) flow/stage.sh $(2) build/$(1)/logs/$(2).log "$(3)" "$(4)" "$(5)" $(6)

.PHONY: FORCE all cells ci-place \
	synth-partition floorplan-partition pdn-partition place-partition abstract-partition cts-partition \
	route-partition gds-partition synth-top floorplan-top pdn-top place-top \
	scan-partition scan-top check-scan-partition check-scan-top scan-sim-partition scan-sim-top picture

all: place-top

synth-partition: build/$(PARTITION)/synth.v
floorplan-partition: build/$(PARTITION)/floorplan.odb
pdn-partition: build/$(PARTITION)/pdn.odb
place-partition: build/$(PARTITION)/place.odb
scan-partition: build/$(PARTITION)/scan_chains.txt
abstract-partition: $(call block_views,$(TOP))
cts-partition: build/$(PARTITION)/cts.odb
route-partition: build/$(PARTITION)/route.odb
gds-partition: build/$(PARTITION)/final.gds

synth-top: build/$(TOP)/synth.v
floorplan-top: build/$(TOP)/floorplan.odb
pdn-top: build/$(TOP)/pdn.odb
place-top: build/$(TOP)/place.odb
scan-top: build/$(TOP)/scan_chains.txt

# Chain checks and the shift simulation, each printing its table
check-scan-partition: build/$(PARTITION)/logs/check_scan.log
	@cat $<
check-scan-top: build/$(TOP)/logs/check_scan.log
	@cat $<
scan-sim-partition: build/$(PARTITION)/logs/scan_sim.log
	@tail -n 5 $<
scan-sim-top: build/$(TOP)/logs/scan_sim.log
	@tail -n 5 $<

# Placed layouts of both levels, in build/LEVEL/reports/place.png
picture: build/$(PARTITION)/reports/place.png build/$(TOP)/reports/place.png

# The partition through global placement, failing on an unconstrained endpoint,
# an SDC name that matches nothing, an illegal macro or an unconnected supply
ci-place: build/$(PARTITION)/reports/checks.rpt

# Cells per level and per unit, from the synthesized netlists
cells: build/$(PARTITION)/synth.v build/$(TOP)/synth.v
	python3 flow/cell_count.py $^

# Worst path of each west-edge port of the top (AXI, TAP, scan) on one of its
# databases, with its length and slack (runs/place-t8.rst); not a sign-off step
PORT_PATHS_DB ?= build/$(TOP)/groute.odb
PORT_PATHS_OUT ?= $(basename $(PORT_PATHS_DB))_port_paths.rpt
.PHONY: port-paths
port-paths:
	$(call level_env,$(TOP)) PORT_PATHS_DB=$(PORT_PATHS_DB) PORT_PATHS_OUT=$(PORT_PATHS_OUT) \
		openroad -exit -no_init flow/port_paths.tcl

# Stages
.SECONDEXPANSION:
build/%/synth.v: FORCE
	$(call stage,$*,synth,$(RTL_FILES) flow/synth.tcl flow/kit.tcl flow/stage.sh,$@,\
		SYNTH_VT CLOCK_VT CLOCK_PERIOD_PS SYNTH_BLACKBOXES,yosys -c flow/synth.tcl)

build/%/floorplan.odb: build/%/synth.v $$(call block_views,$$*) FORCE
	$(call stage,$*,floorplan,$< $(call sdc_files,$*) $(call block_views,$*) $(FLOW_COMMON) \
		flow/floorplan.tcl flow/$*_floorplan.tcl flow/scan_flops.tcl,$@,\
		UTILIZATION CELL_GROWTH ASPECT FENCES,openroad -exit -no_init flow/floorplan.tcl)

build/%/pdn.odb: build/%/floorplan.odb FORCE
	$(call stage,$*,pdn,$< $(FLOW_COMMON) flow/pdn.tcl flow/$*_pdn.tcl,$@,,\
		openroad -exit -no_init flow/pdn.tcl)

build/%/gplace.odb: build/%/pdn.odb $$(call block_views,$$*) FORCE
	$(call stage,$*,gplace,$< $(call sdc_files,$*) $(call block_views,$*) $(FLOW_COMMON) flow/global_place.tcl,$@,\
		PLACE_DENSITY MAX_FANOUT,openroad -exit -no_init flow/global_place.tcl)

build/%/place.odb: build/%/gplace.odb $$(call block_views,$$*) FORCE
	$(call stage,$*,place,$< $(call sdc_files,$*) $(call block_views,$*) $(FLOW_COMMON) flow/place.tcl,$@,\
		MAX_UTILIZATION SETUP_MARGIN MAX_FANOUT REPAIR_SLEW_MARGIN REPAIR_MAX_WIRE,openroad -exit -no_init flow/place.tcl)

# The partition's chain file comes first, since the top's segments are sized
# to join the partition's own.
build/%/scan.odb: build/%/place.odb $$(call block_chains,$$*) $$(call block_views,$$*) FORCE
	$(call stage,$*,scan,$< $(call block_chains,$*) $(call sdc_files,$*) $(call block_views,$*) $(FLOW_COMMON) \
		flow/scan_procs.tcl $(SCAN_SCRIPT_$*),$@ build/$*/scan.v,MAX_UTILIZATION MAX_FANOUT,\
		openroad -exit -no_init $(SCAN_SCRIPT_$*))

build/%/scan_chains.txt: build/%/scan.odb $$(call block_chains,$$*) FORCE
	$(call stage,$*,scan_chains,$< $(call block_chains,$*) $(FLOW_COMMON) flow/scan_procs.tcl flow/write_chains.tcl,\
		$@,,openroad -exit -no_init flow/write_chains.tcl)

build/%/logs/check_scan.log: build/%/scan_chains.txt FORCE
	$(call stage,$*,check_scan,$< scripts/check_scan.py flow/stage.sh,$@,,\
		python3 scripts/check_scan.py $< $(SCAN_CHECK_$*))

build/%/logs/scan_sim.log: build/%/scan_chains.txt $$(call block_chains,$$*) FORCE
	$(call stage,$*,scan_sim,$< build/$*/scan.v $(call block_netlists,$*) scripts/scan_shift_sim.py \
		tests/scan/scan_shift_tb.sv flow/stage.sh,$@,,python3 scripts/scan_shift_sim.py --level $* \
		$(foreach netlist,build/$*/scan.v $(call block_netlists,$*),--netlist $(netlist)) \
		--chains $< --work build/$*/scan_sim --threads $(NUM_THREADS))

build/%/reports/place.png: build/%/place.odb FORCE
	$(call stage,$*,picture,$< flow/layout_picture.py,$@,,openroad -python -exit flow/layout_picture.py $< $@ 1600 --no-clock-tree)

build/$(TOP)/clock_split.odb: build/$(TOP)/scan.odb $(call block_views,$(TOP)) FORCE
	$(call stage,$(TOP),clock_split,$< $(call sdc_files,$(TOP)) $(call block_views,$(TOP)) $(FLOW_COMMON) \
		flow/clock_split.tcl,$@,,openroad -exit -no_init flow/clock_split.tcl)

build/%/cts.odb: build/%/$$(CTS_INPUT_$$*).odb $$(call block_views,$$*) FORCE
	$(call stage,$*,cts,$< $(call sdc_files,$*) $(call block_views,$*) $(FLOW_COMMON) flow/cts.tcl,$@,\
		MAX_UTILIZATION CTS_SETUP_MARGIN HOLD_MARGIN MAX_FANOUT CTS_INPUT CTS_BUFFER_DISTANCE,openroad -exit -no_init flow/cts.tcl)

build/$(TOP)/clock_balance.odb: build/$(TOP)/cts.odb $(call block_views,$(TOP)) FORCE
	$(call stage,$(TOP),clock_balance,$< build/$(TOP)/scan.v $(call sdc_files,$(TOP)) $(call block_views,$(TOP)) $(FLOW_COMMON) \
		flow/clock_procs.tcl flow/csi_tracker_clock_balance.tcl,$@,MIN_ROUTING_LAYER TOP_LAYER LAYER_ADJUSTMENTS,\
		openroad -exit -no_init flow/csi_tracker_clock_balance.tcl)

# The top's global route repairs setup and hold on placement estimates
# (flow/csi_tracker_groute.tcl gives why)
build/$(TOP)/groute.odb: build/$(TOP)/$(GROUTE_INPUT_$(TOP)).odb $(call block_views,$(TOP)) FORCE
	$(call stage,$(TOP),groute,$< $(call sdc_files,$(TOP)) $(call block_views,$(TOP)) $(FLOW_COMMON) flow/csi_tracker_groute.tcl,$@,\
		MIN_ROUTING_LAYER TOP_LAYER LAYER_ADJUSTMENTS MAX_UTILIZATION GROUTE_REPAIR GROUTE_SETUP_MARGIN GROUTE_HOLD_MARGIN REPAIR_SLEW_MARGIN REPAIR_MAX_WIRE GROUTE_INPUT,\
		openroad -exit -no_init flow/csi_tracker_groute.tcl)

build/%/groute.odb: build/%/$$(GROUTE_INPUT_$$*).odb $$(call block_views,$$*) FORCE
	$(call stage,$*,groute,$< $(call sdc_files,$*) $(call block_views,$*) $(FLOW_COMMON) flow/groute.tcl,$@,\
		MIN_ROUTING_LAYER TOP_LAYER LAYER_ADJUSTMENTS MAX_UTILIZATION GROUTE_REPAIR GROUTE_SETUP_MARGIN GROUTE_HOLD_MARGIN REPAIR_SLEW_MARGIN REPAIR_MAX_WIRE GROUTE_INPUT,\
		openroad -exit -no_init flow/groute.tcl)

# The top's detailed route only measures its routed clock for the ECO stage,
# which routes the whole design again, so it stops after the router's passes
# 0 and 1 (an end iteration of 1 runs both). In run route-t4 those took 39 of
# the 45 minutes; the rest, which takes the last few hundred violations out,
# is left to the ECO stage.
TOP_ROUTE_ITERATIONS ?= 1
build/$(TOP)/route.odb: build/$(TOP)/groute.odb $(call block_views,$(TOP)) FORCE
	$(call stage,$(TOP),route,$< $(call sdc_files,$(TOP)) $(call block_views,$(TOP)) $(FLOW_COMMON) flow/route.tcl,$@,\
		MIN_ROUTING_LAYER TOP_LAYER TOP_ROUTE_ITERATIONS,env ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) openroad -exit -no_init flow/route.tcl)

build/%/route.odb: build/%/groute.odb $$(call block_views,$$*) FORCE
	$(call stage,$*,route,$< $(call sdc_files,$*) $(call block_views,$*) $(FLOW_COMMON) flow/route.tcl,$@,\
		MIN_ROUTING_LAYER TOP_LAYER ROUTE_ITERATIONS,openroad -exit -no_init flow/route.tcl)

build/%/eco.odb: build/%/route.odb $$(call block_views,$$*) $$(call block_clocks,$$*) FORCE
	$(call stage,$*,eco,$< $(call sdc_files,$*) $(call block_views,$*) $(call block_clocks,$*) $(FLOW_COMMON) \
		flow/eco.tcl $(wildcard flow/$*_eco.tcl) $(if $(wildcard flow/$*_eco.tcl),flow/clock_procs.tcl flow/clock_window.tcl),$@,\
		MAX_UTILIZATION ECO_REPAIR ECO_HOLD_MARGIN ECO_SETUP_MARGIN MIN_ROUTING_LAYER TOP_LAYER LAYER_ADJUSTMENTS ROUTE_ITERATIONS,openroad -exit -no_init flow/eco.tcl)

build/%/trim.odb: build/%/eco.odb $$(call block_views,$$*) $$(call block_clocks,$$*) FORCE
	$(call stage,$*,trim,$< $(call sdc_files,$*) $(call block_views,$*) $(call block_clocks,$*) $(FLOW_COMMON) \
		flow/write_spef.tcl flow/clock_window.tcl flow/trim.tcl,$@,\
		TRIM_SETUP_MARGIN,openroad -exit -no_init flow/trim.tcl)

build/%/patch.odb: build/%/trim.odb $$(call block_views,$$*) $$(call block_clocks,$$*) FORCE
	$(call stage,$*,patch,$< $(call sdc_files,$*) $(call block_views,$*) $(call block_clocks,$*) $(FLOW_COMMON) \
		flow/write_spef.tcl flow/clock_procs.tcl flow/clock_window.tcl flow/clock_patch.tcl flow/band_patch.tcl flow/patch.tcl \
		flow/patch_attempts.sh,$@,\
		MAX_UTILIZATION PATCH_HOLD_MARGIN PATCH_SETUP_MARGIN PATCH_CLOCK_WINDOW PATCH_PARTITION_SLEW PATCH_BAND_SLACK PATCH_BAND_DETOUR PATCH_BAND_OFFSET MIN_ROUTING_LAYER TOP_LAYER LAYER_ADJUSTMENTS ROUTE_ITERATIONS,\
		bash flow/patch_attempts.sh)

build/%/fix.odb: build/%/patch.odb $$(call block_views,$$*) FORCE
	$(call stage,$*,fix,$< $(call sdc_files,$*) $(call block_views,$*) $(FLOW_COMMON) \
		flow/write_spef.tcl flow/fix.tcl flow/fix_attempts.sh,$@,\
		FIX_HOLD_BELOW FIX_HOLD_MARGIN FIX_MAX_ENDPOINTS MIN_ROUTING_LAYER TOP_LAYER LAYER_ADJUSTMENTS ROUTE_ITERATIONS MAX_FANOUT,\
		bash flow/fix_attempts.sh)

build/%/final.odb: build/%/$$(FINAL_INPUT_$$*).odb $$(call block_views,$$*) FORCE
	$(call stage,$*,final,$< $(call sdc_files,$*) $(call block_views,$*) $(FLOW_COMMON) flow/final.tcl,\
		$@ build/$*/final.def build/$*/final.v,FINAL_INPUT,openroad -exit -no_init flow/final.tcl)

build/%/final.gds: build/%/final.odb $$(foreach block,$$(BLOCKS_$$*),build/$$(block)/final.gds) FORCE
	$(call stage,$*,gds,build/$*/final.def $(foreach block,$(BLOCKS_$*),build/$(block)/final.gds) flow/gds.py,$@,,\
		klayout -zz -r flow/gds.py)

build/%/reports/checks.rpt: build/%/gplace.odb FORCE
	$(call stage,$*,checks,$< $(call sdc_files,$*) $(call block_views,$*) $(FLOW_COMMON) flow/checks.tcl,$@,,\
		openroad -exit -no_init flow/checks.tcl)

# Abstract of the partition for the top, one corner per session, written from
# the finished partition so that the top's tree balances against the routed
# latency and its router sees the final pins.
ABSTRACT_SOURCE ?= final
build/$(PARTITION)/$(PARTITION).lef: build/$(PARTITION)/$(ABSTRACT_SOURCE).odb FORCE
	$(call stage,$(PARTITION),abstract_lef,$< $(FLOW_COMMON) flow/abstract.tcl,$@,,\
		env VIEW=lef openroad -exit -no_init flow/abstract.tcl)

build/$(PARTITION)/$(PARTITION)_%.lib build/$(PARTITION)/$(PARTITION)_%_clock.txt: build/$(PARTITION)/$(ABSTRACT_SOURCE).odb FORCE
	$(call stage,$(PARTITION),abstract_$*,$< $(call sdc_files,$(PARTITION)) $(FLOW_COMMON) flow/abstract.tcl,\
		build/$(PARTITION)/$(PARTITION)_$*.lib build/$(PARTITION)/$(PARTITION)_$*_clock.txt,,\
		env VIEW=$* openroad -exit -no_init flow/abstract.tcl)

# ---------------------------------------------------------------------------
# Sign-off (make signoff): both levels to GDS, the sign-off command on each,
# and the project's own checks on the final databases and netlists. Steps on
# one line run side by side, the lines in order, and the target fails when
# any step failed. A line after a failed step does not run: start 14 of run
# signoff-6 otherwise signed off the previous start's top after its own patch
# stage had failed. Logs and results go to build/signoff-steps/.

SIGNOFF_LOGS := build/signoff-steps
SIGNOFF_CORES ?= 7
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
FINAL_NETLISTS := build/$(TOP)/final.v build/$(PARTITION)/final.v

.PHONY: signoff signoff-partition signoff-top flat-timing scan-sim-final-partition \
	scan-sim-final-top gate-bist check-cells check-channels check-ir check-floorplan-final \
	check-scan-final fourstate gds-top handoff

gds-top: build/$(TOP)/final.gds

# The partition's sign-off run goes beside the top's layout, which needs its
# views only. The top's sign-off run has the machine to itself: beside the
# partition's run and the scan simulations it was killed for want of memory
# (47 GB).
signoff:
	@STEPS_STOP_ON_FAILURE=1 bash .ci/steps $(SIGNOFF_LOGS) \
		"gds-partition" \
		"gds-top signoff-partition+scan-sim-final-partition+check-scan-partition fourstate" \
		"check-scan-top signoff-top" \
		"flat-timing check-ir check-cells check-channels check-floorplan-final check-scan-final scan-sim-final-top gate-bist"

signoff-partition:
	signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_CORES) --out build/signoff/$(PARTITION) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --out build/signoff/$(TOP) $(SIGNOFF_FLAGS)

# Flat timing and clk skew across the hierarchy, from the sign-off runs'
# netlists and parasitics, one session a mode and corner (scripts/flat_timing.tcl
# gives why), FLAT_JOBS of them side by side; each session's lines follow
# in turn
FLAT_RUNS := func/SS func/FF bist/SS bist/FF shift/SS shift/FF capture/SS capture/FF
FLAT_JOBS ?= 4
flat-timing:
	@mkdir -p build/checks/flat
	@status=0; printf '%s\n' $(FLAT_RUNS) | xargs -P $(FLAT_JOBS) -I{} sh -c \
		'MODE=$${1%/*} FLAT_CORNER=$${1#*/} FLAT_OUT=build/checks/flat/$$1 \
		sta -no_init -exit scripts/flat_timing.tcl > build/checks/flat/$${1%/*}_$${1#*/}.log 2>&1' sh {} || status=1; \
	for run in $(FLAT_RUNS); do \
		echo "flat timing $$run"; cat build/checks/flat/$${run%/*}_$${run#*/}.log; \
	done; exit $$status

# The shift simulations read the STIL files that the hand-off delivers
scan-sim-final-partition: build/$(PARTITION)/final.v build/$(PARTITION)/scan_chains.txt
	python3 scripts/write_stil.py build/$(PARTITION)/scan_chains.txt --netlist build/$(PARTITION)/final.v \
		--output build/$(PARTITION)/$(PARTITION).stil
	python3 scripts/scan_shift_sim.py --level $(PARTITION) --netlist build/$(PARTITION)/final.v \
		--stil build/$(PARTITION)/$(PARTITION).stil --chains build/$(PARTITION)/scan_chains.txt \
		--work build/checks/scan_final/$(PARTITION) --threads 4

scan-sim-final-top: $(FINAL_NETLISTS) build/$(TOP)/scan_chains.txt
	python3 scripts/write_stil.py build/$(TOP)/scan_chains.txt --netlist build/$(TOP)/final.v \
		--output build/$(TOP)/$(TOP).stil
	python3 scripts/scan_shift_sim.py --level $(TOP) $(foreach netlist,$(FINAL_NETLISTS),--netlist $(netlist)) \
		--stil build/$(TOP)/$(TOP).stil --chains build/$(TOP)/scan_chains.txt \
		--work build/checks/scan_final/$(TOP) --threads 4

# Memory BIST through the TAP on both final netlists together
gate-bist: $(FINAL_NETLISTS)
	python3 scripts/gate_bist_sim.py $(foreach netlist,$(FINAL_NETLISTS),--netlist $(netlist)) \
		--work build/checks/gate_bist --threads 4

check-cells: build/$(PARTITION)/final.odb build/$(TOP)/final.odb
	python3 scripts/check_cells.py --partition build/$(PARTITION)/final.odb --top build/$(TOP)/final.odb

check-channels: build/$(TOP)/final.odb
	python3 scripts/check_channels.py build/$(TOP)/final.odb

check-ir:
	python3 scripts/check_ir_drop.py build/signoff/$(PARTITION)/report.json build/signoff/$(TOP)/report.json

# The final databases are held to every item, with no open row
check-floorplan-final: build/$(PARTITION)/final.odb build/$(TOP)/final.odb
	status=0; \
	python3 scripts/check_floorplan.py --level partition --settings Makefile \
		--stitched --final build/$(PARTITION)/final.odb || status=1; \
	python3 scripts/check_floorplan.py --level top --settings Makefile \
		--stitched --final build/$(TOP)/final.odb || status=1; \
	exit $$status

# The chain files again, with every scan flop's SE traced to scan_en on the
# final netlists. The top's netlist needs the partition's pin directions.
check-scan-final: $(FINAL_NETLISTS) build/$(PARTITION)/scan_chains.txt build/$(TOP)/scan_chains.txt
	status=0; \
	python3 scripts/check_scan.py build/$(PARTITION)/scan_chains.txt $(SCAN_CHECK_$(PARTITION)) \
		--netlist build/$(PARTITION)/final.v || status=1; \
	python3 scripts/check_scan.py build/$(TOP)/scan_chains.txt $(SCAN_CHECK_$(TOP)) \
		--netlist build/$(TOP)/final.v --liberty build/$(PARTITION)/$(PARTITION)_TT.lib || status=1; \
	exit $$status

fourstate:
	python3 tests/fourstate/run_fourstate.py

# Views for the integrator, from the final databases and the sign-off runs'
# parasitics (make signoff first)
HANDOFF := build/handoff
MODES := func shift capture bist
handoff: build/$(PARTITION)/final.gds build/$(TOP)/final.gds $(call block_views,$(TOP))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(PARTITION) $(HANDOFF)/$(TOP)
	for level in $(PARTITION) $(TOP); do \
		cp build/$$level/final.gds $(HANDOFF)/$$level/$$level.gds && \
		cp build/$$level/final.v $(HANDOFF)/$$level/$$level.v && \
		cp build/$$level/scan_chains.txt $(HANDOFF)/$$level/$${level}_chains.txt && \
		python3 scripts/write_stil.py build/$$level/scan_chains.txt --netlist build/$$level/final.v \
			--output $(HANDOFF)/$$level/$$level.stil && \
		cmp $(HANDOFF)/$$level/$$level.stil build/$$level/$$level.stil || exit 1; \
	done
	cp $(call block_views,$(TOP)) $(foreach corner,$(CORNERS),build/$(PARTITION)/$(PARTITION)_$(corner)_clock.txt) \
		$(HANDOFF)/$(PARTITION)/
	for view in lef SS FF; do \
		$(call level_env,$(TOP)) ABSTRACT_SOURCE=final VIEW=$$view VIEW_DIR=$(HANDOFF)/$(TOP) \
			openroad -exit -no_init flow/abstract.tcl > $(HANDOFF)/$(TOP)/abstract_$$view.log 2>&1 || exit 1; \
	done
	# The parasitics go in after the views: flow/abstract.tcl extracts into
	# the view folder under the same name and deletes its file afterwards
	for level in $(PARTITION) $(TOP); do \
		for corner in SS FF; do \
			cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
		done; \
	done
	for mode in $(MODES); do \
		cp constraints/$(TOP)_$$mode.sdc $(HANDOFF)/$(TOP)/ && \
		cp constraints/$(PARTITION)_$$mode.sdc $(HANDOFF)/$(PARTITION)/ || exit 1; \
	done
	cp constraints/$(TOP)_common.sdc constraints/$(TOP)_crossings.sdc $(HANDOFF)/$(TOP)/
	cp constraints/$(PARTITION)_common.sdc $(HANDOFF)/$(PARTITION)/
	mkdir -p build/checks/view
	for corner in SS FF; do \
		VIEW_KIND=flat VIEW_CORNER=$$corner VIEW_OUT=build/checks/view/flat_$$corner.lib NUM_THREADS=$(NUM_THREADS) \
			sta -no_init -exit scripts/check_view.tcl > build/checks/view/flat_$$corner.log 2>&1 || exit 1; \
		python3 scripts/compare_views.py build/checks/view/flat_$$corner.lib $(HANDOFF)/$(TOP)/$(TOP)_$$corner.lib \
			--ignore-conditions --max-uncompared 0 --max-difference 75 \
			--report-only max_clock_tree_path --report-only min_clock_tree_path \
			> build/checks/view/compare_$$corner.rpt || exit 1; \
	done
	mkdir -p $(HANDOFF)/doc
	cp doc/interface.rst doc/integration.rst $(HANDOFF)/doc/
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.txt | sort | while read -r file; do \
		printf '%12d  %s  %s\n' "$$(stat -c %s "$$file")" "$$(sha256sum < "$$file" | cut -c1-64)" "$${file#./}"; \
	done > MANIFEST.txt

FORCE:

.SECONDARY:

# ---------------------------------------------------------------------------
# Continuous integration (make ci, as .ci/run calls it on a fresh clone).
# Steps on one line of the ci recipe run side by side; the lines run in order.

CI_LOGS := build/ci
CI_CORES ?= 2
CI_MUTANT_CORES ?= 5

.PHONY: ci ci-lock ci-rtl-files ci-floorplan-test ci-bench-partition ci-bench-top \
	ci-early-partition ci-early-top ci-floorplan ci-checks-test ci-model ci-units \
	ci-mutants-partition ci-mutants-top ci-coverage

# One group: the checks that need the placed partition or the top's netlist
# follow their stage in a chain. Threads are sized so that the longest
# chains, the partition's placement and the top's mutants, share the 15 cores
# with the rest.
ci: NUM_THREADS = 4
ci:
	@bash .ci/steps $(CI_LOGS) \
		"ci-lock+ci-rtl-files+ci-model+ci-floorplan-test ci-checks-test ci-bench-partition+ci-units \
		ci-bench-top+ci-coverage ci-place+ci-floorplan+ci-early-partition synth-top+ci-early-top \
		ci-mutants-partition ci-mutants-top"

ci-lock:
	signoff lock

ci-rtl-files:
	python3 scripts/rtl_files.py --check

ci-floorplan-test:
	python3 tests/floorplan/test_check_floorplan.py

ci-bench-partition:
	signoff run signoff/$(PARTITION).toml --only lock,design,bench -j $(CI_CORES) --out $(CI_LOGS)/signoff-$(PARTITION)

ci-bench-top:
	signoff run signoff/$(TOP).toml --only lock,design,bench -j $(CI_CORES) --out $(CI_LOGS)/signoff-$(TOP)

ci-early-partition:
	signoff run signoff/$(PARTITION).toml --early build/$(PARTITION)/gplace.odb -j $(CI_CORES) --out $(CI_LOGS)/early-$(PARTITION)

ci-early-top:
	signoff run signoff/$(TOP).toml --early build/$(TOP)/synth.v -j $(CI_CORES) --out $(CI_LOGS)/early-$(TOP)

ci-floorplan:
	python3 scripts/check_floorplan.py --level partition --settings Makefile --pending signoff/pending \
		build/$(PARTITION)/gplace.odb

# The project's own checks and scan checks against bad inputs, and the supply sources against their generator
ci-checks-test:
	python3 tests/checks/test_checks.py
	python3 tests/scan/test_check_scan.py
	python3 tests/scan/test_write_stil.py
	python3 tests/checks/test_compare_views.py
	python3 scripts/bump_sources.py | diff -u signoff/csi_tracker_bumps.toml -

ci-model:
	python3 tests/unit/test_model.py

# Unit testbenches against the reference model
ci-units:
	python3 tests/unit/test_pmi_search.py
	python3 tests/unit/test_axi_regs.py
	python3 tests/unit/test_ingest.py
	python3 tests/unit/test_bist.py

ci-mutants-partition:
	signoff run signoff/$(PARTITION).toml --only mutants -j $(CI_MUTANT_CORES) --out $(CI_LOGS)/mutants-$(PARTITION)

ci-mutants-top:
	signoff run signoff/$(TOP).toml --only mutants -j $(CI_MUTANT_CORES) --out $(CI_LOGS)/mutants-$(TOP)

# Line and branch coverage of the whole RTL, from the RTL freeze on
ci-coverage:
	signoff run signoff/$(TOP).toml --only coverage -j $(CI_CORES) --out $(CI_LOGS)/coverage-$(TOP)
