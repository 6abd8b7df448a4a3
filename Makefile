# ----------------------------------------------------------------------------
# Makefile : flow of otdoa_rx from RTL through scan stitching
# ----------------------------------------------------------------------------

DESIGN    := otdoa_rx
BUILD     := build/$(DESIGN)
LOGS      := $(BUILD)/logs
STAMPS    := $(BUILD)/stamps
SHELL     := /bin/bash
OPENROAD  := openroad -exit -no_init
YOSYS     := yosys

RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SETTINGS  := flow/settings.tcl design.json
SDC       := constraints/func.sdc constraints/shift.sdc constraints/$(DESIGN).sdc

# Yosys's ABC hangs with a long TMPDIR
export TMPDIR    := /tmp
export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan pdn place scan cts groute route eco finish flush check ci ci-checks power-sources xstate clock-report eco-room compare-start power-report clock-estimate sram-power signoff signoff-base signoff-clip base-own-checks clip-own-checks clip-spares clip-combiner bench-copy regfile reset-race stitch-case equalizer-cycles handoff-rc clean FORCE
.DELETE_ON_ERROR:

all: scan

# ============================================================================
# Stamps
# ============================================================================
# A checkout gives every file a new date, so a stage is rerun only when the
# checksums of its inputs change. Each stamp is rewritten on every run but
# replaced only when its content differs, and keeps its date otherwise.
# Of design.json only the keys that the flow reads count, so a change to
# the testbench's entries reruns nothing.
DESIGN_KEYS := top files inc macros

define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ sha256sum $(filter-out FORCE design.json,$^); echo "tools $(1)"; \
	   python3 -c "import json; d = json.load(open('design.json')); \
	       print(json.dumps({k: d.get(k) for k in '$(DESIGN_KEYS)'.split()}))"; \
	   env | grep '^ABC_VARIANT=' || true; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(@F) changed"; fi
endef

YOSYS_VERSION    = $(shell $(YOSYS) -V)
OPENROAD_VERSION = $(shell openroad -version 2>/dev/null | tail -1)

$(STAMPS)/synth: flow/synth.tcl $(RTL) $(SETTINGS) FORCE
	$(call stamp,$(YOSYS_VERSION))

