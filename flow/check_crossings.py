#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from check_pulse_width import Clocks, Netlist, parameter, read_lpf, speed_folder

ROOT = Path(__file__).resolve().parents[1]
DUMP_SCRIPT = ROOT / "flow" / "crossing_delays.py"
SYNC0 = re.compile(r"_sync0(\[\d+\])?$|_sync0_TRELLIS_FF_Q(_\d+)?$")
DEVICES = {
    "lfe5u_25f": "--25k", "lfe5u_45f": "--45k", "lfe5u_85f": "--85k",
    "lfe5um_25f": "--um-25k", "lfe5um_45f": "--um-45k", "lfe5um_85f": "--um-85k",
    "lfe5um5g_25f": "--um5g-25k", "lfe5um5g_45f": "--um5g-45k", "lfe5um5g_85f": "--um5g-85k",
}

# Clock sources of the board and the domains of the clock plan. A PLL output
# is named by the instance and its pin.
DOMAINS = {
    "fb_a_clk": "fb_a",
    "fb_b_clk": "fb_b",
    "ring_rx_clk": "ring_rx",
    "eth2_rxc": "eth_rx",
    "clk_osc": "ctrl",
    "pll0.CLKOP": "ring_tx",
    "pll0.CLKOS": "core",
    "pll1.CLKOP": "eth",
    "pll1.CLKOS": "eth",
}

# The lock output of a PLL is a source of its own, asynchronous to every domain.
LOCKS = {
    "pll0.LOCK": "PLL0 lock",
    "pll1.LOCK": "PLL1 lock",
}

# nextpnr gives the global clock network no delay, so the skew of each
# clock tree is taken as this assumed figure.
GLOBAL_SKEW = 0.5
HARD_SOURCES = ("TRELLIS_IO", "EHXPLLL", "IOLOGIC", "SIOLOGIC", "DP16KD", "MULT18X18D", "ALU54B", "DCUA", "EXTREFB")
CONSTANTS = {"$PACKER_GND": 0, "$PACKER_VCC": 1}
LUT_INPUTS = ("A", "B", "C", "D")


# CROSSING TABLE
def section(lines, title, path):
    start = next((index for index in range(len(lines) - 1)
                  if lines[index].strip() == title and re.fullmatch(r"-{3,}", lines[index + 1].strip())), None)
    if start is None:
        raise ValueError(f"{path}: no {title} section")
    end = next((index for index in range(start + 2, len(lines) - 1)
                if lines[index].strip() and not lines[index][0].isspace()
                and re.fullmatch(r"([-=~^])\1{2,}", lines[index + 1].strip())), len(lines))
    return lines[start + 2:end]


def list_tables(lines, path):
    """Header and body rows of every list table among the lines."""
    tables = []
    index = 0
    while index < len(lines):
        if not lines[index].strip().startswith(".. list-table::"):
            index += 1
            continue
        header_rows = 0
        rows = []
        index += 1
        while index < len(lines):
            line = lines[index]
            index += 1
            if not line.strip():
                continue
            if not line[0].isspace():
                index -= 1
                break
            text = line.strip()
            option = re.fullmatch(r":header-rows:\s*(\d+)", text)
            if option:
                header_rows = int(option.group(1))
            elif text.startswith(":"):
                continue
            elif text.startswith("* - "):
                rows.append([text[4:]])
            elif text.startswith("- ") and rows:
                rows[-1].append(text[2:])
            elif rows:
                rows[-1][-1] += " " + text
            else:
                raise ValueError(f"{path}: table line not understood: {line}")
        if header_rows != 1 or len(rows) < 2:
            raise ValueError(f"{path}: a table in the Crossings section needs one header row and at least one body row")
        tables.append(([cell.lower() for cell in rows[0]], rows[1:]))
    return tables


def read_table(path):
    """Crossing rows and domain groups from the Crossings section of an RST document."""
    tables = list_tables(section(Path(path).read_text().splitlines(), "Crossings", path), path)
    crossing_tables = [table for table in tables if table[0] and table[0][0].startswith("from")]
    group_tables = [table for table in tables if table[0] and table[0][0].startswith("group")]
    if len(crossing_tables) != 1:
        raise ValueError(f"{path}: the Crossings section needs exactly one crossing table, found {len(crossing_tables)}")
    if len(crossing_tables) + len(group_tables) != len(tables):
        raise ValueError(f"{path}: a table in the Crossings section is neither a crossing table nor a group table")

    header, body = crossing_tables[0]
    columns = {}
    for word in ("from", "to", "data", "synchronizer", "instance", "bound"):
        match = [index for index, cell in enumerate(header) if cell.startswith(word)]
        if not match:
            raise ValueError(f"{path}: the crossing table has no {word!r} column")
        columns[word] = match[0]
    rows = [Row(cells, columns, path) for cells in body]

    groups = {}
    for header, body in group_tables:
        if len(header) != 2 or not header[1].startswith("domain"):
            raise ValueError(f"{path}: a group table needs the columns Group and Domains")
        for cells in body:
            if len(cells) != 2 or not cells[0].strip() or not names(cells[1]):
                raise ValueError(f"{path}: group row not understood: {cells}")
            name = cells[0].strip().replace("``", "")
            if name in groups:
                raise ValueError(f"{path}: group {name!r} is defined twice")
            groups[name] = names(cells[1])
    return rows, groups


