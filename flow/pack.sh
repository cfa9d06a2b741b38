#!/bin/sh
# Usage: flow/pack.sh [SPEED] [SEED] [OUTDIR]
set -eu

speed=${1:-8}
seed=${2:-2}
out=${3:-build/top}
run=$out/pnr_s${speed}_seed$seed

# The image kind and build of the netlist are written into the bitstream's
# header, where flow/check_flash_image.py reads them.
image=$(python3 flow/image_id.py "$out/bf_top.json")
sed "1a .comment $image" "$run.config" > "$run.image.config"

ecppack --input "$run.image.config" --bit "$run.bit"
