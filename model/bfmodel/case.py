import json

import numpy as np

from .beamformer import (MANTISSA_HIGH, MANTISSA_LOW, SCALE_LIMIT, bank_codes, fine_scale, grid_exponent,
                         polarization_scale, to_grid, to_polarization_scale)
from .board import (ARM_SELECT, ARM_WEIGHTS, DC_SLOT, GRID_EXPONENT, GRID_EXPONENT_ACTIVE, GRID_EXPONENT_POL,
                    GRID_EXPONENT_POL_ACTIVE, GRID_MANTISSA, GRID_MANTISSA_ACTIVE, GRID_MANTISSA_POL,
                    GRID_MANTISSA_POL_ACTIVE, HOLD_RELEASE_TICKS, OUTPUT_ENABLE, REQUANT_SHIFT, RING_CONFIG,
                    SELECT_SET_NUMBER, SELECT_SLOTS, WEIGHT, WEIGHT_SET_NUMBER, EXCLUDED, USED, Timeline)
from .frames import flip_bit, pack_fb_frame
from .ring import CORRUPT_BIT, CORRUPT_WORD, Ring
from .stimulus import SAMPLE_MAX, SAMPLE_MIN, Stimulus, Tone, path_phases, random_weights, steering_weights, unit_weights, zero_weights

DEFAULTS = {
    "ring_size": 8, "positions": None, "mode": 200, "start": [1, 0], "blocks": 64, "short": None,
    "seed": 1, "noise_rms": 1.0, "tones": [], "slot_map": 0, "epoch": 1, "input_state": "used",
    "requant_shift": 3, "weights": {"kind": "zero"}, "weight_set": 1,
    "select_slots": [0, 1, 2, 3], "select_set": 1, "arms": [], "faults": [], "disturbed": [], "slips": [],
    "dc_slot": 255, "patches": [], "code_writes": [], "code_reads": [],
}
PATCH_DEFAULTS = {"boards": "all", "paths": "all", "slots": "all", "seconds": None, "blocks": None,
                  "i": None, "q": None, "add_i": 0, "add_q": 0}
LINKS = {"a": 0, "b": 1}
FAULT_KINDS = ("drop", "corrupt", "time")
WEIGHT_KEYS = {"kind", "amplitude", "seed", "tone", "slot_ranges", "grid", "scale", "codes", "code_registers"}
CODE_DEFAULTS = {"boards": "all", "slots": "all", "pol": "both", "exponent": None, "mantissa": None}
POLARIZATIONS = {"both": None, "x": 0, "y": 1}

# Code registers by field, polarization and active copy
CODE_ADDRESSES = {("exponent", None, False): GRID_EXPONENT, ("mantissa", None, False): GRID_MANTISSA,
                  ("exponent", None, True): GRID_EXPONENT_ACTIVE, ("mantissa", None, True): GRID_MANTISSA_ACTIVE}
CODE_ADDRESSES.update({(field, pol, active): base + 256 * pol
                       for field, active, base in (("exponent", False, GRID_EXPONENT_POL),
                                                   ("mantissa", False, GRID_MANTISSA_POL),
                                                   ("exponent", True, GRID_EXPONENT_POL_ACTIVE),
                                                   ("mantissa", True, GRID_MANTISSA_POL_ACTIVE))
                       for pol in (0, 1)})


def load_case(path):
    with open(path) as handle:
        return normalize(json.load(handle))