class Row:
    def __init__(self, cells, columns, path):
        if len(cells) <= max(columns.values()):
            raise ValueError(f"{path}: short table row {cells}")
        self.sources = names(cells[columns["from"]])
        self.destinations = names(cells[columns["to"]])
        self.data = cells[columns["data"]].replace("``", "")
        self.reset = cells[columns["synchronizer"]].strip().startswith("``reset_sync``")
        bound = cells[columns["bound"]].strip()
        self.bound_text = bound
        self.delay = self.spread = None
        self.synchronized = True
        match = re.fullmatch(r"([\d.]+) ns(?:, spread ([\d.]+) ns)?", bound)
        if match:
            self.delay = float(match.group(1))
            self.spread = float(match.group(2)) if match.group(2) else None
        elif bound == "none in fabric":
            self.synchronized = False
        elif bound not in ("destination period", "pin to first flop only"):
            raise ValueError(f"{path}: bound not understood: {bound!r}")
        if self.reset and self.spread is not None:
            raise ValueError(f"{path}: a reset row has no spread bound: {bound!r}")

        instances = cells[columns["instance"]].strip()
        self.instances = [] if instances == "none" else names(instances)
        for entry in self.instances:
            if not re.fullmatch(r"[\w.\[\]$]+", entry):
                raise ValueError(f"{path}: instance not understood: {entry!r}")
        if self.synchronized and not self.instances:
            raise ValueError(f"{path}: row '{self.label()}' names no instance")
        self.pairs = []
        self.claimed = set()
        self.used = set()

    def label(self):
        return f"{', '.join(self.sources)} -> {', '.join(self.destinations)}: {self.data}"

    def lists(self, name):
        return [entry for entry in self.instances if name == entry or name.startswith(entry + ".")]


def resolve(rows, groups, known):
    """Expand the groups of each row into domain pairs and list the names not known."""
    problems = []
    for name, members in groups.items():
        if name in known:
            problems.append(f"group '{name}' has the name of a domain")
        problems += [f"group '{name}' names unknown domain '{member}'" for member in members if member not in known]

    def expand(cell, row):
        found = []
        for name in cell:
            if name in groups:
                found += [member for member in groups[name] if member in known]
            elif name in known:
                found.append(name)
            else:
                problems.append(f"row '{row.label()}' names unknown domain '{name}'")
        return found

    for row in rows:
        sources = expand(row.sources, row)
        destinations = expand(row.destinations, row)
        for source in sources:
            for destination in destinations:
                if source == destination:
                    problems.append(f"row '{row.label()}' has a crossing from {source} to itself")
                elif (source, destination) not in row.pairs:
                    row.pairs.append((source, destination))
    return problems


def names(cell):
    found = []
    for part in re.split(r",|\band\b", cell):
        part = part.strip().replace("``", "")
        if part:
            found.append(part)
    return found


# ROUTED DELAYS
def run_dump(routed, netlist, output):
    settings = netlist.settings
    device = DEVICES.get(str(settings.get("arch.type", "")).strip())
    package = str(settings.get("arch.package", "")).strip()
    speed = netlist.speed()
    if device is None or not package or speed is None:
        raise ValueError(f"{routed}: device, package or speed grade not recorded in the netlist")
    command = ["nextpnr-ecp5", device, "--package", package, "--speed", str(speed),
               "--json", str(routed), "--no-pack", "--run", str(DUMP_SCRIPT),
               "--log", str(output.with_suffix(".log")), "--quiet"]
    environment = dict(os.environ, CROSSING_DELAYS=str(output))
    output.parent.mkdir(parents=True, exist_ok=True)
    if output.exists():
        output.unlink()
    result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not output.exists():
        raise ValueError(f"nextpnr could not read the routed delays ({result.returncode}): {result.stderr.strip()[-400:]}")
    print(f"Routed delays read by: {' '.join(command)}")


def slice_delays(speed):
    """Clock-to-out range and the longest LUT delay of a slice, in ns."""
    with open(speed_folder(speed) / "cells.json") as source:
        cells = json.load(source)
    outputs = []
    luts = []
    for entry in cells.get("SLOGICB", []):
        if entry["type"] != "IOPath":
            continue
        if entry.get("from_pin") == "CLK" and entry.get("to_pin") in ("Q0", "Q1"):
            outputs += entry["rising"] + entry["falling"]
        if re.fullmatch(r"[ABCD][01]", entry.get("from_pin", "")) and entry.get("to_pin") in ("F0", "F1"):
            luts += entry["rising"] + entry["falling"]
    if not outputs or not luts:
        raise ValueError(f"no SLOGICB clock-to-out or LUT delay in {speed_folder(speed) / 'cells.json'}")
    return min(outputs) / 1000, max(outputs) / 1000, max(luts) / 1000


# SYNCHRONIZERS
class Bit:
    def copy(self):
        other = Bit()
        other.__dict__.update(self.__dict__)
        other.problems = list(self.problems)
        return other


def group_name(netlist, cell_name):
    q = netlist.bit(cell_name, "Q")
    aliases = sorted(name for name in netlist.names.get(q, []) if SYNC0.search(name))
    if aliases:
        preferred = [name for name in aliases if cell_name.startswith(re.sub(r"\[\d+\]$", "", name))]
        name = (preferred or aliases)[0]
        index = re.search(r"\[(\d+)\]$", name)
        return re.sub(r"\[\d+\]$", "", name), int(index.group(1)) if index else 0
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name), 0


def domain_of(clock, domains):
    if clock.root is None:
        return None
    for key, domain in domains.items():
        if clock.root == key or clock.root.endswith("." + key):
            return domain
    return clock.root


def lock_name(cell_name, pin):
    pin_name = f"{cell_name}.{pin}"
    for key, name in LOCKS.items():
        if pin_name == key or pin_name.endswith("." + key):
            return name
    return None


def constant(netlist, bit):
    """Value of a net tied to a constant, or None."""
    driver = netlist.drivers.get(bit)
    for prefix, value in CONSTANTS.items():
        if (driver and driver[0].startswith(prefix)) or any(name.startswith(prefix) for name in netlist.names.get(bit, [])):
            return value
    return None


def upstream_registers(netlist, bit, limit=200):
    """Flops that feed a net through combinational cells."""
    found, seen, queue = set(), set(), [bit]
    while queue and len(seen) < limit:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.drivers.get(current)
        if driver is None:
            continue
        cell = netlist.cells[driver[0]]
        if cell["type"] == "TRELLIS_FF":
            found.add(driver[0])
        elif cell["type"] in ("TRELLIS_COMB", "LUT4", "CCU2C", "PFUMX", "L6MUX21"):
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    queue += [value for value in bits if isinstance(value, int)]
    return found


def is_global(netlist, bit):
    for name in netlist.names.get(bit, []):
        if name.startswith("$glbnet$"):
            return True
    return False


def async_reset(netlist, cell_name):
    """Net on the asynchronous reset input of a flop, or None without one."""
    parameters = netlist.cells[cell_name]["parameters"]
    if str(parameter(parameters.get("SRMODE", "LSR_OVER_CE"))) != "ASYNC":
        return None
    bit = netlist.bit(cell_name, "LSR")
    if bit is None or constant(netlist, bit) is not None:
        return None
    return bit


def reset_paths(netlist, cell_name, hops):
    """Every source of the reset input with its longest routed path and the LUTs on it."""
    paths = {}
    problems = []

    def walk(cell, pin, route, luts):
        if (cell, pin) not in hops:
            problems.append(f"no routed delay for {cell}.{pin} on the reset path")
            return
        if luts > len(hops):
            problems.append(f"reset path loops through {cell}")
            return
        route += hops[(cell, pin)]
        bit = netlist.bit(cell, pin)
        driver = netlist.drivers.get(bit)
        if constant(netlist, bit) is not None:
            return
        if driver is None:
            problems.append(f"reset net {netlist.name(bit)} has no driver")
            return
        source, port = driver
        source_cell = netlist.cells[source]
        mode = str(parameter(source_cell["parameters"].get("MODE", "LOGIC")))
        if source_cell["type"] == "TRELLIS_COMB" and mode == "LOGIC":
            for name in LUT_INPUTS:
                if netlist.bit(source, name) is not None:
                    walk(source, name, route, luts + 1)
            return
        if source_cell["type"] == "TRELLIS_COMB":
            problems.append(f"reset input passes through {source} in {mode} mode")
            return
        if (source, port) not in paths or paths[(source, port)][0] < route:
            paths[(source, port)] = (route, luts)

    walk(cell_name, "LSR", 0.0, 0)
    return paths, problems


def collect(netlist, clocks, domains, records, lut_delay):
    bits = []
    for cell_name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "TRELLIS_FF":
            continue
        q = netlist.bit(cell_name, "Q")
        if not (SYNC0.search(cell_name) or any(SYNC0.search(name) for name in netlist.names.get(q, []))):
            continue

        bit = Bit()
        bit.cell = cell_name
        bit.group, bit.index = group_name(netlist, cell_name)
        bit.problems = []
        record = records.get(cell_name)
        if record is None:
            raise ValueError(f"the routed delay dump has no entry for {cell_name}")

        clock_bit = netlist.bit(cell_name, "CLK")
        bit.clock = clocks.of(clock_bit) if clock_bit is not None else None
        bit.clock_net = netlist.name(clock_bit) if clock_bit is not None else "none"
        bit.clock_global = clock_bit is not None and is_global(netlist, clock_bit)
        bit.clock_delay = (record.get("clock") or {}).get("delay", 0.0)
        bit.domain = domain_of(bit.clock, domains) if bit.clock else None
        if bit.clock is None or bit.clock.frequency is None:
            bit.problems.append(f"destination clock {bit.clock_net} unknown: {bit.clock.problem if bit.clock else 'no clock'}")

        # The first flop may feed only the second flop of its own domain,
        # because logic on its output would see metastable values.
        reset_bit = async_reset(netlist, cell_name)
        for user, user_pin in netlist.users.get(q, []):
            second = netlist.cells[user]
            if second["type"] != "TRELLIS_FF" or user_pin not in ("DI", "M") or netlist.bit(user, "CLK") != clock_bit:
                bit.problems.append(f"output feeds {second['type']} {user}.{user_pin}, not a second flop on {bit.clock_net}")
            elif reset_bit is not None and (async_reset(netlist, user) != reset_bit
                                            or second["parameters"].get("REGSET") != cell["parameters"].get("REGSET")):
                bit.problems.append(f"second flop {user} is not set by the same asynchronous reset")
        if not netlist.users.get(q):
            bit.problems.append("output feeds no second flop")

        pin = next((pin for pin in ("DI", "M") if netlist.bit(cell_name, pin) is not None), None)
        data = netlist.bit(cell_name, pin) if pin else None
        data_value = constant(netlist, data) if data is not None else None
        destination = bit.copy()
        if reset_bit is not None:
            bits += reset_sources(netlist, clocks, domains, destination, record, data, data_value, lut_delay)
            if data_value is not None:
                continue

        bit.launch = None
        bit.data_names = netlist.names.get(data, []) if data is not None else []
        bit.data_net = netlist.name(data) if data is not None else "none"
        bit.route = (record.get("data") or {}).get("delay")
        driver = netlist.drivers.get(data) if data is not None else None
        bit.source = bit.source_type = None
        bit.source_clock = None
        bit.source_domain = None
        bit.source_delay = 0.0
        bit.source_global = True
        if driver is None:
            bit.kind = "none"
            bit.problems.append("data input has no driver")
        elif data_value is not None:
            bit.source, _ = driver
            bit.kind = "constant"
            bit.problems.append("data input is a constant")
        else:
            bit.source, port = driver
            bit.source_port = port
            bit.source_type = netlist.cells[bit.source]["type"]
            if bit.source_type == "TRELLIS_FF":
                bit.kind = bit.launch = "register"
                source_clock = netlist.bit(bit.source, "CLK")
                bit.source_clock = clocks.of(source_clock)
                bit.source_clock_net = netlist.name(source_clock)
                bit.source_global = is_global(netlist, source_clock)
                bit.source_delay = ((record.get("source") or {}).get("clock") or {}).get("delay", 0.0)
                bit.source_domain = domain_of(bit.source_clock, domains)
                if bit.source_clock.frequency is None:
                    bit.problems.append(f"source clock {bit.source_clock_net} unknown: {bit.source_clock.problem}")
            elif bit.source_type in HARD_SOURCES:
                bit.kind = bit.launch = "input"
                port_name = netlist.port(netlist.bit(bit.source, "B")) if bit.source_type == "TRELLIS_IO" else None
                bit.source_domain = port_name or lock_name(bit.source, port) or f"{bit.source}.{port}"
            else:
                bit.kind = "logic"
                bit.problems.append(f"source is {bit.source_type} {bit.source}.{port}, combinational logic before the synchronizer")
                feeding = {domain_of(clocks.of(netlist.bit(name, "CLK")), domains)
                           for name in upstream_registers(netlist, data)}
                if len(feeding) == 1:
                    bit.source_domain = feeding.pop()
        if bit.route is None:
            bit.problems.append("no routed delay for the data input")
        bits.append(bit)
    return bits


def reset_sources(netlist, clocks, domains, destination, record, data, data_value, lut_delay):
    """One bit for each source of the asynchronous reset of a reset synchronizer."""
    cell_name = destination.cell
    problems = list(destination.problems)
    if data_value is None:
        driver = netlist.drivers.get(data) if data is not None else None
        feeding = f"{netlist.cells[driver[0]]['type']} {driver[0]}.{driver[1]}" if driver else "nothing"
        problems.append(f"data input of the reset synchronizer is not a constant (driven by {feeding})")
    elif data_value == (1 if netlist.cells[cell_name]["parameters"].get("REGSET") == "SET" else 0):
        problems.append("data input is tied to the value that the reset sets, so the reset never releases")

    cone = record.get("reset") or {}
    if not cone.get("complete"):
        problems.append("the routed delay dump has no complete reset path")
    hops = {(hop["cell"], hop["pin"]): hop["delay"] for hop in cone.get("hops", [])}
    paths, path_problems = reset_paths(netlist, cell_name, hops)
    problems += path_problems
    registers = [source for source, _ in paths if netlist.cells[source]["type"] == "TRELLIS_FF"]
    if len(registers) > 1:
        problems.append(f"reset input decodes {len(registers)} registers ({', '.join(sorted(registers))}) and can glitch")
    if not paths:
        problems.append("reset input has no register or lock behind it")
        paths = {(None, None): (None, 0)}

    bits = []
    for (source, port), (route, luts) in sorted(paths.items(), key=str):
        bit = destination.copy()
        bit.kind = "reset"
        bit.problems = list(problems)
        bit.source, bit.source_port, bit.luts = source, port, luts
        bit.route = route + luts * lut_delay if route is not None else None
        bit.data_names = []
        bit.source_type = netlist.cells[source]["type"] if source else None
        bit.source_clock = None
        bit.source_domain = None
        bit.source_delay = 0.0
        bit.source_global = True
        bit.launch = None
        if bit.source_type == "TRELLIS_FF":
            bit.launch = "register"
            source_clock = netlist.bit(source, "CLK")
            bit.source_clock = clocks.of(source_clock)
            bit.source_clock_net = netlist.name(source_clock)
            bit.source_domain = domain_of(bit.source_clock, domains)
        elif bit.source_type == "EHXPLLL":
            bit.launch = "input"
            bit.source_domain = lock_name(source, port) or f"{source}.{port}"
        elif bit.source_type == "TRELLIS_IO":
            bit.launch = "input"
            bit.source_domain = netlist.port(netlist.bit(source, "B")) or source
        elif source is not None:
            bit.problems.append(f"reset input driven by {bit.source_type} {source}.{port}")
        bits.append(bit)
    return bits


class Group:
    def __init__(self, key, bits):
        self.name, self.source, self.destination, self.reset = key
        self.bits = sorted(bits, key=lambda bit: bit.index)
        text = " ".join([self.name] + [name for bit in bits for name in bit.data_names] + [bit.source or "" for bit in bits])
        self.gray = not self.reset and "gray" in text.lower()
        self.row = None
        self.pointer = self.gray
        self.problems = []

    def kind(self):
        return "reset" if self.reset else "gray" if self.gray else "code" if self.pointer else "level"


def assign(groups, rows):
    """Give every synchronizer the row that lists its instance and domains, and list what is left over."""
    for group in groups:
        pair = (group.source, group.destination)
        listed = [row for row in rows if row.synchronized and row.lists(group.name)]
        matches = [row for row in listed if pair in row.pairs]
        if not listed:
            group.problems.append(f"crossing not listed in the table ({group.kind()})")
            continue
        if not matches:
            group.problems.append(f"crossing not listed in the table from {pair[0]} to {pair[1]}"
                                  f" (its instance is in row '{listed[0].label()}')")
            continue
        if len(matches) > 1:
            group.problems.append(f"crossing listed in {len(matches)} rows: " + "; ".join(f"'{row.label()}'" for row in matches))
            continue

        row = group.row = matches[0]
        row.claimed.add(pair)
        row.used.update(row.lists(group.name))
        if group.reset and not row.reset:
            group.problems.append("reset synchronizer listed in a row that is not a ``reset_sync`` row")
        elif row.reset and not group.reset:
            group.problems.append("listed in a ``reset_sync`` row but has no asynchronous reset with a constant data input")
        elif group.gray and row.spread is None:
            group.problems.append("Gray pointer listed in a row without a spread bound")
        elif not group.reset and len(group.bits) == 1 and row.spread is not None:
            group.problems.append("single bit listed in a row with a spread bound")
        group.pointer = group.gray or (len(group.bits) > 1 and row.spread is not None)

    missing = []
    for row in rows:
        if not row.synchronized:
            continue
        for source, destination in row.pairs:
            if (source, destination) not in row.claimed:
                missing.append(f"no _sync0 register found for {source} -> {destination} in row '{row.label()}'")
        for entry in row.instances:
            if entry not in row.used:
                missing.append(f"instance {entry} in row '{row.label()}' has no crossing of that row")
    return missing


def evaluate(group, skew, clock_out):
    """Worst delay, its limit, spread and its limit, with the problems found."""
    problems = [f"{bit.cell}: {problem}" for bit in group.bits for problem in bit.problems] + group.problems
    destination_period = 1e3 / group.bits[0].clock.frequency if group.bits[0].clock and group.bits[0].clock.frequency else None
    source_clock = group.bits[0].source_clock
    source_period = 1e3 / source_clock.frequency if source_clock and source_clock.frequency else None

    def launch(bit, index):
        return clock_out[index] if bit.launch == "register" else 0.0

    delays = [launch(bit, 1) + bit.route for bit in group.bits if bit.route is not None]
    delay = max(delays) if delays else None
    limits = [value for value in (group.row.delay if group.row else None, destination_period) if value is not None]
    delay_limit = min(limits) if limits else None

    spread = spread_limit = None
    if group.pointer and len(group.bits) > 1 and not problems:
        late = [bit.source_delay + launch(bit, 1) + bit.route - bit.clock_delay for bit in group.bits]
        early = [bit.source_delay + launch(bit, 0) + bit.route - bit.clock_delay for bit in group.bits]
        spread = max(late) - min(early)
        spread += skew if group.bits[0].source_global else 0.0
        spread += skew if group.bits[0].clock_global else 0.0
        limits = [value for value in (group.row.spread if group.row else None, source_period) if value is not None]
        spread_limit = min(limits) if limits else None
        if spread_limit is None:
            problems.append("no bound for the spread of the pointer")
    return delay, delay_limit, spread, spread_limit, problems


# DATA PATHS
# Every path between two clock domains that does not end on a _sync0 flop is
# traced from the launching flop or memory to the capturing pin. The write
# pins of a distributed RAM end a path, and the RAM output starts one at its
# write clock, because the word is latched on WCK.
FLOP_PINS = ("DI", "M", "CE", "LSR")
DPRAM_WRITE_PINS = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
EBR_PIN = re.compile(r"(DI|AD|WE|CE|OCE|RST|CS)([AB])\d*")
HOLD = re.compile(r"^(.*)\.data_hold(\[\d+\])?$")
MEMORY = re.compile(r"^(.*)\.memory\b")
GUARDS = {"handshake": ".request_sync0", "fifo": ".wr_gray_sync0"}
HARD_CLOCKS = {"IOLOGIC": ("CLK",), "SIOLOGIC": ("CLK",), "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
               "ALU54B": ("CLK0", "CLK1", "CLK2", "CLK3")}


def cell_delays(speed):
    """Worst delays of the cells on a data path and the flop setup and hold, in ns."""
    with open(speed_folder(speed) / "cells.json") as source:
        cells = json.load(source)

    def worst(keys, accept):
        values = [value for key in keys for entry in cells.get(key, [])
                  if entry["type"] == "IOPath" and accept(entry["from_pin"], entry["to_pin"])
                  for value in entry["rising"] + entry["falling"]]
        if not values:
            raise ValueError(f"no {', '.join(keys)} delay in {speed_folder(speed) / 'cells.json'}")
        return max(values) / 1000

    def flop(field):
        values = [max(entry[field]) for entry in cells.get("SLOGICB", [])
                  if entry["type"] == "SetupHold" and re.fullmatch(r"(DI|M)[01]|CE", entry.get("pin", ""))]
        if not values:
            raise ValueError(f"no SLOGICB {field} time in {speed_folder(speed) / 'cells.json'}")
        return max(values) / 1000

    ebr = [key for key in cells if key.startswith("DP16KD")]
    return {
        "logic": worst(("SLOGICB", "SCCU2C", "SDPRAME"), lambda start, end: start not in ("CLK", "WCK")),
        "dpram": worst(("SDPRAME",), lambda start, end: start == "WCK"),
        "ebr": worst(ebr, lambda start, end: start.startswith("CLK")),
        "multiplier": worst([key for key in cells if key.startswith("MULT18X18D")], lambda start, end: True),
        "setup": flop("setup"),
        "hold": flop("hold"),
    }


class Launch:
    def __init__(self, cell, domain, kind, delay):
        self.cell, self.domain, self.kind, self.delay = cell, domain, kind, delay

    def key(self):
        return (self.cell, self.kind)


