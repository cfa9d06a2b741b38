PYTHON ?= python3
BUILD ?= build

include flow/top.mk

.PHONY: test model-test pins-test unit-test link-test plant top-test ring-test build-check timing-check model release release-criterion coverage coverage-link \
  full-length

# CI: every check below side by side (flow/run_suite.py), each with its own
# log in build/suite, the whole-design build first because it takes longest
test:
	$(PYTHON) flow/run_suite.py --python $(PYTHON)

model-test:
	cd model && $(PYTHON) -m pytest -q

pins-test:
	$(PYTHON) -m pytest -q flow/tests

unit-test:
	$(PYTHON) -m pytest -q tb/unit --ignore=tb/unit/test_link_phy.py

# The link training cases take about a minute each, so CI runs them as a
# step of their own beside the other unit testbenches.
link-test:
	$(PYTHON) -m pytest -q tb/unit/test_link_phy.py

plant:
	$(PYTHON) flow/plant_bugs.py run

top-test:
	$(PYTHON) -m pytest -q tb/top

ring-test:
	$(PYTHON) -m pytest -q tb/ring

# The CI build packs the routed design whatever its timing, so that the
# bitstream is always shown to pack; timing is judged by the release runs.
build-check:
	$(MAKE) pack TOP_PNR_FLAGS=--timing-allow-fail
	$(PYTHON) flow/check_pulse_width.py $(TOP_RUN).json --log $(TOP_RUN).log
	$(PYTHON) flow/check_hold.py $(TOP_RUN).log

# Configuration flash contents of one grade: the update image at 0 and the
# golden image, synthesized apart with IMAGE_KIND 2 and routed on the same
# seed, at 400000. A golden bitstream of an earlier release can be given as
# FLASH_GOLDEN. The check fails unless the two places hold kinds 1 and 2.
.PHONY: flash-image golden golden-synth

GOLDEN_BUILD = $(BUILD)/golden
GOLDEN_RUN = $(GOLDEN_BUILD)/pnr_s$(TOP_SPEED)_seed$(TOP_SEED)
FLASH_GOLDEN ?= $(GOLDEN_RUN).bit

flash-image: $(TOP_RUN).bit $(FLASH_GOLDEN)
	flow/flash_image.sh $(TOP_RUN).bit $(FLASH_GOLDEN) $(TOP_RUN)_flash.bin
	$(PYTHON) flow/check_flash_image.py $(TOP_RUN)_flash.bin

golden: $(GOLDEN_RUN).bit

ifneq ($(abspath $(TOP_BUILD)),$(abspath $(GOLDEN_BUILD)))
$(GOLDEN_RUN).bit: $(TOP_SOURCES) flow/synth.sh constraints/board.lpf flow/pnr.sh flow/pack.sh
	$(MAKE) pack TOP_BUILD=$(GOLDEN_BUILD) IMAGE_KIND=2
endif

golden-synth:
	$(MAKE) synth TOP_BUILD=$(GOLDEN_BUILD) IMAGE_KIND=2

timing-check: $(TOP_RUN).config
	$(PYTHON) flow/check_hold.py $(TOP_RUN).log
	$(PYTHON) flow/check_pulse_width.py $(TOP_RUN).json --log $(TOP_RUN).log --speed $(TOP_SPEED)
	$(PYTHON) flow/check_crossings.py $(TOP_RUN).json
	$(PYTHON) flow/io_budget.py $(TOP_RUN).json

# Out-of-context timing of the units changed in releases 1.2 to 1.4, grade 7,
# side by side, each against a third above its clock
.PHONY: ooc

ooc:
	flow/ooc_units.sh 7 $(BUILD)/ooc

model:
	protocol/run_models.sh
	protocol/run_models.sh --expect-fail

# Full-size results from committed files: four grade-8 seeds and four grade-7
# seeds without any allow-fail option, their checks, the golden image of each
# grade on the committed seed, the release criterion, the flash image of each
# grade, the four-state run, the netlist smoke test, every board
# case, the ring cases, line coverage, the full-length runs and the protocol
# models. After the synthesis and the simulation builds, everything runs side
# by side, RELEASE_JOBS at a time and the eight seeds beside them, longest first, each with its own log in
# build/release. A seed that misses does not stop the release, which fails when
# the committed seed or every other seed of a grade misses, or when any other
# step fails. The ring case matrix reads every bank through the control ports,
# about 37 ms of simulated time, and is left to be run by hand.
RELEASE_JOBS ?= 10
RELEASE_LOG = $(BUILD)/release
RELEASE_RING_CASES = links_lost ring_loss base grid fine mode160 quick
RELEASE_BOARD_CASES = $(shell $(PYTHON) tb/top/run_board.py --list)
FULL_RUNS = even odd slow limit fine

