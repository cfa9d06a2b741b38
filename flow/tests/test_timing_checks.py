import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "timing"
PULSE = ROOT / "flow" / "check_pulse_width.py"
CROSSINGS = ROOT / "flow" / "check_crossings.py"
TOP = CASES / "crossing_top.v"
LPF = CASES / "crossing_top.lpf"
TABLE = CASES / "crossings.rst"
COMMON = [ROOT / "rtl" / "common" / name for name in ("async_fifo.v", "sync_bits.v", "handshake.v", "reset_sync.v")]

SKEWED_ROW = """   * - ring_tx
     - ctrl
     - skewed count
     - Gray, two flops
     - ``skew_gray_sync0``
     - 40 ns, spread 6.6 ns
"""
MISSING_ROW = """   * - ctrl
     - ring_rx
     - flag that the design does not have
     - ``sync_bits``
     - ``flag_sync``
     - 6.6 ns
"""
SLOW_ROWS = """   * - ctrl
     - core
     - slow setting bit
     - ``handshake``, data held
     - ``slow_handshake``
     - 20 ns
   * - core
     - ctrl
     - slow setting acknowledge
     - ``handshake``
     - ``slow_handshake``
     - 40 ns
"""
LOCK_ROW = """   * - PLL0 lock
     - ring_tx, core
     - loss of lock
     - ``reset_sync``
     - ``tx_reset``, ``core_reset``
     - destination period
"""

def test_tools_present():
    missing = [tool for tool in ("yosys", "nextpnr-ecp5") if not shutil.which(tool)]
    assert not missing, f"missing tools: {' '.join(missing)}"


def run(*args, timeout=1800):
    return subprocess.run([sys.executable, *map(str, args)], capture_output=True, text=True, timeout=timeout)


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    """Place and route each variant of the test design once, on grade 8."""
    folder = tmp_path_factory.mktemp("timing")
    designs = {}
    for variant in ("BASE", "TX_400", "SKEWED_GRAY", "LOGIC_SYNC", "RESET_DATA", "DATA_FAULTS"):
        netlist = folder / f"{variant}.json"
        result = subprocess.run(
            ["yosys", "-q", "-p",
             f"read_verilog -D{variant} {TOP} {' '.join(map(str, COMMON))}; "
             f"synth_ecp5 -nowidelut -top crossing_top -json {netlist}"],
            capture_output=True, text=True, timeout=600)
        assert result.returncode == 0, result.stderr
        output = folder / f"{variant}_routed.json"
        result = subprocess.run(
            ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1",
             "--lpf", str(LPF), "--json", str(netlist), "--write", str(output), "--quiet"],
            capture_output=True, text=True, timeout=1200)
        assert result.returncode == 0, result.stderr
        designs[variant] = output
    return designs


@pytest.fixture(scope="module")
def base_delays(routed, tmp_path_factory):
    """Routed delays of the base design, read once for the tests that only edit the table."""
    dump = tmp_path_factory.mktemp("delays") / "base.json"
    result = crossings(routed["BASE"], TABLE, "--dump", dump)
    assert result.returncode == 0, result.stdout + result.stderr
    return dump


def table(tmp_path, extra=""):
    path = tmp_path / "crossings.rst"
    path.write_text(TABLE.read_text() + extra)
    return path


def crossings(design, table_path, *extra):
    return run(CROSSINGS, design, "--lpf", LPF, "--table", table_path, *extra)


def edited_table(tmp_path, old, new):
    text = TABLE.read_text()
    assert old in text
    path = tmp_path / "crossings.rst"
    path.write_text(text.replace(old, new))
    return path


def result_lines(result, name):
    return [line for line in result.stdout.splitlines() if line.strip().startswith(name + " ")]


# PULSE WIDTH
@pytest.mark.parametrize("speed", ["8", "7"])
def test_pulse_width_passes_at_300_mhz(routed, speed):
    result = run(PULSE, routed["BASE"], "--lpf", LPF, "--speed", speed)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "check_pulse_width: PASS, 7 checks" in result.stdout
    assert "300.00" in result.stdout


def test_pulse_width_fails_on_400_mhz_edge_clock(routed):
    result = run(PULSE, routed["TX_400"], "--lpf", LPF, "--speed", "7")
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    oddr = [line for line in lines if line.strip().startswith("ODDRX2F")]
    assert len(oddr) == 1 and "400.00" in oddr[0] and "1250" in oddr[0] and "1425" in oddr[0] and oddr[0].endswith("FAIL")
    assert any(line.strip().startswith("IDDRX2F") and line.endswith("PASS") for line in lines)
    assert "FAIL, 3 of 7 checks" in result.stdout


def test_pulse_width_fails_on_unknown_frequency(routed, tmp_path):
    lpf = tmp_path / "no_rx_frequency.lpf"
    lpf.write_text(LPF.read_text().replace('FREQUENCY PORT "ring_rx_clk" 300 MHz;\n', ""))
    result = run(PULSE, routed["BASE"], "--lpf", lpf)
    assert result.returncode == 1
    assert "cannot check: IDDRX2F ECLK" in result.stdout
    assert "port ring_rx_clk has no FREQUENCY constraint" in result.stdout


def test_pulse_width_fails_on_inconsistent_pll(routed, tmp_path):
    design = json.loads(routed["BASE"].read_text())
    design["modules"]["top"]["cells"]["pll0"]["attributes"]["FREQUENCY_PIN_CLKOP"] = "250"
    edited = tmp_path / "pll.json"
    edited.write_text(json.dumps(design))
    result = run(PULSE, edited, "--lpf", LPF)
    assert result.returncode == 1
    assert "pll0.CLKOP parameters give 300.000 MHz, FREQUENCY_PIN_CLKOP says 250" in result.stdout


def test_pulse_width_rejects_unparsed_constraint(routed, tmp_path):
    lpf = tmp_path / "bad.lpf"
    lpf.write_text(LPF.read_text() + 'FREQUENCY PORT "clk_osc" 25 MHz HOLD;\n')
    result = run(PULSE, routed["BASE"], "--lpf", lpf)
    assert result.returncode != 0
    assert "clock constraint not understood" in result.stderr


# CROSSINGS
def test_crossings_pass(routed, tmp_path):
    result = crossings(routed["BASE"], TABLE)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "check_crossings: PASS, 16 synchronizers" in result.stdout
    assert "assumed" in result.stdout
    resets = result_lines(result, "core_reset.reset_sync0") + result_lines(result, "tx_reset.reset_sync0")
    assert len(resets) == 4 and all(" reset " in line and line.endswith("PASS") for line in resets)
    assert sum("PLL0 lock -> " in line for line in resets) == 2
    status = result_lines(result, "reset_status_sync.bits_sync0")
    assert sorted(line.split()[1] for line in status) == ["core", "ring_rx", "ring_tx"]
    assert "row: PLL0 lock -> ctrl: lock" in result.stdout
    assert "3 data crossings with 12 paths" in result.stdout
    for name, kind in (("setting_handshake", " handshake "), ("tx_fifo", " fifo "), ("rx_fifo", " fifo EBR ")):
        line = data_line(result, name)
        assert kind in line and line.endswith("PASS")


# DATA WORDS
def data_line(result, name):
    start = next(index for index, line in enumerate(result.stdout.splitlines()) if line.startswith("Data paths"))
    lines = [line for line in result.stdout.splitlines()[start:] if line.strip().startswith(name + " ")]
    assert len(lines) == 1, result.stdout
    return lines[0]


def test_crossings_fail_on_slow_handshake_data_and_unsynchronized_path(routed, tmp_path):
    result = crossings(routed["DATA_FAULTS"], table(tmp_path, SLOW_ROWS))
    assert result.returncode == 1
    slow = data_line(result, "slow_handshake")
    assert " handshake " in slow and slow.endswith("FAIL")
    assert data_line(result, "setting_handshake").endswith("PASS")
    assert "data delay 3" in result.stdout or "data delay 2" in result.stdout
    assert "path from core to ring_tx passes no synchronizer" in result.stdout
    assert "tx_hold_TRELLIS_FF_Q.DI" in result.stdout
    assert "FAIL, 2 problems in 18 synchronizers" in result.stdout


def test_crossings_fail_on_slow_fifo_read(routed, base_delays, tmp_path):
    dump = json.loads(base_delays.read_text())
    slowed = 0
    for cell, pins in dump["pins"].items():
        if cell.startswith("tx_fifo.rd_data"):
            for pin in pins:
                pins[pin] += 25.0
                slowed += 1
    assert slowed
    edited = tmp_path / "slow.json"
    edited.write_text(json.dumps(dump))
    result = crossings(routed["BASE"], TABLE, "--delays", edited)
    assert result.returncode == 1
    assert data_line(result, "tx_fifo").endswith("FAIL")
    assert data_line(result, "setting_handshake").endswith("PASS")
    assert "is not below 19." in result.stdout
    assert "FAIL, 1 problem in 16 synchronizers" in result.stdout


def test_crossings_fail_on_block_ram_fifo_and_handshake_with_large_skew(routed, base_delays):
    result = crossings(routed["BASE"], TABLE, "--delays", base_delays, "--clock-skew", "12")
    assert result.returncode == 1
    assert data_line(result, "rx_fifo").endswith("FAIL")
    assert "is not above one write cycle of 6.67 ns" in result.stdout
    assert data_line(result, "setting_handshake").endswith("FAIL")


def test_crossings_fail_on_handshake_capture_without_request(routed, base_delays, tmp_path):
    design = json.loads(routed["BASE"].read_text())
    cells = design["modules"]["top"]["cells"]
    high = cells["$PACKER_VCC"]["connections"]["F"]
    captures = [cell for name, cell in cells.items() if name.startswith("setting_handshake.dst_data")]
    assert captures
    for cell in captures:
        cell["connections"]["CE"] = high
    edited = tmp_path / "edited.json"
    edited.write_text(json.dumps(design))
    result = crossings(edited, TABLE, "--delays", base_delays)
    assert result.returncode == 1
    assert "captures the data without the request toggle" in result.stdout
    assert data_line(result, "setting_handshake").endswith("FAIL")


def test_crossings_fail_on_missing_pin_delay(routed, base_delays, tmp_path):
    dump = json.loads(base_delays.read_text())
    name = next(cell for cell in dump["pins"] if cell.startswith("setting_handshake.dst_data"))
    del dump["pins"][name]
    edited = tmp_path / "missing.json"
    edited.write_text(json.dumps(dump))
    result = crossings(routed["BASE"], TABLE, "--delays", edited)
    assert result.returncode == 1
    assert f"no routed delay for {name}." in result.stdout


def test_crossings_fail_without_pin_delays(routed, base_delays, tmp_path):
    dump = json.loads(base_delays.read_text())
    del dump["pins"]
    edited = tmp_path / "records.json"
    edited.write_text(json.dumps(dump))
    result = crossings(routed["BASE"], TABLE, "--delays", edited)
    assert result.returncode != 0
    assert "the routed delay dump has no pin delays" in result.stderr


def test_crossings_fail_on_spread_of_gray_pointer(routed, tmp_path):
    result = crossings(routed["SKEWED_GRAY"], table(tmp_path, SKEWED_ROW))
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    skewed = [line for line in lines if line.strip().startswith("skew_gray_sync0")]
    assert len(skewed) == 1 and " gray " in skewed[0] and skewed[0].endswith("FAIL")
    assert "spread" in result.stdout and "is not below 6.60 ns" in result.stdout
    assert "FAIL, 1 problem in 17 synchronizers" in result.stdout


def test_crossings_fail_on_logic_before_synchronizer(routed):
    result = crossings(routed["LOGIC_SYNC"], TABLE)
    assert result.returncode == 1
    assert "combinational logic before the synchronizer" in result.stdout
    assert "FAIL, 1 problem in 16 synchronizers" in result.stdout


def test_crossings_fail_on_logic_after_first_flop(routed, tmp_path):
    dump = tmp_path / "delays.json"
    assert crossings(routed["BASE"], TABLE, "--dump", dump).returncode == 0
    design = json.loads(routed["BASE"].read_text())
    cells = design["modules"]["top"]["cells"]
    first = next(cell for name, cell in cells.items() if name.startswith("seen_sync.bits_sync0"))
    spare = next(cell for cell in cells.values() if cell["type"] == "TRELLIS_COMB" and cell["connections"].get("D") == [])
    spare["connections"]["D"] = first["connections"]["Q"]
    edited = tmp_path / "edited.json"
    edited.write_text(json.dumps(design))
    result = crossings(edited, TABLE, "--delays", dump)
    assert result.returncode == 1
    assert "not a second flop" in result.stdout


def test_crossings_fail_on_row_without_synchronizer(routed, tmp_path):
    result = crossings(routed["BASE"], table(tmp_path, MISSING_ROW))
    assert result.returncode == 1
    assert "no _sync0 register found for ctrl -> ring_rx" in result.stdout
    assert "instance flag_sync in row 'ctrl -> ring_rx: flag that the design does not have' has no crossing" in result.stdout


def test_crossings_fail_on_unlisted_crossing(routed, tmp_path):
    text = TABLE.read_text()
    start = text.index("   * - ring_rx\n     - core\n     - word seen")
    end = text.index("   * - core\n     - ring_tx")
    path = tmp_path / "crossings.rst"
    path.write_text(text[:start] + text[end:])
    result = crossings(routed["BASE"], path)
    assert result.returncode == 1
    assert "crossing not listed in the table" in result.stdout


def test_crossings_fail_without_routed_delays(routed, tmp_path):
    dump = tmp_path / "empty.json"
    dump.write_text('{"records": []}')
    result = crossings(routed["BASE"], TABLE, "--delays", dump)
    assert result.returncode != 0
    assert "the routed delay dump has no entry for" in result.stderr


def test_crossings_reject_unparsed_bound(routed, tmp_path):
    path = tmp_path / "crossings.rst"
    path.write_text(TABLE.read_text().replace("     - 20 ns\n", "     - twenty\n"))
    result = crossings(routed["BASE"], path)
    assert result.returncode != 0
    assert "bound not understood: 'twenty'" in result.stderr


def test_crossings_fail_on_reset_synchronizer_without_constant_data(routed):
    result = crossings(routed["RESET_DATA"], TABLE)
    assert result.returncode == 1
    lines = result_lines(result, "core_reset.reset_sync0")
    assert len(lines) == 3 and all(line.endswith("FAIL") for line in lines)
    assert result.stdout.count("data input of the reset synchronizer is not a constant (driven by TRELLIS_FF") == 2
    assert "listed in a ``reset_sync`` row but has no asynchronous reset with a constant data input" in result.stdout
    assert all(line.endswith("PASS") for line in result_lines(result, "tx_reset.reset_sync0"))
    assert "FAIL, 3 problems in 17 synchronizers" in result.stdout


def test_crossings_fail_on_second_flop_without_reset(routed, base_delays, tmp_path):
    design = json.loads(routed["BASE"].read_text())
    second = design["modules"]["top"]["cells"]["tx_reset.reset_sync1_TRELLIS_FF_Q"]
    second["parameters"]["SRMODE"] = "LSR_OVER_CE"
    edited = tmp_path / "edited.json"
    edited.write_text(json.dumps(design))
    result = crossings(edited, TABLE, "--delays", base_delays)
    assert result.returncode == 1
    assert "second flop tx_reset.reset_sync1_TRELLIS_FF_Q is not set by the same asynchronous reset" in result.stdout
    assert "FAIL, 2 problems" in result.stdout


@pytest.mark.parametrize("old, new, message", [
    ("     - ring_rx, ring_tx, core\n", "     - ring_rx, ring_tx, core, fb_c\n",
     "group 'every other domain' names unknown domain 'fb_c'"),
    ("   * - every other domain\n     - ctrl\n", "   * - every domain\n     - ctrl\n",
     "row 'every domain -> ctrl: reset status' names unknown domain 'every domain'"),
    ("   * - PLL0 lock\n     - ctrl\n", "   * - PLL2 lock\n     - ctrl\n",
     "row 'PLL2 lock -> ctrl: lock' names unknown domain 'PLL2 lock'"),
])
def test_crossings_fail_on_unknown_domain(routed, base_delays, tmp_path, old, new, message):
    result = crossings(routed["BASE"], edited_table(tmp_path, old, new), "--delays", base_delays)
    assert result.returncode == 1
    assert f"table: {message}  FAIL" in result.stdout


@pytest.mark.parametrize("old, new, name, message", [
    (LOCK_ROW, "", "core_reset.reset_sync0", "crossing not listed in the table from PLL0 lock to core"),
    ("     - ``rx_reset``, ``tx_reset``, ``core_reset``\n", "     - ``rx_reset``, ``tx_reset``\n",
     "core_reset.reset_sync0", "crossing not listed in the table from ctrl to core"),
    ("     - ring_rx, ring_tx, core\n", "     - ring_rx, ring_tx\n",
     "reset_status_sync.bits_sync0", "crossing not listed in the table from core to ctrl"),
    ("     - reset request\n     - ``reset_sync``\n", "     - reset request\n     - ``sync_bits``\n",
     "rx_reset.reset_sync0", "reset synchronizer listed in a row that is not a ``reset_sync`` row"),
])
def test_crossings_fail_on_unlisted_reset_or_group_crossing(routed, base_delays, tmp_path, old, new, name, message):
    result = crossings(routed["BASE"], edited_table(tmp_path, old, new), "--delays", base_delays)
    assert result.returncode == 1
    failing = [line for line in result_lines(result, name) if line.endswith("FAIL")]
    assert failing and message in result.stdout


@pytest.mark.parametrize("old, new, message", [
    ("Crossings\n---------\n", "Transfers\n---------\n", "no Crossings section"),
    ("   :header-rows: 1\n\n   * - From", "   :header-rows: 1\n\n   From\n   * - From", "table line not understood"),
    ("     - Instances\n", "", "the crossing table has no 'instance' column"),
])
def test_crossings_reject_malformed_table(routed, base_delays, tmp_path, old, new, message):
    result = crossings(routed["BASE"], edited_table(tmp_path, old, new), "--delays", base_delays)
    assert result.returncode != 0
    assert message in result.stderr


def test_clock_plan_table_names_known_domains():
    sys.path.insert(0, str(ROOT / "flow"))
    import check_crossings

    rows, groups = check_crossings.read_table(ROOT / "doc" / "clocks.rst")
    known = set(check_crossings.DOMAINS.values()) | set(check_crossings.LOCKS.values()) | {"pps_in"}
    assert check_crossings.resolve(rows, groups, known) == []
    assert sorted(groups["every other domain"]) == sorted(known - {"ctrl", "pps_in", "PLL0 lock", "PLL1 lock"})
    resets = [row for row in rows if row.reset]
    assert {pair for row in resets for pair in row.pairs} >= {("PLL0 lock", "core"), ("PLL0 lock", "ring_tx"),
                                                             ("PLL1 lock", "eth"), ("ctrl", "eth_rx")}
