#!/bin/sh
# Placed timing of link_phy on the pins of one link: flow/link_timing/run.sh SPEED PAIRS OUTDIR
# Ten pairs take the filterbank A balls, eight the ring receive balls.
set -eu

speed=$1
pairs=$2
out=$3
mkdir -p "$out"

case "$pairs" in
    10) link=fb_a ;;
    8)  link=ring_rx ;;
    *)  echo "link_timing: no pin set for $pairs pairs" >&2; exit 2 ;;
esac

export YOSYS_MAX_THREADS=1
yosys -q -l "$out/synth.log" -p "read_verilog -DSYNTHESIS rtl/common/reset_sync.v rtl/common/sync_bits.v \
    rtl/common/async_fifo.v rtl/link/link_phy.v flow/link_timing/link_phy_top.v; \
    chparam -set PAIRS $pairs link_phy_top; \
    synth_ecp5 -nowidelut -top link_phy_top -json $out/link_phy_top.json" >/dev/null
awk '/Printing statistics/ { block = "" } { block = block $0 "\n" } END { printf "%s", block }' "$out/synth.log" |
    grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4" | awk '!seen[$0]++' > "$out/utilization.txt" || true

# PINS AND CLOCKS
# The link clock is constrained at 400 MHz so that the divided SCLK is timed
# at 200 MHz, a third above its real rate.
{
    grep -E "\"${link}_(clk|data\[[0-9]\])\"" constraints/board.lpf |
        grep -v FREQUENCY | sed -e "s/${link}_clk/link_clk/" -e "s/${link}_data/link_data/"
    echo 'FREQUENCY PORT "link_clk" 400 MHz;'
    grep -E '"clk_osc"' constraints/board.lpf | grep -v FREQUENCY | sed 's/clk_osc/clk/'
    echo 'FREQUENCY PORT "clk" 133 MHz;'
    grep -E '"pps_in"' constraints/board.lpf | sed 's/pps_in/reset/'
    grep -E '"led\[0\]"' constraints/board.lpf | sed 's/led\[0\]/trained/'
    grep -E '"led\[1\]"' constraints/board.lpf | sed 's/led\[1\]/folded/'
} > "$out/link_phy_top.lpf"

# A missed clock fails the run after its figures are printed.
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --lpf "$out/link_phy_top.lpf" \
    --json "$out/link_phy_top.json" --placer static --report "$out/report.json" \
    --log "$out/pnr.log" --quiet || status=$?

# The last two lines are the routed figures of SCLK and the core clock.
grep -E "Max frequency for clock" "$out/pnr.log" | tail -n 2 > "$out/fmax.txt" || true
if [ ! -s "$out/fmax.txt" ]; then
    echo "link_timing: no frequency report in $out/pnr.log" >&2
    exit 2
fi
cat "$out/utilization.txt" "$out/fmax.txt"
exit $status