class DataPaths:
    def __init__(self, netlist, clocks, domains, pins, delays, late_out):
        self.netlist = netlist
        self.clocks = clocks
        self.domains = domains
        self.pins = pins
        self.delays = delays
        self.late_out = late_out
        self.launches = {}
        self.arrivals = {}
        self.problems = set()

    def domain(self, cell_name, pin):
        bit = self.netlist.bit(cell_name, pin)
        return domain_of(self.clocks.of(bit), self.domains) if bit is not None else None

    def port_clock(self, cell_name, pin):
        """Clock pin of the block RAM port that a pin belongs to."""
        parameters = self.netlist.cells[cell_name]["parameters"]
        wide = 36 in (parameter(parameters.get("DATA_WIDTH_A", 18)), parameter(parameters.get("DATA_WIDTH_B", 18)))
        # At 36 bits the block RAM is one write port A and one read port B,
        # and both halves of the data buses belong to them.
        if wide and pin.startswith("DI"):
            return "CLKA"
        if wide and pin.startswith("DO"):
            return "CLKB"
        match = EBR_PIN.fullmatch(pin) or re.fullmatch(r"(DO)([AB])\d*", pin)
        return "CLK" + match.group(2)

    def used_domains(self, cell_name, prefix):
        cell = self.netlist.cells[cell_name]
        found = set()
        for pin, bits in cell["connections"].items():
            if not pin.startswith(prefix) or not bits or not isinstance(bits[0], int):
                continue
            if prefix == "DO" and not self.netlist.users.get(bits[0]):
                continue
            if prefix == "DI" and constant(self.netlist, bits[0]) is not None:
                continue
            found.add(self.domain(cell_name, self.port_clock(cell_name, pin)))
        return found

    def inputs(self, cell_name):
        """Inputs that pass through a cell without a clock."""
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        skip = ("WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3") if kind == "TRELLIS_COMB" else HARD_CLOCKS.get(kind, ())
        found = []
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input" or pin in skip:
                continue
            for bit in bits:
                if isinstance(bit, int) and constant(self.netlist, bit) is None:
                    found.append((pin, bit))
        return found

    def sources(self, bit):
        """Launches that reach a net, each with its latest arrival at the driver output."""
        if bit in self.arrivals:
            return self.arrivals[bit]
        pending = [(bit, False)]
        while pending:
            current, expanded = pending.pop()
            if current in self.arrivals:
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None or constant(self.netlist, current) is not None:
                self.arrivals[current] = {}
                continue
            cell_name, port = driver
            kind = self.netlist.cells[cell_name]["type"]
            mode = str(parameter(self.netlist.cells[cell_name]["parameters"].get("MODE", "LOGIC")))
            own = []
            through = []
            cell_delay = 0.0
            if kind == "TRELLIS_FF":
                own.append(Launch(cell_name, self.domain(cell_name, "CLK"), "register", self.late_out))
            elif kind == "TRELLIS_COMB":
                through = self.inputs(cell_name)
                cell_delay = self.delays["logic"]
                if mode == "DPRAM":
                    own.append(Launch(cell_name, self.domain(cell_name, "WCK"), "distributed RAM", self.delays["dpram"]))
            elif kind == "TRELLIS_RAMW":
                through = self.inputs(cell_name)
            elif kind == "DP16KD":
                if port.startswith("DO"):
                    own.append(Launch(cell_name, self.domain(cell_name, self.port_clock(cell_name, port)), "block RAM",
                                      self.delays["ebr"]))
            elif kind in HARD_CLOCKS:
                for pin in HARD_CLOCKS[kind]:
                    if self.netlist.bit(cell_name, pin) is not None:
                        own.append(Launch(cell_name, self.domain(cell_name, pin), kind, 0.0))
                if kind in ("MULT18X18D", "ALU54B"):
                    through = self.inputs(cell_name)
                    cell_delay = self.delays["multiplier"]
            if not expanded and through:
                pending.append((current, True))
                pending += [(upstream, False) for _, upstream in through if upstream not in self.arrivals]
                continue

            result = {}
            for launch in own:
                result[launch.key()] = (launch, launch.delay)
            for pin, upstream in through:
                route = self.route(cell_name, pin)
                for key, (launch, arrival) in self.arrivals.get(upstream, {}).items():
                    value = arrival + route + cell_delay
                    if key not in result or result[key][1] < value:
                        result[key] = (launch, value)
            self.arrivals[current] = result
        return self.arrivals[bit]

    def route(self, cell_name, pin):
        delay = self.pins.get(cell_name, {}).get(pin)
        if delay is None:
            self.problems.add(f"no routed delay for {cell_name}.{pin}")
            return 0.0
        return delay

    def endpoints(self, skipped):
        """Capturing pins with the domain of their clock."""
        for cell_name, cell in sorted(self.netlist.cells.items()):
            kind = cell["type"]
            if kind == "TRELLIS_FF" and cell_name not in skipped:
                domain = self.domain(cell_name, "CLK")
                for pin in FLOP_PINS:
                    if pin == "LSR" and self.netlist.bit(cell_name, pin) in skipped:
                        continue
                    yield cell_name, pin, domain
            elif kind == "TRELLIS_COMB" and str(parameter(cell["parameters"].get("MODE", "LOGIC"))) == "DPRAM":
                domain = self.domain(cell_name, "WCK")
                for pin in DPRAM_WRITE_PINS:
                    yield cell_name, pin, domain
            elif kind == "DP16KD":
                for pin in cell["connections"]:
                    match = EBR_PIN.fullmatch(pin)
                    if match and cell["port_directions"].get(pin) == "input":
                        yield cell_name, pin, self.domain(cell_name, self.port_clock(cell_name, pin))

    def crossings(self, skipped):
        """Every endpoint reached from a launch of another known domain, with the launch and arrival."""
        known = set(self.domains.values())
        found = []
        for cell_name, pin, domain in self.endpoints(skipped):
            bit = self.netlist.bit(cell_name, pin)
            if bit is None or domain not in known:
                continue
            route = None
            for launch, arrival in self.sources(bit).values():
                if launch.domain in known and launch.domain != domain:
                    if route is None:
                        route = self.route(cell_name, pin)
                    found.append((cell_name, pin, domain, launch, arrival + route))
        return found

    def reaches(self, cell_name, source):
        """Whether a register whose output is named by the pattern feeds a flop through logic."""
        queue = [self.netlist.bit(cell_name, pin) for pin in ("DI", "M", "CE")]
        seen = set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            driver = self.netlist.drivers.get(current)
            if driver is None:
                continue
            if self.netlist.cells[driver[0]]["type"] == "TRELLIS_FF":
                if alias(self.netlist, driver[0], source):
                    return True
            elif self.netlist.cells[driver[0]]["type"] == "TRELLIS_COMB":
                queue += [upstream for _, upstream in self.inputs(driver[0])]
        return False


def alias(netlist, cell_name, pattern):
    """Match of the pattern on a name of the flop or of its output."""
    q = netlist.bit(cell_name, "Q")
    names = [re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)] + (netlist.names.get(q, []) if q is not None else [])
    for name in names:
        match = pattern.search(name)
        if match:
            return match
    return None


class DataGroup:
    def __init__(self, instance, kind, source, destination):
        self.instance, self.kind, self.source, self.destination = instance, kind, source, destination
        self.paths = []
        self.bound = None
        self.write_period = None
        self.problems = []
        self.note = ""


def data_groups(netlist, paths, found, groups, skew, early_out, delays):
    """Sort the data paths by the crossing that guards them and bound each one."""
    synchronizers = {group.name: group for group in groups}
    sorted_groups = {}
    for cell_name, pin, domain, launch, arrival in found:
        hold = alias(netlist, launch.cell, HOLD) if launch.kind == "register" else None
        memory = MEMORY.search(launch.cell) if launch.kind in ("distributed RAM", "block RAM") else None
        if hold:
            instance, kind = hold.group(1), "handshake"
        elif memory:
            instance, kind = memory.group(1), "fifo"
        else:
            instance, kind = launch.cell, "unsynchronized"
        key = (instance, kind, launch.domain, domain)
        if key not in sorted_groups:
            sorted_groups[key] = DataGroup(*key)
        sorted_groups[key].paths.append((cell_name, pin, launch, arrival))

    for group in sorted_groups.values():
        if group.kind == "unsynchronized":
            group.problems.append(f"path from {group.source} to {group.destination} passes no synchronizer")
            continue
        toggle = synchronizers.get(group.instance + GUARDS[group.kind])
        if toggle is None or toggle.source != group.source or toggle.destination != group.destination:
            group.problems.append(f"no synchronizer {group.instance}{GUARDS[group.kind]} from {group.source} to {group.destination}")
            continue
        first = toggle.bits[0]
        period = 1e3 / first.clock.frequency if first.clock and first.clock.frequency else None
        routes = [bit.route for bit in toggle.bits if bit.route is not None]
        if period is None or not routes:
            group.problems.append(f"{toggle.name} has no destination period or routed delay")
            continue
        cycles = 2 if group.kind == "handshake" else 3
        group.bound = early_out + min(routes) - delays["hold"] + cycles * period - delays["setup"] - 2 * skew
        group.note = (f"{toggle.name} arrives after {early_out + min(routes):.2f} ns, "
                      f"captured {cycles} cycles of {period:.2f} ns later")
        for cell_name, pin, launch, arrival in group.paths:
            if group.kind == "handshake":
                request = re.compile(re.escape(group.instance) + r"\.request_sync1$")
                if not paths.reaches(cell_name, request):
                    group.problems.append(f"{cell_name} captures the data without the request toggle")
            elif not cell_name.startswith(group.instance + "."):
                group.problems.append(f"{cell_name} reads the FIFO memory outside the FIFO")
    return sorted(sorted_groups.values(), key=lambda group: (group.kind, group.instance, group.destination))