def normalize(case):
    unknown = set(case) - set(DEFAULTS) - {"name", "description"}
    if unknown:
        raise ValueError(f"unknown case fields {sorted(unknown)}")
    out = dict(DEFAULTS, **case)
    size = out["ring_size"]
    if not 2 <= size <= 8:
        raise ValueError("ring_size must be 2 to 8")
    out["positions"] = list(range(size)) if out["positions"] is None else sorted(out["positions"])
    if any(not 0 <= k < size for k in out["positions"]):
        raise ValueError("position outside the ring")
    if out["mode"] not in (200, 160):
        raise ValueError("mode must be 200 or 160")
    if out["short"] is not None and (len(out["short"]) != 2 or min(out["short"]) < 1):
        raise ValueError("short must be [even, odd] block counts")
    if out["input_state"] not in ("used", "excluded"):
        raise ValueError("input_state must be used or excluded")
    for fault in out["faults"]:
        if fault["kind"] not in FAULT_KINDS or fault["link"] not in ("a", "b", "ring"):
            raise ValueError(f"bad fault {fault}")
    for arm in out["arms"]:
        if arm["kind"] not in ("weights", "select"):
            raise ValueError(f"bad arm {arm}")
    for slip in out["slips"]:
        if slip["board"] not in out["positions"] or slip["blocks"] not in (-1, 1):
            raise ValueError(f"bad slip {slip}")
    if not _integer(out["dc_slot"]) or not (0 <= out["dc_slot"] <= 191 or out["dc_slot"] == 255):
        raise ValueError("dc_slot must be 0 to 191 or 255")
    out["patches"] = [_patch(patch, size) for patch in out["patches"]]
    for spec in [out["weights"]] + [arm["weights"] for arm in out["arms"] if "weights" in arm]:
        _weight_spec(spec, size)
    out["code_writes"] = [_code_access(entry, out["positions"], True) for entry in out["code_writes"]]
    out["code_reads"] = [_code_access(entry, out["positions"], False) for entry in out["code_reads"]]
    return out


def _integer(value):
    return isinstance(value, int) and not isinstance(value, bool)


def _integers(values, low, high):
    return (isinstance(values, list) and len(values) > 0
            and all(_integer(v) and low <= v <= high for v in values))


def _patch(patch, size):
    if not isinstance(patch, dict) or set(patch) - set(PATCH_DEFAULTS):
        raise ValueError(f"bad patch {patch}")
    out = dict(PATCH_DEFAULTS, **patch)
    boards = out["boards"]
    if not (boards == "all" or (_integer(boards) and 0 <= boards < size) or _integers(boards, 0, size - 1)):
        raise ValueError(f"patch boards must be all, a position or a list of positions: {patch}")
    if not (out["paths"] == "all" or _integers(out["paths"], 0, 11)):
        raise ValueError(f"patch paths must be all or a list of local paths 0 to 11: {patch}")
    if not (out["slots"] == "all" or _integers(out["slots"], 0, 191)):
        raise ValueError(f"patch slots must be all or a list of slots 0 to 191: {patch}")
    if not (out["seconds"] is None or _integers(out["seconds"], 0, 0xFFFFFFFF)):
        raise ValueError(f"patch seconds must be null or a list of seconds: {patch}")
    blocks = out["blocks"]
    if not (blocks is None or (_integers(blocks, 0, 0x3FFFF) and len(blocks) == 2 and blocks[0] <= blocks[1])):
        raise ValueError(f"patch blocks must be null or [first, last]: {patch}")
    for name in ("i", "q"):
        if not (out[name] is None or (_integer(out[name]) and SAMPLE_MIN <= out[name] <= SAMPLE_MAX)):
            raise ValueError(f"patch {name} must be null or a code from -2048 to 2047: {patch}")
    for name in ("add_i", "add_q"):
        if not _integer(out[name]):
            raise ValueError(f"patch {name} must be an integer: {patch}")
    if out["i"] is None and out["q"] is None and out["add_i"] == 0 and out["add_q"] == 0:
        raise ValueError(f"patch changes no sample: {patch}")
    return out


def _weight_spec(spec, size):
    if not isinstance(spec, dict) or set(spec) - WEIGHT_KEYS:
        raise ValueError(f"bad weight set {spec}")
    if "grid" in spec and "scale" in spec:
        raise ValueError("a weight set has a grid or a scale, not both")
    if ("codes" in spec or "code_registers" in spec) and "scale" not in spec:
        raise ValueError("codes and code_registers need a scale")
    if spec.get("code_registers", "auto") not in ("auto", "slot", "polarization"):
        raise ValueError("code_registers must be auto, slot or polarization")
    for entry in spec.get("codes", []):
        if not isinstance(entry, dict) or set(entry) - set(CODE_DEFAULTS):
            raise ValueError(f"bad code override {entry}")
        entry = dict(CODE_DEFAULTS, **entry)
        _board_selector(entry["boards"], size)
        _slot_selector(entry["slots"])
        if entry["pol"] not in POLARIZATIONS or (entry["exponent"] is None and entry["mantissa"] is None):
            raise ValueError(f"bad code override {entry}")
        _legal_codes(entry["exponent"], entry["mantissa"])


