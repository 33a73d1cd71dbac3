# fawn-cfr build and test entry points

BUILD   ?= build
TOP     := fawn_cfr
PYTHON  ?= python3
SEED    ?= 1
SEEDS   ?= 1 2 3 4
STAGE   := BUILD=$(BUILD) $(PYTHON) tools/stage.py

PKG     := rtl/cfr_pkg.sv
RTL     := $(PKG) $(filter-out $(PKG) %_reference.sv,$(sort $(shell find rtl -name '*.sv')))
RTL_INC := $(sort $(shell find rtl -name '*.svh')) $(sort $(wildcard model/coef/*.hex))
SIMLIB  := $(wildcard sim/ecp5/models.vlt) $(sort $(wildcard sim/ecp5/*.v sim/ecp5/*.sv))
LPF     := constraints/fawn_cfr.lpf
CELLS   := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

PREPLACE := constraints/fixed_cells.py
NEXTPNR_ARGS := --85k --package CABGA756 --speed 8 --placer static --pre-place $(PREPLACE)
# make pnr takes no options that let timing fail
PNR_FLAGS ?=

.PHONY: ci test lint model-test tb-ci tb-full tb-rate register-coverage synth device-pack pnr pnr-one pack crossings \
        formal mutants model-run coverage netlist-smoke fourstate release clean

# CI: every stage that must pass on every landing, one total line at the end
ci:
	$(PYTHON) tools/ci.py

test: ci

# lint
lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-PROCASSINIT --timing -Irtl -Imodel/coef \
	    $(SIMLIB) $(RTL) --top-module $(TOP)
	yosys -q -p "read_slang -D SYNTHESIS -Irtl -Imodel/coef -v $(CELLS) $(RTL) --top $(TOP)"

# model
model-test:
	$(PYTHON) -m pytest -q tests/model

# twenty seeds at both plans; the missed targets of the README's known issues
# are reported as listed misses, any other miss fails
model-run:
	$(PYTHON) tools/model_run.py --plan both --seeds $(shell seq 1 20) \
	    --listed-misses evm_a evm_b

# simulation
tb-ci:
	$(PYTHON) tb/run.py --suite ci

tb-full:
	$(PYTHON) tb/run.py --suite full

# the 10 ms run at the stated rates, also part of the full suite
tb-rate:
	$(PYTHON) tb/run.py --case rate_10ms

register-coverage:
	$(PYTHON) tools/register_coverage.py

# sign-off simulation
coverage:
	$(PYTHON) tools/coverage.py --suite full --threshold 90

netlist-smoke:
	$(PYTHON) tb/netlist/run.py --case reset_comp

fourstate:
	$(PYTHON) tb/fourstate/run.py

# formal
formal:
	$(PYTHON) formal/run.py

# synthesis
$(BUILD)/synth/$(TOP).json: FORCE
	@mkdir -p $(BUILD)/synth
	$(STAGE) synth --inputs $(RTL) $(RTL_INC) --outputs $@ -- \
	    yosys -l $(BUILD)/synth/yosys.log -p "read_slang -D SYNTHESIS -Irtl -Imodel/coef -v $(CELLS) $(RTL) --top $(TOP); \
	    synth_ecp5 -top $(TOP) -nowidelut -json $@; tee -o $(BUILD)/synth/stat.txt stat"

synth: $(BUILD)/synth/$(TOP).json

# packing onto the device's cells and pins, without placement: the CI check that the image fits
$(BUILD)/pack/$(TOP).json: $(BUILD)/synth/$(TOP).json FORCE
	@mkdir -p $(BUILD)/pack
	$(STAGE) device-pack --inputs $< $(LPF) --outputs $@ -- \
	    sh -c 'nextpnr-ecp5 $(NEXTPNR_ARGS) --pack-only --json $< --lpf $(LPF) --write $@ \
	        > $(BUILD)/pack/nextpnr.log 2>&1 || { tail -40 $(BUILD)/pack/nextpnr.log; exit 1; }'

device-pack: $(BUILD)/pack/$(TOP).json
	@grep -A12 "Device utilisation" $(BUILD)/pack/nextpnr.log

# place and route, one seed
$(BUILD)/pnr/seed$(SEED)/$(TOP).config: $(BUILD)/synth/$(TOP).json FORCE
	@mkdir -p $(BUILD)/pnr/seed$(SEED)
	$(STAGE) pnr-seed$(SEED) --inputs $< $(LPF) $(PREPLACE) --outputs $@ $(BUILD)/pnr/seed$(SEED)/report.json -- \
	    sh -c 'nextpnr-ecp5 $(NEXTPNR_ARGS) $(PNR_FLAGS) --seed $(SEED) --json $< --lpf $(LPF) \
	        --textcfg $@ --write $(BUILD)/pnr/seed$(SEED)/routed.json \
	        --report $(BUILD)/pnr/seed$(SEED)/report.json --detailed-timing-report \
	        --sdf $(BUILD)/pnr/seed$(SEED)/routed.sdf \
	        > $(BUILD)/pnr/seed$(SEED)/nextpnr.log 2>&1 || { tail -40 $(BUILD)/pnr/seed$(SEED)/nextpnr.log; exit 1; }'

pnr-one: $(BUILD)/pnr/seed$(SEED)/$(TOP).config

# all release seeds side by side, every one reported
pnr: synth
	@test -z "$(PNR_FLAGS)" || { echo "make pnr takes no PNR_FLAGS"; exit 1; }
	@for s in $(SEEDS); do $(MAKE) --no-print-directory pnr-one SEED=$$s > $(BUILD)/pnr-seed$$s.out 2>&1 & done; wait
	$(PYTHON) tools/pnr_summary.py $(addprefix $(BUILD)/pnr/seed,$(SEEDS))

# bitstream of the committed seed
$(BUILD)/$(TOP).bit: $(BUILD)/pnr/seed$(SEED)/$(TOP).config
	ecppack --compress $< --bit $@

pack: $(BUILD)/$(TOP).bit
	@ls -l $<

crossings: $(BUILD)/pnr/seed$(SEED)/$(TOP).config
	$(PYTHON) tools/crossings.py --routed $(BUILD)/pnr/seed$(SEED)/routed.json \
	    --report $(BUILD)/pnr/seed$(SEED)/report.json --sdf $(BUILD)/pnr/seed$(SEED)/routed.sdf \
	    --list constraints/crossings.tsv

mutants:
	$(PYTHON) tools/mutants.py --table tests/cases/mutants.tsv run

# Everything a release needs, from an empty build folder. The four seeds run in
# the background while the simulations run, and every stage is reported at the end.
RELEASE_STAGES := lint model-test formal tb-full coverage netlist-smoke fourstate model-run

release:
	@mkdir -p $(BUILD)/release
	$(MAKE) --no-print-directory synth
	@( $(MAKE) --no-print-directory pnr > $(BUILD)/release/pnr.out 2>&1; echo $$? > $(BUILD)/release/pnr.rc ) & \
	status=0; \
	for stage in $(RELEASE_STAGES); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$stage > $(BUILD)/release/$$stage.out 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	    echo "== $$result $$stage ($$(( $$(date +%s) - start )) s)"; tail -5 $(BUILD)/release/$$stage.out; \
	done; \
	wait; \
	if [ "$$(cat $(BUILD)/release/pnr.rc)" = 0 ]; then result=PASS; else result=FAIL; status=1; fi; \
	echo "== $$result pnr"; tail -60 $(BUILD)/release/pnr.out; \
	if $(MAKE) --no-print-directory pack > $(BUILD)/release/pack.out 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	echo "== $$result pack"; tail -3 $(BUILD)/release/pack.out; \
	echo "release: $$( [ $$status = 0 ] && echo passed || echo failed)"; exit $$status

clean:
	rm -rf $(BUILD)/*

FORCE:
