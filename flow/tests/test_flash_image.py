import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flash"
SCRIPT = ROOT / "flow" / "flash_image.sh"
CHECK = ROOT / "flow" / "check_flash_image.py"

FLASH_SIZE = 16 * 1024 * 1024
GOLDEN = 0x400000
JUMP_RECORD = 0xFFFF00


def run(command, **options):
    return subprocess.run([str(part) for part in command], capture_output=True, text=True, timeout=600, **options)


def check(path):
    return run([sys.executable, CHECK, path])


def erased():
    return bytearray(b"\xff" * FLASH_SIZE)


def test_tools_present():
    missing = [tool for tool in ("yosys", "nextpnr-ecp5", "ecppack", "ecpmulti") if shutil.which(tool) is None]
    assert not missing, f"tools not found: {missing}"


def pack(folder, kind):
    """The small counter design packed by flow/pack.sh as an image of the given kind."""
    top = folder / f"kind{kind}"
    top.mkdir()
    netlist = top / "bf_top.json"
    result = run(["yosys", "-q", "-p", f"read_verilog {CASES / 'image_top.v'}; "
                  f"chparam -set IMAGE_KIND 8'd{kind} -set BUILD_ID 32'h1234abcd image_top; "
                  f"synth_ecp5 -nowidelut -top image_top -json {netlist}"],
                 env=dict(os.environ, YOSYS_MAX_THREADS="1"))
    assert result.returncode == 0, result.stderr
    config = top / "pnr_s8_seed1.config"
    result = run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1",
                  "--lpf", CASES / "image_top.lpf", "--json", netlist, "--textcfg", config, "--quiet",
                  "--log", top / "pnr.log"])
    assert result.returncode == 0, result.stderr[-2000:]
    result = run([ROOT / "flow" / "pack.sh", "8", "1", top], cwd=ROOT)
    assert result.returncode == 0, result.stderr
    return top / "pnr_s8_seed1.bit"


@pytest.fixture(scope="module")
def bitstreams(tmp_path_factory):
    """Update and golden bitstreams of the small counter design."""
    folder = tmp_path_factory.mktemp("flash")
    return pack(folder, 1), pack(folder, 2)


@pytest.fixture(scope="module")
def bitstream(bitstreams):
    return bitstreams[0]


@pytest.fixture(scope="module")
def image(bitstreams):
    """The flow's flash image of the small bitstreams, and its bytes."""
    update, golden = bitstreams
    path = update.parent.parent / "flash.bin"
    result = run([SCRIPT, update, golden, path])
    assert result.returncode == 0, result.stderr[-2000:]
    return path, path.read_bytes()


def write(folder, name, data):
    path = folder / name
    path.write_bytes(bytes(data))
    return path


def test_flow_image_passes(image):
    path, data = image
    assert len(data) == FLASH_SIZE
    result = check(path)
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout
    assert "jump to 400000 at FFFF00" in result.stdout
    assert "update image 000000" in result.stdout and "kind 1, build 1234abcd" in result.stdout
    assert "golden image 400000" in result.stdout and "kind 2, build 1234abcd" in result.stdout


def test_make_target(bitstreams, tmp_path):
    # make is told not to rebuild the bitstreams, so the target runs on the
    # small design without synthesis or routing.
    run_path = tmp_path / "top" / "pnr_s8_seed1"
    golden_path = tmp_path / "golden" / "pnr_s8_seed1"
    run_path.parent.mkdir()
    golden_path.parent.mkdir()
    shutil.copy(bitstreams[0], f"{run_path}.bit")
    shutil.copy(bitstreams[1], f"{golden_path}.bit")
    result = run(["make", "-C", ROOT, f"BUILD={tmp_path}", "TOP_SPEED=8", "TOP_SEED=1", "-o", f"{run_path}.bit",
                  "-o", f"{golden_path}.bit", "flash-image"])
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    assert "check_flash_image: PASS" in result.stdout
    assert Path(f"{run_path}_flash.bin").stat().st_size == FLASH_SIZE


def test_golden_at_wrong_offset_fails(image, tmp_path):
    _, data = image
    moved = erased()
    moved[:GOLDEN] = data[:GOLDEN]
    moved[GOLDEN + 0x10000:0x800000] = data[GOLDEN:0x800000 - 0x10000]
    moved[0xFF0000:] = data[0xFF0000:]
    result = check(write(tmp_path, "moved.bin", moved))
    assert result.returncode == 1
    assert "golden image: no bitstream header at 400100" in result.stdout


