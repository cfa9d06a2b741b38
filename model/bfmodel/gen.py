import argparse
import json
import os
import time

from .case import CaseRun, load_case

LINK_NAMES = "ab"


def _write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_outputs(run, outdir):
    os.makedirs(outdir, exist_ok=True)
    ring = run.ring

    for (k, link), entries in run.fb_log.items():
        lines = []
        for (second, block), status, words in entries:
            lines.append(f"F {second} {block} {status}")
            if words is not None:
                lines.extend(f"{w:010X}" for w in words)
        _write(os.path.join(outdir, f"fb_b{k}_{LINK_NAMES[link]}.txt"), lines)

    for k, frames in ring.frames.items():
        lines = []
        for frame in frames:
            lines.append(f"F {frame['second']} {frame['block']}")
            lines.extend(f"{w:08X}" for w in frame["words"])
        _write(os.path.join(outdir, f"ring_b{k}.txt"), lines)

        for port in (0, 1):
            packets = [p for p in frame_packets(frames) if p["port"] == port]
            if not packets:
                continue
            lines = []
            for packet in packets:
                payload = packet["payload"]
                lines.append(f"P {len(payload)}")
                lines.extend(payload[n:n + 32].hex().upper() for n in range(0, len(payload), 32))
            _write(os.path.join(outdir, f"pkt_b{k}_p{port}.txt"), lines)

    for k, seconds in ring.completed().items():
        for second, banks in seconds.items():
            corr = banks["correlator"]
            head = (f"C {second} {corr['bank']} {corr['epoch']} {int(corr['disturbed'])} {int(corr['intact'])} "
                    + " ".join(str(int(c)) for c in corr["counts"]))
            body = [f"{int(r)} {int(i)}" for r, i in zip(corr["real"].ravel(), corr["imag"].ravel())]
            _write(os.path.join(outdir, f"corr_b{k}_s{second}.txt"), [head] + body)
            for name, letter in (("subband", "S"), ("beamlet", "B")):
                bank = banks[name]
                head = (f"{letter} {second} {bank['bank']} {bank['epoch']} {int(bank['disturbed'])} "
                        f"{int(bank['intact'])}")
                _write(os.path.join(outdir, f"{name}_b{k}_s{second}.txt"),
                       [head] + [str(int(v)) for v in bank["value"].ravel()])
            counts = banks["counts"]
            head = (f"P {second} {counts['bank']} {counts['epoch']} {int(counts['disturbed'])} "
                    f"{int(counts['intact'])} {counts['dc_slot']} {counts['blocks'][0]} {counts['blocks'][1]} "
                    f"{banks['beamlet']['sets']:05X}")
            body = [f"{int(o)} {int(i)} {int(q)}"
                    for o, i, q in zip(counts["overflow"], counts["dc_i"], counts["dc_q"])]
            _write(os.path.join(outdir, f"counts_b{k}_s{second}.txt"), [head] + body)

    for k, writes in run.config.items():
        lines = []
        current = None
        for stamp, address, data, status in writes:
            if stamp != current:
                current = stamp
                lines.append(f"@ {stamp[0]} {stamp[1]}")
            lines.append(f"W {address:08X} {data & 0xFFFFFFFF:08X}" + ("" if status == "OK" else f" {status}"))
        _write(os.path.join(outdir, f"config_b{k}.txt"), lines)

    for k, reads in run.reads.items():
        if not reads:
            continue
        lines = []
        current = None
        for stamp, address, value in reads:
            if stamp != current:
                current = stamp
                lines.append(f"@ {stamp[0]} {stamp[1]}")
            lines.append(f"R {address:08X} {value:08X}")
        _write(os.path.join(outdir, f"reads_b{k}.txt"), lines)

    lines = [f"R {k} {second} {block} {fault['kind']}" for k, (second, block), fault in run.ring_faults]
    _write(os.path.join(outdir, "faults.txt"), lines)

    summary = {str(k): {"sat_count": board.sat_count, "crc_errors": board.crc_errors,
                        "clipped": board.clipped, "frames": len(ring.frames[k]),
                        "completed": sorted(board.completed), "input_state": board.read(0x0014)}
               for k, board in ring.boards.items()}
    with open(os.path.join(outdir, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)


def frame_packets(frames):
    return [packet for frame in frames for packet in frame["packets"]]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m bfmodel.gen")
    parser.add_argument("case")
    parser.add_argument("outdir")
    args = parser.parse_args(argv)
    start = time.time()
    run = CaseRun(load_case(args.case)).run()
    write_outputs(run, args.outdir)
    print(f"{args.case}: {run.case['blocks']} blocks, {len(run.ring.boards)} boards, "
          f"{time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