$(STAMPS)/floorplan: flow/floorplan.tcl $(BUILD)/1_synth.v $(SDC) $(SETTINGS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(STAMPS)/pdn: flow/pdn.tcl $(BUILD)/2_1_floorplan.odb $(SETTINGS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(STAMPS)/place: flow/place.tcl $(BUILD)/2_2_pdn.odb $(SDC) $(SETTINGS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(STAMPS)/scan: scripts/scan_stitch.tcl $(BUILD)/3_place.odb $(SETTINGS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(STAMPS)/cts: flow/cts.tcl $(BUILD)/3_scan.odb $(SDC) $(SETTINGS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(STAMPS)/route: flow/route.tcl flow/pin_limits.tcl $(BUILD)/4_cts.odb $(SDC) $(SETTINGS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(STAMPS)/droute: flow/droute.tcl $(BUILD)/5_1_grt.odb $(SETTINGS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(STAMPS)/eco: flow/eco.tcl flow/eco_procs.tcl flow/rc_scale.tcl flow/pin_limits.tcl $(BUILD)/5_route.odb $(SDC) $(SETTINGS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(STAMPS)/finish: flow/finish.tcl flow/eco_cap.tcl flow/eco_procs.tcl flow/eco_route.tcl flow/pin_limits.tcl flow/rc_scale.tcl flow/antenna_diodes.tcl $(BUILD)/5_3_eco.odb $(SETTINGS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(STAMPS)/picture: flow/picture.py $(BUILD)/3_place.def FORCE
	$(call stamp,$(shell klayout -v))

# ============================================================================
# Stages
# ============================================================================
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_2_pdn.odb
pdn: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/place.png
scan: $(BUILD)/3_scan.odb
cts: $(BUILD)/4_cts.odb
groute: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_3_eco.odb
finish: $(BUILD)/6_final.gds

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@cat $(BUILD)/reports/synth_summary.txt

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_1_floorplan.log; exit 1)

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/2_2_pdn.log 2>&1 || (tail -20 $(LOGS)/2_2_pdn.log; exit 1)

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(STAMPS)/place
	$(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)
	@cat $(BUILD)/reports/place_timing.txt $(BUILD)/reports/place_units.txt

$(BUILD)/3_scan.odb: $(STAMPS)/scan
	$(OPENROAD) scripts/scan_stitch.tcl > $(LOGS)/3_scan.log 2>&1 || (tail -20 $(LOGS)/3_scan.log; exit 1)
	@cat $(BUILD)/reports/scan_chains.txt

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || (tail -20 $(LOGS)/4_cts.log; exit 1)

# Global route stops short of detailed routing while setup is far off
$(BUILD)/5_1_grt.odb: $(STAMPS)/route
	$(OPENROAD) flow/route.tcl > $(LOGS)/5_1_grt.log 2>&1 || (tail -20 $(LOGS)/5_1_grt.log; exit 1)
	@cat $(BUILD)/reports/route_global_timing.txt

$(BUILD)/5_route.odb: $(STAMPS)/droute
	$(OPENROAD) flow/droute.tcl > $(LOGS)/5_2_droute.log 2>&1 || (tail -20 $(LOGS)/5_2_droute.log; exit 1)

# Last repairs on the routed database
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco
	$(OPENROAD) flow/eco.tcl > $(LOGS)/5_3_eco.log 2>&1 || (tail -20 $(LOGS)/5_3_eco.log; exit 1)
	@grep -E '^(before|after|ECO)' $(LOGS)/5_3_eco.log

# Each later pass reads the pass before and its extraction, and stops the
# loop when it finds nothing to repair
FINISH_PASSES := 3
$(BUILD)/6_final.gds: $(STAMPS)/finish
	rm -f $(BUILD)/reports/finish_pass_*.txt
	$(OPENROAD) flow/finish.tcl > $(LOGS)/6_finish.log 2>&1 || (tail -20 $(LOGS)/6_finish.log; exit 1)
	@for pass in $$(seq 2 $(FINISH_PASSES)); do \
	    [ "$$(cat $(BUILD)/reports/finish_pass_$$((pass - 1)).txt)" != 0 ] || break; \
	    echo "finish pass $$pass"; \
	    FINISH_PASS=$$pass $(OPENROAD) flow/finish.tcl > $(LOGS)/6_finish_$$pass.log 2>&1 \
	        || { tail -20 $(LOGS)/6_finish_$$pass.log; exit 1; }; \
	done
	@grep -h "last repair" $(LOGS)/6_finish*.log
	$(OPENROAD) flow/eco_cap.tcl > $(LOGS)/6_eco_cap.log 2>&1 || (tail -20 $(LOGS)/6_eco_cap.log; exit 1)
	@grep -hE "load split|drivers near|violators left" $(LOGS)/6_eco_cap.log

# The finish stage writes the database beside the GDS, and scan stitching
# the chain report, so the clip revision can start from an empty folder
$(BUILD)/6_final.odb $(BUILD)/reports/scan_chains.txt: $(BUILD)/6_final.gds ;

$(BUILD)/reports/place.png: $(STAMPS)/picture
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/3_place.def -rd png=$@ \
	    > $(LOGS)/3_picture.log 2>&1 || (tail -20 $(LOGS)/3_picture.log; exit 1)

# ============================================================================
# Checks
# ============================================================================
check: $(BUILD)/3_scan.odb
	DATABASE=$(BUILD)/3_scan.odb FLOORPLAN=$(BUILD)/2_1_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

# ============================================================================
# Hand-off views
# ============================================================================
# One session per corner, because a timing model written with several
# corners loaded takes slow-corner delays. The typical session also writes
# the LEF abstract, netlist and SDC, and copies the GDS.
.PHONY: handoff

handoff: $(BUILD)/6_final.gds
	@mkdir -p $(LOGS)
	for view in slow:func fast:func typical:func typical:shift; do \
	    CORNER=$${view%:*} MODE=$${view#*:} $(OPENROAD) flow/handoff.tcl > $(LOGS)/7_handoff_$${view/:/_}.log 2>&1 || \
	        { tail -20 $(LOGS)/7_handoff_$${view/:/_}.log; exit 1; }; \
	done
	@ls -l $(BUILD)/handoff

# Four-state simulation: no control output unknown after reset
xstate: bench-copy
	BENCH=$(BASE_BENCH)/tb/xstate_tb.sv scripts/xstate_sim.sh

# Clock arrival spread per domain and utilization of the final database,
# with the sign-off run's extracted parasitics where they exist
SIGNOFF_OUT := build/signoff/otdoa_rx
clock-report: $(BUILD)/6_final.gds
	env DATABASE=$(BUILD)/6_final.odb REPORT=$(BUILD)/reports/clock_report.txt \
	    $$(test -f $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef && \
	       echo SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef) \
	    $(OPENROAD) scripts/clock_report.tcl


# Power of the sign-off workload by kind, unit, clock tree level and clock gate
POWER_TABLE    ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_DATABASE ?= $(BUILD)/6_final.odb
POWER_CELLS    ?= $(BUILD)/reports/clock_cells.tsv
POWER_REPORT   ?= $(BUILD)/reports/power_report.txt
power-report: $(POWER_TABLE) $(POWER_DATABASE)
	DATABASE=$(POWER_DATABASE) OUT=$(POWER_CELLS) $(OPENROAD) scripts/clock_cells.tcl
	python3 scripts/power_report.py $(POWER_TABLE) --clock-cells $(POWER_CELLS) --output $(POWER_REPORT)
	@sed -n '/^1 Power by kind/,/^total /p' $(POWER_REPORT)

# Clock tree power of the placed tree, with gate activity from an earlier
# sign-off power run (ACTIVITY=.../activity/activity.tcl)
ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
clock-estimate: $(BUILD)/4_cts.odb
	DATABASE=$(BUILD)/4_cts.odb ACTIVITY=$(ACTIVITY) $(OPENROAD) scripts/clock_power_estimate.tcl

# SRAM power of a sign-off run with the enables' joint states, where the
# sign-off power check weighs them as independent
sram-power:
	python3 scripts/sram_power.py $(SIGNOFF_OUT)

# Both revisions from a clean build folder: the base from RTL, its hand-off
# views, then side by side the base's sign-off run beside its own checks
# and the clip revision (its ECO, then its checks). Each step runs even
# when one before it fails. SIGNOFF_FLAGS passes --record or --release to
# the sign-off command. Each stamp is written through a file of its own
# (stamp, above), so that the two can read the stamps before them at once.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 8
signoff:
	rm -rf $(BUILD) build/otdoa_rx_clip build/eco build/bench
	$(MAKE) --no-print-directory finish handoff
	$(MAKE) --no-print-directory -j2 --output-sync=recurse signoff-base signoff-clip

# The base's bench is the released bench with change order M1's ID and
# START rule (eco/tb_m1.patch), in a copy
BASE_BENCH := build/bench
bench-copy:
	eco/apply.sh $(BASE_BENCH) base

signoff-base:
	$(MAKE) --no-print-directory finish handoff bench-copy
	status=0; \
	$(MAKE) --no-print-directory base-own-checks > $(LOGS)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/otdoa_rx.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; \
	cat $(LOGS)/own_checks.log; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	exit $$status

# The own checks that read only the routed database, beside the sign-off
# run; the clock report reads the sign-off run's parasitics and comes after
base-own-checks:
	status=0; \
	$(MAKE) --no-print-directory flush || status=1; \
	$(MAKE) --no-print-directory xstate || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	$(MAKE) --no-print-directory eco-room || status=1; \
	$(MAKE) --no-print-directory compare-start || status=1; \
	$(MAKE) --no-print-directory regfile || status=1; \
	$(MAKE) --no-print-directory reset-race || status=1; \
	$(MAKE) --no-print-directory handoff-rc || status=1; \
	exit $$status

# The register file's unit bench, which reaches an event in the cycle of an
# accepted START
regfile:
	REVISION=m1 RTL_DIR=rtl WORK_DIR=$(BUILD)/regfile_tb eco/tb/run_regfile_m1.sh

# The reset race bench on its own, with a line for each run (sign-off runs
# it as an extra bench only for coverage and mutants)
reset-race:
	tests/bench/run_reset_race.sh $(BUILD)/reset_race

# The hop stitch case of a two-path channel on its own: two equal paths at
# 40 and 100 bins over eight hops (sign-off runs it as an extra bench)
stitch-case: bench-copy
	tests/bench/run_case.sh build/bench/tb/otdoa_rx_tb.sv tests/fixes/stitch_8 $(BUILD)/stitch_case

# Core cycles the equalizer takes for each occasion of the cases of eight
# hops and the CRS case, against the 4,608 of the interface specification
equalizer-cycles: bench-copy
	tests/bench/run_equalizer_cycles.sh $(BUILD)/equalizer_cycles

# Capacitance of the hand-off SPEFs against sign-off's corner scaling
handoff-rc:
	python3 scripts/check_handoff_rc.py $(BUILD)/handoff

# The ECO revision after the base, on the base's routed database, and its
# own checks beside its sign-off run
signoff-clip:
	$(MAKE) --no-print-directory clip clip-handoff
	status=0; \
	$(MAKE) --no-print-directory clip-own-checks > $(CLIP)/logs/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/otdoa_rx_clip.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; \
	cat $(CLIP)/logs/own_checks.log; \
	$(MAKE) --no-print-directory clip-clock-report || status=1; \
	exit $$status

clip-own-checks:
	status=0; \
	$(MAKE) --no-print-directory clip-flush || status=1; \
	$(MAKE) --no-print-directory clip-xstate || status=1; \
	$(MAKE) --no-print-directory compare-base || status=1; \
	$(MAKE) --no-print-directory clip-combiner || status=1; \
	$(MAKE) --no-print-directory clip-spares || status=1; \
	$(MAKE) --no-print-directory clip-regfile || status=1; \
	$(MAKE) --no-print-directory mutant-proof || status=1; \
	python3 scripts/check_handoff_rc.py $(CLIP)/handoff || status=1; \
	exit $$status

# ============================================================================
# Clip revision: the change order by ECO on a base's routed database
# ============================================================================
# eco/apply.sh writes the patched RTL, bench and cases to the revision's copy;
# the patched RTL is synthesized for the equivalence check; eco/clip_eco.sv,
# mapped by eco/clip_eco_synth.tcl, is the logic that flow/clip_eco.tcl adds
# to the base's 6_final.odb. The base revision's files are not touched.
CLIP           := build/otdoa_rx_clip
CLIP_STAMPS    := $(CLIP)/stamps
CLIP_DESIGN    := eco/design_clip.json
CLIP_BASE      := $(BUILD)
CLIP_COPY      := build/eco/rtl
CLIP_PATCHES   := eco/clip_m1.patch eco/tb_m1.patch eco/tb_clip_m1.patch
CLIP_RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('$(CLIP_DESIGN)'))['files']))")
CLIP_SDC       := constraints/clip.sdc constraints/clip_func.sdc constraints/clip_shift.sdc
BENCH_SOURCES  := $(shell find tb tests -type f | sort)

.PHONY: clip-rtl clip-synth clip clip-handoff clip-flush clip-xstate compare-base clip-signoff clip-clock-report

$(CLIP_STAMPS)/patch: eco/apply.sh $(CLIP_PATCHES) $(RTL) $(BENCH_SOURCES) FORCE
	$(call stamp,patch)

$(CLIP_RTL) &: $(CLIP_STAMPS)/patch
	eco/apply.sh $(CLIP_COPY) clip

clip-rtl: $(CLIP_RTL)

$(CLIP_STAMPS)/synth: flow/synth.tcl $(CLIP_DESIGN) $(CLIP_RTL) $(SETTINGS) FORCE
	$(call stamp,$(YOSYS_VERSION))

$(CLIP)/1_synth.v: $(CLIP_STAMPS)/synth
	@mkdir -p $(CLIP)/logs
	DESIGN_FILE=$(CLIP_DESIGN) BUILD_DIR=$(CLIP) $(YOSYS) -c flow/synth.tcl > $(CLIP)/logs/1_synth.log 2>&1 || \
	    (tail -20 $(CLIP)/logs/1_synth.log; exit 1)

clip-synth: $(CLIP)/1_synth.v

$(CLIP_STAMPS)/logic: eco/clip_eco.sv eco/clip_eco_synth.tcl $(SETTINGS) FORCE
	$(call stamp,$(YOSYS_VERSION))

$(CLIP)/clip_eco.json: $(CLIP_STAMPS)/logic
	@mkdir -p $(CLIP)/logs
	BUILD_DIR=$(CLIP) $(YOSYS) -c eco/clip_eco_synth.tcl > $(CLIP)/logs/clip_eco_synth.log 2>&1 || \
	    (tail -20 $(CLIP)/logs/clip_eco_synth.log; exit 1)

$(CLIP_STAMPS)/eco: flow/clip_eco.tcl flow/spares.tcl flow/stream.tcl flow/antenna_diodes.tcl flow/eco_procs.tcl flow/rc_scale.tcl flow/eco_route.tcl flow/pin_limits.tcl $(SDC) $(CLIP_SDC) \
                    $(CLIP)/clip_eco.json $(CLIP_BASE)/6_final.odb $(CLIP_BASE)/reports/scan_chains.txt $(SETTINGS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

# The ECO, routed and extracted
$(CLIP)/6_1_eco.odb: $(CLIP_STAMPS)/eco
	BUILD_DIR=$(CLIP) BASE_DIR=$(CLIP_BASE) $(OPENROAD) flow/clip_eco.tcl > $(CLIP)/logs/6_1_clip_eco.log 2>&1 || \
	    (tail -20 $(CLIP)/logs/6_1_clip_eco.log; exit 1)

$(CLIP_STAMPS)/last: flow/clip_last.tcl flow/clip_rounds.sh flow/stream.tcl flow/antenna_diodes.tcl flow/eco_procs.tcl flow/rc_scale.tcl flow/eco_route.tcl flow/pin_limits.tcl $(CLIP_SDC) \
                     $(CLIP)/6_1_eco.odb $(CLIP_BASE)/reports/scan_chains.txt $(SETTINGS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

# Its last repair on extracted parasitics, up to three rounds in sessions of
# their own, keeping the best (flow/clip_rounds.sh), files and GDS
$(CLIP)/6_final.gds: $(CLIP_STAMPS)/last
	flow/clip_rounds.sh $(CLIP) $(CLIP_BASE) 3
	@cat $(CLIP)/reports/clip_eco.txt $(CLIP)/reports/clip_last.txt

clip: $(CLIP)/6_final.gds $(CLIP)/1_synth.v

clip-handoff: $(CLIP)/6_final.gds
	for view in slow:func fast:func typical:func typical:shift; do \
	    BUILD_DIR=$(CLIP) CORNER=$${view%:*} MODE=$${view#*:} $(OPENROAD) flow/handoff.tcl \
	        > $(CLIP)/logs/7_handoff_$${view/:/_}.log 2>&1 || { tail -20 $(CLIP)/logs/7_handoff_$${view/:/_}.log; exit 1; }; \
	done
	@ls -l $(CLIP)/handoff

# The clock report of the clip revision, with its own constraints (after
# CLIP is defined, since a rule's prerequisites expand where it stands)
CLIP_SIGNOFF_OUT := build/signoff/otdoa_rx_clip
clip-clock-report: $(CLIP)/6_final.gds
	env DATABASE=$(CLIP)/6_final.odb REPORT=$(CLIP)/reports/clock_report.txt SDC=constraints/clip_func.sdc \
	    $$(test -f $(CLIP_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef && \
	       echo SPEF_SLOW=$(CLIP_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SPEF_FAST=$(CLIP_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef) \
	    $(OPENROAD) scripts/clock_report.tcl

# Shift through every chain of the ECO revision, in the order its stage traced
clip-flush: $(CLIP)/6_final.gds
	BUILD_DIR=$(CLIP) DATABASE=$(CLIP)/6_final.odb scripts/scan_flush.sh > $(CLIP)/logs/scan_flush.log 2>&1 || \
	    (tail -20 $(CLIP)/logs/scan_flush.log; exit 1)
	@tail -12 $(CLIP)/logs/scan_flush.log

clip-xstate: clip-rtl
	BUILD_DIR=$(CLIP) DESIGN_FILE=$(CLIP_DESIGN) BENCH=$(CLIP_COPY)/tb/xstate_tb.sv scripts/xstate_sim.sh

# The register file's unit bench on the clip revision
.PHONY: clip-regfile
clip-regfile: clip-rtl
	REVISION=clip_m1 RTL_DIR=$(CLIP_COPY)/rtl WORK_DIR=$(CLIP)/regfile_tb eco/tb/run_regfile_m1.sh

# Spares of the ECO revision, each spare that its base used with the same
# pins
clip-spares: $(CLIP)/6_final.gds
	DATABASE=$(CLIP)/6_final.odb REFERENCE=$(CLIP_BASE)/6_final.odb REPORT=$(CLIP)/reports/spare_report.txt \
	    $(OPENROAD) scripts/spare_report.tcl > $(CLIP)/logs/spare_report.log 2>&1 || \
	    (tail -20 $(CLIP)/logs/spare_report.log; exit 1)

# Macros and the power grid of the ECO revision against the base's
compare-base: $(CLIP)/6_final.gds
	BASE=$(CLIP_BASE)/6_final.odb ECO=$(CLIP)/6_final.odb $(OPENROAD) scripts/compare_base.tcl

# The combiner's saturation against the model, in a unit bench of the
# patched combiner (sign-off's extra benches must be of the top)
clip-combiner: clip-rtl
	RTL_DIR=$(CLIP_COPY)/rtl WORK_DIR=$(CLIP)/combiner_tb eco/tb/run_occasion_combiner.sh

# Equivalence proofs of the mutants that the mutant checks leave alive (clip:
# u_writer.u_clip_ack_receiver.delayed inverted; base: the IDLE match of
# hop_equalizer's sequence case stuck at 1 for hop, and the combiner's inner
# clock gate open), each with a change that must fail beside it
.PHONY: mutant-proof
mutant-proof:
	python3 scripts/mutant_proof.py build/mutant_proof

# Macros, the grid and the supply pins against release 1.0's floorplan,
# which sign-off's frozen table also starts from
START := signoff/start/otdoa_rx_1.0.def
compare-start: $(BUILD)/6_final.gds
	BASE=$(START) ECO=$(BUILD)/6_final.odb $(OPENROAD) scripts/compare_base.tcl

# Free sites, spare gates and clock leaf fanout kept for the clip change
eco-room: $(BUILD)/6_final.gds
	DATABASE=$(BUILD)/6_final.odb $(OPENROAD) scripts/eco_room.tcl

# IR-drop feed points for the sign-off configuration, where the chip's
# straps cross the block's
power-sources: $(BUILD)/2_2_pdn.odb
	$(OPENROAD) scripts/power_sources.tcl

# Shift simulation through every chain of the stitched database
flush: $(BUILD)/3_scan.odb
	scripts/scan_flush.sh > $(LOGS)/scan_flush.log 2>&1 || (tail -20 $(LOGS)/scan_flush.log; exit 1)
	@tail -12 $(LOGS)/scan_flush.log

# Constraints in both modes, macros, supplies and the floorplan targets of
# the placed database, the three sessions side by side
ci-checks: $(BUILD)/3_scan.odb
	MODE=func  $(OPENROAD) scripts/ci_checks.tcl > $(LOGS)/ci_func.log 2>&1 & func=$$!; \
	MODE=shift $(OPENROAD) scripts/ci_checks.tcl > $(LOGS)/ci_shift.log 2>&1 & shift=$$!; \
	DATABASE=$(BUILD)/3_scan.odb FLOORPLAN=$(BUILD)/2_1_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/ci_floorplan.log 2>&1; \
	floorplan=$$?; wait $$func; func=$$?; wait $$shift; shift=$$?; \
	grep -hE '^(pass|FAIL|open|note|  )' $(LOGS)/ci_func.log $(LOGS)/ci_shift.log $(LOGS)/ci_floorplan.log; \
	echo "func $$func, shift $$shift, floorplan $$floorplan"; \
	test $$func -eq 0 -a $$shift -eq 0 -a $$floorplan -eq 0

# From a clean build folder, as CI runs it. One make for all goals, so that
# the stamps are read once and a file changed meanwhile reruns nothing.
ci:
	rm -rf $(BUILD)
	$(MAKE) --no-print-directory place scan ci-checks flush

clean:
	rm -rf $(BUILD)