def test_missing_jump_fails(bitstreams, tmp_path):
    # ecpmulti without --golden lays out both images and writes no jump.
    images = tmp_path / "images.bin"
    result = run(["ecpmulti", "--flashsize", "128", "--input", bitstreams[0], "--input", bitstreams[1],
                  "--address", "0x400000", images])
    assert result.returncode == 0, result.stderr[-2000:]
    flash = erased()
    content = images.read_bytes()
    flash[:len(content)] = content
    result = check(write(tmp_path, "no_jump.bin", flash))
    assert result.returncode == 1
    assert "no jump to 400000 at FFFF00" in result.stdout
    assert "golden image" not in result.stdout and "update image" not in result.stdout


def test_third_image_fails(bitstreams, tmp_path):
    # The plain golden layout of ecpmulti, with its third image at 800000
    raw = tmp_path / "raw.bin"
    update, golden = bitstreams
    result = run(["ecpmulti", "--flashsize", "128", "--input", update, "--input", golden,
                  "--address", "0x800000", "--golden", golden, "--goldenaddr", "0x400000", raw])
    assert result.returncode == 0, result.stderr[-2000:]
    content = raw.read_bytes()
    result = check(raw)
    assert result.returncode == 1
    assert f"{len(content)} bytes, not {FLASH_SIZE}" in result.stdout
    flash = erased()
    flash[:len(content)] = content
    result = check(write(tmp_path, "third.bin", flash))
    assert result.returncode == 1
    assert "unused range not erased at 800101" in result.stdout


def test_jump_elsewhere_fails(image, tmp_path):
    _, data = image
    wrong = bytearray(data)
    wrong[JUMP_RECORD + 37] = 0x41
    result = check(write(tmp_path, "jump.bin", wrong))
    assert result.returncode == 1
    assert "no jump to 400000" in result.stdout


def test_cut_update_fails(image, tmp_path):
    # An update written only half way, as a failed transfer leaves it
    _, data = image
    cut = bytearray(data)
    cut[0x100000:GOLDEN] = b"\xff" * (GOLDEN - 0x100000)
    result = check(write(tmp_path, "cut.bin", cut))
    assert result.returncode == 1
    assert "update image: bitstream from 000100 has no DONE command before 400000" in result.stdout


def test_stray_bytes_fail(image, tmp_path):
    _, data = image
    for offset, message in ((0x3FFFF0, "update image: data at 3FFFF0"), (0x000080, "update image: byte 000080"),
                            (0xFF8000, "jump sector not erased at FF8000"),
                            (0xFFFFFF, "data at FFFFFF after the jump record"),
                            (0x7FFFFF, "golden image: data at 7FFFFF")):
        stray = bytearray(data)
        stray[offset] = 0x00
        result = check(write(tmp_path, "stray.bin", stray))
        assert result.returncode == 1, offset
        assert message in result.stdout, result.stdout


def test_missing_file_fails(tmp_path):
    result = check(tmp_path / "absent.bin")
    assert result.returncode == 1
    assert "does not exist" in result.stdout


def test_update_in_both_places_fails(bitstream, tmp_path):
    # The same update bitstream in both places, so no golden image reports itself
    path = tmp_path / "same.bin"
    result = run([SCRIPT, bitstream, bitstream, path])
    assert result.returncode == 0, result.stderr[-2000:]
    result = check(path)
    assert result.returncode == 1
    assert "golden image: kind 1, not 2" in result.stdout
    assert "update image" not in result.stdout


def test_golden_in_update_place_fails(bitstreams, tmp_path):
    update, golden = bitstreams
    path = tmp_path / "swapped.bin"
    result = run([SCRIPT, golden, update, path])
    assert result.returncode == 0, result.stderr[-2000:]
    result = check(path)
    assert result.returncode == 1
    assert "update image: kind 2, not 1" in result.stdout
    assert "golden image: kind 1, not 2" in result.stdout


def test_image_without_kind_fails(bitstreams, tmp_path):
    # A bitstream packed without the image line, as ecppack alone writes it
    config = bitstreams[0].parent / "pnr_s8_seed1.config"
    plain = tmp_path / "plain.bit"
    result = run(["ecppack", "--input", config, "--bit", plain])
    assert result.returncode == 0, result.stderr
    path = tmp_path / "plain.bin"
    result = run([SCRIPT, plain, bitstreams[1], path])
    assert result.returncode == 0, result.stderr[-2000:]
    result = check(path)
    assert result.returncode == 1
    assert "update image: header at 000100 names no single image kind and build" in result.stdout
