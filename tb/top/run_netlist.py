import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import zlib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from run_board import (BOARD_ID as BOARD_ID_REGISTER, BUILD_ID, DEST_IP, DEST_MAC, DEST_MAC_HI, DEST_PORTS, EPOCH,
                       HOST_IP, HOST_MAC, IMAGE_ID, INPUT_STATE, RING_CONFIG, SCRATCH, Bench, timed_read)
from run_xprop import primitive_models

TOP_DIR = Path(__file__).resolve().parent
REPO = TOP_DIR.parents[1]
BUILD = Path(os.environ.get("TB_SMOKE_BUILD", REPO / "build" / "smoke"))

BOARD_ID = 7
BOARD_MAC = 0x025042460000 + BOARD_ID
BOARD_IP = 0x0A000010 + BOARD_ID

ARP_PS = 46_000_000                 # after the power-on reset of 40.96 us
HOST_START_PS = 52_000_000
LIMIT_PS = 1_700_000_000

# The links run from power-on and have trained by then.
FRAMES_PS = 1_000_000_000
CASE = "netlist_k7.json"

# DP16KD parameters that the project's model does not declare. They are
# removed from the netlist only where they hold the value that changes
# nothing.
NEUTRAL_PARAMETERS = {"CLKAMUX": "CLKA", "CLKBMUX": "CLKB"}

# Simulation models of the yosys cells, taken from the installed library.
YOSYS_MODELS = ("common_sim.vh", "ccu2c_sim.vh")


def data_bench(build_id):
    """Identity reads and a scratch write, which the RTL run repeats, then the configuration and arms of
    position 7 and a few blocks of traffic, checked against the model."""
    # The three links run in step, without skew or jitter, so that their
    # edges fall on common times, which shortens the netlist simulation.
    bench = Bench("netlist", CASE, BOARD_ID, osc_ppb=0, ring_ppb=0, host_ppb=0, skew_ps=0, jitter_ps=0,
                  t0_ps=FRAMES_PS)
    bench.fixed_t0 = True
    bench.link_phases = (1_300, 1_300)
    for link in ("a", "b", "ring"):
        bench.stop_link(link, 0, 0)
    n = bench.n

    bench.group("identity")
    bench.at_time(HOST_START_PS)
    bench.read(IMAGE_ID, words=[0xBF010100], mask=0xFFFFFF00, status=1)
    bench.sync()
    bench.read(IMAGE_ID, words=[0xBF010100], mask=0xFFFFFF00)
    bench.read(BUILD_ID, words=[build_id])
    bench.read(BOARD_ID_REGISTER, words=[BOARD_ID])
    bench.read(RING_CONFIG, words=[0x170])
    bench.group("scratch")
    bench.write(SCRATCH, [0x5EED1234])
    bench.read(SCRATCH, words=[0x5EED1234])
    bench.group("core")
    bench.read(EPOCH, words=[0], mask=0)

    bench.group("configuration")
    bench.write(DEST_MAC_HI, [DEST_MAC >> 32, DEST_MAC & 0xFFFFFFFF, DEST_IP, *DEST_PORTS])
    bench.configure()
    bench.group("arms")
    bench.arm(19, 195244)
    bench.arm(19, 195245)

    # The ring input is used from the upstream frame of block (20, 0),
    # which arrives 16 blocks later, and the last read keeps the host busy
    # until the final frames are out.
    bench.group("data")
    timed_read(bench, INPUT_STATE, 1, n(20, 2))
    timed_read(bench, INPUT_STATE, 1, n(20, 18))
    timed_read(bench, INPUT_STATE, 1, n(20, 22))
    bench.end_at(n(20, 23))
    return bench


def quiet_files(folder):
    """Link files with every link stopped, and monitors that expect nothing, for the RTL run."""
    for name in ("fb_a.txt", "fb_b.txt", "ring_in.txt"):
        (folder / name).write_text(f"C 0 1000 0 0 0 {10 * LIMIT_PS}\n")
    (folder / "ring_expect.txt").write_text(f"H {BOARD_ID} 8 0 0\n")
    for port in (0, 1):
        (folder / f"packets_p{port}.txt").write_text(
            f"H {DEST_MAC:012x} {BOARD_MAC:012x} {BOARD_IP:08x} {DEST_IP:08x} {DEST_PORTS[port]} {port} 0 0\n")


