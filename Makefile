SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

BUILD   ?= build
PYTHON  ?= python3
JOBS    ?= 4
SEED    ?= 3
SEEDS   ?= 1 2 3 4

CORE_PKG   := $(sort $(wildcard rtl/core/*_pkg.sv rtl/core/*/*_pkg.sv))
CORE_SRC   := $(CORE_PKG) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/core/*.sv rtl/core/*/*.sv)))
BEHAV_SRC  := $(sort $(wildcard rtl/tech/behavioural/*.sv))
ECP5_SRC   := $(sort $(wildcard rtl/tech/ecp5/*.sv))
FPGA_SRC   := $(sort $(wildcard rtl/fpga/*.sv))

CI_CASES   := hash_mode spill_all_partitions set_full_below_threshold last_row_first_drained_set \
              last_rows_spill crc_replay straddle_switch two_queries host_abort_then_query \
              sram_double_abort rx_reset_epoch_reuse pipeline_two_set_stall same_set_write_back \
              engine_reset_then_query sram_reset_then_query tx_reset_then_query xoff_drift \
              rx_clock_loss_then_query poll_across_abort poll_across_engine_reset first_access_after_resets \
              sram_double_late_abort usb_reset_during_ingest usb_reset_during_merge usb_reset_keeps_cause \
              partition_every_way partition_stash_set_full partition_stash_same_key partition_new_key_repeats \
              monitor_windows register_map lane_skew_training lane_slip_overflow trace_switch \
              hash_stride_first_build_refused hash_id_type_keys \
              having_count_spill having_sum_signed having_all_filtered having_between_queries having_abort_merge \
              having_usb_reset having_host_abort_merge \
              link_wait_rx_skew link_wait_rx_silent link_wait_failed_lane link_wait_clock_stop_training \
              link_wait_rx_late link_wait_rx_edge link_wait_tx_dead_receiver link_wait_tx_xoff \
              link_wait_tx_host_abort link_wait_off_late_board \
              host_arm_abort_while_active \
              line_error_d22_3_disparity line_error_d19_3_disparity line_error_trailer_reserved \
              line_error_trailer_count line_error_k29_7_payload line_error_k27_7_payload \
              line_error_start_column line_error_end_column \
              egress_resend_ack_overlap egress_abort_host egress_abort_return_lost egress_abort_rx_reset \
              egress_abort_sram_reset egress_cut_engine_reset egress_cut_tx_reset
LONG_CASES := spill_64_runs

.PHONY: all ci lint checks command-words-build command-words model-test unit sim sim-long having-abort-sweep rate-runs refusal-study coverage four-state gate-smoke equiv fpga-sim synth pnr pack pack-check pnr-seeds merge-ooc ingress-ooc mutations model release clean

all: ci

# LINT
lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module groupby_core lint/waivers.vlt \
	  $(CORE_SRC) $(BEHAV_SRC)

# STATIC CHECKS
# Constraints and flow settings against their sources first, because they take seconds
# and a planted fault in them runs only this target.
checks:
	mkdir -p $(BUILD)/checks
	flow/check_lpf_source
	flow/check_clocks constraints/groupby_fpga_top.lpf
	flow/check_floorplan
	flow/check_pnr_settings
	flow/check_pnr_watch
	flow/check_core_primitives
	flow/check_cdc_sources $(CORE_SRC) $(BEHAV_SRC)
	yosys -q -c flow/top_ports.tcl -- $(BUILD)/checks/top_ports.json
	flow/check_pins constraints/groupby_fpga_top.lpf $(BUILD)/checks/top_ports.json
	flow/check_banks constraints/groupby_fpga_top.lpf $(BUILD)/checks/top_ports.json
	flow/check_ram_tiling
	registers/generate --check $(BUILD)/checks/registers
	$(MAKE) --no-print-directory command-words-build SW_BUILD=$(BUILD)/checks/sw

# REGISTER MAP
# The C test builds the command words of one write and one read with the firmware's
# header. After the cases, they must equal the words that the register_map case sent
# through the USB FIFO chip model. The checks and sim stages of CI run side by side, so
# each builds the test in a folder of its own.
SW_BUILD ?= $(BUILD)/sw
command-words-build:
	mkdir -p $(SW_BUILD)
	gcc -std=c99 -Wall -Wextra -Werror -pedantic -Isw/include -o $(SW_BUILD)/command_words sw/test/command_words.c
	$(SW_BUILD)/command_words > $(SW_BUILD)/command_words.txt

command-words: command-words-build
	sw/test/compare_command_words $(SW_BUILD)/command_words.txt $(BUILD)/cases/register_map/run.log

# MODEL
model-test:
	$(PYTHON) -m pytest -q tests/model

model:
	model/murphi/run.sh $(BUILD)/murphi

# Set-full refusals below the threshold, 10,000 key sets a family (runs/refusal_study.md)
refusal-study:
	$(PYTHON) -m model.refusal_study --trials 10000 --seed 1 --jobs 4

# UNIT TESTBENCHES
# Side by side, the longest first. Each keeps its log in $(BUILD)/unit_logs, and the
# target fails if any of them fails.
UNIT_JOBS  ?= 4
UNIT_ORDER := partition egress ingress merge trace monitor cdc sram sort hash
UNIT_FOUND := $(sort $(patsubst tb/unit/%/run,%,$(wildcard tb/unit/*/run)))
UNITS      := $(filter $(UNIT_FOUND),$(UNIT_ORDER)) $(filter-out $(UNIT_ORDER),$(UNIT_FOUND))
unit:
	@logs=$(BUILD)/unit_logs
	rm -rf $$logs
	mkdir -p $$logs
	for unit in $(UNITS); do
	  ( start=$$(date +%s)
	    status=0
	    BUILD=$(abspath $(BUILD)) tb/unit/$$unit/run > $$logs/$$unit.log 2>&1 || status=$$?
	    echo "$$status $$(( $$(date +%s) - start ))" > $$logs/$$unit.result ) &
	  while [ "$$(jobs -rp | wc -l)" -ge $(UNIT_JOBS) ]; do wait -n || true; done
	done
	wait
	for unit in $(UNITS); do
	  if read -r status seconds < $$logs/$$unit.result 2>/dev/null && [ "$$status" = 0 ]; then
	    echo "PASS $$unit ($$seconds s)"
	  else
	    echo "FAIL $$unit (exit $${status:-none}, $${seconds:-?} s), last lines of $$logs/$$unit.log:"
	    tail -n 15 $$logs/$$unit.log | sed 's/^/    /'
	  fi
	done | tee $$logs/summary.txt
	! grep -q '^FAIL' $$logs/summary.txt