def _board_selector(boards, size):
    if not (boards == "all" or (_integer(boards) and 0 <= boards < size) or _integers(boards, 0, size - 1)):
        raise ValueError(f"boards must be all, a position or a list of positions: {boards}")


def _slot_selector(slots):
    if not (slots == "all" or (_integer(slots) and 0 <= slots <= 191) or _integers(slots, 0, 191)):
        raise ValueError(f"slots must be all, a slot or a list of slots 0 to 191: {slots}")
    return list(range(192)) if slots == "all" else [slots] if _integer(slots) else list(slots)


def _legal_codes(exponent, mantissa):
    if exponent is not None and not (np.all((np.asarray(exponent) >= 0) & (np.asarray(exponent) <= SCALE_LIMIT))):
        raise ValueError(f"exponents must be 0 to {SCALE_LIMIT}: {exponent}")
    if mantissa is not None and not (np.all((np.asarray(mantissa) >= MANTISSA_LOW)
                                            & (np.asarray(mantissa) <= MANTISSA_HIGH))):
        raise ValueError(f"mantissas must be {MANTISSA_LOW} to {MANTISSA_HIGH}: {mantissa}")


# A timed code access writes (or reads) one field or both for every slot named, at the slot address
# (pol "both") or at the address of one polarization, after the tick of "at". Written values are not
# checked, so that refusals can be provoked.
def _code_access(entry, positions, write):
    keys = {"board", "at", "slots", "pol", "active", "fields"} | ({"exponent", "mantissa"} if write else set())
    if not isinstance(entry, dict) or set(entry) - keys or "at" not in entry:
        raise ValueError(f"bad code access {entry}")
    out = {"board": "all", "slots": "all", "pol": "both", "active": False, "fields": ["exponent", "mantissa"]}
    out.update(entry)
    if out["board"] != "all" and any(k not in positions for k in _boards(out["board"], positions)):
        raise ValueError(f"code access on a board not in the case: {entry}")
    out["slots"] = _slot_selector(out["slots"])
    if out["pol"] not in POLARIZATIONS or not isinstance(out["active"], bool):
        raise ValueError(f"bad code access {entry}")
    if write:
        if not any(_integer(entry.get(field)) for field in ("exponent", "mantissa")):
            raise ValueError(f"a code write needs an integer exponent or mantissa: {entry}")
        if any(field in entry and not _integer(entry[field]) for field in ("exponent", "mantissa")):
            raise ValueError(f"bad code write {entry}")
        out["fields"] = [field for field in ("exponent", "mantissa") if field in entry]
    elif not (isinstance(out["fields"], list) and out["fields"]
              and set(out["fields"]) <= {"exponent", "mantissa"}):
        raise ValueError(f"code read fields must be a list of exponent and mantissa: {entry}")
    return out


def code_address(field, pol, slot, active=False):
    return CODE_ADDRESSES[(field, POLARIZATIONS[pol], active)] + slot


def _boards(selector, positions):
    if selector == "all":
        return list(positions)
    return [selector] if isinstance(selector, int) else list(selector)


def weight_banks(spec, board, case):
    weight_i, weight_q = _station_weights(spec, board, case)
    codes = scale_codes(spec, case)
    if codes is not None:
        return to_polarization_scale(weight_i, weight_q, *codes)
    exponent = grid_exponents(spec, case)
    return (weight_i, weight_q) if exponent is None else to_grid(weight_i, weight_q, exponent)


# The grid of a weight set is "auto" (the largest exponent that the station's weights allow in each
# slot), one exponent for every slot, or a list of 192.
def grid_exponents(spec, case):
    grid = spec.get("grid")
    if grid is None:
        return None
    if grid == "auto":
        banks = [_station_weights(spec, board, case) for board in range(case["ring_size"])]
        return grid_exponent(np.stack([b[0] for b in banks]), np.stack([b[1] for b in banks]))
    exponent = np.broadcast_to(np.asarray(grid, np.int64), (192,)).copy()
    if exponent.min() < 0:
        raise ValueError(f"bad grid {grid}")
    return exponent


