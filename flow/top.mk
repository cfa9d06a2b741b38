TOP_BUILD = $(BUILD)/top
TOP_SOURCES = $(wildcard rtl/*/*.v)
TOP_SPEED ?= 8
# The committed seed. Seed 1 misses fb_b on grade 7 at commit 3e6e20a, and
# seed 2 meets every clock on both grades (runs/pnr-grade7.md).
TOP_SEED ?= 2
TOP_RUN = $(TOP_BUILD)/pnr_s$(TOP_SPEED)_seed$(TOP_SEED)
# IMAGE_ID kind: 1 for the update image, 2 for the golden image
IMAGE_KIND ?= 1
ECP5_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v

# The yosys cell library has DP16KD only in its simulation models, so lint
# takes the project's model of it instead.
LINT_MODELS = tb/sim_models/dp16kd.v

.PHONY: lint synth pnr pack placement

lint:
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module bf_top flow/lint.vlt $(ECP5_CELLS) $(LINT_MODELS) \
	    $(TOP_SOURCES)

synth: $(TOP_BUILD)/bf_top.json

$(TOP_BUILD)/bf_top.json: $(TOP_SOURCES) flow/synth.sh
	flow/synth.sh $(TOP_BUILD) $(IMAGE_KIND)

# A first run that must finish despite failing timing is made with
# TOP_PNR_FLAGS=--timing-allow-fail, which pnr.sh writes into the log.
pnr: $(TOP_RUN).config

$(TOP_RUN).config: $(TOP_BUILD)/bf_top.json constraints/board.lpf flow/pnr.sh
	flow/pnr.sh $(TOP_SPEED) $(TOP_SEED) $(TOP_BUILD) $(TOP_PNR_FLAGS)

pack: $(TOP_RUN).bit

$(TOP_RUN).bit: $(TOP_RUN).config flow/pack.sh
	flow/pack.sh $(TOP_SPEED) $(TOP_SEED) $(TOP_BUILD)

placement: $(TOP_RUN).config
	$(PYTHON) flow/placement_png.py $(TOP_RUN).json $(TOP_RUN).png
