#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path
from types import SimpleNamespace

REPO = Path(__file__).resolve().parents[1]

# ROWS OF THE RESOURCE TABLE
# Unit, count, LUT, EBR and MULT18X18D budgets as in the specification,
# and the bf_top instances that the row holds. A reset copy named
# INSTANCE_core_copy, INSTANCE_eth_copy or INSTANCE_eth_rx_copy goes with
# its instance.
ROWS = [
    ("Link receiver, deframer, buffer (filterbank A, B, ring)", 3, 6600, 16, 0,
     ["fb_a_phy", "fb_a_deframer", "fb_a_buffer", "fb_b_phy", "fb_b_deframer", "fb_b_buffer",
      "ring_rx_phy", "ring_receiver", "sample_aligner"]),
    ("Ring adder and transmitter", 1, 1500, 2, 0, ["composer", "ring_transmitter"]),
    ("Beamformer lane and local partial delay buffer", 6, 8400, 28, 24, ["lanes", "partials"]),
    ("Correlator cell", 12, 18000, 60, 48, ["cells"]),
    ("Own sample store and fan-out", 1, 2500, 4, 0, ["cells.store", "cells.distribution"]),
    ("Power statistics", 1, 3000, 22, 16, ["subband_statistics", "beamlet_statistics"]),
    ("Overflow and DC-offset counts", 1, 2500, 0, 0, ["path_statistics"]),
    ("Gigabit port with UDP framing, requantizer", 3, 7800, 12, 2,
     ["packer", "port0_rgmii", "port1_rgmii", "control_rgmii_rx", "control_framer", "port2_rgmii"]),
    ("Control, timebase, register bus, flash, scale codes", 1, 2500, 8, 0,
     ["control_port", "registers", "core_registers", "flash", "block_timebase", "arms", "codes",
      "core_config", "session_clock"]),
    ("Top level (clocks, resets, PPS, LEDs)", None, None, None, None,
     ["", "board_clocks", "fb_a_reset", "fb_b_reset", "ring_rx_reset", "ring_tx_reset", "core_reset",
      "eth_reset", "eth_rx_reset", "core_power_on", "fb_a_watch", "fb_b_watch", "ring_rx_watch",
      "eth_rx_watch", "pll1_lock_sync", "pps_core_copy", "core_status_copy", "eth_status_copy",
      "eth_rx_status_copy"]),
]
TOP_ROW = len(ROWS) - 1
BUDGET_TOTAL = (52800, 152, 90)

COPY = re.compile(r"^(.+)_(core|eth|eth_rx)_copy$")
INSTANCE_ROW = {instance: index for index, row in enumerate(ROWS) for instance in row[5]}

COLUMNS = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4")
NOT_CELLS = ("$scopeinfo",)
CONTROL_PORTS = ("CLK", "LSR", "CE")
STAT_LINE = re.compile(r"^\s+(\d+)\s+(\S+)\s*$")
STAT_CELLS = re.compile(r"^\s+(\d+)\s+cells\s*$")
TILE = re.compile(r"^(.*?)(\.g_tile\[\d+\]\.block|\.\d+\.\d+)$")
INDEX = re.compile(r"\[\d+\]")
SOURCE = re.compile(r"^(.+?):(\d+)\.(\d+)(?:-(\d+)\.\d+)?$")


class Unparsed(Exception):
    pass


def location(source):
    """(file, first line, last line) of a yosys src entry, None if it has no line range."""
    match = SOURCE.match(source)
    if not match:
        return None
    return match.group(1), int(match.group(2)), int(match.group(4) or match.group(2))


def row_of_scope(scope):
    """Row of an instance path, from the longest mapped prefix."""
    parts = scope.split(".") if scope else []
    for length in range(len(parts), 0, -1):
        key = ".".join(parts[:length])
        if key in INSTANCE_ROW:
            return INSTANCE_ROW[key]
        match = COPY.match(key)
        if length == 1 and match and match.group(1) in INSTANCE_ROW:
            return INSTANCE_ROW[match.group(1)]
    if scope == "":
        return TOP_ROW
    raise Unparsed(f"instance {scope} has no row in the table")


def instance_key(scope):
    """The mapped prefix of a scope, for the instance table."""
    parts = scope.split(".") if scope else []
    for length in range(len(parts), 0, -1):
        key = ".".join(parts[:length])
        if key in INSTANCE_ROW or (length == 1 and COPY.match(key)):
            return key
    return "(bf_top)"