release:
	rm -rf $(RELEASE_LOG) && mkdir -p $(RELEASE_LOG)
	$(MAKE) -j2 synth golden-synth
	$(PYTHON) tb/top/run_board.py --build-only $(RELEASE_BOARD_CASES)
	TB_BUILD_JOBS=8 $(PYTHON) tb/ring/run_ring.py --build-only $(RELEASE_RING_CASES)
	$(PYTHON) tb/full/run_full.py --build-only $(firstword $(FULL_RUNS))
	-$(MAKE) -k -j$(RELEASE_JOBS) release-steps
	-$(call release_step,$(PYTHON) tb/full/run_full.py --report $(FULL_RUNS),full-length-report)
	-$(call release_step,$(MAKE) release-criterion,criterion)
	$(PYTHON) flow/release_summary.py $(RELEASE_LOG) $(RELEASE_NAMES) --top $(TOP_BUILD)

RELEASE_NAMES = $(RELEASE_RING_CASES:%=ring-%) $(FULL_RUNS:%=full-%) coverage $(RELEASE_BOARD_CASES:%=board-%) \
  model golden-8 golden-7 flash-image-8 flash-image-7 xprop netlist full-length-report criterion

release-steps: release-grade-8 release-grade-7 release-golden-8 release-golden-7 release-ring-links_lost \
  release-coverage $(FULL_RUNS:%=release-full-%) \
  $(filter-out release-ring-links_lost,$(RELEASE_RING_CASES:%=release-ring-%)) \
  $(RELEASE_BOARD_CASES:%=release-board-%) release-model release-flash-8 release-flash-7 release-xprop \
  release-netlist

# One step of the release: its command's output in build/release/NAME.log and
# its exit code in NAME.rc, which flow/release_summary.py reads.
release_step = $(1) > $(RELEASE_LOG)/$(2).log 2>&1; echo $$? > $(RELEASE_LOG)/$(2).rc; exit $$(cat $(RELEASE_LOG)/$(2).rc)

release-ring-%:
	$(call release_step,$(PYTHON) tb/ring/run_ring.py $*,ring-$*)

release-full-%:
	$(call release_step,$(PYTHON) tb/full/run_full.py $*,full-$*)

release-board-%:
	$(call release_step,$(PYTHON) tb/top/run_board.py $*,board-$*)

release-coverage:
	$(call release_step,$(MAKE) coverage COVERAGE_JOBS=6,coverage)

release-model:
	$(call release_step,$(MAKE) model,model)

release-flash-%: release-grade-% release-golden-%
	$(call release_step,$(MAKE) flash-image TOP_SPEED=$*,flash-image-$*)

# The golden image of a grade on the committed seed, with the checks of a
# seed, and its marker only when every step passed
release-golden-%:
	rm -f $(GOLDEN_BUILD)/pnr_s$*_seed$(TOP_SEED).checked
	$(call release_step,{ $(MAKE) pnr pack timing-check TOP_BUILD=$(GOLDEN_BUILD) IMAGE_KIND=2 TOP_SPEED=$* && \
	  touch $(GOLDEN_BUILD)/pnr_s$*_seed$(TOP_SEED).checked; },golden-$*)

release-xprop:
	$(call release_step,$(PYTHON) tb/top/run_xprop.py,xprop)

release-netlist:
	$(call release_step,$(PYTHON) tb/top/run_netlist.py --json $(TOP_BUILD)/bf_top.json,netlist)

# Both grades side by side, four seeds each on a core of their own beside the
# RELEASE_JOBS simulations; the release criterion judges them.
release-grade-%:
	-$(MAKE) -k -j4 release-seeds TOP_SPEED=$* > $(RELEASE_LOG)/grade-$*.log 2>&1

# Five full-length seconds of one board, side by side after one build: an
# even and an odd second in 200 MHz mode, one in 160 MHz mode, the even
# second with one path held at -2048 and the even second on fine scale
# codes with mantissas above 128, each about an hour. The report fails
# unless every count equals its stated value and every comparison with the
# model passes.

full-length:
	$(PYTHON) tb/full/run_full.py --build-only $(firstword $(FULL_RUNS))
	-$(MAKE) -k -j$(words $(FULL_RUNS)) $(FULL_RUNS:%=full-length-%)
	$(PYTHON) tb/full/run_full.py --report $(FULL_RUNS)

full-length-%:
	$(PYTHON) tb/full/run_full.py $*

