NUM_THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= rtl
SDC_DIR ?= constraints
LEVELS := erj_lane erj_intake erj

export FLOW_HOME NUM_THREADS SDC_DIR
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
RTL_FILES := $(RTL_DIR)/erj_pkg.sv $(filter-out $(RTL_DIR)/erj_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
SETTINGS := $(FLOW_HOME) $(NUM_THREADS)
# detailed routes are pinned like the rest. The lane's holds 28 GB, so the
# partitions route one after the other. The router runs its own 64 passes and
# stops once none is left: ten had left the lane 20 violations, and the
# later passes, a minute or less each, cleared them by the 34th (drt-passes)
ROUTE_THREADS ?= 12
ROUTE_END_ITER ?= 63
# the top routes alone once its partitions are done. Its passes after the
# tenth took about a minute each and were still lowering its 95 violations
# (backend-13), so it gets forty
ROUTE_THREADS_erj ?= 14
ROUTE_END_ITER_erj ?= 39
# levels whose final stage lands the pins that a metal-only revision may connect (flow/landings.tcl)
LANDING_LEVELS ?= erj_lane
landings = $(if $(filter $(1),$(LANDING_LEVELS)),1,0)
# levels whose routed ECO first repairs slew, setup and hold with buffers and
# sizes on the extracted wires and routes the changed nets again, before the
# Vt swaps that every level gets. On the lane that met hold at every corner
# and left 13 pins over the slew limit, against -2.4 ps at FF and 46 pins
# with the swaps alone (routed-eco-full)
ROUTED_ECO_LEVELS ?= erj_lane erj_intake erj
routed_eco = $(filter $(1),$(ROUTED_ECO_LEVELS))
eco_source = $(if $(call routed_eco,$(1)),5_2_rerouted,5_route)
# levels whose routed ECO also repairs hold and removal in the shift mode, in
# a step of its own (ECO_STEP=shift). The top's reset reaches its
# synchronizers for removal only there, and missed it by 56.7 ps at SS
# (backend-14); the partitions met hold in every mode at sign-off.
SHIFT_ECO_LEVELS ?= erj
shift_eco = $(filter $(1),$(SHIFT_ECO_LEVELS))
# levels whose routed ECO routes every net but the clock's again from a new
# global route, where the kept wires leave the changed nets too little room
# (flow/route_eco_detail.tcl)
REROUTE_ALL_LEVELS ?= erj
reroute_all = $(filter $(1),$(REROUTE_ALL_LEVELS))
define routed_eco_recipe
	$$(call run,$(1),5_2_route_extract,LEVEL=$(1) $$(OPENROAD) flow/route_extract.tcl)
	$$(call run,$(1),5_2_route_repair,LEVEL=$(1) $$(OPENROAD) flow/route_repair.tcl)
	$(if $(call shift_eco,$(1)),$$(call run,$(1),5_2_route_repair_shift,LEVEL=$(1) ECO_STEP=shift $$(OPENROAD) flow/route_repair.tcl))
	$$(call run,$(1),5_2_route_eco_detail,LEVEL=$(1) NUM_THREADS=$$(call route_threads,$(1)) ROUTE_END_ITER=$$(call route_end_iter,$(1)) \
	  ECO_REROUTE_ALL=$(if $(call reroute_all,$(1)),1,0) \
	  flock $$(ROUTE_LOCK) openroad -no_init -exit -threads $$(call route_threads,$(1)) flow/route_eco_detail.tcl)
endef

# levels built side by side (make -j) take turns in the detailed router
ROUTE_LOCK := build/route.lock
route_threads = $(or $(ROUTE_THREADS_$(1)),$(ROUTE_THREADS))
route_end_iter = $(or $(ROUTE_END_ITER_$(1)),$(ROUTE_END_ITER))
route_settings = $(FLOW_HOME) $(call route_threads,$(1)) $(call route_end_iter,$(1))

.PHONY: all place synth floorplan route final views signoff FORCE
.DELETE_ON_ERROR:
all: place

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a new date. Each
# check writes a file of its own, since runs of two levels share the lane's stamps.
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); sha256sum $(1) >$$new; echo '$(2)' >>$$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@ changed"; fi
endef