# TOP-LEVEL CASES
sim:
	tb/run_cases $(JOBS) $(CI_CASES)
	$(MAKE) --no-print-directory command-words

sim-long:
	tb/run_cases $(JOBS) $(LONG_CASES)

# Host ABORT after each record batch of the filtered spill query of having_abort_sweep,
# each against the bounds of the end-of-query frame, JOBS at a time (default 3, about
# 2 minutes); outside CI (runs/having_gaps.md)
having-abort-sweep:
	BUILD=$(BUILD) tb/having_abort_sweep $(if $(filter command line environment,$(origin JOBS)),$(JOBS),3)

# Line coverage of rtl/core over the CI cases against the 90% bar (runs/coverage.md)
coverage:
	BUILD=$(BUILD) tb/coverage/run 3 $(CI_CASES)

# Four-state run of the core from reset, idle, on the elaborated design (runs/coverage.md)
four-state:
	BUILD=$(BUILD) tb/fourstate/run

# Full-length rate runs, each against its bar or, on skewed keys, measured with the unit
# that limits it, recorded in runs/rate_runs.md
rate-runs:
	BUILD=$(BUILD) tb/rate_runs

# GATE-LEVEL SMOKE TEST
# Top-level cases on the synth_ecp5 netlist of groupby_core, or with GATE_NETLIST=generic
# on its generic gate netlist (runs/gate_smoke.md)
GATE_CASES   ?= hash_mode spill_all_partitions
GATE_NETLIST ?= ecp5
gate-smoke:
	GATE_NETLIST=$(GATE_NETLIST) BUILD=$(BUILD) flow/gate_smoke $(GATE_CASES)

# PIN-LEVEL SIMULATION
# groupby_fpga_top at its pins with the ECP5 models of tb/fpga: the models' unit test,
# hash_mode, spill_all_partitions and rx_reset_epoch_reuse against the model, the SRAM
# pad delays and the USB clock lag on either side of each limit, and the planted faults
# in the models and the top (doc/fpga_sim.rst, runs/fpga_sim.md, runs/usb_hold.md)
fpga-sim:
	BUILD=$(BUILD) JOBS=$(JOBS) tb/fpga/run all

# EQUIVALENCE
# The library moves of 84e3123 against the RTL before them (runs/equivalence.md).
EQUIV_GOLD := 6e04cba
EQUIV_GATE := 84e3123