def exponent_writes(exponent):
    return [] if exponent is None else [(GRID_EXPONENT + slot, int(e)) for slot, e in enumerate(exponent)]


# The scale of a weight set is "auto" (the largest legal code of every slot and polarization over the
# station's 48 paths of that polarization), "shared" (one code a slot over all 96 paths), or given as
# {"exponent": E, "mantissa": U}, each one value, a list of 192 or a list [X, Y] of two lists of 192.
def scale_codes(spec, case):
    scale = spec.get("scale")
    if scale is None:
        return None
    if scale in ("auto", "shared"):
        banks = [_station_weights(spec, board, case) for board in range(case["ring_size"])]
        weight_i, weight_q = np.stack([b[0] for b in banks]), np.stack([b[1] for b in banks])
        if scale == "auto":
            return polarization_scale(weight_i, weight_q)
        return tuple(bank_codes(code) for code in fine_scale(weight_i, weight_q))
    if not isinstance(scale, dict) or set(scale) - {"exponent", "mantissa"}:
        raise ValueError(f"bad scale {scale}")
    codes = [_given_codes(scale.get("exponent", 0)), _given_codes(scale.get("mantissa", MANTISSA_LOW))]
    _legal_codes(*codes)
    return tuple(codes)


def _given_codes(value):
    value = np.asarray(value, np.int64)
    if value.shape == (2, 192):
        value = value.T
    if value.shape not in ((), (192,), (192, 2)):
        raise ValueError(f"codes must be one value, 192 values or two lists of 192, not shape {value.shape}")
    return bank_codes(value)


def board_codes(spec, board, case):
    """The codes that the host writes to one board: those of the scale, with the overrides of that board."""
    exponent, mantissa = (code.copy() for code in scale_codes(spec, case))
    for entry in spec.get("codes", []):
        entry = dict(CODE_DEFAULTS, **entry)
        if board not in _boards(entry["boards"], range(case["ring_size"])):
            continue
        slots = _slot_selector(entry["slots"])
        pols = [0, 1] if POLARIZATIONS[entry["pol"]] is None else [POLARIZATIONS[entry["pol"]]]
        for code, value in ((exponent, entry["exponent"]), (mantissa, entry["mantissa"])):
            if value is not None:
                code[np.ix_(slots, pols)] = value
    return exponent, mantissa


def code_writes(exponent, mantissa, registers="auto"):
    """Writes of a bank's codes, at the slot address where X and Y agree and per polarization elsewhere."""
    both = (exponent[:, 0] == exponent[:, 1]) & (mantissa[:, 0] == mantissa[:, 1])
    if registers == "slot" and not both.all():
        raise ValueError("the slot registers cannot hold different X and Y codes")
    if registers == "polarization":
        both[:] = False
    writes = []
    for field, code in (("exponent", exponent), ("mantissa", mantissa)):
        for slot in range(192):
            pols = ["both"] if both[slot] else ["x", "y"]
            writes += [(code_address(field, pol, slot), int(code[slot, POLARIZATIONS[pol] or 0])) for pol in pols]
    return sorted(writes)


def set_code_writes(spec, board, case):
    if "scale" in spec:
        return code_writes(*board_codes(spec, board, case), spec.get("code_registers", "auto"))
    return exponent_writes(grid_exponents(spec, case))


def _station_weights(spec, board, case):
    weight_i, weight_q = _weight_kind(spec, board, case)
    # Slot ranges [first, end) keep their weights, and every other slot gets zero.
    if "slot_ranges" in spec:
        kept = np.zeros(192, bool)
        for first, end in spec["slot_ranges"]:
            if not 0 <= first < end <= 192:
                raise ValueError(f"bad slot range {first}, {end}")
            kept[first:end] = True
        weight_i = np.where(kept, weight_i, 0)
        weight_q = np.where(kept, weight_q, 0)
    return weight_i, weight_q


