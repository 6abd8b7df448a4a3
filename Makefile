# ----------------------------------------------------------------------------
# Makefile : flow of otdoa_rx from RTL through placement
# ----------------------------------------------------------------------------

DESIGN    := otdoa_rx
BUILD     := build/$(DESIGN)
LOGS      := $(BUILD)/logs
OPENROAD  := openroad -exit -no_init
YOSYS     := yosys

RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SETTINGS  := flow/settings.tcl design.json
SDC       := constraints/func.sdc constraints/shift.sdc constraints/$(DESIGN).sdc

# Yosys's ABC hangs with a long TMPDIR
export TMPDIR := /tmp

.PHONY: all synth floorplan pdn place check clean

all: place

# ============================================================================
# Stages
# ============================================================================
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_2_pdn.odb
pdn: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/place.png

$(BUILD)/1_synth.v: flow/synth.tcl $(RTL) $(SETTINGS)
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@cat $(BUILD)/reports/synth_summary.txt

$(BUILD)/2_1_floorplan.odb: flow/floorplan.tcl $(BUILD)/1_synth.v $(SDC) $(SETTINGS)
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_1_floorplan.log; exit 1)

$(BUILD)/2_2_pdn.odb: flow/pdn.tcl $(BUILD)/2_1_floorplan.odb $(SETTINGS)
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/2_2_pdn.log 2>&1 || (tail -20 $(LOGS)/2_2_pdn.log; exit 1)

$(BUILD)/3_place.odb: flow/place.tcl $(BUILD)/2_2_pdn.odb $(SDC) $(SETTINGS)
	$(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)
	@cat $(BUILD)/reports/place_timing.txt

$(BUILD)/reports/place.png: flow/picture.py $(BUILD)/3_place.odb
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/3_place.def -rd png=$@ \
	    > $(LOGS)/3_picture.log 2>&1 || (tail -20 $(LOGS)/3_picture.log; exit 1)

# ============================================================================
# Checks
# ============================================================================
check: $(BUILD)/3_place.odb
	DATABASE=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)