def block_ram_fifos(netlist, paths, groups, skew, early_out, delays):
    """Block RAM of each FIFO with the time from its write to the first read, and the other dual-clock block RAMs."""
    synchronizers = {group.name: group for group in groups}
    fifos, others = [], []
    for cell_name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "DP16KD":
            continue
        writes = paths.used_domains(cell_name, "DI")
        reads = paths.used_domains(cell_name, "DO") - writes
        if len(writes) != 1 or not reads:
            continue
        write_domain = writes.pop()
        if len(reads) != 1:
            others.append((cell_name, write_domain, ", ".join(sorted(map(str, reads)))))
            continue
        read_domain = reads.pop()
        memory = MEMORY.search(cell_name)
        toggle = synchronizers.get(memory.group(1) + ".wr_gray_sync0") if memory else None
        if toggle is None:
            others.append((cell_name, write_domain, read_domain))
            continue
        group = DataGroup(memory.group(1), "fifo", write_domain, read_domain)
        group.paths.append((cell_name, "DO", Launch(cell_name, write_domain, "block RAM", 0.0), None))
        first = toggle.bits[0]
        routes = [bit.route for bit in toggle.bits if bit.route is not None]
        source_clock = first.source_clock
        if toggle.source != write_domain or toggle.destination != read_domain or not routes \
                or not (first.clock and first.clock.frequency) or not (source_clock and source_clock.frequency):
            group.problems.append(f"{toggle.name} does not cross from {write_domain} to {read_domain} with known clocks")
        else:
            period = 1e3 / first.clock.frequency
            group.bound = early_out + min(routes) - delays["hold"] + 3 * period - 2 * skew
            group.write_period = 1e3 / source_clock.frequency
            group.note = (f"{toggle.name} arrives after {early_out + min(routes):.2f} ns, the word is read 3 cycles "
                          f"of {period:.2f} ns later and needs one write cycle of {group.write_period:.2f} ns (assumed)")
        fifos.append(group)
    return fifos, others


def known_names(netlist, domains):
    """Domains, PLL locks and input ports that a table row may name."""
    known = set(domains.values()) | set(LOCKS.values())
    for name, port in netlist.ports.items():
        if port.get("direction") == "input":
            known.add(name)
            if len(port["bits"]) > 1:
                known |= {f"{name}[{index}]" for index in range(len(port["bits"]))}
    return known


