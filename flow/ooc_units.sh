#!/bin/sh
# Out-of-context timing of the units that releases 1.2 to 1.4 changed: flow/ooc_units.sh SPEED OUTDIR
# Exits 1 when any unit misses a clock or gives no frequency report.
set -eu

speed=$1
out=$2
mkdir -p "$out"
rtl=$(ls rtl/*/*.v | grep -v rtl/top/)
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

run() {
    name=$1
    top=$2
    clocks=$3
    shift 3
    if flow/ooc.sh "$top" "$speed" "$out/$name" "$clocks" "$@" > "$out/$name.out" 2>&1; then
        status=met
    else
        status=missed
    fi
    echo "$status" > "$out/$name.status"
    # The log gives the placer's estimate first and the routed figure last.
    count=$(echo "$clocks" | tr ',' '\n' | wc -l)
    tail -n "$count" "$out/$name/fmax.txt" 2>/dev/null | sed "s/^/$name ($status): /"
}

units="requant_packer packer_codes ring_composer register_bus control_port codes subband_power path_stats statistics
corr_cell fanout beamlet_power timebase"
for name in $units; do
    rm -f "$out/$name.status"
done

run requant_packer beamlet_packer "clk=133,eth_clk=167" $rtl &
run packer_codes packer_codes "clk=133,eth_clk=167" flow/ooc_tops/packer_codes.v $rtl &
run ring_composer ring_composer "clk=133" $rtl &
run register_bus regs_ports "ctrl_clk=33,core_clk=133,eth_clk=167" flow/ooc_tops/regs_ports.v $rtl $cells &
run control_port ctrl_port "clk=33,rx_clk=167,eth_clk=167" $rtl $cells &
run codes codes_ports "clk=133" flow/ooc_tops/codes_ports.v $rtl &
run subband_power subband_power "clk=133" $rtl $cells &
run path_stats path_stats "clk=133" $rtl &
run statistics stats_ports "clk=133" flow/ooc_tops/stats_ports.v $rtl $cells &
run corr_cell corr_cell "clk=133" $rtl &
run fanout fanout "clk=133" $rtl &
run beamlet_power beamlet_power "clk=133" $rtl &
run timebase timebase "clk=133" $rtl &
wait

failed=0
for name in $units; do
    if [ "$(cat "$out/$name.status" 2>/dev/null)" != met ]; then
        echo "ooc: $name missed a clock or gave no frequency report, see $out/$name.out" >&2
        failed=1
    fi
done
exit $failed
