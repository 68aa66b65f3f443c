# banihal-vsw build and test entry points

GRADE    ?= 8
SEED     ?= 1
CORE_MHZ := $(if $(filter 8,$(GRADE)),90,75)
TOP      := vsw_top
DEVICE   := --85k --package CABGA554
export TMPDIR := /tmp

RTL      := $(shell find rtl -name '*.v' | sort)
INCLUDES := rtl/include/vsw_defs.vh rtl/include/vsw_queue_record.vh rtl/include/vsw_queue_sizes.vh
LPF      := constraints/vsw_pins.lpf
STAGE    := python3 scripts/run_stage.py

SYNTH_JSON := build/synth/$(TOP)_g$(GRADE).json
# FLOORPLAN=1 places every unit in its region of flow/floorplan.py
FLOORPLAN  ?= 0
PNR_DIR    := build/pnr/g$(GRADE)_s$(SEED)$(if $(filter 1,$(FLOORPLAN)),_regions,)

.PHONY: all test ci lint synth pack pnr seeds results model ooc mutants clean boundary release

all: test

# lint
ECP5_CELLS := /usr/local/share/yosys/ecp5/cells_bb.v
# I/O registers and buffers that cells_bb.v leaves out
IO_CELLS   := $(addprefix sim/prims/,OFS1P3BX.v OFS1P3DX.v IFS1P3DX.v BB.v)

lint:
	verilator --lint-only -Wall -Irtl/include $(RTL) $(ECP5_CELLS) $(IO_CELLS) sim/prims/lint.vlt \
	    --top-module $(TOP)

# synthesis
synth: $(SYNTH_JSON)

$(SYNTH_JSON): FORCE
	@mkdir -p build/synth
	$(STAGE) --name synth_g$(GRADE) --out $@ --inputs $(RTL) $(INCLUDES) -- \
	    yosys -q -l build/synth/$(TOP)_g$(GRADE).log -p "read_verilog -Irtl/include $(RTL); \
	    chparam -set CORE_MHZ $(CORE_MHZ) $(TOP); \
	    synth_ecp5 -nowidelut -top $(TOP); setattr -mod -unset keep_hierarchy; flatten; \
	    write_json $@; tee -o build/synth/$(TOP)_g$(GRADE).stat stat"

# unit boundaries: the design synthesized with every unit kept as a module
UNITS_JSON := build/synth/$(TOP)_units_g$(GRADE).json

$(UNITS_JSON): FORCE
	@mkdir -p build/synth
	$(STAGE) --name units_g$(GRADE) --out $@ --inputs $(RTL) $(INCLUDES) -- \
	    yosys -q -l build/synth/$(TOP)_units_g$(GRADE).log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	    read_verilog -Irtl/include $(RTL); chparam -set CORE_MHZ $(CORE_MHZ) $(TOP); \
	    hierarchy -top $(TOP); setattr -mod -unset keep_hierarchy; \
	    setattr -mod -set keep_hierarchy 1 $(TOP)/t:* %M; \
	    synth_ecp5 -nowidelut -top $(TOP) -json $@"

boundary: $(UNITS_JSON)
	python3 scripts/boundary_check.py $(UNITS_JSON) --known flow/boundary_known.txt

# pack for the device, every port placed by the constraints, and every SDRAM
# pin register in its pad's IOLOGIC, by two checks written apart
PACKED_JSON := build/synth/$(TOP)_packed_g$(GRADE).json

pack: $(SYNTH_JSON)
	nextpnr-ecp5 $(DEVICE) --speed $(GRADE) --json $(SYNTH_JSON) $(addprefix --lpf ,$(LPF)) \
	    --pack-only --write $(PACKED_JSON) --log build/synth/pack_g$(GRADE).log
	python3 scripts/check_io_registers.py $(PACKED_JSON)
	python3 scripts/iologic_check.py $(PACKED_JSON) $(addprefix --lpf ,$(LPF))

# full place and route, outside CI
pnr: $(SYNTH_JSON)
	@mkdir -p $(PNR_DIR)
	-$(STAGE) --name pnr_g$(GRADE)_s$(SEED)_f$(FLOORPLAN) --out $(PNR_DIR)/report.json \
	    --inputs $(SYNTH_JSON) $(LPF) flow/pnr.sh flow/floorplan.py scripts/route_settings.py \
	    scripts/region_report.py scripts/placement_png.py flow/arc_dump.py \
	    scripts/placed_paths.py -- \
	    sh flow/pnr.sh $(GRADE) $(SEED) $(SYNTH_JSON) $(PNR_DIR) $(FLOORPLAN)
	python3 scripts/pnr_summary.py $(PNR_DIR); timing=$$?; \
	python3 scripts/cdc_report.py $(SYNTH_JSON) --report $(PNR_DIR)/report.json \
	    > $(PNR_DIR)/cdc.txt; crossing=$$?; tail -5 $(PNR_DIR)/cdc.txt; \
	exit $$((timing | crossing))