# run one stage, keep its log, and note its time
define run
	@mkdir -p build/$(1)/logs
	@echo "$(1) $(2)"
	@start=$$(date +%s); \
	$(3) >build/$(1)/logs/$(2).log 2>&1 || { tail -20 build/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(1) $(2) $$(( $$(date +%s) - start )) s" | tee -a build/$(1)/logs/times.txt
endef

define level_rules
build/$(1)/stamps/synth: FORCE
	$$(call stamp,$(RTL_FILES) flow/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl,$(SETTINGS))

build/$(1)/1_synth.v: build/$(1)/stamps/synth
	$$(call run,$(1),1_synth,LEVEL=$(1) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl)

build/$(1)/stamps/floorplan: build/$(1)/1_synth.v $(2) FORCE
	$$(call stamp,$$< $(2) $(SDC_DIR)/$(1).sdc $(FLOW_LIB) flow/scan_swap.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl,$(SETTINGS))

build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	$$(call run,$(1),2_floorplan,LEVEL=$(1) $(OPENROAD) flow/$(1)/floorplan.tcl)

build/$(1)/stamps/place: build/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$$< $(SDC_DIR)/$(1).sdc $(FLOW_LIB) flow/place.tcl flow/spares.tcl flow/clock_root.tcl flow/scan_stitch.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl $(wildcard flow/$(1)/place_hook.tcl),$(SETTINGS))

build/$(1)/3_place.odb: build/$(1)/stamps/place
	$$(call run,$(1),3_place,LEVEL=$(1) $(OPENROAD) flow/place.tcl)

build/$(1)/stamps/cts: build/$(1)/3_place.odb FORCE
	$$(call stamp,$$< $(SDC_DIR)/$(1).sdc $(FLOW_LIB) $(BACKEND) flow/cts.tcl flow/cts_mirror.tcl flow/clock_root.tcl flow/scan_stitch.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl,$(SETTINGS))

build/$(1)/4_cts.odb: build/$(1)/stamps/cts
	$$(call run,$(1),4_cts,LEVEL=$(1) $(OPENROAD) flow/cts.tcl)
	$$(call run,$(1),4_cts_mirror,BUILD_DIR=build/$(1) $(OPENROAD) flow/cts_mirror.tcl)

build/$(1)/stamps/global_route: build/$(1)/4_cts.odb FORCE
	$$(call stamp,$$< $(SDC_DIR)/$(1).sdc $(FLOW_LIB) $(BACKEND) flow/global_route.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/route_layers.tcl),$(SETTINGS))

build/$(1)/5_1_global_route.odb: build/$(1)/stamps/global_route
	$$(call run,$(1),5_1_global_route,LEVEL=$(1) $(OPENROAD) flow/global_route.tcl)

build/$(1)/stamps/route: build/$(1)/5_1_global_route.odb FORCE
	$$(call stamp,$$< $(SDC_DIR)/$(1).sdc $(FLOW_LIB) $(BACKEND) flow/route.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl,$(call route_settings,$(1)))

build/$(1)/5_route.odb: build/$(1)/stamps/route
	$$(call run,$(1),5_route,LEVEL=$(1) NUM_THREADS=$(call route_threads,$(1)) ROUTE_END_ITER=$(call route_end_iter,$(1)) \
	  flock $(ROUTE_LOCK) openroad -no_init -exit -threads $(call route_threads,$(1)) flow/route.tcl)

build/$(1)/stamps/route_eco: build/$(1)/5_route.odb FORCE
	$$(call stamp,$$< $(SDC_DIR)/$(1).sdc $(FLOW_LIB) $(BACKEND) flow/route_eco.tcl flow/eco_apply.tcl \
	  $(if $(call routed_eco,$(1)),flow/route_extract.tcl flow/route_repair.tcl flow/route_eco_detail.tcl) \
	  $(if $(call shift_eco,$(1)),$(SDC_DIR)/$(1)_shift.sdc flow/spef_subset.py) \
	  flow/$(1)/setup.tcl flow/$(1)/clock.tcl,$(call route_settings,$(1)) $(call eco_source,$(1)) $(call shift_eco,$(1)) $(call reroute_all,$(1)))