def arp_request():
    body = bytes.fromhex("ffffffffffff") + HOST_MAC.to_bytes(6, "big") + bytes.fromhex("0806")
    body += bytes.fromhex("0001 0800 06 04 0001") + HOST_MAC.to_bytes(6, "big") + HOST_IP.to_bytes(4, "big")
    body += bytes(6) + BOARD_IP.to_bytes(4, "big")
    body += bytes(60 - len(body))
    frame = bytes.fromhex("55555555555555d5") + body + zlib.crc32(body).to_bytes(4, "little")
    return f"A {ARP_PS} {len(frame)}\n" + " ".join(f"{b:02x}" for b in frame) + "\n"


def arp_reply_faults(frame):
    """What is wrong with an ARP reply frame, preamble to FCS, or an empty list."""
    faults = []
    if frame[:8] != bytes.fromhex("55555555555555d5"):
        faults.append("preamble")
    body, fcs = frame[8:-4], frame[-4:]
    if zlib.crc32(body).to_bytes(4, "little") != fcs:
        faults.append("FCS")
    expected = (HOST_MAC.to_bytes(6, "big") + BOARD_MAC.to_bytes(6, "big") + bytes.fromhex("0806")
                + bytes.fromhex("0001 0800 06 04 0002") + BOARD_MAC.to_bytes(6, "big") + BOARD_IP.to_bytes(4, "big")
                + HOST_MAC.to_bytes(6, "big") + HOST_IP.to_bytes(4, "big"))
    if body[:len(expected)] != expected:
        faults.append(f"fields {body[:len(expected)].hex()}")
    if len(body) < 60:
        faults.append(f"length {len(body)}")
    return faults


def plant(top):
    """Swaps the two data inputs of the output register that drives eth2_txd[0], which the test must catch."""
    pin = top["ports"]["eth2_txd"]["bits"][0]
    for cell in top["cells"].values():
        connections = cell["connections"]
        if cell["type"] == "ODDRX1F" and connections.get("Q") == [pin]:
            connections["D0"], connections["D1"] = connections["D1"], connections["D0"]
            return True
    return False


def read_frames(path):
    frames = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] == "F":
            port, start, length, error = (int(v) for v in fields[1:5])
            data = bytes(int(v, 16) for v in fields[5:])
            frames.append(dict(port=port, start=start, length=length, error=error, data=data))
    return frames


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+\\?([\w$]+)", Path(path).read_text(), re.M))
    return names


def run_logged(command, log, cwd=None, timeout=None, env=None):
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=cwd, timeout=timeout, env=env)
        text, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        text, code = f"killed after {timeout} s\n", None
    Path(log).write_text(" ".join(str(c) for c in command) + "\n" + text)
    return code, text, time.time() - start


