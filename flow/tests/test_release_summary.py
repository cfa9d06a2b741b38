"""The release summary fails on a missing, unparsed or nonzero exit code and on a missing log."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import release_summary  # noqa: E402


def write(folder, name, rc, log="done\n"):
    if rc is not None:
        (folder / f"{name}.rc").write_text(rc)
    if log is not None:
        (folder / f"{name}.log").write_text(log)


def test_all_pass(tmp_path):
    write(tmp_path, "a", "0\n")
    write(tmp_path, "b", "0\n", "x\n12 passed, 0 failed\n")
    assert release_summary.main([str(tmp_path), "a", "b"]) == 0


def test_nonzero(tmp_path):
    write(tmp_path, "a", "0\n")
    write(tmp_path, "b", "2\n")
    assert release_summary.main([str(tmp_path), "a", "b"]) == 1


def test_missing_rc(tmp_path):
    write(tmp_path, "a", "0\n")
    write(tmp_path, "b", None)
    assert release_summary.main([str(tmp_path), "a", "b"]) == 1


def test_unparsed_rc(tmp_path):
    write(tmp_path, "a", "")
    assert release_summary.main([str(tmp_path), "a"]) == 1


def test_missing_log(tmp_path):
    write(tmp_path, "a", "0\n", None)
    assert release_summary.main([str(tmp_path), "a"]) == 1


def test_missing_folder(tmp_path):
    assert release_summary.main([str(tmp_path / "none"), "a"]) == 1
