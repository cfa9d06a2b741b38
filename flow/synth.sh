#!/bin/sh
# Usage: flow/synth.sh [OUTDIR] [IMAGE_KIND]
set -eu

out=${1:-build/top}
kind=${2:-1}
mkdir -p "$out"

# BUILD_ID takes the first eight hex digits of the checked-out commit
build_id=$(git rev-parse --short=8 HEAD 2>/dev/null || echo 0)

# Yosys runs on one thread, because one of its worker threads overflowed its
# stack in CI (a segmentation fault in synth_ecp5) on sources that synthesize
# on other runs.
export YOSYS_MAX_THREADS=1

yosys -q -l "$out/synth.log" -p "
    read_verilog -DSYNTHESIS $(echo rtl/*/*.v);
    chparam -set BUILD_ID 32'h$build_id bf_top;
    chparam -set IMAGE_KIND 8'd$kind bf_top;
    synth_ecp5 -nowidelut -top bf_top -json $out/bf_top.json;
    tee -q -o $out/utilization.txt stat"