def read_stat(path):
    """Cell counts by type and the total from the yosys stat report of bf_top."""
    if not path.is_file():
        raise Unparsed(f"no stat report {path}")
    counts, total, inside = Counter(), None, False
    for line in path.read_text().splitlines():
        if line.startswith("==="):
            inside = line.strip() == "=== bf_top ==="
            continue
        if not inside:
            continue
        match = STAT_CELLS.match(line)
        if match:
            total = int(match.group(1))
            continue
        match = STAT_LINE.match(line)
        if match and total is not None:
            counts[match.group(2)] = int(match.group(1))
    if total is None or not counts:
        raise Unparsed(f"{path} has no cell counts of bf_top")
    return counts, total


class Netlist:
    def __init__(self, path):
        if not path.is_file():
            raise Unparsed(f"no netlist {path}")
        try:
            module = json.loads(path.read_text())["modules"]["bf_top"]
            self.cells = module["cells"]
            netnames = module["netnames"]
            top_source = module["attributes"]["src"]
            self.build_id = int(module["parameter_default_values"]["BUILD_ID"], 2)
        except (ValueError, KeyError, TypeError) as error:
            raise Unparsed(f"{path} is not a flattened bf_top netlist ({error!r})")

        # Scopes of the flattened hierarchy, each with the file and lines of its module
        self.scope_module = {"": location(top_source)}
        for name, cell in self.cells.items():
            if cell.get("type") == "$scopeinfo":
                module_source = cell.get("attributes", {}).get("module_src")
                self.scope_module[name] = location(module_source or "")
        if len(self.scope_module) == 1:
            raise Unparsed(f"{path} holds no scope information, so its cells cannot be placed in units")
        for scope, module in self.scope_module.items():
            if module is None:
                raise Unparsed(f"scope {scope or 'bf_top'} has no module source")
        self.file_scopes = defaultdict(list)
        for scope, (file, _, _) in self.scope_module.items():
            self.file_scopes[file].append(scope)

        self.bit_names = defaultdict(list)
        for name, net in netnames.items():
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    self.bit_names[bit].append(name)

    def scope_of(self, name):
        """Longest scope that prefixes a flattened name, "" for bf_top."""
        position = len(name)
        while True:
            position = name.rfind(".", 0, position)
            if position < 0:
                return ""
            if name[:position] in self.scope_module:
                return name[:position]

    def data_bit_scopes(self, cell):
        """For each data net bit of the cell, the scopes below bf_top that name it. Clock, enable and reset
        nets reach most units, so they are left out."""
        for port, bits in cell.get("connections", {}).items():
            if port in CONTROL_PORTS:
                continue
            for bit in bits:
                if isinstance(bit, int):
                    yield {self.scope_of(name) for name in self.bit_names[bit]} - {""}

    def connected_scopes(self, cell):
        return set().union(*self.data_bit_scopes(cell))

    def place(self, name, cell):
        """(scope, rule) for one cell; raises Unparsed when no rule decides."""
        if "type" not in cell or "attributes" not in cell:
            raise Unparsed(f"cell {name} has no type or attributes")
        scope = name if cell["type"] == "$scopeinfo" else self.scope_of(name)
        places = [place for place in map(location, cell["attributes"].get("src", "").split("|"))
                  if place and place[0] in self.file_scopes]
        owners = []
        for file, line, _ in places:
            owners += [other for other in self.file_scopes[file]
                       if self.scope_module[other][1] <= line <= self.scope_module[other][2] and other not in owners]

        if not owners:
            if scope or cell["type"] == "$scopeinfo":
                return scope, "name"
            # A top-level name without a source goes to a unit only when every
            # data net of the cell has a name in that unit's row.
            common = None
            for scopes in self.data_bit_scopes(cell):
                rows = {row_of_scope(other): other for other in scopes}
                common = rows if common is None else {row: common[row] for row in common if row in rows}
            if common and len(common) == 1:
                return common.popitem()[1], "nets"
            return "", "name"

        if scope in owners:
            return scope, "name"

        # The name is that of a net in another unit: take the scope of the source
        candidates = owners
        connected = self.connected_scopes(cell)
        steps = [
            candidates,
            [other for other in candidates
             if not scope or other == scope or other.startswith(scope + ".") or scope.startswith(other + ".")],
            [other for other in candidates if other in connected],
        ]
        for chosen in steps:
            if len({row_of_scope(other) for other in chosen}) == 1:
                return chosen[0], "source"
        raise Unparsed(f"cell {name} ({cell['type']}) from {places[0][0]} fits instances of several rows: "
                       f"{', '.join(sorted(set(candidates)))}")


