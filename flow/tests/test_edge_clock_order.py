import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "timing"
PULSE = ROOT / "flow" / "check_pulse_width.py"
TOP = CASES / "edge_order_top.v"
LPF = CASES / "edge_order_top.lpf"

# Link A's instance is a_link in PLAIN and c_link in REORDERED, link B's is b_link in both.
LINK_A = {"PLAIN": "a_link", "REORDERED": "c_link"}
RATES = {"fb_a_clk": "300.00", "fb_b_clk": "250.00"}
GROUP_LINE = re.compile(r"^\s+IDDRX2F\s+(\d+) ECLK (\S+) \((bank \d+ ECLK\d)\)\s+([\d.]+)\s+(\d+)\s+(\d+)\s+\S+\s+(PASS|FAIL)$")
PROMOTED = re.compile(r"Promoted '(.+)' to bank (\d+) ECLK(\d)")


def run(*args):
    return subprocess.run([sys.executable, *map(str, args)], capture_output=True, text=True, timeout=300)


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    """Both instance orders placed and routed on grade 7, with their nextpnr logs."""
    folder = tmp_path_factory.mktemp("edge_order")
    designs = {}
    for variant in LINK_A:
        netlist = folder / f"{variant}.json"
        result = subprocess.run(
            ["yosys", "-q", "-p", f"read_verilog -D{variant} {TOP}; synth_ecp5 -nowidelut -top edge_order_top -json {netlist}"],
            capture_output=True, text=True, timeout=600)
        assert result.returncode == 0, result.stderr
        output = folder / f"{variant}_routed.json"
        log = folder / f"{variant}.log"
        result = subprocess.run(
            ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--seed", "1", "--lpf", str(LPF),
             "--json", str(netlist), "--write", str(output), "--log", str(log), "--quiet"],
            capture_output=True, text=True, timeout=1200)
        assert result.returncode == 0, result.stderr
        designs[variant] = (output, log)
    return designs


def promoted(log):
    """Edge clock of each promoted net, as bank and index."""
    found = {}
    for line in Path(log).read_text().splitlines():
        match = PROMOTED.search(line)
        if match:
            found[match.group(1)] = f"bank {match.group(2)} ECLK{match.group(3)}"
    return found


def groups(output):
    """Each IDDRX2F group of the report keyed by the port its clock is traced to."""
    lines = output.splitlines()
    found = {}
    for number, line in enumerate(lines):
        match = GROUP_LINE.match(line)
        if not match:
            continue
        source = re.search(r"from port (\S+) ", lines[number + 1])
        assert source, lines[number + 1]
        count, net, label, mhz, half, limit, verdict = match.groups()
        found[source.group(1)] = {"count": int(count), "net": net, "label": label, "mhz": mhz, "half": int(half),
                                  "limit": int(limit), "verdict": verdict}
    return found


def test_reordering_swaps_the_edge_clocks(routed):
    plain = promoted(routed["PLAIN"][1])
    reordered = promoted(routed["REORDERED"][1])
    assert plain == {"a_link.eclk": "bank 6 ECLK0", "b_link.eclk": "bank 6 ECLK1"}
    assert reordered == {"b_link.eclk": "bank 6 ECLK0", "c_link.eclk": "bank 6 ECLK1"}


@pytest.mark.parametrize("variant", list(LINK_A))
def test_every_edge_clock_found_with_its_limit(routed, variant):
    design, log = routed[variant]
    result = run(PULSE, design, "--lpf", LPF, "--log", log)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "check_pulse_width: PASS, 4 checks" in result.stdout
    found = groups(result.stdout)
    assert sorted(found) == sorted(RATES), result.stdout
    edges = promoted(log)
    for port, instance in (("fb_a_clk", LINK_A[variant]), ("fb_b_clk", "b_link")):
        group = found[port]
        assert group["mhz"] == RATES[port] and group["limit"] == 1524 and group["count"] == 2, result.stdout
        assert group["net"].startswith(f"{instance}.eclk$") and group["label"] == edges[f"{instance}.eclk"]
    # The net that nextpnr names after ECLK0 of bank 6 carries link A in one order and link B in the other.
    first = next(port for port, group in found.items() if group["label"] == "bank 6 ECLK0")
    assert first == ("fb_a_clk" if variant == "PLAIN" else "fb_b_clk")


def test_permuted_netlist_gives_the_same_report(routed, tmp_path):
    design, log = routed["REORDERED"]
    expected = run(PULSE, design, "--lpf", LPF, "--log", log)
    netlist = json.loads(design.read_text())
    (top,) = netlist["modules"].values()
    for key in ("cells", "netnames", "ports"):
        top[key] = dict(reversed(list(top[key].items())))
    permuted = tmp_path / "permuted.json"
    permuted.write_text(json.dumps(netlist))
    result = run(PULSE, permuted, "--lpf", LPF, "--log", log)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout == expected.stdout


@pytest.mark.parametrize("variant", list(LINK_A))
def test_fast_edge_clock_fails_in_either_order(routed, variant, tmp_path):
    design, log = routed[variant]
    lpf = tmp_path / "fast_b.lpf"
    text = LPF.read_text()
    assert 'FREQUENCY PORT "fb_b_clk" 250 MHz;' in text
    lpf.write_text(text.replace('FREQUENCY PORT "fb_b_clk" 250 MHz;', 'FREQUENCY PORT "fb_b_clk" 400 MHz;'))
    result = run(PULSE, design, "--lpf", lpf, "--log", log)
    assert result.returncode == 1, result.stdout + result.stderr
    found = groups(result.stdout)
    assert found["fb_b_clk"]["mhz"] == "400.00" and found["fb_b_clk"]["half"] == 1250
    assert found["fb_b_clk"]["verdict"] == "FAIL" and found["fb_a_clk"]["verdict"] == "PASS"
    assert "check_pulse_width: FAIL, 2 of 4 checks" in result.stdout