def main(argv=None):
    parser = argparse.ArgumentParser(description="Smoke test of the synthesized bf_top against the RTL")
    parser.add_argument("--json", help="reuse this synthesized netlist instead of running flow/synth.sh")
    parser.add_argument("--plant", action="store_true", help="swap two data bits of the control port output "
                        "in the netlist, which must fail")
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"],
                        help="simulator of the netlist")
    parser.add_argument("--timeout", type=int, default=3600, help="limit of each build and simulation, seconds")
    args = parser.parse_args(argv)

    passed, failed = 0, 0

    def check(ok, what):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {what}")
        return ok

    def finish():
        print(f"{passed} passed, {failed} failed")
        return 1 if failed or not passed else 0

    tools = ("yosys", "yosys-config", "iverilog", "vvp") + (("verilator",) if args.simulator == "verilator" else ())
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if not check(not missing, f"tools present ({', '.join(missing) or 'all'})"):
        return finish()
    env = dict(os.environ, YOSYS_MAX_THREADS="1")
    work = BUILD / ("netlist_plant" if args.plant else "netlist")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    times = {}

    # SYNTHESIS
    if args.json:
        netlist_json = Path(args.json).resolve()
        if not check(netlist_json.exists(), f"netlist {netlist_json} exists"):
            return finish()
    else:
        code, _, times["synthesis"] = run_logged(["sh", "flow/synth.sh", str(work / "syn")], work / "synth.out",
                                                 cwd=REPO, env=env)
        netlist_json = work / "syn" / "bf_top.json"
        if not check(code == 0 and netlist_json.exists(), f"flow/synth.sh (exit code {code})"):
            return finish()

    # NETLIST FOR SIMULATION
    design = json.loads(netlist_json.read_text())
    top = design["modules"].get("bf_top")
    if not check(top is not None, "bf_top in the netlist"):
        return finish()
    build_id = int(top.get("parameter_default_values", {}).get("BUILD_ID", "0"), 2)
    types = {}
    refused = []
    for name, cell in top["cells"].items():
        types[cell["type"]] = types.get(cell["type"], 0) + 1
        if cell["type"] != "DP16KD":
            continue
        parameters = cell["parameters"]
        for key in list(parameters):
            if key.startswith("INITVAL_"):
                if set(parameters[key]) - {"0"}:
                    refused.append(f"{name} {key}")
                del parameters[key]
            elif key in NEUTRAL_PARAMETERS:
                if parameters[key] != NEUTRAL_PARAMETERS[key]:
                    refused.append(f"{name} {key}={parameters[key]}")
                del parameters[key]
    check(not refused, f"DP16KD settings the model ignores are neutral ({', '.join(refused[:4]) or 'all'})")
    if args.plant:
        check(plant(top), "planted fault applied to the netlist")
    (work / "netlist.json").write_text(json.dumps(design))
    del design

    datdir = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip())
    library = datdir / "ecp5"
    models = primitive_models()
    known = module_names([library / name for name in YOSYS_MODELS] + models)
    unmodelled = sorted(t for t in types if t not in known and t != "$scopeinfo")
    if not check(not unmodelled, f"every netlist primitive has a model (missing: {', '.join(unmodelled) or 'none'})"):
        return finish()

    code, _, times["write_verilog"] = run_logged(
        ["yosys", "-q", "-p", f"read_json {work / 'netlist.json'}; delete t:$scopeinfo; "
         f"write_verilog -noattr {work / 'netlist.v'}"], work / "write_verilog.log", env=env)
    if not check(code == 0 and (work / "netlist.v").exists(), "yosys write_verilog"):
        return finish()
    (work / "yosys_cells.v").write_text("`define NO_INCLUDES\n"
                                        + "".join(f'`include "{name}"\n' for name in YOSYS_MODELS))

    # STIMULUS
    # The netlist run carries the traffic. The RTL run in Icarus, whose
    # build takes seconds but which runs traffic slowly, makes only the
    # requests before the configuration, with the links stopped.
    started = time.time()
    data = data_bench(build_id)
    data.prepare(work / "netlist")
    host = (work / "netlist" / "host.txt").read_text().splitlines()
    (work / "rtl").mkdir()
    (work / "rtl" / "host.txt").write_text("\n".join(host[:host.index("G configuration")] + ["E"]) + "\n")
    quiet_files(work / "rtl")
    times["model"] = time.time() - started

    # BENCHES
    # The netlist runs in the chosen simulator, the RTL always in Icarus.
    bench = [str(TOP_DIR / name) for name in ("lvds_link_source.v", "ring_monitor.v", "rgmii_monitor.v",
                                              "rgmii_host.v", "tb_netlist.v")]
    runs = {
        "netlist": (args.simulator, ["-DNETLIST", f"-I{library}", str(work / "netlist.v"),
                                     str(work / "yosys_cells.v")]),
        "rtl": ("icarus", [f"-DBUILD_ID=32'h{build_id:08x}"] + sorted(str(p) for p in (REPO / "rtl").glob("*/*.v"))),
    }

    def build_and_run(kind):
        simulator, files = runs[kind]
        folder = work / kind
        (folder / "arp.txt").write_text(arp_request())
        files = files + [str(p) for p in models] + bench
        if simulator == "icarus":
            command = ["iverilog", "-g2012", "-o", str(folder / "sim.vvp"), "-s", "tb_netlist"] + files
            binary = ["vvp", "-n", str(folder / "sim.vvp")]
        else:
            command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "-Wno-TIMESCALEMOD", "--timescale", "1ps/1ps", "--top-module", "tb_netlist",
                       "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "-Mdir", str(folder / "obj"), "-o", "sim",
                       "-j", "2"] + files
            binary = [str(folder / "obj" / "sim")]
        code, text, built = run_logged(command, folder / "build.log", timeout=args.timeout)
        if code != 0:
            return dict(built=built, simulated=0, build_error=text[-3000:])
        code, text, simulated = run_logged(binary + [f"+limit={LIMIT_PS}"], folder / "sim.log", cwd=folder,
                                           timeout=args.timeout)
        return dict(built=built, simulated=simulated, code=code, text=text)

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip(runs, pool.map(build_and_run, runs)))

    frames = {}
    for kind, result in results.items():
        times[f"{kind} build"] = result["built"]
        times[f"{kind} simulation"] = result["simulated"]
        if not check("build_error" not in result, f"{kind} build"):
            print(result["build_error"])
            continue
        text = result["text"]
        host = re.search(r"^H (\d+) (\d+) (\d+) (\d+)$", text, re.M)
        tail = re.search(r"^L (\d+) (\d+) (\d+) (\S+) (\S+) (\S+)$", text, re.M)
        ended = result["code"] == 0 and host and tail and re.search(r"^END ", text, re.M)
        if not check(ended, f"{kind} simulation ran to its end (exit code {result['code']})"):
            print(text[-3000:])
            continue
        for line in text.splitlines():
            if line.startswith("FAIL"):
                print(f"{kind}: {line}")
        host_passed, host_failed, retries, done = (int(v) for v in host.groups())
        arp_read, _, timed_out = (int(v) for v in tail.groups()[:3])
        check(arp_read == 1, f"{kind} ARP request file read")
        check(timed_out == 0 and done == 1, f"{kind} host script finished before the limit")
        check(host_passed > 0 and host_failed == 0 and retries == 0,
              f"{kind} register reads and write: {host_passed} passed, {host_failed} failed, {retries} retries")
        seen = read_frames(work / kind / "frames.txt")
        frames[kind] = seen
        replies = [f for f in seen if f["port"] == 0 and f["data"][20:22] == b"\x08\x06"]
        check(len(replies) == 1 and not arp_reply_faults(replies[0]["data"]),
              f"{kind} one ARP reply, correct ({', '.join(arp_reply_faults(replies[0]['data'])) if replies else 'none seen'})")
        check(all(f["error"] == 0 for f in seen), f"{kind} no frame with TX_ER")
        print(f"{kind}: {len(seen)} frames, host {host_passed} passed, {host_failed} failed")

        # Every ring frame and packet is checked by its monitor against the
        # model. The RTL run expects none.
        monitors = re.search(r"^D" + r" (\d+)" * 10 + "$", text, re.M)
        if not check(monitors, f"{kind} monitor results printed"):
            continue
        ring_passed, ring_failed, ring_frames, *ports, late = (int(v) for v in monitors.groups())
        check(late == 0, f"{kind} link sources sent no frame late ({late})")
        if kind == "rtl":
            check(ring_failed + ports[1] + ports[4] == 0 and ring_frames + ports[2] + ports[5] == 0,
                  f"{kind} no ring frame or packet without links")
            continue
        check(ring_failed == 0 and ring_passed > 0 and ring_frames >= 20,
              f"{kind} ring frames: {ring_passed} passed, {ring_failed} failed, {ring_frames} seen")
        for port in (0, 1):
            passed_port, failed_port, seen_port = ports[3 * port:3 * port + 3]
            check(failed_port == 0 and passed_port > 0 and seen_port >= 6,
                  f"{kind} packets on port {port}: {passed_port} passed, {failed_port} failed, {seen_port} seen")

    # COMPARISON
    # The control-port frames of the RTL run are compared with as many
    # frames of the netlist run, whose later ones answer the configuration.
    if "netlist" in frames and "rtl" in frames:
        control = [f for f in frames["netlist"] if f["port"] == 0][:len(frames["rtl"])]
        same = [a["data"] for a in control] == [b["data"] for b in frames["rtl"]]
        check(same and frames["rtl"], f"netlist control frames equal the RTL frames ({len(control)} and "
              f"{len(frames['rtl'])})")
        if same:
            shift = max(abs(a["start"] - b["start"]) for a, b in zip(control, frames["rtl"]))
            print(f"largest difference of frame start times: {shift} ps")

    print("times: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in times.items()))
    return finish()


if __name__ == "__main__":
    sys.exit(main())
