#!/usr/bin/env python3
"""Summary of a release run: one line for each step that `make release` names,
with its exit code from build/release/NAME.rc and the last line of its log,
and one line for each place-and-route seed of both grades.

Fails when a named step has no exit code (it did not run or did not finish),
when an exit code is not a number or is not zero, or when a log is missing."""
import argparse
import sys
from pathlib import Path


def last_line(log):
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    return lines[-1][:110] if lines else "(empty log)"


def summarize(folder, names, top=None):
    """Returns (lines, failures) for the steps in names under folder."""
    lines, failures = [], 0
    for name in names:
        rc_file, log = folder / f"{name}.rc", folder / f"{name}.log"
        if not rc_file.exists():
            lines.append(f"FAIL {name}: no exit code, the step did not run or did not finish")
            failures += 1
            continue
        text = rc_file.read_text().strip()
        if not text.isdigit():
            lines.append(f"FAIL {name}: exit code {text!r} is not a number")
            failures += 1
            continue
        tail = last_line(log) if log.exists() else None
        if tail is None:
            lines.append(f"FAIL {name}: exit code {text} but no log")
            failures += 1
        elif int(text) != 0:
            lines.append(f"FAIL {name}: exit code {text}: {tail}")
            failures += 1
        else:
            lines.append(f"pass {name}: {tail}")
    if top is not None:
        for speed in (8, 7):
            for seed in (1, 2, 3, 4):
                run = top / f"pnr_s{speed}_seed{seed}"
                if Path(f"{run}.checked").exists():
                    state = "met, packed, checks passed"
                elif Path(f"{run}.bit").exists():
                    state = "met and packed, a check failed"
                elif Path(f"{run}.log").exists():
                    state = "missed timing or did not route"
                else:
                    state = "not run"
                lines.append(f"seed grade {speed} seed {seed}: {state}")
    return lines, failures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("names", nargs="+")
    parser.add_argument("--top", type=Path, help="the place-and-route folder, for the seed lines")
    args = parser.parse_args(argv)
    if not args.folder.is_dir():
        print(f"FAIL: no release folder {args.folder}")
        return 1
    lines, failures = summarize(args.folder, args.names, args.top)
    print("\n".join(lines))
    print(f"release: {len(args.names) - failures} steps passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
