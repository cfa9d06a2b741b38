import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "coverage.py"

SOURCE = """module small(input wire clk, input wire sel, output reg q);
    always @(posedge clk) begin
        if (sel)
            q <= 1'b1;
        else
            q <= 1'b0;
    end
endmodule
"""


def point(source, line, count, kind="line", hier="top.dut"):
    fields = [("f", str(source)), ("l", str(line)), ("n", "5"), ("t", kind), ("page", f"v_{kind}/small"),
              ("o", "block"), ("S", str(line)), ("h", hier)]
    key = "".join(f"\x01{name}\x02{value}" for name, value in fields)
    return f"C '{key}' {count}"


def coverage_file(path, points):
    path.write_text("# SystemC::Coverage-3\n" + "\n".join(points) + "\n")
    return path


def design(tmp_path):
    rtl = tmp_path / "rtl" / "unit"
    rtl.mkdir(parents=True)
    source = rtl / "small.v"
    source.write_text(SOURCE)
    return tmp_path / "rtl", source


def check(tmp_path, rtl, *files):
    command = [sys.executable, str(SCRIPT), "--out", str(tmp_path / "report"), "--rtl", str(rtl), *map(str, files)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_full_coverage_passes(tmp_path):
    rtl, source = design(tmp_path)
    run = coverage_file(tmp_path / "coverage.dat", [point(source, 2, 20), point(source, 4, 10), point(source, 6, 10)])
    result = check(tmp_path, rtl, run)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "rtl/unit/small.v       3        3        0   100.0%" in result.stdout
    assert "files below 90%: none" in result.stdout


def test_runs_are_merged(tmp_path):
    rtl, source = design(tmp_path)
    first = coverage_file(tmp_path / "first.dat", [point(source, 2, 20), point(source, 4, 10), point(source, 6, 0)])
    second = coverage_file(tmp_path / "second.dat", [point(source, 2, 20), point(source, 4, 0), point(source, 6, 7)])
    result = check(tmp_path, rtl, first, second)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "RTL lines covered 100.0%, meets 90%" in result.stdout


def test_hierarchies_are_merged(tmp_path):
    # A statement reached by one testbench and not by another is covered in full.
    rtl, source = design(tmp_path)
    board = coverage_file(tmp_path / "board.dat", [point(source, 2, 20, hier="tb_board.dut"),
                                                    point(source, 4, 10, hier="tb_board.dut"),
                                                    point(source, 6, 0, hier="tb_board.dut")])
    ring = coverage_file(tmp_path / "ring.dat", [point(source, 2, 20, hier="tb_ring.board[*].dut"),
                                                  point(source, 4, 0, hier="tb_ring.board[*].dut"),
                                                  point(source, 6, 3, hier="tb_ring.board[*].dut")])
    result = check(tmp_path, rtl, board, ring)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "rtl/unit/small.v       3        3        0   100.0%" in result.stdout
    assert "Total coverage (3/3)" in result.stdout


def test_uncovered_line_fails(tmp_path):
    rtl, source = design(tmp_path)
    run = coverage_file(tmp_path / "coverage.dat", [point(source, 2, 20), point(source, 4, 20), point(source, 6, 0)])
    result = check(tmp_path, rtl, run)
    assert result.returncode == 1
    assert "files below 90%: rtl/unit/small.v 66.7%" in result.stdout
    assert "RTL lines covered 66.7%, below 90%" in result.stdout


def test_missing_file_fails(tmp_path):
    rtl, source = design(tmp_path)
    run = coverage_file(tmp_path / "coverage.dat", [point(source, 2, 20)])
    result = check(tmp_path, rtl, run, tmp_path / "absent.dat")
    assert result.returncode == 1
    assert "no such coverage file" in result.stderr


def test_unreadable_file_fails(tmp_path):
    rtl, _ = design(tmp_path)
    run = tmp_path / "coverage.dat"
    run.write_bytes(b"\xff\xfe\x00binary")
    result = check(tmp_path, rtl, run)
    assert result.returncode == 1
    assert "cannot be read" in result.stderr


def test_folder_fails(tmp_path):
    rtl, _ = design(tmp_path)
    (tmp_path / "run").mkdir()
    result = check(tmp_path, rtl, tmp_path / "run")
    assert result.returncode == 1
    assert "no such coverage file" in result.stderr


def test_other_format_fails(tmp_path):
    rtl, _ = design(tmp_path)
    run = tmp_path / "coverage.dat"
    run.write_text("TN:\nSF:small.v\nDA:2,20\nend_of_record\n")
    result = check(tmp_path, rtl, run)
    assert result.returncode == 1
    assert "not a Verilator coverage file" in result.stderr


def test_unparsed_line_fails(tmp_path):
    rtl, source = design(tmp_path)
    run = coverage_file(tmp_path / "coverage.dat", [point(source, 2, 20), "C 'truncated"])
    result = check(tmp_path, rtl, run)
    assert result.returncode == 1
    assert "unparsed line" in result.stderr


def test_no_rtl_lines_fails(tmp_path):
    rtl, _ = design(tmp_path)
    bench = tmp_path / "tb" / "tb_small.v"
    bench.parent.mkdir()
    bench.write_text(SOURCE.replace("module small", "module tb_small"))
    run = coverage_file(tmp_path / "coverage.dat", [point(bench, 2, 20)])
    result = check(tmp_path, rtl, run)
    assert result.returncode == 1
    assert "no coverage point in an RTL file" in result.stderr


def test_empty_file_fails(tmp_path):
    rtl, _ = design(tmp_path)
    run = coverage_file(tmp_path / "coverage.dat", [])
    result = check(tmp_path, rtl, run)
    assert result.returncode == 1
    assert "no coverage point in an RTL file" in result.stderr


# TOP-LEVEL FIGURE
def test_top_level_alone(tmp_path):
    # The unit run reaches line 6, which no top-level run does.
    rtl, source = design(tmp_path)
    unit = coverage_file(tmp_path / "unit.dat", [point(source, 2, 5), point(source, 4, 0), point(source, 6, 5)])
    board = coverage_file(tmp_path / "board.dat", [point(source, 2, 20, hier="tb_board.dut"),
                                                    point(source, 4, 10, hier="tb_board.dut"),
                                                    point(source, 6, 0, hier="tb_board.dut")])
    result = check(tmp_path, rtl, unit, "--top", board)
    assert result.returncode == 1, result.stdout + result.stderr
    combined, top = result.stdout.split("TOP-LEVEL TESTBENCHES")
    assert "ALL TESTBENCHES" in combined
    assert "rtl/unit/small.v       3        3        0   100.0%" in combined
    assert "coverage files merged: 2" in combined
    assert "rtl/unit/small.v       3        2        0    66.7%" in top
    assert "total                  3        2        0    66.7%" in top
    assert "coverage files merged: 1" in top
    assert "RTL lines covered 66.7%, below 90%" in top
    assert (tmp_path / "report" / "top" / "merged.dat").is_file()


def test_top_level_decides(tmp_path):
    # Full top-level coverage passes even where a unit run on its own would not.
    rtl, source = design(tmp_path)
    unit = coverage_file(tmp_path / "unit.dat", [point(source, 2, 5), point(source, 4, 0), point(source, 6, 0)])
    ring = coverage_file(tmp_path / "ring.dat", [point(source, 2, 20, hier="tb_ring.board[*].dut"),
                                                  point(source, 4, 3, hier="tb_ring.board[*].dut"),
                                                  point(source, 6, 3, hier="tb_ring.board[*].dut")])
    result = check(tmp_path, rtl, unit, "--top", ring)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count("RTL lines covered 100.0%, meets 90%") == 2


def test_top_level_bad_file_fails(tmp_path):
    rtl, source = design(tmp_path)
    unit = coverage_file(tmp_path / "unit.dat", [point(source, 2, 5), point(source, 4, 5), point(source, 6, 5)])
    result = check(tmp_path, rtl, unit, "--top", tmp_path / "absent.dat")
    assert result.returncode == 1
    assert "no such coverage file" in result.stderr


def test_no_file_fails(tmp_path):
    rtl, _ = design(tmp_path)
    result = check(tmp_path, rtl)
    assert result.returncode == 1
    assert "no coverage file given" in result.stderr
