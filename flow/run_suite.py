#!/usr/bin/env python3
"""Runs the CI checks side by side, each with its own log, and ends on one result line."""
import argparse
import contextlib
import os
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


# STEPS
# Each step is a name, the steps it waits for, and its commands, which run
# in order. The whole-design build is the longest chain, so it starts first,
# and the netlist smoke test takes its synthesized netlist. The build check
# places and routes on one core outside the job slots, so it starts the moment
# synthesis ends instead of queueing behind the simulations.
def steps(python):
    top_cases = ["base", "end", "grid", "b_on_time", "b_late", "port_resets", "readout", "link_resets",
                 "stale_entry", "mid_second_release", "ctrl_frames", "ctrl_arms", "end_160", "train_in_return",
                 "jump_forward", "ctrl_reset_in_flight", "session_reboot", "path_stats", "fine", "flash_interrupted",
                 "eth_hold_ctrl_reset"]
    ring_cases = ["quick"]
    make = ["make", f"PYTHON={python}"]
    table = [
        ("synth", [], [make + ["synth"]]),
        ("build-check", ["synth"], [make + ["build-check"]]),
        ("netlist", ["synth"], [[python, "tb/top/run_netlist.py", "--json", "build/top/bf_top.json"]]),
        ("xprop", [], [[python, "tb/top/run_xprop.py"]]),
        ("top-build", [], [[python, "tb/top/run_board.py", "--build-only", *top_cases]]),
        ("ring-build", [], [[python, "tb/ring/run_ring.py", "--build-only", *ring_cases]]),
        ("lint", [], [make + ["lint"]]),
        ("model-test", [], [make + ["model-test"]]),
        ("pins-test", [], [make + ["pins-test"]]),
        ("unit-test", [], [make + ["unit-test"]]),
        ("link-test", [], [make + ["link-test"]]),
        ("plant", [], [make + ["plant"]]),
    ]
    table += [(f"ring-{name}", ["ring-build"], [[python, "tb/ring/run_ring.py", name]]) for name in ring_cases]
    table += [(f"top-{name}", ["top-build"], [[python, "tb/top/run_board.py", name]]) for name in top_cases]
    return table


UNSLOTTED = {"build-check"}


# RUNNER
class Suite:
    def __init__(self, table, logs, jobs, timeout):
        self.table = table
        self.logs = logs
        self.timeout = timeout
        self.slots = threading.Semaphore(jobs)
        self.done = {name: threading.Event() for name, _, _ in table}
        self.result = {}
        self.lock = threading.Lock()
        self.start = time.time()

    def say(self, text):
        with self.lock:
            print(f"[{time.time() - self.start:6.0f} s] {text}", flush=True)

    def run_step(self, name, needs, commands):
        for need in needs:
            self.done[need].wait()
        blocked = [need for need in needs if self.result.get(need) != "passed"]
        if blocked:
            self.result[name] = "failed"
            self.say(f"{name}: not run, because {', '.join(blocked)} failed")
            self.done[name].set()
            return
        with self.slots if name not in UNSLOTTED else contextlib.nullcontext():
            log = self.logs / f"{name}.log"
            began = time.time()
            status = "passed"
            with open(log, "w") as handle:
                for command in commands:
                    handle.write("$ " + " ".join(command) + "\n")
                    handle.flush()
                    left = self.timeout - (time.time() - self.start)
                    try:
                        code = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                              stdin=subprocess.DEVNULL, timeout=max(left, 1),
                                              env=dict(os.environ, TB_BUILD_JOBS="6")).returncode
                    except subprocess.TimeoutExpired:
                        handle.write(f"\ntimed out after {self.timeout} s of the suite\n")
                        code = None
                    if code != 0:
                        status = "failed"
                        break
            self.result[name] = status
            self.say(f"{name}: {status} in {time.time() - began:.0f} s, log {log}")
        self.done[name].set()

    def run(self):
        threads = [threading.Thread(target=self.run_step, args=step) for step in self.table]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        failed = [name for name, _, _ in self.table if self.result.get(name) != "passed"]
        for name in failed:
            log = self.logs / f"{name}.log"
            tail = log.read_text(errors="replace").splitlines()[-40:] if log.exists() else ["no log"]
            print(f"\n===== {name} (last lines of {log})")
            print("\n".join(tail))
        passed = len(self.table) - len(failed)
        print(f"\nsuite: {len(self.table)} steps in {time.time() - self.start:.0f} s")
        print(f"{passed} passed, {len(failed)} failed")
        return 1 if failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="CI checks side by side")
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--jobs", type=int, default=max(1, min(13, (os.cpu_count() or 2) - 2)))
    parser.add_argument("--timeout", type=int, default=9000, help="seconds for the whole suite")
    parser.add_argument("--logs", default=str(ROOT / "build" / "suite"))
    parser.add_argument("--only", nargs="*", help="run these steps and the steps they wait for")
    args = parser.parse_args(argv)
    table = steps(args.python)
    if args.only:
        wanted = set(args.only)
        for name, needs, _ in reversed(table):
            if name in wanted:
                wanted.update(needs)
        table = [step for step in table if step[0] in wanted]
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    return Suite(table, logs, args.jobs, args.timeout).run()


if __name__ == "__main__":
    sys.exit(main())