build/$(1)/5_2_route_eco.odb: build/$(1)/stamps/route_eco
$(if $(call routed_eco,$(1)),$(routed_eco_recipe))
	$$(call run,$(1),5_2_route_eco,LEVEL=$(1) ECO_SOURCE=$(call eco_source,$(1)) NUM_THREADS=$(call route_threads,$(1)) \
	  ROUTE_END_ITER=$(call route_end_iter,$(1)) openroad -no_init -exit -threads $(call route_threads,$(1)) flow/route_eco.tcl)
	$$(call run,$(1),5_2_eco_apply,LEVEL=$(1) ECO_SOURCE=$(call eco_source,$(1)) openroad -no_init -exit -threads 1 flow/eco_apply.tcl)

build/$(1)/stamps/final: build/$(1)/5_2_route_eco.odb FORCE
	$$(call stamp,$$< $(SDC_DIR)/$(1).sdc $(FLOW_LIB) $(BACKEND) flow/finish.tcl flow/landings.tcl flow/$(1)/setup.tcl \
	  flow/$(1)/clock.tcl,$(SETTINGS) $(call landings,$(1)))

build/$(1)/6_final.odb build/$(1)/6_final.def &: build/$(1)/stamps/final
	$$(call run,$(1),6_final,LEVEL=$(1) LANDINGS=$(call landings,$(1)) $(OPENROAD) flow/finish.tcl)

build/$(1)/stamps/gds: build/$(1)/6_final.def $(3) FORCE
	$$(call stamp,$$< $(3) flow/gds.py,$(SETTINGS))

build/$(1)/6_final.gds: build/$(1)/stamps/gds
	$$(call run,$(1),6_gds,klayout -b -zz -r flow/gds.py -rd design=$(1) -rd source=build/$(1)/6_final.def \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(PLATFORM_LEFS) $(4))" \
	  -rd cells="$(CELL_GDS)" -rd blocks="$(3)" -rd empty="fakeram7_.*" -rd out=$$@)

build/$(1)/stamps/views: build/$(1)/6_final.odb FORCE
	$$(call stamp,$$< $(SDC_DIR)/$(1).sdc $(FLOW_LIB) flow/views.tcl flow/$(1)/setup.tcl,$(SETTINGS))

$(call views_of,$(1)) &: build/$(1)/stamps/views
	$$(call run,$(1),views_SS,LEVEL=$(1) CORNER=SS $(OPENROAD) flow/views.tcl)
	$$(call run,$(1),views_TT,LEVEL=$(1) CORNER=TT $(OPENROAD) flow/views.tcl)
	$$(call run,$(1),views_FF,LEVEL=$(1) CORNER=FF $(OPENROAD) flow/views.tcl)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) views-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
place-$(1): build/$(1)/3_place.odb
cts-$(1): build/$(1)/4_cts.odb
grt-$(1): build/$(1)/5_1_global_route.odb
route-$(1): build/$(1)/5_route.odb
eco-$(1): build/$(1)/5_2_route_eco.odb
final-$(1): build/$(1)/6_final.gds
views-$(1): build/$(1)/views/$(1).lef build/$(1)/views/$(1)_func.sdc build/$(1)/views/$(1)_shift.sdc

# constraints by mode, handed off beside the views
build/$(1)/views/$(1)_func.sdc: $(SDC_DIR)/$(1).sdc
	@mkdir -p $$(@D)
	cp $$< $$@
build/$(1)/views/$(1)_shift.sdc: $(SDC_DIR)/$(1)_shift.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# kit files that the stream merge reads where they lie
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BACKEND := flow/backend.tcl
views_of = build/$(1)/views/$(1).lef build/$(1)/views/$(1).v \
  $(foreach corner,SS TT FF,build/$(1)/views/$(1)_$(corner).lib build/$(1)/views/$(1)_$(corner).spef)

PARTITIONS := erj_lane erj_intake
PARTITION_VIEWS := $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef \
  $(foreach corner,SS TT FF,build/$(partition)/views/$(partition)_$(corner).lib))