# Every clock met on the committed seed and on at least one other of four,
# and by the golden image on the committed seed
release-criterion:
	@for speed in 8 7; do \
	    test -f $(TOP_BUILD)/pnr_s$${speed}_seed$(TOP_SEED).checked || \
	        { echo "release: committed seed $(TOP_SEED) misses on grade $$speed"; exit 1; }; \
	    test -f $(GOLDEN_BUILD)/pnr_s$${speed}_seed$(TOP_SEED).checked || \
	        { echo "release: the golden image misses on grade $$speed"; exit 1; }; \
	    others=0; \
	    for seed in 1 2 3 4; do \
	        if [ $$seed != $(TOP_SEED) ] && [ -f $(TOP_BUILD)/pnr_s$${speed}_seed$$seed.checked ]; then others=$$((others + 1)); fi; \
	    done; \
	    [ $$others -ge 1 ] || { echo "release: no other seed meets every clock on grade $$speed"; exit 1; }; \
	    echo "release: grade $$speed met on the committed seed $(TOP_SEED) and on $$others other seeds"; \
	done

release-seeds: release-seed-1 release-seed-2 release-seed-3 release-seed-4

# A seed that misses timing has no routed netlist, so only its hold report is
# checked, and the seed is still counted as failed.
release-seed-%:
	rm -f $(TOP_BUILD)/pnr_s$(TOP_SPEED)_seed$*.checked
	$(MAKE) pnr TOP_SEED=$* || { $(PYTHON) flow/check_hold.py $(TOP_BUILD)/pnr_s$(TOP_SPEED)_seed$*.log; exit 1; }
	$(MAKE) pack timing-check TOP_SEED=$*
	touch $(TOP_BUILD)/pnr_s$(TOP_SPEED)_seed$*.checked

# Line coverage of the unit, board and ring testbenches, outside CI, for
# all of them together and for the board and ring benches alone, which
# decide the result. The simulations run three at a time, the ring cases
# after the others. A ring case that fails still gives its coverage, so the
# report is made and the target then fails.
COVERAGE_JOBS ?= 3
COVERAGE_BUILD = $(abspath $(BUILD))/coverage
COVERAGE_ENV = TB_COVERAGE=1 TB_UNIT_BUILD=$(COVERAGE_BUILD)/tb_unit TB_TOP_BUILD=$(COVERAGE_BUILD)/tb_top \
  TB_RING_BUILD=$(COVERAGE_BUILD)/tb_ring
COVERAGE_TOP_CASES = readout port_resets link_resets end stale_entry mid_second_release base b_on_time b_late \
  ctrl_frames ctrl_arms ctrl_limits ctrl_reset_in_flight session_reboot \
  readout_160 port_resets_160 link_resets_160 end_160 base_160 train_in_return \
  path_stats path_stats_160 ring_skew ctrl_reset_flood ctrl_fifo_full grid_hold \
  fine fine_160 fine_power fine_hold fine_decision jump_last_block core_resets flash_update flash_interrupted
COVERAGE_RING_CASES = ring_loss base mode160 quick grid fine

coverage:
	rm -rf $(COVERAGE_BUILD)/tb_unit $(COVERAGE_BUILD)/report
	$(COVERAGE_ENV) $(PYTHON) tb/top/run_board.py --build-only $(COVERAGE_TOP_CASES)
	$(MAKE) -j$(COVERAGE_JOBS) coverage-unit coverage-link $(COVERAGE_TOP_CASES:%=coverage-top-%)
	$(COVERAGE_ENV) TB_BUILD_JOBS=3 $(PYTHON) tb/ring/run_ring.py --build-only $(COVERAGE_RING_CASES)
	status=0; $(MAKE) -k -j$(COVERAGE_JOBS) $(COVERAGE_RING_CASES:%=coverage-ring-%) || status=1; \
	$(PYTHON) flow/coverage.py --out $(COVERAGE_BUILD)/report \
	  $(COVERAGE_BUILD)/tb_unit/*/*/coverage.dat \
	  --top $(COVERAGE_TOP_CASES:%=$(COVERAGE_BUILD)/tb_top/runs/%/coverage.dat) \
	  $(COVERAGE_RING_CASES:%=$(COVERAGE_BUILD)/tb_ring/runs/%/coverage.dat) || status=1; \
	exit $$status

# The link training cases take a few minutes in Verilator, so they run as a
# job of their own beside the other unit cases.
coverage-unit:
	$(COVERAGE_ENV) $(PYTHON) -m pytest -q tb/unit --ignore=tb/unit/test_link_phy.py

coverage-link:
	$(COVERAGE_ENV) $(PYTHON) -m pytest -q tb/unit/test_link_phy.py

coverage-top-%:
	$(COVERAGE_ENV) $(PYTHON) tb/top/run_board.py $*

coverage-ring-%:
	$(COVERAGE_ENV) $(PYTHON) tb/ring/run_ring.py $*