def main():
    parser = argparse.ArgumentParser(description="Routed delays of every clock-domain crossing in a routed nextpnr-ecp5 netlist.")
    parser.add_argument("routed", type=Path, help="netlist written by nextpnr-ecp5 --write")
    parser.add_argument("--lpf", type=Path, help="constraints used for the run (default: the one recorded in the netlist)")
    parser.add_argument("--table", type=Path, default=ROOT / "doc" / "clocks.rst", help="document with the crossing table")
    parser.add_argument("--delays", type=Path, help="delays written earlier by flow/crossing_delays.py (default: run nextpnr to write them)")
    parser.add_argument("--dump", type=Path, help="file for the delays that nextpnr writes (default: beside the netlist)")
    parser.add_argument("--domain", action="append", default=[], metavar="SOURCE=NAME",
                        help="clock domain of a port or PLL output, in addition to the board's")
    parser.add_argument("--clock-skew", type=float, default=GLOBAL_SKEW, help="assumed skew of a global clock tree in ns")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.routed)
        speed = netlist.speed()
        lpf = args.lpf or netlist.settings.get("input/lpf")
        if lpf is None or speed is None:
            raise ValueError("LPF or speed grade not given and not recorded in the netlist")
        clocks = Clocks(netlist, read_lpf(lpf))
        rows, domain_groups = read_table(args.table)
        domains = dict(DOMAINS)
        for item in args.domain:
            source, _, name = item.partition("=")
            if not source or not name:
                raise ValueError(f"--domain {item!r} is not SOURCE=NAME")
            domains[source] = name
        early_out, late_out, lut_delay = slice_delays(speed)

        dump = args.delays
        if dump is None:
            dump = args.dump or args.routed.with_name(args.routed.stem + ".crossings.json")
            run_dump(args.routed, netlist, dump)
        with open(dump) as source:
            dumped = json.load(source)
        records = {record["cell"]: record for record in dumped["records"]}
        delays = cell_delays(speed)
        bits = collect(netlist, clocks, domains, records, lut_delay)
        if "pins" not in dumped:
            raise ValueError(f"{dump}: the routed delay dump has no pin delays")
    except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        sys.exit(f"check_crossings: {error}")
    if not bits:
        sys.exit("check_crossings: no _sync0 register in the netlist")

    grouped = {}
    notes = []
    for bit in bits:
        if bit.kind == "register" and bit.source_domain == bit.domain:
            notes.append(f"{bit.cell} is fed from its own domain {bit.domain}, not a crossing")
            continue
        source = bit.source_domain or f"{bit.kind} {bit.source}"
        grouped.setdefault((bit.group, source, bit.domain, bit.kind == "reset"), []).append(bit)
    groups = [Group(key, members) for key, members in sorted(grouped.items(), key=lambda item: str(item[0]))]

    table_problems = resolve(rows, domain_groups, known_names(netlist, domains))
    missing = assign(groups, rows)

    skew = args.clock_skew
    print(f"Crossings on grade {speed}, bounds from {args.table}")
    print(f"Clock-to-out {early_out:.3f} to {late_out:.3f} ns and LUT {lut_delay:.3f} ns (SLOGICB, {speed_folder(speed) / 'cells.json'}).")
    print(f"Clock skew is assumed to be {skew:.2f} ns on each global clock tree, because nextpnr gives the global network no delay"
          f" and the Trellis interconnect data for grade {speed} have no class for it.")
    for problem in table_problems:
        print(f"  table: {problem}  FAIL")
    width = max(len(group.name) for group in groups)
    print(f"  {'Synchronizer':{width}s} {'From':>10s} -> {'To':10s} {'Bits':>4s} {'Kind':6s} {'Delay':>6s} {'Limit':>6s} {'Spread':>6s} {'Limit':>6s}  Result")
    failures = list(table_problems)
    for group in groups:
        delay, delay_limit, spread, spread_limit, problems = evaluate(group, skew, (early_out, late_out))
        if delay is not None and delay_limit is not None and delay >= delay_limit:
            problems.append(f"delay {delay:.2f} ns is not below {delay_limit:.2f} ns")
        if spread is not None and spread_limit is not None and spread >= spread_limit:
            problems.append(f"spread {spread:.2f} ns is not below {spread_limit:.2f} ns")
        verdict = "FAIL" if problems else "PASS"
        first = group.bits[0]

        def shown(value):
            return f"{value:6.2f}" if value is not None else f"{'-':>6s}"
        source = str(group.source) if first.launch else f"{first.kind}:{group.source}"
        print(f"  {group.name:{width}s} {source:>10s} -> {str(group.destination):10s} {len(group.bits):4d} {group.kind():6s} "
              f"{shown(delay)} {shown(delay_limit)} {shown(spread)} {shown(spread_limit)}  {verdict}")
        destination = f"{first.clock_net} ({first.clock.frequency or 0:.2f} MHz)" if first.clock else first.clock_net
        target = "the reset input on " if group.reset else ""
        via = f", through {first.luts} LUT{'s' if first.luts != 1 else ''}" if group.reset and first.luts else ""
        if first.launch == "register":
            print(f"      from {first.source} on {first.source_clock_net} ({first.source_clock.frequency or 0:.2f} MHz)"
                  f" to {target}{destination}{via}")
        elif first.launch == "input":
            print(f"      from {first.source_type} {first.source}.{first.source_port} to {target}{destination}{via}")
        if group.row:
            print(f"      row: {group.row.label()} ({group.row.bound_text})")
        for problem in problems:
            print(f"      {problem}")
        failures += [f"{group.name}: {problem}" for problem in problems]

    for message in missing:
        print(f"  {message}  FAIL")
        failures.append(message)

    # Data words
    skipped = {bit.cell for bit in bits} | {async_reset(netlist, bit.cell) for bit in bits} - {None}
    paths = DataPaths(netlist, clocks, domains, dumped["pins"], delays, late_out)
    try:
        found = paths.crossings(skipped)
        data = data_groups(netlist, paths, found, groups, skew, early_out, delays)
        fifos, others = block_ram_fifos(netlist, paths, groups, skew, early_out, delays)
    except (KeyError, ValueError) as error:
        sys.exit(f"check_crossings: data paths not traced: {error}")
    print(f"Data paths between domains, {len(found)} in all (slice setup {delays['setup']:.3f} ns, hold {delays['hold']:.3f} ns,"
          f" distributed RAM WCK to F {delays['dpram']:.3f} ns, logic {delays['logic']:.3f} ns a cell)")
    print(f"  {'Instance':{width}s} {'From':>10s} -> {'To':10s} {'Bits':>4s} {'Kind':9s} {'Delay':>6s} {'Bound':>6s}  Result")
    for group in data + fifos:
        arrivals = [arrival for _, _, _, arrival in group.paths if arrival is not None]
        delay = max(arrivals) if arrivals else None
        problems = list(group.problems)
        if group.bound is not None and delay is not None and delay >= group.bound:
            problems.append(f"data delay {delay:.2f} ns is not below {group.bound:.2f} ns")
        if group.bound is not None and delay is None and group.bound <= group.write_period:
            problems.append(f"write to read {group.bound:.2f} ns is not above one write cycle of {group.write_period:.2f} ns")
        kind = group.kind if delay is not None or group.kind != "fifo" else "fifo EBR"
        verdict = "FAIL" if problems else "PASS"
        shown = f"{delay:6.2f}" if delay is not None else f"{'-':>6s}"
        bound = f"{group.bound:6.2f}" if group.bound is not None else f"{'-':>6s}"
        print(f"  {group.instance:{width}s} {str(group.source):>10s} -> {str(group.destination):10s} {len(group.paths):4d} "
              f"{kind:9s} {shown} {bound}  {verdict}")
        if group.note:
            print(f"      {group.note}")
        if delay is not None:
            worst = max((path for path in group.paths if path[3] is not None), key=lambda path: path[3])
            print(f"      worst from {worst[2].kind} {worst[2].cell} to {worst[0]}.{worst[1]}")
        for problem in problems:
            print(f"      {problem}")
        failures += [f"{group.instance}: {problem}" for problem in problems]
    for problem in sorted(paths.problems):
        print(f"  {problem}  FAIL")
        failures.append(problem)
    for cell_name, write_domain, read_domain in others:
        print(f"  note: dual-clock block RAM {cell_name}, written in {write_domain} and read in {read_domain}, is not timed here")
    for row in rows:
        if not row.synchronized:
            print(f"  row '{row.label()}' has no fabric synchronizer and no bound ({row.bound_text})")
    for note in notes:
        print(f"  note: {note}")

    if failures:
        print(f"check_crossings: FAIL, {len(failures)} problem{'s' if len(failures) != 1 else ''} in {len(groups)} synchronizers,"
              f" {len(data) + len(fifos)} data crossings and {len(rows)} table rows")
        sys.exit(1)
    print(f"check_crossings: PASS, {len(groups)} synchronizers with {sum(len(group.bits) for group in groups)} bits,"
          f" {len(data) + len(fifos)} data crossings with {len(found)} paths, {len(rows)} table rows")


if __name__ == "__main__":
    main()
