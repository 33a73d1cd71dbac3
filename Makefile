# fawn-cfr build and test entry points

BUILD   ?= build
TOP     := fawn_cfr
PYTHON  ?= python3
# the committed seed, whose routed image is packed and shipped
SEED    ?= 2
SEEDS   ?= 1 2 3 4
STAGE   := BUILD=$(BUILD) $(PYTHON) tools/stage.py

PKG     := rtl/cfr_pkg.sv
RTL     := $(PKG) $(filter-out $(PKG) %_reference.sv,$(sort $(shell find rtl -name '*.sv')))
RTL_INC := $(sort $(shell find rtl -name '*.svh')) $(sort $(wildcard model/coef/*.hex))
SIMLIB  := $(wildcard sim/ecp5/models.vlt) $(sort $(wildcard sim/ecp5/*.v sim/ecp5/*.sv))
LPF     := constraints/fawn_cfr.lpf
CELLS   := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

PREPLACE := constraints/fixed_cells.py constraints/dsp_rows.py constraints/constant_drivers.py
PREROUTE := constraints/probe_routes.py
NEXTPNR_ARGS := --85k --package CABGA756 --speed 8 --placer static $(addprefix --pre-place ,$(PREPLACE)) \
                $(addprefix --pre-route ,$(PREROUTE))
# make pnr takes no options that let timing fail
PNR_FLAGS ?=

.PHONY: ci test lint model-test tb-ci tb-full tb-rate register-coverage synth device-pack pnr pnr-one pack crossings \
        fallback flash formal mutants model-run coverage netlist-smoke fourstate pulse-wrap release clean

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

# twenty seeds at the four plans and at the 56 corners of the operating range, whose
# reference corners are the plans' own runs. The missed targets of the README's known
# issues are reported as listed misses (a target, or corner:target), any other miss
# fails. Its 1120 runs of about 15 s each took 31 minutes at ten jobs.
MODEL_LISTED := evm_a evm_b 4c30@-11/-21:papr_out 4c30@-11/-21:evm_A0 4c30@-11/-21:evm_A1 \
    4c30@-11/-21:evm_B0 4c30@-11/-21:evm_B1 4c30@-21/-11:papr_out 4c30@-21/-11:evm_A0 4c30@-21/-11:evm_A1 \
    4c30@-21/-11:evm_B0 4c30@-21/-11:evm_B1 4c30@-11/-11-B0-B1:evm_A1 4c30@-21/-21-B0-B1:evm_A0 \
    4c30@-21/-21-B0-B1:evm_A1 4c30@-11/-11-A0-A1:evm_B0 4c30@-11/-11-A0-A1:evm_B1 4c30@-21/-21-A0-A1:evm_B0 \
    4c30@-21/-21-A0-A1:evm_B1 4c30@-11/-11-A0:papr_out 4c30@-11/-11-B0:papr_out 4c30@-11/-11,A+3dB:papr_out \
    4c30@-11/-11,A+3dB:evm_A1 4c30@-11/-11,A+3dB:evm_B1 4c30@-11/-11,B+3dB:papr_out \
    4c30@-11/-11,B+3dB:evm_A1 4c30@-11/-11,B+3dB:evm_B1 4c30@-21/-21,A+3dB:papr_out \
    4c30@-21/-21,A+3dB:evm_A1 4c30@-21/-21,A+3dB:evm_B1 4c30@-21/-21,B+3dB:papr_out \
    4c30@-21/-21,B+3dB:evm_A1 4c30@-21/-21,B+3dB:evm_B1 4c20@-11/-11-A0:papr_out 4c20@-11/-11-B0:papr_out \
    4c20@-11/-11,A+3dB:gap_change 4c20@-11/-11,A+3dB:gap_change_dac 4c20@-11/-11,A-3dB:gap_change_dac \
    4c20@-11/-11,B-3dB:gap_change_dac 4c20@-21/-21,A+3dB:gap_change
MODEL_JOBS ?= 8
MODEL_JSON ?=
# the 68 points inside the range, twenty seeds each, with their own listed misses (run
# record Model run: points inside the operating range). Its 1360 runs took 60 minutes at six jobs.
MODEL_INSIDE_LISTED := evm_a evm_b 4c30@-11/-16:papr_out 4c30@-11/-16:evm_B1 4c30@-16/-11:papr_out \
    4c30@-16/-11:evm_A1 4c30@-16/-11:evm_B1 4c30@-16/-16-B0-B1:evm_A0 4c30@-16/-16-B0-B1:evm_A1 \
    4c30@-16/-16-A0-A1:evm_B0 4c30@-16/-16-A0-A1:evm_B1 4c30@-21/-21-A0:papr_out 4c30@-21/-21-B0:papr_out \
    4c30@-11/-21-A0:papr_out 4c30@-11/-21-A0:share_error_B0 4c30@-11/-21-B0:papr_out 4c30@-11/-21-B0:share_error_B1 \
    4c30@-11/-21-B1:papr_out 4c30@-11/-21-B1:evm_A0 4c30@-11/-21-B1:evm_A1 4c30@-21/-11-A0:papr_out \
    4c30@-21/-11-A0:share_error_A1 4c30@-21/-11-A0:evm_B0 4c30@-21/-11-A1:papr_out 4c30@-21/-11-A1:evm_B0 \
    4c30@-21/-11-A1:evm_B1 4c30@-21/-11-B0:papr_out 4c30@-21/-11-B0:share_error_A0 4c30@-11/-21,A+3dB:papr_out \
    4c30@-11/-21,A+3dB:evm_A0 4c30@-11/-21,A+3dB:evm_A1 4c30@-11/-21,A+3dB:evm_B0 4c30@-11/-21,A+3dB:evm_B1 \
    4c30@-11/-21,A-3dB:evm_A0 4c30@-11/-21,A-3dB:evm_B1 4c30@-11/-21,B+3dB:papr_out 4c30@-11/-21,B+3dB:evm_A0 \
    4c30@-11/-21,B+3dB:evm_A1 4c30@-11/-21,B+3dB:evm_B0 4c30@-11/-21,B+3dB:evm_B1 4c30@-11/-21,B-3dB:papr_out \
    4c30@-11/-21,B-3dB:evm_A0 4c30@-11/-21,B-3dB:evm_A1 4c30@-11/-21,B-3dB:evm_B0 4c30@-11/-21,B-3dB:evm_B1 \
    4c30@-11/-11-A0,B+3dB:papr_out 4c30@-11/-11-A0,B-3dB:papr_out 4c30@-11/-11-B0,A+3dB:papr_out \
    4c30@-11/-11-B0,A-3dB:papr_out 4c20@-21/-21-A0:papr_out 4c20@-21/-21-B0:papr_out 4c20@-11/-21-A0:papr_out \
    4c20@-11/-21-A0:gap_change 4c20@-11/-21-A0:gap_change_dac 4c20@-11/-21-A0:share_error_B0 \
    4c20@-11/-21-A0:share_error_B1 4c20@-11/-21-A1:papr_out 4c20@-11/-21-A1:share_error_B1 \
    4c20@-11/-21-B0:share_error_B1 4c20@-21/-11-A0:share_error_A1 4c20@-21/-11-B0:papr_out \
    4c20@-21/-11-B0:gap_change 4c20@-21/-11-B0:gap_change_dac 4c20@-21/-11-B0:share_error_A0 \
    4c20@-21/-11-B0:share_error_A1 4c20@-21/-11-B1:papr_out 4c20@-21/-11-B1:share_error_A1 \
    4c20@-11/-21,A+3dB:papr_out 4c20@-11/-21,A-3dB:evm_A1 4c20@-11/-21,A-3dB:evm_B0 4c20@-11/-21,A-3dB:evm_B1 \
    4c20@-11/-11-A0,B+3dB:papr_out 4c20@-11/-11-A0,B+3dB:gap_change 4c20@-11/-11-A0,B-3dB:papr_out \
    4c20@-11/-11-A0,B-3dB:gap_change 4c20@-11/-11-B0,A+3dB:papr_out 4c20@-11/-11-B0,A-3dB:papr_out \
    4c20@-11/-11-B0,A-3dB:gap_change
model-run:
	$(PYTHON) tools/model_run.py --plan all --range --seeds $(shell seq 1 20) --jobs $(MODEL_JOBS) \
	    --listed-misses $(MODEL_LISTED) $(if $(MODEL_JSON),--json $(MODEL_JSON))
	$(PYTHON) tools/model_run.py --inside --seeds $(shell seq 1 20) --jobs $(MODEL_JOBS) \
	    --listed-misses $(MODEL_INSIDE_LISTED) $(if $(MODEL_JSON),--json $(basename $(MODEL_JSON))-inside.json)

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
	$(PYTHON) tb/netlist/run.py --build $(BUILD) --case reset_comp --case reset_link --case reset_ctrl

fourstate:
	$(PYTHON) tb/fourstate/run.py

# grant counters deposited near 2**32 in the top-level testbench
pulse-wrap:
	$(PYTHON) tb/unit/pulse_wrap/run.py

# formal
formal:
	$(PYTHON) formal/run.py

# synthesis
# The ABC of this Yosys aborts in abc9's &mfs on this netlist (assertion Lit >= 0),
# and Yosys then goes on with the mapping that ABC wrote before &mfs. We run abc9's
# own script with a redundancy-removal pass of &mfs (-d) ahead of the full one, which
# completes here, and the log check fails any run in which ABC stops.
ABC9_SCRIPT := +&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,{W},{D},{R},-v;&mfs,-d;&mfs

$(BUILD)/synth/$(TOP).json: FORCE
	@mkdir -p $(BUILD)/synth
	$(STAGE) synth --inputs $(RTL) $(RTL_INC) tools/synth_log_check.py --outputs $@ -- \
	    sh -c 'yosys -l $(BUILD)/synth/yosys.log -p "read_slang -D SYNTHESIS -Irtl -Imodel/coef -v $(CELLS) $(RTL) --top $(TOP); \
	    scratchpad -set abc9.script $(ABC9_SCRIPT); \
	    synth_ecp5 -top $(TOP) -nowidelut -json $@; tee -o $(BUILD)/synth/stat.txt stat" && \
	    $(PYTHON) tools/synth_log_check.py $(BUILD)/synth/yosys.log || { rm -f $@; exit 1; }'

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
	$(STAGE) pnr-seed$(SEED) --inputs $< $(LPF) $(PREPLACE) $(PREROUTE) --outputs $@ $(BUILD)/pnr/seed$(SEED)/report.json -- \
	    sh -c 'nextpnr-ecp5 $(NEXTPNR_ARGS) $(PNR_FLAGS) --seed $(SEED) --json $< --lpf $(LPF) \
	        --textcfg $@ --write $(BUILD)/pnr/seed$(SEED)/routed.json \
	        --report $(BUILD)/pnr/seed$(SEED)/report.json --detailed-timing-report \
	        --sdf $(BUILD)/pnr/seed$(SEED)/routed.sdf \
	        > $(BUILD)/pnr/seed$(SEED)/nextpnr.log 2>&1 || { tail -40 $(BUILD)/pnr/seed$(SEED)/nextpnr.log; exit 1; }'

pnr-one: $(BUILD)/pnr/seed$(SEED)/$(TOP).config

# all release seeds side by side, every one reported
pnr: synth
	@test -z "$(PNR_FLAGS)" || { echo "make pnr takes no PNR_FLAGS"; exit 1; }
	$(PYTHON) tools/check_lpf.py --netlist $(BUILD)/synth/$(TOP).json --release $(RELEASE1)
	@for s in $(SEEDS); do $(MAKE) --no-print-directory pnr-one SEED=$$s > $(BUILD)/pnr-seed$$s.out 2>&1 & done; wait
	$(PYTHON) tools/pnr_summary.py --committed $(BUILD)/pnr/seed$(SEED) $(addprefix $(BUILD)/pnr/seed,$(SEEDS))

# bitstream of the committed seed
$(BUILD)/$(TOP).bit: $(BUILD)/pnr/seed$(SEED)/$(TOP).config
	ecppack --compress $< --bit $@

pack: $(BUILD)/$(TOP).bit
	@ls -l $<

# SPI flash: the upgrade at 0 boots first and release 1.0 is the golden image.
# Flash size, SPI mode and configuration clock are assumed board figures.
FLASH            := $(BUILD)/flash
FLASH_MBIT       := 128
FLASH_PACK       := --spimode qspi --freq 38.8
GOLDEN_ADDRESS   := 0x800000
UPGRADE_USERCODE := 0x00020300
GOLDEN_USERCODE  := 0x00010000
RELEASE1         := 23e3a06
FALLBACK         := $(abspath $(BUILD))/fallback

# release 1.0 from its own commit, flow and committed seed
# Its make runs in a clean environment so that no variable given here (PNR_FLAGS,
# SEED) reaches its flow, and as plain make so that a dry run starts no place and route.
$(FALLBACK)/release1.bit: FORCE
	@commit=$$(git rev-parse --verify --quiet $(RELEASE1)^{commit}) || \
	    { echo "fallback: commit $(RELEASE1) of release 1.0 is not in this clone"; exit 1; }; \
	mkdir -p $(FALLBACK) && \
	$(STAGE) fallback-tree --outputs $(FALLBACK)/src/Makefile -- \
	    sh -c "rm -rf $(FALLBACK)/src && mkdir $(FALLBACK)/src && git archive $$commit | tar -x -C $(FALLBACK)/src"
	env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp make --no-print-directory -C $(FALLBACK)/src synth BUILD=$(FALLBACK)/build
	$(PYTHON) tools/synth_log_check.py $(FALLBACK)/build/synth/yosys.log
	env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp make --no-print-directory -C $(FALLBACK)/src pnr-one SEED=1 BUILD=$(FALLBACK)/build
	$(STAGE) fallback-pack --inputs $(FALLBACK)/build/pnr/seed1/$(TOP).config --outputs $@ -- \
	    ecppack --usercode $$(($(GOLDEN_USERCODE))) $(FLASH_PACK) $(FALLBACK)/build/pnr/seed1/$(TOP).config --bit $@

fallback: $(FALLBACK)/release1.bit
	@ls -l $<

# the committed seed of this tree, uncompressed because ecpmulti unpacks it anyway
$(FLASH)/upgrade.bit: $(BUILD)/pnr/seed$(SEED)/$(TOP).config
	@mkdir -p $(FLASH)
	$(STAGE) flash-pack --inputs $< --outputs $@ -- \
	    ecppack --usercode $$(($(UPGRADE_USERCODE))) $(FLASH_PACK) $< --bit $@

# ecpmulti of this Trellis build aborts on --golden without a third image, so
# the jump page that points a failed primary at the golden image is written here
$(FLASH)/$(TOP)_flash.bin: $(FLASH)/upgrade.bit $(FALLBACK)/release1.bit
	$(STAGE) flash-image --inputs $^ tools/flash_image.py --outputs $@ -- \
	    sh -c 'ecpmulti --flashsize $(FLASH_MBIT) --input $(FLASH)/upgrade.bit --input $(FALLBACK)/release1.bit \
	        --address $(GOLDEN_ADDRESS) --output $@ > $(FLASH)/ecpmulti.log 2>&1 || { cat $(FLASH)/ecpmulti.log; exit 1; }; \
	        $(PYTHON) tools/flash_image.py jump $@ --flash-size $(FLASH_MBIT) --golden-address $(GOLDEN_ADDRESS)'

flash: $(FLASH)/$(TOP)_flash.bin
	$(PYTHON) tools/flash_image.py check $< --flash-size $(FLASH_MBIT) \
	    --primary $(FLASH)/upgrade.bit --primary-usercode $(UPGRADE_USERCODE) --primary-rtl rtl/ctrl/ctrl_regs.sv \
	    --golden $(FALLBACK)/release1.bit --golden-address $(GOLDEN_ADDRESS) --golden-usercode $(GOLDEN_USERCODE) \
	    --golden-rtl $(FALLBACK)/src/rtl/ctrl/ctrl_regs.sv

crossings: $(BUILD)/pnr/seed$(SEED)/$(TOP).config
	$(PYTHON) tools/crossings.py --routed $(BUILD)/pnr/seed$(SEED)/routed.json \
	    --report $(BUILD)/pnr/seed$(SEED)/report.json --sdf $(BUILD)/pnr/seed$(SEED)/routed.sdf \
	    --list constraints/crossings.tsv

mutants:
	$(PYTHON) tools/mutants.py --table tests/cases/mutants.tsv run

# Release 1.0's RTL and testbench from its commit against this tree, same stimulus, every DAC word.
# The first link-up after the composite domain leaves reset may anchor on another frame than release
# 1.0's, since the phase meter now waits for a window that began after that reset, and its words are
# not compared (tools/rtl_compare.py). long_traffic is one such link-up, so the three relink cases
# carry the comparison of link-ups that both trees anchor on the same frame.
rtl-compare:
	$(PYTHON) tools/rtl_compare.py --release $(RELEASE1) --case long_traffic --case phase_sweep \
	    --case dropout_relink --case second_dropout --case reset_link --build $(BUILD)/rtlcmp --jobs 4

# Everything a release needs, from an empty build folder. The four seeds and the
# fallback run in the background while the simulations run, and every stage is
# reported at the end.
RELEASE_STAGES := lint model-test formal tb-full coverage netlist-smoke fourstate pulse-wrap model-run rtl-compare

release:
	@mkdir -p $(BUILD)/release
	$(MAKE) --no-print-directory synth
	@( $(MAKE) --no-print-directory pnr > $(BUILD)/release/pnr.out 2>&1; echo $$? > $(BUILD)/release/pnr.rc ) & \
	( $(MAKE) --no-print-directory fallback > $(BUILD)/release/fallback.out 2>&1; echo $$? > $(BUILD)/release/fallback.rc ) & \
	status=0; \
	for stage in $(RELEASE_STAGES); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$stage > $(BUILD)/release/$$stage.out 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	    echo "== $$result $$stage ($$(( $$(date +%s) - start )) s)"; tail -5 $(BUILD)/release/$$stage.out; \
	done; \
	wait; \
	if [ "$$(cat $(BUILD)/release/pnr.rc)" = 0 ]; then result=PASS; else result=FAIL; status=1; fi; \
	echo "== $$result pnr"; tail -60 $(BUILD)/release/pnr.out; \
	if [ "$$(cat $(BUILD)/release/fallback.rc)" = 0 ]; then result=PASS; else result=FAIL; status=1; fi; \
	echo "== $$result fallback"; tail -5 $(BUILD)/release/fallback.out; \
	if $(MAKE) --no-print-directory pack > $(BUILD)/release/pack.out 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	echo "== $$result pack"; tail -3 $(BUILD)/release/pack.out; \
	if [ "$$(cat $(BUILD)/release/pnr.rc)" != 0 ] || [ "$$(cat $(BUILD)/release/fallback.rc)" != 0 ]; then \
	    echo "flash: not assembled, because pnr or fallback failed" > $(BUILD)/release/flash.out; result=FAIL; status=1; \
	elif $(MAKE) --no-print-directory flash > $(BUILD)/release/flash.out 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	echo "== $$result flash"; tail -12 $(BUILD)/release/flash.out; \
	echo "release: $$( [ $$status = 0 ] && echo passed || echo failed)"; exit $$status

clean:
	rm -rf $(BUILD)/*

FORCE:
