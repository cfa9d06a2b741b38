import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import plant_bugs  # noqa: E402
from plant_bugs import Failed  # noqa: E402

ADDER = """// Adder with an equality flag.
module adder (
    input  wire [7:0] a,
    input  wire [7:0] b,
    output wire [8:0] sum,
    output wire       equal
);
    assign sum = a + b;
    assign equal = (a == b);
endmodule
"""

OTHER = """// Inverter without a testbench.
module other (
    input  wire x,
    output wire y
);
    assign y = x & 1'b1;
endmodule
"""

# The testbench checks the sum and never looks at the equality flag
TESTBENCH = """module tb_adder;
    reg  [7:0] a, b;
    wire [8:0] sum;
    wire       equal;

    adder dut (.a(a), .b(b), .sum(sum), .equal(equal));

    initial begin
        a = 8'd200;
        b = 8'd100;
        #1;
        if (sum == 9'd300)
            $display("sum ok");
        else
            $display("sum wrong %0d", sum);
        $finish;
    end
endmodule
"""

UNIT_TEST = """import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def rtl(*names):
    return [ROOT / "rtl" / name for name in names]


SOURCES = rtl("demo/adder.v")


def test_adder(tmp_path):
    time.sleep(DELAY)
    image = tmp_path / "sim.vvp"
    command = ["iverilog", "-o", str(image), str(ROOT / "tb" / "unit" / "tb_adder.v")] + [str(s) for s in SOURCES]
    subprocess.run(command, check=True)
    output = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, check=True).stdout
    assert "EXPECTED" in output
"""


def unit_test(delay=0, expected="sum ok"):
    return UNIT_TEST.replace("DELAY", str(delay)).replace("EXPECTED", expected)


@pytest.fixture
def repo(tmp_path):
    root = tmp_path / "repo"
    (root / "rtl" / "demo").mkdir(parents=True)
    (root / "tb" / "unit").mkdir(parents=True)
    (root / "flow").mkdir()
    (root / "tests" / "cases").mkdir(parents=True)
    (root / "rtl" / "demo" / "adder.v").write_text(ADDER)
    (root / "rtl" / "demo" / "other.v").write_text(OTHER)
    (root / "tb" / "unit" / "tb_adder.v").write_text(TESTBENCH)
    (root / "tb" / "unit" / "test_adder.py").write_text(unit_test())
    for name in ("pnr.sh", "top.mk"):
        shutil.copy2(ROOT / "flow" / name, root / "flow" / name)
    (root / ".gitignore").write_text("/build\n__pycache__/\n")
    subprocess.run(["git", "init", "-q", str(root)], check=True)
    return root


def row_for(root, path, text, operator, ident="P001", choice=0):
    source = plant_bugs.load(root, path)
    index = next(number for number, line in enumerate(source.lines) if line.strip() == text)
    site = [site for site in source.sites(index) if site.operator == operator][choice]
    return plant_bugs.make_row(ident, source, index, site, 0)


def write_table(root, rows):
    table = root / "tests" / "cases" / "planted_bugs.tsv"
    plant_bugs.append_rows(table, rows)
    return table


def sites(language, line):
    code, _ = plant_bugs.MASKS[language]([line])
    return [(site.operator, line[site.start:site.end], site.new)
            for site in plant_bugs.line_sites(language, code[0], line)]


# OPERATORS
def test_every_operator_is_described():
    used = {name for names in plant_bugs.LANGUAGE_OPERATORS.values() for name in names}
    assert used == set(plant_bugs.OPERATORS)


def test_verilog_assignment_is_not_a_comparison():
    assert ("swap-comparison", "<=", "<") not in sites("verilog", "count <= next_count;")
    found = sites("verilog", "if (a <= b) x <= y;")
    assert [site for site in found if site[0] == "swap-comparison"] == [("swap-comparison", "<=", "<")]
    assert ("invert-condition", "(a <= b)", "(!(a <= b))") in found
    assert ("swap-comparison", "<=", "<") in sites("verilog", "assign late = a <= b;")


def test_verilog_ranges_comments_and_strings_are_left_alone():
    found = sites("verilog", "wire [W-1:0] x = y[i+1:i] + mem[address + 1]; // a - b")
    assert ("drop-width-bit", "W-1", "W-2") in found
    assert [site[1] for site in found if site[0] == "swap-add-sub"] == ["+", "+"]
    assert not [site for site in sites("verilog", '$display("a + b == c");') if site[0] != "off-by-one"]


def test_constant_bump_keeps_the_width():
    assert plant_bugs.bump("8'hFF") == "8'hFE"
    assert plant_bugs.bump("1'b1") == "1'b0"
    assert plant_bugs.bump("4'd9") == "4'd10"
    assert plant_bugs.bump("32'h0000_0001") == "32'h00000002"
    assert plant_bugs.bump("3") == "4"
    assert plant_bugs.bump("2'bx1") is None


def test_shell_lpf_and_python_operators():
    assert sites("shell", "speed=${1:-8}") == [("change-speed", "8", "7")]
    assert sites("shell", "seed=${2:-1}") == [("change-default", "1", "2")]
    assert ("change-speed", '"$speed"', "8") in sites("shell", 'nextpnr-ecp5 --85k --speed "$speed" \\')
    assert sites("shell", 'if [ -n "$allow" ]; then') == [("invert-condition", "", "! ")]
    assert sites("shell", 'if [ ! -s "$out/fmax.txt" ]; then') == [("invert-condition", "! ", "")]
    assert sites("lpf", 'FREQUENCY PORT "fb_a_clk" 300 MHz;') == [("change-frequency", "300", "150")]
    assert sites("lpf", 'IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8;') == [("change-io-type", "LVCMOS33", "LVCMOS25")]
    found = sites("python", "if len(cells) < 3:")
    assert ("invert-condition", "len(cells) < 3", "not (len(cells) < 3)") in found
    assert ("swap-comparison", "<", "<=") in found and ("off-by-one", "3", "4") in found
    assert sites("python", "result = run(command, timeout=300)") == []
    assert sites("python", "tolerance = 1e-6") == [("change-threshold", "1e-6", "1e-05")]
    assert sites("python", 'name = "a < b and 3"') == []


def test_moved_locate_lands_on_a_free_ball_of_the_same_bank():
    lpf = (ROOT / "constraints" / "board.lpf").read_text()
    import check_pins
    device = check_pins.Device(check_pins.database_dir(None))
    used = set(re.findall(r'SITE "([^"]+)"', lpf))
    for seed in range(5):
        ball = plant_bugs.choose_ball(ROOT, random.Random(seed), lpf, "K1")
        assert ball not in used and device.complement(device.pins[ball]) not in used
        assert (device.pins[ball]["bank"], device.pins[ball]["pio"]) == (device.pins["K1"]["bank"], device.pins["K1"]["pio"])


def test_snippet_is_unique_in_its_line():
    line = "assign total = a + b + c;"
    before, after = plant_bugs.snippet(line, line.rindex("+"), line.rindex("+") + 1, "-")
    assert (before, after) == ("b +", "b -")
    assert len(plant_bugs.occurrences(before, line)) == 1


# LOCATING
def test_row_follows_a_moved_line(repo):
    row = row_for(repo, "rtl/demo/adder.v", "assign sum = a + b;", "swap-add-sub")
    path = repo / "rtl" / "demo" / "adder.v"
    path.write_text(ADDER.replace("    assign sum", "    wire spare;\n\n    assign sum"))
    placement = plant_bugs.locate(repo, row)
    assert (placement.index, placement.how, placement.new.strip()) == (9, "in place", "assign sum = a - b;")

    # Module moved into another file
    path.write_text("")
    (repo / "rtl" / "demo" / "moved.v").write_text(ADDER)
    placement = plant_bugs.locate(repo, row)
    assert (placement.path, placement.how) == ("rtl/demo/moved.v", "moved")


def test_row_follows_a_rewritten_line(repo):
    row = row_for(repo, "rtl/demo/adder.v", "assign sum = a + b;", "swap-add-sub")
    text = ADDER.replace("sum", "total").replace("assign total = a + b;", "assign total = {1'b0, a} + b;")
    (repo / "rtl" / "demo" / "adder.v").write_text(text)
    placement = plant_bugs.locate(repo, row)
    assert placement.how == "rewritten"
    assert placement.new.strip() == "assign total = {1'b0, a} - b;"


def test_deleted_line_is_not_found(repo):
    row = row_for(repo, "rtl/demo/adder.v", "assign sum = a + b;", "swap-add-sub")
    (repo / "rtl" / "demo" / "adder.v").write_text(ADDER.replace("    assign sum = a + b;\n", ""))
    with pytest.raises(Failed, match="line not found"):
        plant_bugs.locate(repo, row)


# RUN
def run(repo, *arguments):
    return plant_bugs.main(["--root", str(repo), "run", "--jobs", "2", *arguments])


def test_caught_fault_passes(repo, capsys):
    write_table(repo, [row_for(repo, "rtl/demo/adder.v", "assign sum = a + b;", "swap-add-sub")])
    assert run(repo, "--rows", "P001") == 0
    output = capsys.readouterr().out
    assert re.search(r"P001 .* caught .*by pytest tb/unit/test_adder.py", output)
    assert (repo / "build" / "plant" / "P001" / "rtl" / "demo" / "adder.v").read_text().count("a - b") == 1
    assert "a + b" in (repo / "rtl" / "demo" / "adder.v").read_text()


def test_fault_the_checks_miss_fails(repo, capsys):
    write_table(repo, [row_for(repo, "rtl/demo/adder.v", "assign equal = (a == b);", "swap-equality")])
    assert run(repo, "--rows", "P001") == 1
    assert "NOT CAUGHT" in capsys.readouterr().out


def test_line_that_cannot_be_found_fails(repo, capsys):
    write_table(repo, [row_for(repo, "rtl/demo/adder.v", "assign sum = a + b;", "swap-add-sub")])
    (repo / "rtl" / "demo" / "adder.v").write_text(ADDER.replace("    assign sum = a + b;\n", ""))
    assert run(repo, "--rows", "P001") == 2
    assert "not located" in capsys.readouterr().out


def test_file_without_a_check_fails(repo, capsys):
    write_table(repo, [row_for(repo, "rtl/demo/other.v", "assign y = x & 1'b1;", "swap-and-or")])
    assert run(repo, "--rows", "P001") == 2
    assert "no unit testbench in tb/unit covers rtl/demo/other.v" in capsys.readouterr().out


def test_check_failing_on_the_unmutated_tree_fails(repo, capsys):
    (repo / "tb" / "unit" / "test_adder.py").write_text(unit_test(expected="never printed"))
    write_table(repo, [row_for(repo, "rtl/demo/adder.v", "assign sum = a + b;", "swap-add-sub")])
    assert run(repo, "--rows", "P001") == 2
    assert "fails on the unmutated tree" in capsys.readouterr().out


def test_check_that_times_out_fails(repo, capsys):
    (repo / "tb" / "unit" / "test_adder.py").write_text(unit_test(delay=20))
    write_table(repo, [row_for(repo, "rtl/demo/adder.v", "assign sum = a + b;", "swap-add-sub")])
    assert run(repo, "--rows", "P001", "--timeout", "2") == 2
    assert "timed out after 2 s" in capsys.readouterr().out


def test_fault_that_does_not_build_is_reported(repo, capsys):
    row = row_for(repo, "rtl/demo/adder.v", "assign sum = a + b;", "swap-add-sub")
    row["after"] = "a +* b"
    write_table(repo, [row])
    assert run(repo, "--rows", "P001") == 2
    assert "no build" in capsys.readouterr().out


def test_too_few_rows_fail(repo, capsys):
    write_table(repo, [row_for(repo, "rtl/demo/adder.v", "assign sum = a + b;", "swap-add-sub")])
    assert run(repo) == 2
    output = capsys.readouterr().out
    assert "1 active rows, at least 3 are needed" in output
    assert "no active row in the constraints or flow scripts" in output


def test_missing_table_fails(repo, capsys):
    assert run(repo) == 2
    assert "not found" in capsys.readouterr().err


# TABLE
def test_bad_rows_are_rejected(repo):
    row = row_for(repo, "rtl/demo/adder.v", "assign sum = a + b;", "swap-add-sub")
    table = write_table(repo, [row])
    text = table.read_text()
    table.write_text(text.replace("swap-add-sub", "rename-signal"))
    with pytest.raises(Failed, match="operator 'rename-signal' is not in the list"):
        plant_bugs.read_table(table)
    table.write_text(text.rstrip("\n") + "\tspare\n")
    with pytest.raises(Failed, match="14 fields"):
        plant_bugs.read_table(table)


def test_draw_appends_and_repeats(repo):
    table = repo / "tests" / "cases" / "planted_bugs.tsv"
    first = plant_bugs.draw(repo, table, 3, 7)
    assert [plant_bugs.KIND_CLASS[row["kind"]] for row in first] == ["rtl", "rtl", "settings"]
    assert [row["id"] for row in first] == ["P001", "P002", "P003"]
    saved = table.read_text()

    again = repo / "again.tsv"
    assert [row["before"] for row in plant_bugs.draw(repo, again, 3, 7)] == [row["before"] for row in first]

    plant_bugs.draw(repo, table, 2, 8)
    assert table.read_text().startswith(saved)
    assert [row["id"] for row in plant_bugs.read_table(table)] == ["P001", "P002", "P003", "P004", "P005"]
    for row in plant_bugs.read_table(table):
        assert plant_bugs.locate(repo, row).how == "in place"


def test_draw_keeps_to_the_listed_tests(repo):
    (repo / "tb" / "unit" / "test_other.py").write_text('SOURCES = rtl("demo/other.v")\n')
    pools = plant_bugs.draw_pools(repo, ["tb/unit/test_adder.py"])
    assert {path for path, _ in pools["rtl"]} == {"rtl/demo/adder.v"}
    pools = plant_bugs.draw_pools(repo)
    assert {path for path, _ in pools["rtl"]} == {"rtl/demo/adder.v", "rtl/demo/other.v"}
    with pytest.raises(Failed, match="not a unit test of any RTL file: tb/unit/test_absent.py"):
        plant_bugs.draw_pools(repo, ["tb/unit/test_absent.py"])


def test_draw_keeps_to_the_named_files(repo):
    table = repo / "tests" / "cases" / "planted_bugs.tsv"
    drawn = plant_bugs.draw(repo, table, 2, 5, files=["flow/pnr.sh"])
    assert [row["file"] for row in drawn] == ["flow/pnr.sh", "flow/pnr.sh"]
    with pytest.raises(Failed, match="no line to draw from in constraints/absent.lpf"):
        plant_bugs.draw(repo, table, 1, 5, files=["constraints/absent.lpf"])


def test_equivalent_row_stays_and_another_is_drawn(repo):
    table = repo / "tests" / "cases" / "planted_bugs.tsv"
    plant_bugs.draw(repo, table, 3, 7)
    before = plant_bugs.read_table(table)
    drawn = plant_bugs.mark_equivalent(repo, table, "P003", "speed default only names the output files", 9)
    after = plant_bugs.read_table(table)
    assert len(after) == 4 and drawn[0]["id"] == "P004"
    assert plant_bugs.KIND_CLASS[drawn[0]["kind"]] == "settings"
    assert after[2]["status"] == "equivalent" and after[2]["note"].startswith("speed default")
    for column in plant_bugs.COLUMNS:
        if column not in ("status", "note"):
            assert after[2][column] == before[2][column]
    assert after[:2] == before[:2]