def rtl_note(build_id):
    commit = f"{build_id:08x}"
    try:
        changed = subprocess.run(["git", "diff", "--name-only", commit, "--", "rtl"], cwd=REPO,
                                 capture_output=True, text=True, check=True).stdout.split()
        untracked = subprocess.run(["git", "ls-files", "--others", "--exclude-standard", "--", "rtl"], cwd=REPO,
                                   capture_output=True, text=True, check=True).stdout.split()
    except (OSError, subprocess.CalledProcessError):
        return f"commit {commit} (BUILD_ID), which this checkout cannot compare"
    changed = sorted(set(changed + untracked))
    if changed:
        return f"commit {commit} with uncommitted changes to {', '.join(changed)}"
    return f"commit {commit}"


def figure(value):
    return "-" if value is None else f"{value:,}"


def table(lines, header, rows):
    lines.append("| " + " | ".join(header) + " |")
    lines.append("|" + "---|" * len(header))
    lines.extend("| " + " | ".join(str(item) for item in row) + " |" for row in rows)
    lines.append("")


def count(folder):
    netlist = Netlist(folder / "bf_top.json")
    stat, stat_total = read_stat(folder / "utilization.txt")

    by_row = [Counter() for _ in ROWS]
    by_instance = defaultdict(Counter)
    memories = defaultdict(Counter)
    how = Counter()
    for name, cell in netlist.cells.items():
        scope, rule = netlist.place(name, cell)
        row = row_of_scope(scope)
        kind = cell["type"]
        by_row[row][kind] += 1
        how[rule] += 1
        if kind in NOT_CELLS:
            continue
        by_instance[instance_key(scope), row][kind] += 1
        if kind == "DP16KD":
            match = TILE.match(name)
            memory = match.group(1) if match else name
            memories[INDEX.sub("[*]", memory), row][memory] += 1

    # Totals against yosys stat
    totals = sum(by_row, Counter())
    if sum(totals.values()) != stat_total:
        raise Unparsed(f"{sum(totals.values())} cells placed, yosys stat counts {stat_total}")
    for kind in sorted(set(totals) | set(stat)):
        if totals[kind] != stat[kind]:
            raise Unparsed(f"{totals[kind]} {kind} placed, yosys stat counts {stat[kind]}")
    return SimpleNamespace(netlist=netlist, by_row=by_row, by_instance=by_instance, memories=memories, how=how,
                           totals=totals)


