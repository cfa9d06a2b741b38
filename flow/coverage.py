#!/usr/bin/env python3
"""Merges Verilator line coverage of the testbenches and tabulates the RTL lines covered."""
import argparse
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = "# SystemC::Coverage"
POINT = re.compile(r"^C '(.*)' (\d+)$")
ANNOTATED = re.compile(r"^([ %~])(\d+) ")
TOTAL = re.compile(r"^Total coverage \((\d+)/(\d+)\)")
HIERARCHY = re.compile("\x01h\x02[^\x01']*")


class CoverageError(Exception):
    pass


def point_files(path):
    """Source files named by the points of one coverage file, with their point counts."""
    if not path.is_file():
        raise CoverageError(f"{path}: no such coverage file")
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CoverageError(f"{path}: cannot be read ({error})")
    if not lines or not lines[0].startswith(HEADER):
        first = repr(lines[0][:60]) if lines else "empty"
        raise CoverageError(f"{path}: not a Verilator coverage file (first line {first})")
    files = Counter()
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        found = POINT.match(line)
        if not found:
            raise CoverageError(f"{path}:{number}: unparsed line {line[:80]!r}")
        fields = dict(item.split("\x02", 1) for item in found.group(1).split("\x01") if "\x02" in item)
        if "f" not in fields or "l" not in fields:
            raise CoverageError(f"{path}:{number}: point without file or line")
        files[fields["f"]] += 1
    return files


def under(path, folder):
    try:
        Path(path).resolve().relative_to(folder)
        return True
    except ValueError:
        return False


def annotated_lines(path, source):
    """Lines of one annotated file that carry a count, and how many of them ran, fully or in part."""
    text = path.read_text().splitlines()
    body = [line for line in text if not line.startswith("//      // verilator_coverage")]
    expected = len(source.read_text().splitlines())

    # The annotation ends on one blank line more than its source.
    if len(body) == expected + 1 and not body[-1].strip():
        body.pop()
    if len(body) != expected:
        raise CoverageError(f"{path}: {len(body)} annotated lines for {expected} source lines of {source}")
    total = covered = partial = 0
    for line in body:
        found = ANNOTATED.match(line)
        if found:
            total += 1
            covered += found.group(1) != "%"
            partial += found.group(1) == "~"
        elif line[:8].strip():
            raise CoverageError(f"{path}: unparsed annotation {line[:60]!r}")
    return total, covered, partial


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CoverageError(f"{' '.join(command)} exited with {result.returncode}:\n{result.stderr[-2000:]}")
    return result.stdout


def merge(files, out, rtl, threshold, title=None):
    """Merges one set of runs into out and returns its table lines and whether its total meets threshold."""
    # INPUTS
    sources = set()
    for path in files:
        named = point_files(path)
        if not any(under(name, rtl) for name in named):
            raise CoverageError(f"{path}: no coverage point in an RTL file under {rtl}")
        sources.update(named)
    rtl_sources = sorted(name for name in sources if under(name, rtl))
    names = Counter(Path(name).name for name in sources)
    clashes = sorted(name for name, count in names.items() if count > 1)
    if clashes:
        raise CoverageError(f"source files share a name, so their annotations would overwrite each other: {clashes}")
    if shutil.which("verilator_coverage") is None:
        raise CoverageError("verilator_coverage is not installed")

    # MERGE AND ANNOTATE
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    # The hierarchy is taken out of every point before the merge, because the
    # same statement has one point for each testbench that reaches it, and
    # verilator_coverage would count a line run by one testbench and missed by
    # another as partly covered.
    flat = out / "flat"
    flat.mkdir()
    copies = []
    for number, path in enumerate(files):
        copy = flat / f"{number}.dat"
        copy.write_text(HIERARCHY.sub("", path.read_text()))
        copies.append(str(copy))
    merged = out / "merged.dat"
    run(["verilator_coverage", "--write", str(merged)] + copies)
    annotated = out / "annotated"
    printed = run(["verilator_coverage", "--annotate", str(annotated), "--annotate-all", "--annotate-min", "1",
                   str(merged)])
    tool_total = next((line for line in printed.splitlines() if TOTAL.match(line)), None)
    if tool_total is None:
        raise CoverageError(f"verilator_coverage printed no total:\n{printed[-1000:]}")

    # TABLE
    rows = []
    for name in rtl_sources:
        path = annotated / Path(name).name
        if not path.exists():
            raise CoverageError(f"{name}: verilator_coverage wrote no annotated copy")
        lines, covered, partial = annotated_lines(path, Path(name))
        rows.append((Path(name).resolve().relative_to(rtl.parent).as_posix(), lines, covered, partial))
    if not sum(row[1] for row in rows):
        raise CoverageError("the merged coverage holds no RTL line")
    unseen = sorted(path.relative_to(rtl.parent).as_posix() for path in rtl.rglob("*.v")
                    if str(path.resolve()) not in {str(Path(name).resolve()) for name in rtl_sources})

    width = max(len(row[0]) for row in rows)
    text = [title, ""] if title else []
    text.append(f"{'file':<{width}}  {'lines':>6}  {'covered':>7}  {'partial':>7}  {'percent':>7}")
    for name, lines, covered, partial in rows:
        text.append(f"{name:<{width}}  {lines:>6}  {covered:>7}  {partial:>7}  {percent(covered, lines):>7}")
    lines = sum(row[1] for row in rows)
    covered = sum(row[2] for row in rows)
    partial = sum(row[3] for row in rows)
    text.append(f"{'total':<{width}}  {lines:>6}  {covered:>7}  {partial:>7}  {percent(covered, lines):>7}")
    text.append("")
    below = [f"{row[0]} {percent(row[2], row[1])}" for row in rows if row[2] < threshold / 100 * row[1]]
    text.append(f"files below {threshold:g}%: " + (", ".join(below) if below else "none"))
    text.append("RTL files without coverage points: " + (", ".join(unseen) if unseen else "none"))
    text.append(f"coverage files merged: {len(files)}")
    text.append(f"verilator_coverage, all sources and points: {tool_total}")
    met = covered >= threshold / 100 * lines
    text.append(f"RTL lines covered {percent(covered, lines)}, {'meets' if met else 'below'} {threshold:g}%")
    return text, met


def report(files, out, rtl, threshold, top=()):
    """Tabulates every run together and, when top-level runs are named, those alone. The top-level figure
    then decides the result, because the 90% applies to the top-level testbenches."""
    rtl = rtl.resolve()
    top = list(top)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    text, met = merge(list(files) + top, out / "all", rtl, threshold,
                      "ALL TESTBENCHES" if top else None)
    if top:
        top_text, met = merge(top, out / "top", rtl, threshold, "TOP-LEVEL TESTBENCHES")
        text += ["", ""] + top_text
    (out / "summary.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return met


def percent(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Line coverage of the RTL from Verilator coverage files")
    parser.add_argument("files", nargs="*", type=Path, help="coverage.dat of each unit run")
    parser.add_argument("--top", nargs="+", type=Path, default=[],
                        help="coverage.dat of each board and ring run, also tabulated alone")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "coverage" / "report")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--threshold", type=float, default=90.0, help="percent of RTL lines the total must reach")
    args = parser.parse_args(argv)
    try:
        if not args.files and not args.top:
            raise CoverageError("no coverage file given")
        met = report(args.files, args.out, args.rtl, args.threshold, args.top)
    except CoverageError as error:
        print(f"coverage: {error}", file=sys.stderr)
        return 1
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