def test_retire_only_when_the_line_is_gone(repo):
    table = write_table(repo, [row_for(repo, "rtl/demo/adder.v", "assign sum = a + b;", "swap-add-sub")])
    with pytest.raises(Failed, match="still finds its line and builds"):
        plant_bugs.retire(repo, table, "P001", "no longer wanted", 120)
    assert plant_bugs.read_table(table)[0]["status"] == "active"
    (repo / "rtl" / "demo" / "adder.v").write_text(ADDER.replace("    assign sum = a + b;\n", ""))
    assert plant_bugs.retire(repo, table, "P001", "sum output removed", 120).startswith("line not found")
    row = plant_bugs.read_table(table)[0]
    assert row["status"] == "retired" and row["note"].endswith("sum output removed")


# FLOW DRY RUNS
def test_flow_scripts_pass_their_dry_runs(tmp_path):
    _, problems = plant_bugs.check_flow(ROOT, tmp_path / "work", sorted(plant_bugs.DRY_RUNS))
    assert problems == []


@pytest.fixture
def flow_copy(tmp_path):
    root = tmp_path / "copy"
    shutil.copytree(ROOT / "flow", root / "flow", ignore=shutil.ignore_patterns("tests", "__pycache__"))
    (root / "constraints").mkdir()
    (root / "rtl" / "demo").mkdir(parents=True)
    (root / "rtl" / "demo" / "adder.v").write_text(ADDER)
    return root


@pytest.mark.parametrize("script, old, new, message", [
    ("pnr.sh", "speed=${1:-8}", "speed=${1:-7}", "pnr.sh: --speed 7, expected 8"),
    ("pnr.sh", "seed=${2:-2}", "seed=${2:-3}", "pnr.sh: --seed 3, expected 2"),
    ("pnr.sh", 'if [ -n "$allow" ]; then', 'if [ ! -n "$allow" ]; then', "does not begin by naming"),
    ("pnr.sh", '"$status" -ne 0', '"$status" -ne 1', "pnr_s7_seed1.config kept after a failed run"),
    ("ooc.sh", '--speed "$speed"', "--speed 8", "ooc.sh unit 7: --speed 8, expected 7"),
    ("ooc.sh", '"$status" -eq 124', '"$status" -eq 125', "ooc.sh with the static placer timed out: exit status"),
    ("ooc.sh", 'if [ ! -s "$out/fmax.txt" ]; then', 'if [ -s "$out/fmax.txt" ]; then', "exit status"),
    ("pack.sh", "speed=${1:-8}", "speed=${1:-7}", "build/top/pnr_s7_seed2.config"),
    ("flash_image.sh", "--goldenaddr 0x400000", "--goldenaddr 0x500000", "--goldenaddr 0x500000, expected 0x400000"),
    ("flash_image.sh", "--address 0x400000", "--address 0x500000", "--address 0x500000, expected 0x400000"),
    ("synth.sh", "-top bf_top", "-top bf_core", "lacks '-top bf_top'"),
    ("ooc_units.sh", "exit $failed", "exit 0", "ooc_units.sh with a missed clock: exit status"),
    ("ooc_units.sh", 'flow/ooc.sh "$top" "$speed"', 'flow/ooc.sh "$top" 8', "ooc_units.sh 7: --speed 8, expected 7"),
])
def test_flow_dry_runs_catch_changed_settings(flow_copy, tmp_path, script, old, new, message):
    path = flow_copy / "flow" / script
    text = path.read_text()
    assert old in text, old
    path.write_text(text.replace(old, new))
    _, problems = plant_bugs.check_flow(flow_copy, tmp_path / "work", [f"flow/{script}"])
    assert any(message in problem for problem in problems), problems


def test_flow_script_without_dry_run_cannot_be_checked(flow_copy, tmp_path):
    (flow_copy / "flow" / "route.sh").write_text("#!/bin/sh\nnextpnr-ecp5 --85k\n")
    with pytest.raises(Failed, match="no dry run for flow/route.sh"):
        plant_bugs.check_flow(flow_copy, tmp_path / "work", None)
    with pytest.raises(Failed, match="flow/absent.sh not found"):
        plant_bugs.check_flow(flow_copy, tmp_path / "work", ["flow/absent.sh"])