def render(result, baseline=None):
    by_row, by_instance, memories, how, totals = (result.by_row, result.by_instance, result.memories, result.how,
                                                  result.totals)
    lines = [f"Generated by `flow/resources.py` from the synthesized netlist (`flow/synth.sh`) of the RTL of "
             f"{rtl_note(result.netlist.build_id)}"
             + (f", against the netlist of commit {baseline.netlist.build_id:08x}." if baseline else "."), ""]

    def other(counter):
        return sum(number for kind, number in counter.items() if kind not in COLUMNS and kind not in NOT_CELLS)

    def lut_positions(counter):
        return counter["LUT4"] + 2 * counter["CCU2C"]

    header = ["Unit", "Count", "LUT4", "CCU2C", "LUT4 + 2 CCU2C", "LUT budget", "TRELLIS_FF", "DP16KD",
              "EBR budget", "MULT18X18D", "Multiplier budget", "TRELLIS_DPR16X4", "Other cells"]
    rows, over = [], []
    for (unit, number, luts, ebr, mult, _), counter in zip(ROWS, by_row):
        rows.append([unit, figure(number), figure(counter["LUT4"]), figure(counter["CCU2C"]),
                     figure(lut_positions(counter)), figure(luts), figure(counter["TRELLIS_FF"]),
                     figure(counter["DP16KD"]), figure(ebr), figure(counter["MULT18X18D"]), figure(mult),
                     figure(counter["TRELLIS_DPR16X4"]), figure(other(counter))])
        for label, used, budget in (("LUTs", lut_positions(counter), luts), ("EBR", counter["DP16KD"], ebr),
                                    ("multipliers", counter["MULT18X18D"], mult)):
            if budget is not None and used > budget:
                over.append(f"{unit}: {used:,} {label} against {budget:,}")
    rows.append(["Total", "", figure(totals["LUT4"]), figure(totals["CCU2C"]), figure(lut_positions(totals)),
                 figure(BUDGET_TOTAL[0]), figure(totals["TRELLIS_FF"]), figure(totals["DP16KD"]),
                 figure(BUDGET_TOTAL[1]), figure(totals["MULT18X18D"]), figure(BUDGET_TOTAL[2]),
                 figure(totals["TRELLIS_DPR16X4"]), figure(other(totals))])
    for label, used, budget in (("LUTs", lut_positions(totals), BUDGET_TOTAL[0]),
                                ("EBR", totals["DP16KD"], BUDGET_TOTAL[1]),
                                ("multipliers", totals["MULT18X18D"], BUDGET_TOTAL[2])):
        if used > budget:
            over.append(f"Total: {used:,} {label} against {budget:,}")
    table(lines, header, rows)

    others = Counter({kind: number for kind, number in totals.items() if kind not in COLUMNS and kind not in NOT_CELLS})
    lines.append("A CCU2C holds two LUTs. Distributed RAM (TRELLIS_DPR16X4) is not in the LUT figure. "
                 "Other cells: " + ", ".join(f"{number} {kind}" for kind, number in sorted(others.items())) + ".")
    lines.append("")
    lines.append(f"Each cell takes the row of the instance in its flattened name ({how['name']:,} cells). Where "
                 f"its source line lies in the module of another instance, because yosys named it after a net of "
                 f"that instance, the source line decides ({how['source']:,}). A cell named after a top-level net "
                 f"and without a source line goes to a unit only when each of its data nets has a name in that "
                 f"unit ({how['nets']:,}), otherwise it stays in the top level. The counts add up to the yosys "
                 f"`stat` report.")
    lines.append("")
    lines.append("Rows over budget: " + ("; ".join(over) if over else "none") + ".")
    lines.append("")

    if baseline:
        lines.append(f"## Change from the netlist of commit {baseline.netlist.build_id:08x}")
        lines.append("")
        kinds = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D")
        pairs = list(zip([row[0] for row in ROWS] + ["Total"], baseline.by_row + [baseline.totals],
                         by_row + [totals]))
        table(lines, ["Unit"] + [f"{kind} {when}" for kind in kinds for when in ("before", "after")],
              [[unit] + [figure(counter[kind]) for kind in kinds for counter in (before, after)]
               for unit, before, after in pairs])

    lines.append("## Instances")
    lines.append("")
    ordered = sorted(by_instance.items(), key=lambda item: (item[0][1], item[0][0]))
    table(lines, ["Instance", "Row", "LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4",
                  "Other cells"],
          [[f"`{key}`" if key != "(bf_top)" else key, row + 1, figure(counter["LUT4"]), figure(counter["CCU2C"]),
            figure(counter["TRELLIS_FF"]), figure(counter["DP16KD"]), figure(counter["MULT18X18D"]),
            figure(counter["TRELLIS_DPR16X4"]), figure(other(counter))]
           for (key, row), counter in ordered])

    lines.append("## Block RAM by memory")
    lines.append("")
    table(lines, ["Memory", "Row", "Instances", "DP16KD"],
          [[f"`{memory}`", row + 1, len(tiles), sum(tiles.values())]
           for (memory, row), tiles in sorted(memories.items(), key=lambda item: (item[0][1], item[0][0]))])
    return "\n".join(lines), over


def main(argv=None):
    parser = argparse.ArgumentParser(description="Resources of the synthesized bf_top by row of the "
                                                 "specification's resource table.")
    parser.add_argument("folder", type=Path, help="output folder of flow/synth.sh")
    parser.add_argument("--output", type=Path, default=REPO / "runs" / "resources.md")
    parser.add_argument("--baseline", type=Path, help="output folder of an earlier synthesis to compare with")
    args = parser.parse_args(argv)
    try:
        text, over = render(count(args.folder), count(args.baseline) if args.baseline else None)
    except Unparsed as error:
        print(f"resources: FAIL, {error}")
        return 1
    args.output.write_text(text)
    for line in over:
        print(f"over budget: {line}")
    print(f"resources: table written to {args.output}, {len(over)} figures over budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
