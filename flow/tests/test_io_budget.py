import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "timing"
BUDGET = ROOT / "flow" / "io_budget.py"
TOP = CASES / "io_top.v"
LPF = CASES / "io_top.lpf"
PORTS = ("--rgmii-transmit", "eth0", "--lvds", "fb_a")


def run(*args):
    return subprocess.run([sys.executable, str(BUDGET), *map(str, args)], capture_output=True, text=True, timeout=1200)


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    """The interface test design placed and routed on grade 8, with its routed delays."""
    folder = tmp_path_factory.mktemp("io")
    netlist = folder / "io.json"
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {TOP}; synth_ecp5 -nowidelut -top io_top -json {netlist}"],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stderr
    output = folder / "io_routed.json"
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1",
                             "--lpf", str(LPF), "--json", str(netlist), "--write", str(output), "--quiet"],
                            capture_output=True, text=True, timeout=1200)
    assert result.returncode == 0, result.stderr
    result = run(output, "--lpf", LPF, *PORTS)
    assert result.returncode == 0, result.stdout + result.stderr
    delays = output.with_name(output.stem + ".crossings.json")
    assert delays.exists()
    return output, delays


def edited_delays(routed, tmp_path, change):
    dump = json.loads(routed[1].read_text())
    change(dump["pins"])
    path = tmp_path / "delays.json"
    path.write_text(json.dumps(dump))
    return path


def budget(routed, *extra, delays=None):
    return run(routed[0], "--lpf", LPF, "--delays", delays or routed[1], *PORTS, *extra)


def margins(result, title):
    lines = result.stdout.splitlines()
    start = lines.index(f"  {title}")
    found = {}
    for line in lines[start + 1:]:
        if not line.startswith("    "):
            break
        if "margin" in line or "range left" in line:
            fields = line.split()
            found[" ".join(fields[:-3])] = (float(fields[-3]), fields[-1])
    return found


def test_budgets_pass_with_assumed_figures_marked(routed):
    result = budget(routed)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "io_budget: PASS, 3 budgets" in result.stdout
    assert result.stdout.count("assumed") >= 8
    assert "routed, eth2_rxd" in result.stdout and "routed, fb_a_data" in result.stdout
    assert "PLL phase, pll1 CLKOP and CLKOS" in result.stdout
    receive = margins(result, "RGMII receive, eth2")
    assert set(receive) == {"setup margin", "hold margin"} and all(value > 0 for value, _ in receive.values())


def test_budget_fails_on_late_receive_clock(routed, tmp_path):
    def late(pins):
        name = next(cell for cell in pins if cell.startswith("$gbuf$eth2_rxc"))
        pins[name]["CLKI"] += 1.5
    result = budget(routed, delays=edited_delays(routed, tmp_path, late))
    assert result.returncode == 1
    receive = margins(result, "RGMII receive, eth2")
    assert receive["hold margin"][1] == "FAIL" and receive["setup margin"][1] == "PASS"
    assert "io_budget: FAIL, 1 problem in 3 budgets" in result.stdout


def test_budget_fails_on_forwarded_clock_beyond_delay_range(routed, tmp_path):
    def late(pins):
        pins["edge_sync"]["ECLKI"] += 1.0
    result = budget(routed, delays=edited_delays(routed, tmp_path, late))
    assert result.returncode == 1
    assert margins(result, "LVDS link, fb_a")["range left"][1] == "FAIL"


def test_budget_fails_on_transmit_clock_phase(routed, tmp_path):
    design = json.loads(routed[0].read_text())
    design["modules"]["top"]["cells"]["pll1"]["parameters"]["CLKOS_FPHASE"] = "00000000000000000000000000000000"
    edited = tmp_path / "phase.json"
    edited.write_text(json.dumps(design))
    result = run(edited, "--lpf", LPF, "--delays", routed[1], *PORTS)
    assert result.returncode == 1
    assert "Clock to data offset" in result.stdout and " 1.600 ns" in result.stdout
    assert margins(result, "RGMII transmit, eth0")["setup margin"][1] == "FAIL"


def test_budget_fails_on_missing_routed_delay(routed, tmp_path):
    def drop(pins):
        del pins["eth2_rxd[0]$tr_io$IOL"]
    result = budget(routed, delays=edited_delays(routed, tmp_path, drop))
    assert result.returncode == 1
    assert "rgmii receive eth2: no routed delay for eth2_rxd[0]$tr_io$IOL.CLK  FAIL" in result.stdout


def test_budget_fails_on_missing_port(routed):
    result = budget(routed, "--rgmii-transmit", "eth1")
    assert result.returncode == 1
    assert "rgmii transmit eth1: port eth1_txc is not in the routed design  FAIL" in result.stdout


def test_budget_fails_without_pin_delays(routed, tmp_path):
    path = tmp_path / "records.json"
    path.write_text('{"records": []}')
    result = budget(routed, delays=path)
    assert result.returncode != 0
    assert "the routed delay dump has no pin delays" in result.stderr