# the top's own copies of the partitions' views, see flow/erj/setup.tcl
PARTITION_ROUTE_VIEWS := $(foreach partition,$(PARTITIONS),build/erj/partitions/$(partition).lef)
PARTITION_GDS := $(foreach partition,$(PARTITIONS),build/$(partition)/6_final.gds)
PARTITION_LEFS := $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef)
$(eval $(call level_rules,erj_lane,,,$(PLATFORM_DIR)/lef/fakeram7_64x256.lef))
$(eval $(call level_rules,erj_intake,build/erj_lane/outline.txt))

# the intake takes its height from the lane's outline alone
build/erj_lane/outline.txt: build/erj_lane/2_floorplan.odb
	LEVEL=erj_lane $(OPENROAD) flow/lib/write_outline.tcl
$(foreach partition,$(PARTITIONS),$(eval build/erj/partitions/$(partition).lef: build/$(partition)/views/$(partition).lef \
  flow/route_view.py flow/erj/setup.tcl ; @mkdir -p $$(@D) && python3 flow/route_view.py $$< $$@ M5 \
  $$$$(sed -n 's/^set partition_obstruction_band //p' flow/erj/setup.tcl)))
$(eval $(call level_rules,erj,$(PARTITION_VIEWS) $(PARTITION_ROUTE_VIEWS),$(PARTITION_GDS),$(PARTITION_LEFS)))

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
views: $(addprefix views-,$(LEVELS))

FORCE:

# checks that CI runs on every landing
PENDING := signoff/pending
SIGNOFF_CORES ?= 6

.PHONY: ci ci-function ci-layout bench mutants coverage early check-floorplan

bench:
	signoff run signoff/erj.toml --only lock,design,bench

mutants:
	signoff run signoff/erj.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/erj_mutants

coverage:
	signoff run signoff/erj.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff/erj_coverage

early: build/erj_lane/3_place.odb build/erj_intake/1_synth.v build/erj/1_synth.v
	signoff run signoff/erj_lane.toml --early build/erj_lane/3_place.odb
	signoff run signoff/erj_intake.toml --early build/erj_intake/1_synth.v
	signoff run signoff/erj.toml --early build/erj/1_synth.v

check-floorplan: build/erj_lane/3_place.odb
	python3 scripts/check_floorplan.py erj_lane build/erj_lane/3_place.odb --pending $(PENDING)
	sh scripts/check_floorplan_fails.sh

# the function checks and the lane's layout run side by side
ci-function:
	signoff run signoff/erj.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/erj_ci

ci-layout:
	$(MAKE) place-erj_lane
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) revb-spare-timing

ci:
	$(MAKE) signoff-gate-cases
	$(MAKE) -j 2 ci-function ci-layout

# the project's own checks, each followed by its bad cases
FOUR_STATE_NETLISTS ?= --netlist erj build/erj/1_synth.v --netlist erj_intake build/erj_intake/1_synth.v \
	--netlist erj_lane build/erj_lane/1_synth.v

.PHONY: four-state flat-sta check-targets

four-state: build/erj/1_synth.v build/erj_intake/1_synth.v build/erj_lane/1_synth.v
	python3 scripts/four_state.py $(FOUR_STATE_NETLISTS) --pending $(PENDING)
	sh scripts/four_state_fails.sh $(FOUR_STATE_NETLISTS)

# both corners run before the verdict, so a setup miss does not hide the hold result
flat-sta:
	@status=0; \
	sh scripts/flat_sta.sh SS --pending $(PENDING) || status=1; \
	sh scripts/flat_sta.sh FF --pending $(PENDING) || status=1; \
	sh scripts/flat_sta_fails.sh || status=1; \
	exit $$status

# on the routed databases with their extracted SS wires, since the top's
# clock at the partitions' pins needs its tree
TARGET_INPUTS := $(foreach level,$(LEVELS),--database $(level) build/$(level)/6_final.odb \
  --spef $(level) build/$(level)/views/$(level)_SS.spef)
check-targets: $(foreach level,$(LEVELS),build/$(level)/views/$(level).lef)
	python3 scripts/check_targets.py $(TARGET_INPUTS) --pending $(PENDING)
	sh scripts/check_targets_fails.sh $(TARGET_INPUTS)

# scan shift simulation of each level's final netlist; the top's includes
# its partitions' databases and takes about half an hour
.PHONY: scan-erj_lane scan-erj_intake scan-erj scan-cases
scan-erj_lane: build/erj_lane/6_final.odb
	python3 scripts/scan_shift.py erj_lane