equiv:
	export BUILD=$(BUILD) GATE_COMMIT=$(EQUIV_GATE)
	flow/equiv_check $(EQUIV_GOLD) reset_control flow/equiv/reset_control.pairs
	flow/equiv_check $(EQUIV_GOLD) ingress_link flow/equiv/ingress_link.pairs
	flow/equiv_check $(EQUIV_GOLD) partition flow/equiv/partition.pairs
	flow/equiv_check $(EQUIV_GOLD) sram_controller
	EQUIV_OPTIONS="-G DATA_BITS=64" flow/equiv_check $(EQUIV_GOLD) secded_decode
	for widths in "198 9" "160 9" "64 8"; do
	  set -- $$widths
	  EQUIV_OPTIONS="-G DATA_BITS=$$1 -G CHECK_BITS=$$2" flow/equiv_check $(EQUIV_GOLD) secded_predecode
	done

# FPGA FLOW
# Stages are redone when the content of their inputs changes, not their dates.
FPGA       := $(BUILD)/fpga
SYNTH_IN   := $(CORE_SRC) $(ECP5_SRC) $(FPGA_SRC) flow/synth.tcl flow/ecp5_cells.sv

synth:
	mkdir -p $(FPGA)
	hash=$$(cat $(SYNTH_IN) | sha256sum | cut -c1-16)
	if [ -f $(FPGA)/groupby_fpga_top.json ] && [ "$$(cat $(FPGA)/synth.hash 2>/dev/null)" = "$$hash" ]; then
	  echo "synthesis is up to date ($$hash)"
	else
	  rm -f $(FPGA)/synth.hash
	  BUILD=$(BUILD) flow/synth
	  echo "$$hash" > $(FPGA)/synth.hash
	fi

# Sign-off place and route: fails when any clock misses its frequency. It is not part of
# CI and is rerun with pnr-seeds after every netlist change that lands and at a release.
pnr: synth
	status=0
	BUILD=$(BUILD) flow/pnr $(SEED) || status=$$?
	if [ -f $(FPGA)/seed$(SEED)/groupby_fpga_top_routed.json ]; then
	  $(PYTHON) flow/placement_png $(FPGA)/seed$(SEED)/groupby_fpga_top_routed.json $(FPGA)/seed$(SEED)/placement.png
	fi
	exit $$status

pnr-seeds: synth
	pids=""
	for seed in $(SEEDS); do BUILD=$(BUILD) flow/pnr $$seed > $(FPGA)/pnr_seed$$seed.out 2>&1 & pids="$$pids $$!"; done
	status=0
	for pid in $$pids; do wait $$pid || status=1; done
	$(PYTHON) flow/timing_summary $(foreach seed,$(SEEDS),$(FPGA)/seed$(seed)/report.json)
	exit $$status

pack: pnr
	BUILD=$(BUILD) flow/pack $(SEED)

# CI's fpga stage: synthesis of the whole design, nextpnr's packer with the pin
# constraints, the floorplan hook on the packed netlist and the USB input cells.
# Nothing is placed or routed.
pack-check: synth
	BUILD=$(BUILD) flow/check_pack
	BUILD=$(BUILD) flow/check_floorplan_fit
	BUILD=$(BUILD) flow/check_usb_inputs

# Merge unit alone, out of context on seeds 1 to 6, OOC_JOBS side by side: fails when
# a seed misses the unit target (runs/merge_ooc.md). Not part of CI.
OOC_JOBS ?= 3
merge-ooc:
	BUILD=$(BUILD) OOC_JOBS=$(OOC_JOBS) flow/ooc_merge

# Ingress link alone, out of context on seeds 1 to 6: fails when a seed misses 200 MHz
# on clk_rx_word or 66.7 MHz on clk_engine (runs/links_ooc.md). Not part of CI.
ingress-ooc:
	BUILD=$(BUILD) OOC_JOBS=$(OOC_JOBS) flow/ooc_ingress

# PLANTED FAULTS
MUTATION_JOBS      ?= 3
MUTATION_CASE_JOBS ?= 2
mutations:
	$(PYTHON) tests/mutations/run.py --work $(abspath $(BUILD))/mutations \
	  --jobs $(MUTATION_JOBS) --case-jobs $(MUTATION_CASE_JOBS)

# CONTINUOUS INTEGRATION
ci:
	tests/run_ci.sh

# Every result from committed files: CI, the Murphi models, the refusal study, the long
# case, the HAVING abort sweep, the full-length rate runs, coverage, the four-state run,
# the gate-level smoke test, the equivalence checks, the pin-level simulation, the merge
# unit out of context, the sign-off place and route of every seed beside them, and the
# bitstream of the committed seed.
release:
	BUILD=$(BUILD) SEED=$(SEED) PYTHON=$(PYTHON) flow/release