# committed seed and three others, SEED_JOBS of them side by side
SEED_JOBS ?= 4

seeds: $(SYNTH_JSON)
	-printf '%s\n' 1 2 3 4 | xargs -P $(SEED_JOBS) -I{} $(MAKE) pnr SEED={}
	python3 scripts/pnr_summary.py build/pnr/g$(GRADE)_s1 build/pnr/g$(GRADE)_s2 \
	    build/pnr/g$(GRADE)_s3 build/pnr/g$(GRADE)_s4

# protocol models, outside CI
model:
	$(MAKE) -C model model

# every result from committed files
results: model
	$(MAKE) ooc
	$(MAKE) seeds GRADE=8
	$(MAKE) seeds GRADE=7

ooc:
	sh flow/ooc.sh

# every full-size result of a release, outside CI (build/release/summary.txt)
release:
	sh flow/release.sh

# tests
test:
	sh tests/run_tests.sh

mutants:
	python3 scripts/mutate.py run

# top-level trace with several packets, forced drops and an SDRAM-domain
# reset, outside CI
.PHONY: trace-long
trace-long:
	VSW_TRACE_LONG=1 python3 -m pytest -q tests/top/test_trace_top.py

# capture at the 160 MB/s cap for five packets with readout beside it, at
# both core clocks, outside CI
.PHONY: trace-cap
trace-cap:
	VSW_TRACE_CAP=1 python3 -m pytest -q tests/top/test_trace_top.py

# full-rate streams through the router and the side channel's readout rate,
# at both core clocks, outside CI
.PHONY: rates
rates:
	VSW_RATES=1 python3 -m pytest -q tests/top/test_rates.py

# link training with every reading of the DELAYF and IDDRX2F models, outside CI
.PHONY: phy-models
phy-models:
	VSW_PHY_MODELS=1 python3 -m pytest -q -n 3 tests/top/test_phy_models.py

# every domain reset, link loss and drift, and the UR flood at full length, outside CI
.PHONY: toptb-resets
toptb-resets:
	VSW_LONG=1 python3 -m pytest -q tests/top/test_resets.py

# line coverage of the RTL under the top-level testbench, outside CI
.PHONY: coverage
coverage:
	rm -rf build/toptb/*_cov/run_*/coverage.dat
	VSW_COVERAGE=1 python3 -m pytest -q -n 4 --dist loadfile tests/top
	python3 scripts/coverage_report.py build/toptb/*_cov/run_*/coverage.dat --annotate build/coverage

# smoke test on the yosys netlist, outside CI. The mapped netlist is turned
# into generic logic with yosys's own ECP5 cell models before Verilator, and
# the block RAMs, PHY primitives and PLLs keep their cells for sim/cells and
# sim/prims. NETLIST_PLANT is a yosys command that plants a fault in the
# mapped netlist, which then gets a build of its own.
NETLIST_TESTS ?= smoke
NETLIST_PLANT ?=
NETLIST_NAME  := netlist$(if $(NETLIST_PLANT),_plant,)
NETLIST       := build/netlist/$(NETLIST_NAME)_g8.v
NETLIST_GATES := build/netlist/$(NETLIST_NAME)_gates_g8.v
YOSYS_ECP5    := /usr/local/share/yosys/ecp5

.PHONY: netlist-smoke
netlist-smoke:
	@mkdir -p build/netlist
	yosys -q -l build/netlist/$(NETLIST_NAME).log -p "read_verilog -Irtl/include $(RTL); \
	    chparam -set CORE_MHZ 90 $(TOP); synth_ecp5 -nowidelut -top $(TOP); \
	    tee -o build/netlist/synth.stat stat; $(if $(NETLIST_PLANT),$(NETLIST_PLANT);) \
	    write_verilog -noattr $(NETLIST); delete =A:blackbox =A:whitebox; \
	    read_verilog -D NO_INCLUDES -I $(YOSYS_ECP5) $(YOSYS_ECP5)/cells_sim.v; \
	    hierarchy -top $(TOP); \
	    setattr -mod -unset abc9_box -unset abc9_flop -unset lib_whitebox -unset whitebox; \
	    proc; flatten -noscopeinfo; tribuf; opt_expr -mux_bool -mux_undef; opt_clean -purge; \
	    tee -o build/netlist/$(NETLIST_NAME)_gates.stat stat; write_verilog -noattr $(NETLIST_GATES)"
	python3 tests/top/run_netlist.py $(NETLIST_GATES) $(NETLIST_TESTS) --name $(NETLIST_NAME)_90

# four-state run under Icarus, first on a planted unreset flop, outside CI
.PHONY: fourstate
fourstate:
	python3 tests/top/run_fourstate.py --plant
	python3 tests/top/run_fourstate.py

# the long configuration at 512 DPs, both core clocks, outside CI
.PHONY: toptb-full
toptb-full:
	python3 tests/top/run_full.py 90 75

ci:
	sh flow/ci.sh

FORCE:

clean:
	rm -rf build/synth build/pnr build/stamps