scan-erj_intake: build/erj_intake/6_final.odb
	python3 scripts/scan_shift.py erj_intake
scan-erj: build/erj/6_final.odb build/erj_lane/6_final.odb build/erj_intake/6_final.odb
	python3 scripts/scan_shift.py erj
scan-cases:
	sh scripts/scan_shift_fails.sh

# Revision B: the patched RTL and its synthesis, both changes as spare cells on the lane's final
# database, routed alone and spliced into revision A's wires, then extraction, GDS and views.
# It reads the lane's final stage and never reruns it. The top's database does not change, and
# revb-top streams it again with revision B's lanes.
.PHONY: revb revb-rtl revb-synth revb-top
REVB_DIR := build/erj_lane_revb
REVB_WORK := build/revb
REVB_BASE := build/erj_lane
REVB_PATCHES := $(sort $(wildcard eco/*.patch))
REVB_RTL_FILES := $(patsubst $(RTL_DIR)/%,$(REVB_WORK)/rtl/%,$(RTL_FILES))
REVB_GATE_LIMIT ?= 30
REVB_SCRIPTS := eco/revb_edit.tcl eco/revb_access.py eco/revb_route.sh eco/revb_route.tcl eco/revb_splice.py \
  eco/revb_check.tcl eco/revb_database.tcl eco/revb_report.tcl
REVB_ENV := LEVEL=erj_lane REVB_OUT=$(REVB_DIR)

# patched copies of the RTL and the testbench
$(REVB_WORK)/stamps/rtl: FORCE
	$(call stamp,$(RTL_DIR)/*.sv tb/erj_tb.sv $(REVB_PATCHES),)

$(REVB_WORK)/rtl/erj_lane.sv: $(REVB_WORK)/stamps/rtl
	rm -rf $(REVB_WORK)/rtl $(REVB_WORK)/tb
	mkdir -p $(REVB_WORK)/tb
	cp -r $(RTL_DIR) $(REVB_WORK)/rtl
	cp tb/erj_tb.sv $(REVB_WORK)/tb/
	for patch in $(REVB_PATCHES); do patch -s -p1 -d $(REVB_WORK) <$$patch || exit 1; done

# The flow's own synthesis and views run in a tree whose build/erj_lane is revision B's folder.
# The links are made again on every run, since a build folder copied from another tree keeps
# links into that tree, and the views would be written there.
$(REVB_WORK)/root/build/erj_lane: FORCE
	mkdir -p $(REVB_DIR) $(REVB_WORK)/root/build
	ln -sfn $(CURDIR)/flow $(REVB_WORK)/root/flow
	ln -sfn $(CURDIR)/$(SDC_DIR) $(REVB_WORK)/root/constraints
	ln -sfn $(CURDIR)/$(REVB_DIR) $@

$(REVB_DIR)/stamps/synth: $(REVB_WORK)/rtl/erj_lane.sv FORCE
	$(call stamp,$(REVB_WORK)/rtl/*.sv flow/synth.tcl flow/lib/platform.tcl flow/erj_lane/setup.tcl,$(SETTINGS))

$(REVB_DIR)/1_synth.v: $(REVB_DIR)/stamps/synth | $(REVB_WORK)/root/build/erj_lane
	$(call run,erj_lane_revb,1_synth,(cd $(REVB_WORK)/root && LEVEL=erj_lane \
	  RTL_FILES="$(addprefix $(CURDIR)/,$(REVB_RTL_FILES))" yosys -c flow/synth.tcl))

# the ECO: edits, the scratch route of the changed nets, the splice, the database and reports
$(REVB_DIR)/stamps/eco: FORCE
	@test -f $(REVB_BASE)/6_final.odb || { echo "revb: no $(REVB_BASE)/6_final.odb, run make final-erj_lane first"; exit 1; }
	$(call stamp,$(REVB_BASE)/6_final.odb $(REVB_BASE)/6_final.def $(SDC_DIR)/erj_lane.sdc $(FLOW_LIB) $(BACKEND) \
	  flow/erj_lane/setup.tcl flow/erj_lane/clock.tcl $(REVB_SCRIPTS),$(SETTINGS) $(REVB_GATE_LIMIT))

$(REVB_DIR)/6_final.odb $(REVB_DIR)/6_final.def $(REVB_DIR)/6_final.v $(REVB_DIR)/6_final.spef &: $(REVB_DIR)/stamps/eco
	$(call run,erj_lane_revb,revb_edit,$(REVB_ENV) REVB_SOURCE=$(REVB_BASE)/6_final.odb REVB_GATE_LIMIT=$(REVB_GATE_LIMIT) \
	  $(OPENROAD) eco/revb_edit.tcl)
	$(call run,erj_lane_revb,revb_access,python3 eco/revb_access.py $(REVB_DIR) $(REVB_BASE)/6_final.def $(PLATFORM_LEFS))
	$(call run,erj_lane_revb,revb_route,$(REVB_ENV) sh eco/revb_route.sh $(REVB_DIR) $(REVB_BASE)/6_final.def $(OPENROAD))
	$(call run,erj_lane_revb,revb_database,$(REVB_ENV) $(OPENROAD) eco/revb_database.tcl)
	$(call run,erj_lane_revb,revb_report,$(REVB_ENV) $(OPENROAD) eco/revb_report.tcl)

$(REVB_DIR)/stamps/gds: $(REVB_DIR)/6_final.def FORCE
	$(call stamp,$< flow/gds.py,$(SETTINGS))

$(REVB_DIR)/6_final.gds: $(REVB_DIR)/stamps/gds
	$(call run,erj_lane_revb,6_gds,klayout -b -zz -r flow/gds.py -rd design=erj_lane -rd source=$(REVB_DIR)/6_final.def \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(PLATFORM_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef)" \
	  -rd cells="$(CELL_GDS)" -rd blocks="" -rd empty="fakeram7_.*" -rd out=$@)

$(REVB_DIR)/stamps/views: $(REVB_DIR)/6_final.odb FORCE
	$(call stamp,$< $(SDC_DIR)/erj_lane.sdc $(FLOW_LIB) flow/views.tcl flow/erj_lane/setup.tcl,$(SETTINGS))

REVB_VIEWS := $(REVB_DIR)/views/erj_lane.lef $(REVB_DIR)/views/erj_lane.v \
  $(foreach corner,SS TT FF,$(REVB_DIR)/views/erj_lane_$(corner).lib $(REVB_DIR)/views/erj_lane_$(corner).spef)
$(REVB_VIEWS) &: $(REVB_DIR)/stamps/views | $(REVB_WORK)/root/build/erj_lane
	$(call run,erj_lane_revb,views_SS,(cd $(REVB_WORK)/root && LEVEL=erj_lane CORNER=SS $(OPENROAD) flow/views.tcl))
	$(call run,erj_lane_revb,views_TT,(cd $(REVB_WORK)/root && LEVEL=erj_lane CORNER=TT $(OPENROAD) flow/views.tcl))
	$(call run,erj_lane_revb,views_FF,(cd $(REVB_WORK)/root && LEVEL=erj_lane CORNER=FF $(OPENROAD) flow/views.tcl))

# the top's stream with revision B's lanes and revision A's intake
REVB_TOP_DIR := build/erj_revb
$(REVB_TOP_DIR)/stamps/gds: $(REVB_DIR)/6_final.gds $(REVB_DIR)/views/erj_lane.lef FORCE
	@test -f build/erj/6_final.def || { echo "revb-top: no build/erj/6_final.def, run make final-erj first"; exit 1; }
	$(call stamp,build/erj/6_final.def $(REVB_DIR)/6_final.gds $(REVB_DIR)/views/erj_lane.lef build/erj_intake/6_final.gds \
	  build/erj_intake/views/erj_intake.lef flow/gds.py,$(SETTINGS))

$(REVB_TOP_DIR)/6_final.gds: $(REVB_TOP_DIR)/stamps/gds
	$(call run,erj_revb,6_gds,klayout -b -zz -r flow/gds.py -rd design=erj -rd source=build/erj/6_final.def \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(PLATFORM_LEFS) $(REVB_DIR)/views/erj_lane.lef build/erj_intake/views/erj_intake.lef)" \
	  -rd cells="$(CELL_GDS)" -rd blocks="$(REVB_DIR)/6_final.gds build/erj_intake/6_final.gds" -rd empty="fakeram7_.*" -rd out=$@)

# revision B's lanes drive spare_out, so the top's constraints are revision A's without the
# case analysis that holds it at 0
$(REVB_TOP_DIR)/views/erj_func.sdc: $(SDC_DIR)/erj.sdc scripts/revb_top_sdc.sh
	@mkdir -p $(@D)
	sh scripts/revb_top_sdc.sh $< $@
$(REVB_TOP_DIR)/views/erj_shift.sdc: $(SDC_DIR)/erj_shift.sdc scripts/revb_top_sdc.sh
	@mkdir -p $(@D)
	sh scripts/revb_top_sdc.sh $< $@

revb-top: $(REVB_TOP_DIR)/6_final.gds $(REVB_TOP_DIR)/views/erj_func.sdc $(REVB_TOP_DIR)/views/erj_shift.sdc

revb-rtl: $(REVB_WORK)/rtl/erj_lane.sv
revb-synth: $(REVB_DIR)/1_synth.v

$(REVB_DIR)/views/erj_lane_func.sdc: $(SDC_DIR)/erj_lane.sdc
	@mkdir -p $(@D)
	cp $< $@
$(REVB_DIR)/views/erj_lane_shift.sdc: $(SDC_DIR)/erj_lane_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# revision B's lane configuration with this build's rerouted nets, see signoff/erj_lane_revb.toml
$(REVB_DIR)/erj_lane_revb.toml: signoff/erj_lane_revb.toml $(REVB_DIR)/6_final.odb scripts/revb_config.py
	python3 scripts/revb_config.py signoff/erj_lane_revb.toml $(REVB_DIR)/reports/revb_eco.rpt $@

.PHONY: revb-build revb-checks
revb-build: $(REVB_DIR)/1_synth.v $(REVB_DIR)/6_final.gds $(REVB_VIEWS) $(REVB_DIR)/views/erj_lane_func.sdc \
  $(REVB_DIR)/views/erj_lane_shift.sdc $(REVB_DIR)/erj_lane_revb.toml

revb: revb-build revb-checks

# revision B's top constraints must time each lane's flag into the status snapshot
.PHONY: revb-spare-timing
revb-spare-timing: build/erj/1_synth.v build/erj_intake/1_synth.v build/erj_lane/1_synth.v $(REVB_DIR)/1_synth.v \
  $(REVB_TOP_DIR)/views/erj_func.sdc
	sh scripts/revb_spare_timing.sh
	sh scripts/revb_spare_timing_fails.sh

revb-checks: revb-build
	cat $(REVB_DIR)/reports/revb_eco.rpt
	python3 scripts/revb_targets.py $(REVB_DIR)/reports/revb_eco.rpt
	python3 scripts/revb_lane_sim.py $(REVB_DIR)/6_final.v --out build/revb_lane_sim
	sh scripts/revb_lane_sim_fails.sh $(REVB_DIR)/6_final.v $(REVB_DIR)/6_final_revision_a.v
	sh scripts/revb_fails.sh $(REVB_BASE)/6_final.odb

# revision B's GDS of each level against revision A's on the device layers, M1 and V0. Like
# revb, these never rebuild a level, whose GDS must exist.
.PHONY: $(addprefix compare-,$(LEVELS)) compare-fails
PYTHON_EXE ?= python3
revb_gds = $(or $(REVB_GDS_$(1)),build/$(1)_revb/6_final.gds)
define compare_rule
compare-$(1):
	$$(PYTHON_EXE) scripts/compare_layers.py --level $(1) --a build/$(1)/6_final.gds --b $$(call revb_gds,$(1)) \
	  --report build/$(1)/reports/compare_layers.rpt
endef
$(foreach level,$(LEVELS),$(eval $(call compare_rule,$(level))))
compare-fails:
	PYTHON_EXE=$(PYTHON_EXE) sh scripts/compare_layers_fails.sh build/erj_lane/6_final.gds erj_lane

# Every configuration gets its sign-off run, whatever the verdict of another, and the
# project's own checks run beside them. Runs take turns in two slots, since a top's run and
# a lane's routing check each hold over 12 GB. The two tops take the first slot alone, since
# side by side their runs held 30 GB and the kernel stopped one (backend-13). A run that
# passes is run again with the release bars.
SIGNOFF_CONFIGS := erj_lane erj_intake erj erj_lane_revb erj_revb
SIGNOFF_JOBS ?= 4
signoff_config = $(if $(filter erj_lane_revb,$(1)),$(REVB_DIR)/erj_lane_revb.toml,signoff/$(1).toml)
signoff_cores = $(if $(filter erj erj_revb,$(1)),8,4)
signoff_slots = $(if $(filter erj erj_revb,$(1)),1,1 2)
# the top's scan simulation takes about half an hour, so it runs beside the other checks
PROJECT_CHECKS := flat-sta check-targets four-state scan-erj_lane scan-erj_intake scan-cases \
  check-floorplan compare-erj_lane compare-erj compare-fails revb-checks
SIGNOFF_CHECKS := $(PROJECT_CHECKS) scan-erj
.PHONY: $(addprefix signoff-,$(SIGNOFF_CONFIGS)) project-checks project-checks-top-scan signoff-gate-cases

# A configuration or check whose prerequisite fails writes no line, so the gate wants one
# passing line from each by name rather than the absence of a failing one. A release run that
# does not pass fails the gate too.
signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/verdicts.txt build/signoff/checks.txt
	-$(MAKE) -k -j $(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_CONFIGS)) project-checks project-checks-top-scan
	python3 scripts/signoff_gate.py --verdicts build/signoff/verdicts.txt --results build/signoff/checks.txt \
	  --configs $(SIGNOFF_CONFIGS) --checks $(SIGNOFF_CHECKS)

signoff-gate-cases:
	sh scripts/signoff_gate_fails.sh "$(SIGNOFF_CONFIGS)" "$(SIGNOFF_CHECKS)"

define signoff_rule
signoff-$(1): $(2)
	@mkdir -p build/signoff
	@echo "signoff $(1) waits for a slot"
	@while :; do \
	  for slot in $(call signoff_slots,$(1)); do \
	    flock -n -E 200 build/signoff/slot$$$$slot.lock \
	      signoff run $(call signoff_config,$(1)) -j $(call signoff_cores,$(1)) --record --out build/signoff/$(1) \
	      >build/signoff/$(1).log 2>&1; \
	    status=$$$$?; \
	    if [ $$$$status -ne 200 ]; then break 2; fi; \
	  done; \
	  sleep 30; \
	done; \
	verdict=$$$$(tail -1 build/signoff/$(1).log); \
	echo "$(1): $$$$verdict" | tee -a build/signoff/verdicts.txt; \
	case "$$$$verdict" in "SIGNOFF PASS"*) \
	  signoff run $(call signoff_config,$(1)) -j $(call signoff_cores,$(1)) --release --out build/signoff/$(1)_release \
	    >build/signoff/$(1)_release.log 2>&1; \
	  echo "$(1) release: $$$$(tail -1 build/signoff/$(1)_release.log)" | tee -a build/signoff/verdicts.txt;; \
	esac
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rule,$(level),final-$(level) views-$(level))))
$(eval $(call signoff_rule,erj_lane_revb,revb-after-a))
$(eval $(call signoff_rule,erj_revb,revb-top-after-a))

# revision B's stage reads revision A's final lane and never builds it, so here it starts
# once that is done, in a make of its own
.PHONY: revb-after-a revb-top-after-a
revb-after-a: final-erj_lane views-erj_lane
	$(MAKE) revb-build
revb-top-after-a: final-erj views-erj revb-after-a
	$(MAKE) revb-top

# each project check notes its result, and a failing one stops no other
project_check = if $(MAKE) $(1) >build/signoff/check-$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
  echo "$(1): $$result" | tee -a build/signoff/checks.txt
project-checks: final-erj_lane final-erj_intake final-erj views-erj_lane views-erj_intake views-erj revb-top-after-a
	@$(foreach check,$(PROJECT_CHECKS),$(call project_check,$(check));)
project-checks-top-scan: final-erj_lane final-erj_intake final-erj
	@$(call project_check,scan-erj)

include model/model.mk