def _weight_kind(spec, board, case):
    kind = spec["kind"]
    if kind == "zero":
        return zero_weights()
    if kind == "unit":
        return unit_weights(spec.get("amplitude", 1.0))
    if kind == "random":
        return random_weights(spec.get("seed", case["seed"]), board)
    if kind == "steer":
        tone = case["tones"][spec.get("tone", 0)]
        phases = tone.get("phases") or path_phases(tone.get("phase_seed", 0))
        return steering_weights(phases, board, spec.get("amplitude", 1.0))
    raise ValueError(f"unknown weight kind {kind}")


def weight_writes(weight_i, weight_q):
    return [(WEIGHT + 256 * path + slot,
             ((int(weight_i[path, slot]) & 0xFFFF) << 16) | (int(weight_q[path, slot]) & 0xFFFF))
            for path in range(12) for slot in range(192)]


def slot_word(slots):
    return sum(slot << (8 * j) for j, slot in enumerate(slots))


def case_stimulus(case):
    tones = [Tone(t["amplitude"], t["slots"], t.get("paths"), t.get("phases"), t.get("phase_seed", 0),
                  t.get("rate", 0.0)) for t in case["tones"]]
    return Stimulus(case["seed"], case["noise_rms"], tones, case["patches"])


class CaseRun:
    def __init__(self, case):
        self.case = normalize(case)
        case = self.case
        self.mode200 = case["mode"] == 200
        self.timeline = Timeline(case["mode"], tuple(case["start"]), case["short"])
        state = USED if case["input_state"] == "used" else EXCLUDED
        slips = {}
        for slip in case["slips"]:
            slips.setdefault(slip["board"], []).append((self.timeline.index(*slip["at"]), slip["blocks"]))
        self.ring = Ring(case["ring_size"], self.timeline, case["positions"], epoch=case["epoch"],
                         input_state=state, slips=slips)
        self.stimulus = case_stimulus(case)
        self.fb_log = {(k, link): [] for k in case["positions"] for link in LINKS.values()}
        self.config = {k: [] for k in case["positions"]}
        self.reads = {k: [] for k in case["positions"]}
        self.fb_faults = {}
        self.ring_faults = []
        self.disturbed = set()
        self.actions = {}
        self._plan_faults()
        self._plan_config()

    # PLANNING

    def _plan_faults(self):
        timeline = self.timeline
        for fault in self.case["faults"]:
            first = timeline.index(*fault["at"])
            for n in range(first, first + fault.get("count", 1)):
                if fault["link"] == "ring":
                    stamp = timeline.timestamp(n)
                    self.ring.add_fault(fault["board"], stamp, fault["kind"], fault.get("word", CORRUPT_WORD),
                                        fault.get("bit", CORRUPT_BIT))
                    self.ring_faults.append((fault["board"], stamp, fault))
                else:
                    self.fb_faults[(fault["board"], LINKS[fault["link"]], n)] = fault
        for entry in self.case["disturbed"]:
            first = timeline.index(entry["second"], entry.get("block", 0))
            for k in _boards(entry["board"], self.case["positions"]):
                self.disturbed.update((k, n) for n in range(first, timeline.first(entry["second"] + 1)))

    def _plan_config(self):
        case = self.case
        size = case["ring_size"]
        for k in case["positions"]:
            writes = [(RING_CONFIG, k | ((size - 1) << 4) | (int(self.mode200) << 8)),
                      (REQUANT_SHIFT, case["requant_shift"])]
            # 255 is the power-on value, so the register is written only for a chosen slot.
            if case["dc_slot"] != 255:
                writes.append((DC_SLOT, case["dc_slot"]))
            if k == size - 1:
                writes.append((OUTPUT_ENABLE, 3))
            writes += weight_writes(*weight_banks(case["weights"], k, case))
            writes += set_code_writes(case["weights"], k, case)
            writes += [(WEIGHT_SET_NUMBER, case["weight_set"]),
                       (SELECT_SLOTS, slot_word(case["select_slots"])),
                       (SELECT_SET_NUMBER, case["select_set"])]
            self._apply(k, None, writes)
        for arm in case["arms"]:
            tick = self.timeline.index(*arm["at"])
            for k in _boards(arm["board"], case["positions"]):
                if arm["kind"] == "weights" and "number" in arm:
                    number_tick, stamp = self._number_time(arm, tick)
                    self.actions.setdefault(number_tick, []).append(self._number_action(k, arm, stamp))
                self.actions.setdefault(tick, []).append(self._arm_action(k, arm))
        for entry in case["code_writes"]:
            tick = self.timeline.index(*entry["at"])
            for k in _boards(entry["board"], case["positions"]):
                self.actions.setdefault(tick, []).append(self._code_write_action(k, entry))
        for entry in case["code_reads"]:
            tick = self.timeline.index(*entry["at"])
            for k in _boards(entry["board"], case["positions"]):
                self.actions.setdefault(tick, []).append(self._code_read_action(k, entry))

    # A new weight-set number ends the grid hold at the 17th tick after its write. An arm that brings
    # codes therefore writes its number 17 blocks ahead, under that block's own stamp, so that the codes
    # written after the arm's tick are taken. Without codes the number goes a block ahead, under the
    # stamp of its arm. "number_at" places it anywhere.
    def _number_time(self, arm, tick):
        if "number_at" in arm:
            return self.timeline.index(*arm["number_at"]), tuple(arm["number_at"])
        spec = arm.get("weights", {})
        if "grid" in spec or "scale" in spec:
            return tick - HOLD_RELEASE_TICKS, self.timeline.timestamp(tick - HOLD_RELEASE_TICKS)
        return tick - 1, tuple(arm["at"])

    def _number_action(self, k, arm, stamp):
        def action(ring):
            self._apply(k, stamp, [(WEIGHT_SET_NUMBER, arm["number"])])
        return action

    def _code_write_action(self, k, entry):
        writes = [(code_address(field, entry["pol"], slot, entry["active"]), entry[field])
                  for field in entry["fields"] for slot in entry["slots"]]

        def action(ring):
            self._apply(k, tuple(entry["at"]), writes)
        return action

    def _code_read_action(self, k, entry):
        addresses = [code_address(field, entry["pol"], slot, entry["active"])
                     for field in entry["fields"] for slot in entry["slots"]]

        def action(ring):
            board = ring.boards[k]
            self.reads[k] += [(tuple(entry["at"]), address, board.read(address)) for address in addresses]
        return action

    def _arm_action(self, k, arm):
        def action(ring):
            writes = []
            if arm["kind"] == "weights":
                if "weights" in arm:
                    writes += weight_writes(*weight_banks(arm["weights"], k, self.case))
                    writes += set_code_writes(arm["weights"], k, self.case)
                writes.append((ARM_WEIGHTS, arm["second"]))
            else:
                if "slots" in arm:
                    writes.append((SELECT_SLOTS, slot_word(arm["slots"])))
                if "number" in arm:
                    writes.append((SELECT_SET_NUMBER, arm["number"]))
                writes.append((ARM_SELECT, arm["second"]))
            self._apply(k, tuple(arm["at"]), writes)
        return action

    def _apply(self, k, stamp, writes):
        board = self.ring.boards[k]
        for address, data in writes:
            self.config[k].append((stamp, address, data, board.write(address, data)))

    # FILTERBANK LINKS

    def _link_frame(self, k, link, n):
        second, block = self.timeline.timestamp(n)
        fault = self.fb_faults.get((k, link, n))
        samples = self.stimulus.link_samples(k, link, second, block, n)
        if fault is None:
            return "ok", pack_fb_frame(second, block, self.mode200, self.case["slot_map"], *samples)
        if fault["kind"] == "drop":
            return "drop", None
        if fault["kind"] == "corrupt":
            words = pack_fb_frame(second, block, self.mode200, self.case["slot_map"], *samples)
            return "corrupt", flip_bit(words, fault.get("word", CORRUPT_WORD), fault.get("bit", CORRUPT_BIT))
        carried = self.timeline.timestamp(n + fault.get("offset", 1))
        return "time", pack_fb_frame(*carried, self.mode200, self.case["slot_map"], *samples)

    def _inputs(self, k, n):
        frames = []
        for link in LINKS.values():
            status, words = self._link_frame(k, link, n)
            self.fb_log[(k, link)].append((self.timeline.timestamp(n), status, words))
            frames.append(words)
        return frames, None, (k, n) in self.disturbed

    def run(self):
        self.ring.run(self.case["blocks"], self._inputs, self.actions)
        return self
