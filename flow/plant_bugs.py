#!/usr/bin/env python3
import argparse
import difflib
import io
import json
import keyword
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time
import tokenize
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = Path("tests/cases/planted_bugs.tsv")
WORK = Path("build/plant")
TABLE_NOTE = "# Written by flow/plant_bugs.py draw. Rows are never removed, retire and equivalent change only status and note."
COLUMNS = ["id", "status", "kind", "file", "scope", "operator", "line", "before", "after",
           "previous", "next", "seed", "note"]
STATUSES = ("active", "retired", "equivalent")
CHECK_TIMEOUT = 900

# Every active table needs this many rows of each class, and run needs three in all
DRAW_MINIMUM = {"rtl": 2, "settings": 1}
RUN_MINIMUM = 3

OPERATORS = {
    "invert-condition": "if (c) becomes if (!(c)), if c: becomes if not (c):, a shell test gains or loses !",
    "swap-add-sub": "binary + and - exchanged",
    "off-by-one": "integer constant n becomes n+1, or n-1 at the top of its width",
    "swap-and-or": "&& and ||, binary & and |, Python and and or exchanged",
    "drop-width-bit": "[hi:lo] of a declaration becomes [hi-1:lo]",
    "swap-comparison": "< and <=, > and >= exchanged",
    "swap-equality": "== and != exchanged, = and != in a shell test",
    "change-frequency": "FREQUENCY or --freq value halved",
    "move-locate": "LOCATE moved to another free ball of the same bank and PIO letter",
    "change-io-type": "IO_TYPE LVDS to LVCMOS25, LVCMOS25 to LVCMOS33, LVCMOS33 to LVCMOS25",
    "change-speed": "--speed or speed default 8 and 7 exchanged, a variable grade fixed at 8",
    "change-default": "numeric script argument default n becomes n+1",
    "change-threshold": "shell test operand n becomes n+1, Python float constant times ten",
}
LANGUAGE_OPERATORS = {
    "verilog": ["invert-condition", "swap-add-sub", "off-by-one", "swap-and-or", "drop-width-bit",
                "swap-comparison", "swap-equality"],
    "python": ["invert-condition", "swap-add-sub", "off-by-one", "swap-and-or", "swap-comparison",
               "swap-equality", "change-threshold"],
    "shell": ["change-speed", "change-frequency", "change-default", "change-threshold", "invert-condition",
              "swap-equality"],
    "lpf": ["change-frequency", "move-locate", "change-io-type"],
}
SUFFIX_LANGUAGE = {".v": "verilog", ".py": "python", ".sh": "shell", ".lpf": "lpf"}
KIND_CLASS = {"rtl": "rtl", "constraints": "settings", "flow": "settings"}

# Python flow scripts that may be drawn, each with tests in flow/tests
FLOW_PYTHON = ["flow/check_pins.py"]
OWN_TESTS = "test_plant_bugs.py"


class Failed(Exception):
    pass


# TABLE
def read_table(path):
    if not path.is_file():
        raise Failed(f"table {path} not found")
    rows, header, seen = [], None, set()
    for number, text in enumerate(path.read_text().split("\n"), 1):
        if not text or text.startswith("#"):
            continue
        cells = text.split("\t")
        if header is None:
            if cells != COLUMNS:
                raise Failed(f"{path}:{number}: header is not {' '.join(COLUMNS)}")
            header = cells
            continue
        if len(cells) != len(COLUMNS):
            raise Failed(f"{path}:{number}: {len(cells)} fields, the table has {len(COLUMNS)}")
        row = dict(zip(COLUMNS, cells))
        problem = row_problem(row)
        if row["id"] in seen:
            problem = f"second row {row['id']}"
        if problem:
            raise Failed(f"{path}:{number}: {problem}")
        seen.add(row["id"])
        rows.append(row)
    if header is None:
        raise Failed(f"{path}: no header line")
    return rows


def row_problem(row):
    if not re.fullmatch(r"P\d{3,}", row["id"]):
        return f"bad id {row['id']!r}"
    if row["status"] not in STATUSES:
        return f"{row['id']}: unknown status {row['status']!r}"
    try:
        kind = kind_of(row["file"])
    except Failed as error:
        return f"{row['id']}: {error}"
    if row["kind"] != kind:
        return f"{row['id']}: kind {row['kind']} does not match {row['file']}"
    if row["operator"] not in LANGUAGE_OPERATORS[language_of(row["file"])]:
        return f"{row['id']}: operator {row['operator']!r} is not in the list for {row['file']}"
    if not row["line"] or row["before"] == row["after"]:
        return f"{row['id']}: empty line or no change"
    if row["status"] != "active" and not row["note"]:
        return f"{row['id']}: a {row['status']} row needs a note"
    return None


def append_rows(path, rows):
    new = not path.is_file()
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("a") as table:
        if new:
            table.write(TABLE_NOTE + "\n" + "\t".join(COLUMNS) + "\n")
        for row in rows:
            cells = [clean(row[column]) for column in COLUMNS]
            table.write("\t".join(cells) + "\n")


def set_status(path, ident, status, note):
    lines = path.read_text().split("\n")
    hits = [k for k, text in enumerate(lines) if text.split("\t")[0] == ident]
    if len(hits) != 1:
        raise Failed(f"row {ident} not found in {path}")
    cells = lines[hits[0]].split("\t")
    if cells[1] != "active":
        raise Failed(f"row {ident} is already {cells[1]}")
    cells[COLUMNS.index("status")] = status
    cells[COLUMNS.index("note")] = clean(note)
    lines[hits[0]] = "\t".join(cells)
    path.write_text("\n".join(lines))


def clean(text):
    if "\n" in text:
        raise Failed(f"field with a line break: {text!r}")
    return text.replace("\t", " ")


def normalize(text):
    return " ".join(text.split())


# FILES
def kind_of(path):
    if path.startswith("rtl/") and path.endswith(".v"):
        return "rtl"
    if path.endswith(".lpf"):
        return "constraints"
    if path.startswith("flow/") and path.endswith((".sh", ".py")):
        return "flow"
    raise Failed(f"{path} is not RTL, constraints or a flow script")


def language_of(path):
    language = SUFFIX_LANGUAGE.get(Path(path).suffix)
    if language is None:
        raise Failed(f"no operators for {path}")
    return language


def files_of(root, language):
    patterns = {"verilog": ["rtl/**/*.v"], "lpf": ["constraints/*.lpf"], "shell": ["flow/*.sh"],
                "python": ["flow/*.py"]}[language]
    found = set()
    for pattern in patterns:
        found.update(path.relative_to(root).as_posix() for path in root.glob(pattern) if path.is_file())
    return sorted(found)


def repository_files(root):
    try:
        result = subprocess.run(["git", "-C", str(root), "ls-files", "-z", "--cached", "--others",
                                 "--exclude-standard"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failed(f"cannot list the repository files: {error}")
    if result.returncode != 0:
        raise Failed(f"cannot list the repository files: {result.stderr.strip()}")
    return [name for name in result.stdout.split("\0") if name and (root / name).is_file()]


def copy_tree(root, files, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in files:
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(root / name, destination)


@dataclass
class Source:
    path: str
    language: str
    lines: list
    code: list
    live: list
    _sites: dict = field(default_factory=dict)

    def sites(self, index):
        if index not in self._sites:
            found = []
            if self.live[index]:
                found = line_sites(self.language, self.code[index], self.lines[index])
            self._sites[index] = found
        return self._sites[index]

    def scope(self, index):
        return scope_of(self, index)

    def neighbour(self, index, step):
        index += step
        while 0 <= index < len(self.lines):
            if self.lines[index].strip():
                return clean(normalize(self.lines[index]))
            index += step
        return ""


def load(root, path, cache=None):
    key = (str(root), path)
    if cache is not None and key in cache:
        return cache[key]
    full = root / path
    if not full.is_file():
        raise Failed(f"{path} not found")
    language = language_of(path)
    lines = full.read_text().split("\n")
    code, live = MASKS[language](lines)
    source = Source(path, language, lines, code, live)
    if cache is not None:
        cache[key] = source
    return source


# MASKS
# Comments and strings are blanked so that operators see only code, and
# simulation-only Verilog is excluded from drawing.
def mask_verilog(lines):
    code, live = [], []
    in_comment = False
    conditions = []
    for line in lines:
        out, index, in_string = [], 0, False
        while index < len(line):
            if in_comment:
                if line.startswith("*/", index):
                    in_comment = False
                    out.append("  ")
                    index += 2
                else:
                    out.append(" ")
                    index += 1
            elif in_string:
                if line[index] == "\\" and index + 1 < len(line):
                    out.append("  ")
                    index += 2
                    continue
                in_string = line[index] != '"'
                out.append(" ")
                index += 1
            elif line.startswith("//", index):
                out.append(" " * (len(line) - index))
                break
            elif line.startswith("/*", index):
                in_comment = True
                out.append("  ")
                index += 2
            elif line[index] == '"':
                in_string = True
                out.append(" ")
                index += 1
            else:
                out.append(line[index])
                index += 1
        masked = "".join(out)
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)", masked)
        if directive:
            word, name = directive.groups()
            if word in ("ifdef", "ifndef"):
                conditions.append(None if name != "SYNTHESIS" else word == "ifdef")
            elif word in ("else", "elsif") and conditions:
                conditions[-1] = None if conditions[-1] is None else not conditions[-1]
            elif word == "endif" and conditions:
                conditions.pop()
        code.append(masked)
        live.append(not directive and not masked.lstrip().startswith("`") and False not in conditions)
    return code, live


def mask_python(lines):
    chars = [list(line) for line in lines]
    try:
        for token in tokenize.generate_tokens(io.StringIO("\n".join(lines) + "\n").readline):
            name = tokenize.tok_name[token.type]
            if name in ("STRING", "COMMENT") or name.startswith("FSTRING"):
                (first, start), (last, end) = token.start, token.end
                for row in range(first, last + 1):
                    if row - 1 >= len(chars):
                        continue
                    cells = chars[row - 1]
                    for column in range(start if row == first else 0, end if row == last else len(cells)):
                        cells[column] = " "
    except (tokenize.TokenError, SyntaxError) as error:
        raise Failed(f"cannot read Python source: {error}")
    return ["".join(cells) for cells in chars], [True] * len(lines)


def mask_shell(lines):
    code = []
    for line in lines:
        if line.startswith("#!"):
            code.append(" " * len(line))
            continue
        quote, out = None, list(line)
        for index, char in enumerate(line):
            if quote:
                quote = None if char == quote else quote
            elif char in "'\"":
                quote = char
            elif char == "#" and (index == 0 or line[index - 1].isspace()):
                out[index:] = " " * (len(line) - index)
                break
        code.append("".join(out))
    return code, [True] * len(lines)


def mask_lpf(lines):
    code = []
    for line in lines:
        cut = min([position for position in (line.find("#"), line.find("//")) if position >= 0], default=len(line))
        code.append(line[:cut] + " " * (len(line) - cut))
    return code, [True] * len(lines)


MASKS = {"verilog": mask_verilog, "python": mask_python, "shell": mask_shell, "lpf": mask_lpf}


# SCOPES
def scope_of(source, index):
    lines = source.code
    if source.language == "verilog":
        for back in range(index, -1, -1):
            match = re.match(r"\s*module\s+(\w+)", lines[back])
            if match:
                return match.group(1)
            if re.match(r"\s*endmodule\b", lines[back]) and back != index:
                return ""
        return ""
    if source.language == "lpf":
        for back in range(index, -1, -1):
            match = re.match(r"\s*#\s*([A-Z0-9][A-Z0-9 ,/]*[A-Z0-9])\s*$", source.lines[back])
            if match:
                return match.group(1)
        return ""
    if source.language == "shell":
        start = index
        while start > 0 and source.lines[start - 1].rstrip().endswith("\\"):
            start -= 1
        words = lines[start].split()
        return words[0] if words else ""
    indent = len(source.lines[index]) - len(source.lines[index].lstrip())
    for back in range(index - 1, -1, -1):
        line = lines[back]
        match = re.match(r"(\s*)(?:def|class)\s+(\w+)", line)
        if match and len(match.group(1)) < indent:
            return match.group(2)
    return ""


# OPERATOR SITES
@dataclass
class Site:
    operator: str
    start: int
    end: int
    new: object


V_TOKEN = re.compile(r"""
    (?P<number>(?:\d[\d_]*)?\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d[\d_]*(?:\.\d+)?(?:[eE][+-]?\d+)?)
  | (?P<name>[A-Za-z_][\w$]*|`\w+|\$\w+)
  | (?P<op>===|!==|<<<|>>>|\+:|-:|<=|>=|==|!=|&&|\|\||<<|>>|~&|~\||~\^|\^~|\*\*|[-+*/%<>=!~&|^?:;,.()\[\]{}\#@'])
""", re.X)
V_KEYWORDS = set("""always assign begin case casex casez default else end endcase endfunction endgenerate endmodule
    endtask for function generate genvar if initial inout input integer localparam logic module negedge or output
    parameter posedge reg repeat return signed unsigned wire while""".split())
V_DECLARATION = {"input", "output", "inout", "wire", "reg", "logic", "signed", "unsigned", "localparam",
                 "parameter", "integer"}
P_TOKEN = re.compile(r"""
    (?P<number>(?:\d[\d_]*\.?\d*(?:[eE][+-]?\d+)?|\.\d+(?:[eE][+-]?\d+)?)j?)
  | (?P<name>[A-Za-z_]\w*)
  | (?P<op>\*\*=?|//=?|->|:=|==|!=|<<=?|>>=?|<=|>=|[-+*/%&|^~<>]=?|[()\[\]{}:;,.@=])
""", re.X)
SWAP = {"+": "-", "-": "+", "&&": "||", "||": "&&", "&": "|", "|": "&", "==": "!=", "!=": "==",
        "<": "<=", "<=": "<", ">": ">=", ">=": ">", "and": "or", "or": "and"}


def line_sites(language, code, raw):
    return {"verilog": verilog_sites, "python": python_sites, "shell": shell_sites, "lpf": lpf_sites}[language](code, raw)


def tokens_of(pattern, code):
    return [(match.lastgroup, match.group(), match.start(), match.end()) for match in pattern.finditer(code)]


def matching(tokens, index):
    pairs = {"(": ")", "[": "]", "{": "}"}
    opening = tokens[index][1]
    level = 0
    for other in range(index, len(tokens)):
        text = tokens[other][1]
        if text == opening:
            level += 1
        elif text == pairs[opening]:
            level -= 1
            if level == 0:
                return other
    return None


def top_level(tokens, first, last, wanted):
    level = 0
    for index in range(first, last):
        text = tokens[index][1]
        if text in ("(", "[", "{"):
            level += 1
        elif text in (")", "]", "}"):
            level -= 1
        elif level == 0 and text in wanted:
            return index
    return None


def verilog_sites(code, raw):
    tokens = tokens_of(V_TOKEN, code)
    count = len(tokens)
    ranged = [False] * count
    for index, token in enumerate(tokens):
        if token[1] == "[":
            close = matching(tokens, index)
            if close is not None and top_level(tokens, index + 1, close, (":", "+:", "-:")) is not None:
                for inner in range(index, close + 1):
                    ranged[inner] = True
    depth, level = [], 0
    for token in tokens:
        depth.append(level)
        level += {"(": 1, ")": -1}.get(token[1], 0)

    def operand(token):
        kind, text = token[0], token[1]
        return kind == "number" or (kind == "name" and text not in V_KEYWORDS) or text in (")", "]", "}")

    sites, assigned = [], False
    for index, (kind, text, start, end) in enumerate(tokens):
        before = tokens[index - 1] if index else None
        after = tokens[index + 1] if index + 1 < count else None
        binary = before is not None and operand(before)
        if depth[index] == 0 and text in (";", "begin", "else", "end"):
            assigned = False
        if text == "if" and after and after[1] == "(":
            close = matching(tokens, index + 1)
            if close is not None:
                first, last = tokens[index + 1][2], tokens[close][3]
                sites.append(Site("invert-condition", first, last, "(!" + raw[first:last] + ")"))
        elif text in ("+", "-") and binary and not ranged[index]:
            sites.append(Site("swap-add-sub", start, end, SWAP[text]))
        elif text in ("&&", "||") or (text in ("&", "|") and binary):
            sites.append(Site("swap-and-or", start, end, SWAP[text]))
        elif text in ("==", "!="):
            sites.append(Site("swap-equality", start, end, SWAP[text]))
        elif text in ("=", "<=") and depth[index] == 0 and not assigned:
            assigned = True
        elif text in ("<", "<=", ">", ">=") and binary:
            sites.append(Site("swap-comparison", start, end, SWAP[text]))
        elif kind == "number" and not ranged[index] and not (before and before[1] in ("#", "'")) \
                and not (after and after[1] == "{"):
            new = bump(text)
            if new is not None:
                sites.append(Site("off-by-one", start, end, new))
        elif text == "[" and before and before[1] in V_DECLARATION:
            close = matching(tokens, index)
            colon = top_level(tokens, index + 1, close, (":",)) if close is not None else None
            if colon is not None and colon > index + 1 and close > colon + 1:
                first, last = tokens[index + 1][2], tokens[colon - 1][3]
                low = raw[tokens[colon + 1][2]:tokens[close - 1][3]]
                new = narrower(raw[first:last], low)
                if new is not None:
                    sites.append(Site("drop-width-bit", first, last, new))
    return sites


def bump(text):
    match = re.fullmatch(r"(\d[\d_]*)?(\s*'[sS]?)([bBoOdDhH])(\s*)([0-9a-fA-F_]+)", text)
    if match:
        width = int(match.group(1).replace("_", "")) if match.group(1) else None
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
        digits = match.group(5).replace("_", "")
        try:
            value = int(digits, base)
        except ValueError:
            return None
        new = value + 1
        if width is not None and new >= 1 << width:
            new = value - 1
        if new < 0:
            return None
        formatted = format(new, {2: "b", 8: "o", 10: "d", 16: "x"}[base])
        if any(char.isupper() for char in digits):
            formatted = formatted.upper()
        return text[:match.start(5)] + formatted.rjust(len(digits), "0")
    if re.fullmatch(r"\d[\d_]*", text):
        return str(int(text.replace("_", "")) + 1)
    return None


def narrower(high, low):
    if re.fullmatch(r"\d+", high):
        value = int(high) - 1
        if re.fullmatch(r"\d+", low) and value < int(low):
            return None
        return str(value) if value >= 0 else None
    match = re.fullmatch(r"(.*?\S)(\s*)-(\s*)(\d+)", high)
    if match:
        return f"{match.group(1)}{match.group(2)}-{match.group(3)}{int(match.group(4)) + 1}"
    return f"{high}-1"


def python_sites(code, raw):
    tokens = tokens_of(P_TOKEN, code)
    if not tokens:
        return []
    sites = []

    def operand(token):
        kind, text = token[0], token[1]
        return kind == "number" or (kind == "name" and (not keyword.iskeyword(text) or text in ("True", "False", "None"))) \
            or text in (")", "]", "}")

    first = tokens[0][1]
    if first in ("if", "elif", "while") and len(tokens) > 2 and tokens[-1][1] == ":" \
            and top_level(tokens, 1, len(tokens), (":",)) == len(tokens) - 1:
        start, end = tokens[1][2], tokens[-1][2]
        condition = raw[start:end].rstrip()
        sites.append(Site("invert-condition", start, start + len(condition), f"not ({condition})"))
    for index, (kind, text, start, end) in enumerate(tokens):
        before = tokens[index - 1] if index else None
        binary = before is not None and operand(before)
        if text in ("+", "-") and binary:
            sites.append(Site("swap-add-sub", start, end, SWAP[text]))
        elif text in ("<", "<=", ">", ">="):
            sites.append(Site("swap-comparison", start, end, SWAP[text]))
        elif text in ("==", "!="):
            sites.append(Site("swap-equality", start, end, SWAP[text]))
        elif kind == "name" and text in ("and", "or"):
            sites.append(Site("swap-and-or", start, end, SWAP[text]))
        elif kind == "number" and not text.endswith("j"):
            keyword_argument = index >= 2 and tokens[index - 1][1] == "=" and tokens[index - 2][1] == "timeout"
            if keyword_argument:
                continue
            if re.fullmatch(r"\d[\d_]*", text):
                sites.append(Site("off-by-one", start, end, str(int(text.replace("_", "")) + 1)))
            else:
                sites.append(Site("change-threshold", start, end, f"{float(text) * 10:g}"))
    return sites


def shell_sites(code, raw):
    sites = []
    for match in re.finditer(r"--speed(?:\s+|=)(\"?\$\{?\w+\}?\"?|\d+)", code):
        value = match.group(1)
        new = ("7" if value == "8" else "8") if value.isdigit() else "8"
        sites.append(Site("change-speed", match.start(1), match.end(1), new))
    for match in re.finditer(r"\b(\w+)=\$\{\d+:-(\d+)\}", code):
        value = match.group(2)
        if match.group(1) == "speed":
            sites.append(Site("change-speed", match.start(2), match.end(2), "7" if value == "8" else "8"))
        else:
            sites.append(Site("change-default", match.start(2), match.end(2), str(int(value) + 1)))
    for match in re.finditer(r"--freq(?:\s+|=)(\d+(?:\.\d+)?)", code):
        sites.append(Site("change-frequency", match.start(1), match.end(1), f"{float(match.group(1)) / 2:g}"))
    for match in re.finditer(r"\s-(?:gt|lt|ge|le|eq|ne)\s+(\d+)\b", code):
        sites.append(Site("change-threshold", match.start(1), match.end(1), str(int(match.group(1)) + 1)))
    for match in re.finditer(r"(?:^|(?<=[\s;&|!]))\[\s", code):
        inside = match.end()
        negated = re.match(r"!\s+", code[inside:])
        if negated:
            sites.append(Site("invert-condition", inside, inside + negated.end(), ""))
        else:
            sites.append(Site("invert-condition", inside, inside, "! "))
        close = code.find(" ]", inside)
        if close > 0:
            for equal in re.finditer(r"(?<=\s)(!?=)(?=\s)", code[inside:close]):
                sites.append(Site("swap-equality", inside + equal.start(1), inside + equal.end(1),
                                  "!=" if equal.group(1) == "=" else "="))
    return sites


IO_TYPES = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}


def lpf_sites(code, raw):
    sites = []
    for match in re.finditer(r'(?i)\bFREQUENCY\s+PORT\s+"[^"]+"\s+(\d+(?:\.\d+)?)\s*MHZ', code):
        sites.append(Site("change-frequency", match.start(1), match.end(1), f"{float(match.group(1)) / 2:g}"))
    for match in re.finditer(r'(?i)\bLOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"([^"]+)"', code):
        sites.append(Site("move-locate", match.start(1), match.end(1), None))
    for match in re.finditer(r"(?i)\bIO_TYPE=(\w+)", code):
        new = IO_TYPES.get(match.group(1).upper())
        if new:
            sites.append(Site("change-io-type", match.start(1), match.end(1), new))
    return sites


def choose_ball(root, rng, lpf_text, ball):
    sys.path.insert(0, str(root / "flow"))
    try:
        import check_pins
        device = check_pins.Device(check_pins.database_dir(None))
    except Exception as error:
        raise Failed(f"cannot read the device pin list: {error}")
    finally:
        sys.path.pop(0)
    pin = device.pins.get(ball)
    if pin is None:
        return None
    used = set(re.findall(r'(?i)\bSITE\s+"([^"]+)"', lpf_text))
    used |= {device.complement(device.pins[name]) for name in list(used) if name in device.pins}
    candidates = sorted(name for name, other in device.pins.items()
                        if other["bank"] == pin["bank"] and other["pio"] == pin["pio"]
                        and name not in used and device.complement(other) not in used)
    return rng.choice(candidates) if candidates else None


# SNIPPETS
def pattern_of(before):
    parts = before.split()
    if not parts:
        return None
    lead = r"\s+" if before[0].isspace() else ""
    trail = r"\s+" if before[-1].isspace() else ""
    return re.compile(lead + r"\s+".join(re.escape(part) for part in parts) + trail)


def occurrences(before, line):
    pattern = pattern_of(before)
    return list(pattern.finditer(line)) if pattern else []


def snippet(line, start, end, new):
    """Smallest run of whole words around the change that occurs once in the line."""
    first, last = start, end
    while first > 0 and not line[first - 1].isspace() and not line[first].isspace():
        first -= 1
    while last < len(line) and not line[last].isspace() and (last == 0 or not line[last - 1].isspace()):
        last += 1
    left = True
    while len(occurrences(line[first:last], line)) != 1 and (first > 0 or last < len(line)):
        if (left and first > 0) or last >= len(line):
            first -= 1
            while first > 0 and not line[first - 1].isspace():
                first -= 1
        else:
            last += 1
            while last < len(line) and not line[last].isspace():
                last += 1
        left = not left
    return line[first:last], line[first:start] + new + line[end:last]


def core(before, after):
    prefix = 0
    while prefix < min(len(before), len(after)) and before[prefix] == after[prefix]:
        prefix += 1
    suffix = 0
    while suffix < min(len(before), len(after)) - prefix and before[-1 - suffix] == after[-1 - suffix]:
        suffix += 1
    return before[prefix:len(before) - suffix], after[prefix:len(after) - suffix]


def ratio(first, second):
    return difflib.SequenceMatcher(None, first, second).ratio()


# LOCATING A ROW
@dataclass
class Placement:
    path: str
    index: int
    old: str
    new: str
    how: str
    text: str


def locate(root, row, cache=None):
    language = language_of(row["file"])
    target = normalize(row["line"])
    own = [row["file"]] if (root / row["file"]).is_file() else []
    others = [path for path in files_of(root, language) if path not in own]

    # Same text, in its own file or in another with the same scope
    for files, how in ((own, "in place"), (others, "moved")):
        scored = []
        for path in files:
            source = readable(root, path, cache, path in own)
            if source is None:
                continue
            for index, line in enumerate(source.lines):
                if normalize(line) != target or not source.live[index]:
                    continue
                if how == "moved" and source.scope(index) != row["scope"]:
                    continue
                score = ((source.scope(index) == row["scope"]) + (source.neighbour(index, -1) == row["previous"])
                         + (source.neighbour(index, 1) == row["next"]))
                scored.append((score, source, index))
        if scored:
            best = max(score for score, _, _ in scored)
            winners = [(source, index) for score, source, index in scored if score == best]
            if len(winners) > 1:
                places = ", ".join(f"{source.path}:{index + 1}" for source, index in winners)
                raise Failed(f"{row['id']}: line found {len(winners)} times with the same context ({places})")
            source, index = winners[0]
            return place(row, source, index, how)

    # Rewritten line: the closest line of the same scope that the operator applies to
    candidates = []
    for path in own + others:
        source = readable(root, path, cache, path in own)
        if source is None:
            continue
        for index, line in enumerate(source.lines):
            sites = [site for site in source.sites(index) if site.operator == row["operator"]]
            if not sites:
                continue
            line_ratio = ratio(normalize(line), target)
            if line_ratio < 0.5:
                continue
            score = (0.6 * line_ratio + 0.2 * ratio(source.neighbour(index, -1), row["previous"])
                     + 0.2 * ratio(source.neighbour(index, 1), row["next"]))
            same_scope = source.scope(index) == row["scope"]
            if (same_scope and score >= 0.6) or score >= 0.85:
                candidates.append((score, source, index))
    if not candidates:
        raise Failed(f"{row['id']}: line not found in {row['file']}: {row['line']}")
    candidates.sort(key=lambda item: -item[0])
    if len(candidates) > 1 and candidates[0][0] - candidates[1][0] < 0.05:
        places = ", ".join(f"{source.path}:{index + 1}" for _, source, index in candidates[:3])
        raise Failed(f"{row['id']}: line rewritten and more than one candidate matches ({places})")
    _, source, index = candidates[0]
    return place(row, source, index, "rewritten")


def readable(root, path, cache, required):
    try:
        return load(root, path, cache)
    except Failed:
        if required:
            raise
        return None


def place(row, source, index, how):
    raw = source.lines[index]
    matches = occurrences(row["before"], raw)
    if len(matches) == 1:
        match = matches[0]
        new = raw[:match.start()] + row["after"] + raw[match.end():]
    else:
        old_core, new_core = core(row["before"], row["after"])
        sites = [site for site in source.sites(index) if site.operator == row["operator"]]
        if not sites:
            raise Failed(f"{row['id']}: {row['operator']} does not apply to {source.path}:{index + 1}")

        def closeness(site):
            return ratio(raw[max(0, site.start - 12):site.end + 12], row["before"])

        site = max(sites, key=closeness)
        replacement = new_core if raw[site.start:site.end] == old_core or site.new is None else site.new
        new = raw[:site.start] + replacement + raw[site.end:]
        how = "rewritten"
    if new == raw:
        raise Failed(f"{row['id']}: the fault leaves {source.path}:{index + 1} unchanged")
    lines = list(source.lines)
    lines[index] = new
    return Placement(source.path, index, raw, new, how, "\n".join(lines))


# BUILD CHECK
def build_problem(root, path):
    """None if the file still builds as far as a parse can tell, else the reason."""
    language = language_of(path)
    full = root / path
    if language == "verilog":
        if not shutil.which("yosys"):
            raise Failed("yosys not found")
        command = ["yosys", "-q", "-p", f"read_verilog -DSYNTHESIS {full}"]
    elif language == "shell":
        command = ["sh", "-n", str(full)]
    elif language == "python":
        try:
            compile(full.read_text(), path, "exec")
        except SyntaxError as error:
            return f"Python syntax: {error}"
        return None
    else:
        return None
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=root)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failed(f"cannot parse {path}: {error}")
    if result.returncode != 0:
        return (result.stdout + result.stderr).strip().split("\n")[-1]
    return None


SIMULATOR_BUILD = re.compile(r"(icarus|verilator) build of \S+ failed")


# CHECK COMMANDS
def unit_tests(root):
    covered = {}
    for test in sorted((root / "tb" / "unit").glob("test_*.py")):
        for call in re.finditer(r"\brtl\(([^)]*)\)", test.read_text()):
            for name in re.findall(r"[\"']([^\"']+\.v)[\"']", call.group(1)):
                covered.setdefault(f"rtl/{name}", []).append(test.relative_to(root).as_posix())
    return covered


def flow_tests(root, path):
    stem = Path(path).stem
    return [test.relative_to(root).as_posix() for test in sorted((root / "flow" / "tests").glob("test_*.py"))
            if test.name != OWN_TESTS and re.search(rf"\b{re.escape(stem)}\b", test.read_text())]


def checks(root, path):
    language = language_of(path)
    python = sys.executable
    pytest = [python, "-m", "pytest", "-q", "-p", "no:cacheprovider"]
    if language == "verilog":
        tests = unit_tests(root).get(path)
        if not tests:
            raise Failed(f"no unit testbench in tb/unit covers {path}")
        commands = [pytest + [test] for test in tests]
        needed = tests
    elif language == "lpf":
        needed = ["flow/check_pins.py", "tests/cases/pins/bf_top_ports.v", "doc/pins.rst"]
        commands = [[python, needed[0], "--lpf", path, "--top", needed[1], "--doc", needed[2]]]
    elif language == "shell":
        needed = ["flow/plant_bugs.py"]
        commands = [[python, needed[0], "check-flow", "--script", path]]
    else:
        needed = flow_tests(root, path)
        if not needed:
            raise Failed(f"no test in flow/tests covers {path}")
        commands = [pytest + needed]
    for name in needed:
        if not (root / name).is_file():
            raise Failed(f"check input {name} not found")
    return commands


def check_environment(root):
    environment = dict(os.environ)
    environment.pop("PYTEST_ADDOPTS", None)
    environment["PYTHONDONTWRITEBYTECODE"] = "1"
    environment["TB_UNIT_BUILD"] = str(root / "build" / "tb_unit")
    environment["TB_UNIT_RTL"] = str(root / "rtl")
    return environment


@dataclass
class Outcome:
    verdict: str
    message: str
    output: str = ""
    seconds: float = 0.0


def bounded(command, cwd, environment, timeout):
    """Run in its own process group, so that a time-out also ends the simulators it started."""
    process = subprocess.Popen(command, cwd=cwd, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise
    return process.returncode, output


def execute(command, cwd, log, timeout):
    start = time.time()
    try:
        status, output = bounded(command, cwd, check_environment(cwd), timeout)
    except OSError as error:
        return Outcome("error", f"cannot start {command[0]}: {error}", "", time.time() - start)
    except subprocess.TimeoutExpired:
        return Outcome("error", f"timed out after {timeout} s", "", time.time() - start)
    log.write_text(" ".join(command) + "\n" + output)
    seconds = time.time() - start
    if status == 0:
        return Outcome("pass", "passes", output, seconds)
    if status == 1:
        return Outcome("fail", "fails", output, seconds)
    return Outcome("error", f"exit status {status}", output, seconds)


def baseline_problem(outcome, command):
    if outcome.verdict == "error":
        return outcome.message
    if outcome.verdict == "fail":
        return "fails on the unmutated tree"
    if "pytest" in command:
        summary = re.findall(r"\d+ (skipped|xfailed|xpassed|errors?|deselected)\b", outcome.output)
        if summary:
            return f"reports {', '.join(sorted(set(summary)))} on the unmutated tree"
        if not re.search(r"\d+ passed", outcome.output):
            return "no test passed on the unmutated tree"
    return None


# RUN
@dataclass
class Result:
    row: dict
    where: str = ""
    verdict: str = ""
    detail: str = ""
    commands: list = field(default_factory=list)
    outcomes: list = field(default_factory=list)
    seconds: float = 0.0


def run(root, table, selected, jobs, timeout):
    start = time.time()
    rows = read_table(table)
    active = [row for row in rows if row["status"] == "active"]
    problems = []
    if selected:
        unknown = sorted(set(selected) - {row["id"] for row in active})
        if unknown:
            raise Failed(f"not active rows of the table: {', '.join(unknown)}")
        active = [row for row in active if row["id"] in selected]
    else:
        settings = sum(KIND_CLASS[row["kind"]] == "settings" for row in active)
        if len(active) < RUN_MINIMUM:
            problems.append(f"{len(active)} active rows, at least {RUN_MINIMUM} are needed")
        if settings < 1:
            problems.append("no active row in the constraints or flow scripts")
    if not active:
        raise Failed("no active rows to run")

    work = root / WORK
    files = repository_files(root)
    baseline = work / "baseline"
    copy_tree(root, files, baseline)

    results = []
    for row in active:
        result = Result(row)
        results.append(result)
        copy = work / row["id"]
        copy_tree(root, files, copy)
        try:
            placement = locate(copy, row)
        except Failed as error:
            result.verdict, result.detail = "not located", str(error)
            continue
        result.where = f"{placement.path}:{placement.index + 1} {placement.how}"
        (copy / placement.path).write_text(placement.text)
        (copy / "PLANTED").write_text(f"{row['id']} {placement.path}:{placement.index + 1}\n-{placement.old}\n+{placement.new}\n")
        try:
            original = build_problem(baseline, placement.path)
            if original:
                raise Failed(f"{placement.path} does not build on the unmutated tree: {original}")
            broken = build_problem(copy, placement.path)
            if broken:
                result.verdict, result.detail = "no build", broken
                continue
            result.commands = checks(copy, placement.path)
        except Failed as error:
            result.verdict, result.detail = "error", str(error)

    # Each distinct check runs once on the unmutated copy, and every row's checks on its own copy
    wanted = []
    for result in results:
        for command in result.commands:
            if command not in wanted:
                wanted.append(command)
    tasks = [(baseline, command, baseline / f"plant_check_{number}.log") for number, command in enumerate(wanted)]
    for result in results:
        copy = work / result.row["id"]
        tasks += [(copy, command, copy / f"plant_check_{number}.log") for number, command in enumerate(result.commands)]
    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        outcomes = list(pool.map(lambda task: execute(task[1], task[0], task[2], timeout), tasks))
    base = dict(zip(map(tuple, wanted), outcomes[:len(wanted)]))
    rest = outcomes[len(wanted):]

    broken_baseline = {}
    for command, outcome in base.items():
        problem = baseline_problem(outcome, command)
        if problem:
            broken_baseline[command] = problem
    for result in results:
        count = len(result.commands)
        result.outcomes, rest = rest[:count], rest[count:]
        result.seconds = sum(outcome.seconds for outcome in result.outcomes)
        if result.verdict:
            continue
        unusable = [f"{label(command)}: {broken_baseline[tuple(command)]}" for command in result.commands
                    if tuple(command) in broken_baseline]
        errors = [f"{label(command)}: {outcome.message}" for command, outcome in zip(result.commands, result.outcomes)
                  if outcome.verdict == "error"]
        simulator = [SIMULATOR_BUILD.search(outcome.output) for outcome in result.outcomes]
        catching = [label(command) for command, outcome in zip(result.commands, result.outcomes)
                    if outcome.verdict == "fail"]
        if unusable or errors:
            result.verdict, result.detail = "error", "; ".join(unusable + errors)
        elif any(simulator):
            result.verdict = "no build"
            result.detail = next(match.group(0) for match in simulator if match)
        elif catching:
            result.verdict, result.detail = "caught", "by " + ", ".join(catching)
        else:
            result.verdict, result.detail = "NOT CAUGHT", "every check passes with the fault in place"

    report(results, base, broken_baseline, problems, time.time() - start)
    if problems or any(result.verdict in ("error", "not located", "no build") for result in results):
        return 2
    if any(result.verdict != "caught" for result in results):
        return 1
    return 0


def label(command):
    if "pytest" in command:
        return "pytest " + " ".join(part for part in command[command.index("pytest") + 1:] if not part.startswith("-")
                                    and part != "no:cacheprovider")
    if "check-flow" in command:
        return "check-flow " + " ".join(command[command.index("--script") + 1:])
    return Path(command[1]).name


def report(results, base, broken_baseline, problems, seconds):
    print(f"{'row':6} {'file':28} {'operator':18} {'result':12} {'time':>7}  detail")
    for result in results:
        row = result.row
        print(f"{row['id']:6} {row['file']:28} {row['operator']:18} {result.verdict:12} {result.seconds:6.1f}s  "
              f"{result.detail}")
        print(f"{'':6} at {result.where or '-'}: {row['before']}  ->  {row['after']}")
    for command, outcome in base.items():
        state = broken_baseline.get(command, "passes")
        print(f"unmutated: {label(list(command))}: {state} ({outcome.seconds:.1f} s)")
    for problem in problems:
        print(f"plant_bugs: {problem}")
    caught = sum(result.verdict == "caught" for result in results)
    print(f"plant_bugs: {caught} of {len(results)} active rows caught in {seconds:.0f} s")


# DRAW
def draw_pools(root, tests=None):
    pools = {"rtl": [], "settings": []}
    covered = unit_tests(root)
    if tests:
        missing = sorted(set(tests) - {test for names in covered.values() for test in names})
        if missing:
            raise Failed(f"not a unit test of any RTL file: {', '.join(missing)}")
        covered = {path: names for path, names in covered.items() if set(names) <= set(tests)}
    paths = [(path, "rtl") for path in sorted(covered) if (root / path).is_file()]
    paths += [(path, "settings") for path in files_of(root, "lpf")]
    paths += [(path, "settings") for path in files_of(root, "shell") if path in DRY_RUNS]
    paths += [(path, "settings") for path in FLOW_PYTHON if (root / path).is_file()]
    for path, group in paths:
        source = load(root, path)
        pools[group] += [(path, index) for index in range(len(source.lines)) if source.sites(index)]
    return pools


def draw(root, table, count, seed, group=None, tests=None, files=None):
    rows = read_table(table) if table.is_file() else []
    active = [row for row in rows if row["status"] == "active"]
    plan = []
    if group:
        plan = [group] * count
    elif files:
        plan = ["any"] * count
    else:
        for name, minimum in DRAW_MINIMUM.items():
            have = sum(KIND_CLASS[row["kind"]] == name for row in active)
            plan += [name] * max(0, minimum - have)
        plan = (plan + ["any"] * count)[:max(count, 0)]
    rng = random.Random(seed)
    pools = draw_pools(root, tests)
    if files:
        unknown = sorted(set(files) - {path for pool in pools.values() for path, _ in pool})
        if unknown:
            raise Failed(f"no line to draw from in {', '.join(unknown)}")
        pools = {name: [(path, index) for path, index in pool if path in files] for name, pool in pools.items()}
    pools["any"] = pools["rtl"] + pools["settings"]
    number = max([int(row["id"][1:]) for row in rows], default=0)
    taken = {(row["file"], normalize(row["line"]), row["operator"], row["before"]) for row in rows}
    scratch = root / WORK / "draw"
    drawn = []
    for wanted in plan:
        if not pools[wanted]:
            raise Failed(f"no lines to draw from for {wanted}")
        for _ in range(500):
            path, index = rng.choice(pools[wanted])
            source = load(root, path)
            by_operator = {}
            for site in source.sites(index):
                by_operator.setdefault(site.operator, []).append(site)
            operator = rng.choice(sorted(by_operator))
            site = rng.choice(by_operator[operator])
            if site.new is None:
                ball = source.lines[index][site.start:site.end]
                site = Site(site.operator, site.start, site.end,
                            choose_ball(root, rng, "\n".join(source.lines), ball))
                if site.new is None:
                    continue
            row = make_row(f"P{number + 1:03d}", source, index, site, seed)
            key = (row["file"], normalize(row["line"]), row["operator"], row["before"])
            if key in taken or not drawable(root, row, source, index, scratch):
                continue
            number += 1
            taken.add(key)
            drawn.append(row)
            break
        else:
            raise Failed(f"no new fault found for {wanted} in 500 tries")
    append_rows(table, drawn)
    return drawn


def make_row(ident, source, index, site, seed):
    raw = source.lines[index]
    offset = len(raw) - len(raw.lstrip())
    line = raw.strip().replace("\t", " ")
    before, after = snippet(line, site.start - offset, site.end - offset, site.new)
    return {"id": ident, "status": "active", "kind": kind_of(source.path), "file": source.path,
            "scope": source.scope(index), "operator": site.operator, "line": line, "before": before,
            "after": after, "previous": source.neighbour(index, -1), "next": source.neighbour(index, 1),
            "seed": str(seed), "note": ""}


def drawable(root, row, source, index, scratch):
    """The row must find its own line again and its fault must still parse."""
    try:
        placement = locate(root, row)
    except Failed:
        return False
    if placement.path != source.path or placement.index != index or placement.how != "in place":
        return False
    target = scratch / source.path
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(placement.text)
    return build_problem(scratch, source.path) is None


# RETIRE AND EQUIVALENT
def retire(root, table, ident, reason, timeout):
    row = next((row for row in read_table(table) if row["id"] == ident), None)
    if row is None or row["status"] != "active":
        raise Failed(f"{ident} is not an active row")
    cause = None
    copy = root / WORK / f"{ident}_retire"
    copy_tree(root, repository_files(root), copy)
    try:
        placement = locate(copy, row)
    except Failed as error:
        cause = f"line not found ({error})"
    else:
        (copy / placement.path).write_text(placement.text)
        broken = build_problem(copy, placement.path)
        if broken:
            cause = f"does not build ({broken})"
        else:
            for number, command in enumerate(checks(copy, placement.path)):
                outcome = execute(command, copy, copy / f"plant_check_{number}.log", timeout)
                match = SIMULATOR_BUILD.search(outcome.output)
                if match:
                    cause = f"does not build ({match.group(0)})"
                    break
    if cause is None:
        raise Failed(f"{ident} still finds its line and builds, so it stays")
    set_status(table, ident, "retired", f"{cause}: {reason}")
    return cause


def mark_equivalent(root, table, ident, note, seed, tests=None):
    row = next((row for row in read_table(table) if row["id"] == ident), None)
    if row is None or row["status"] != "active":
        raise Failed(f"{ident} is not an active row")
    if not note.strip():
        raise Failed("an equivalent row needs a note that shows why")
    set_status(table, ident, "equivalent", note)
    return draw(root, table, 1, seed, KIND_CLASS[row["kind"]], tests)


# FLOW DRY RUNS
# The flow scripts run against stand-in tools that record their arguments, and
# the arguments are compared with the device, grades and seed of the flow.
DEVICE_FLAGS = [("--85k", None), ("--package", "CABGA554")]
GRADES = ("8", "7")
DEFAULT_GRADE = "8"
FORBIDDEN = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--freq")
STUB = """#!{python}
import json, os, sys
from pathlib import Path
name = Path(sys.argv[0]).name
arguments = sys.argv[1:]
record = Path(os.environ["PLANT_STUB_RECORD"])
earlier = [json.loads(line)[0] for line in record.read_text().splitlines()] if record.is_file() else []
with record.open("a") as calls:
    calls.write(json.dumps([name] + arguments) + "\\n")
for flag in ("--log", "-l", "--write", "--textcfg", "--report", "--bit"):
    if flag in arguments and arguments.index(flag) + 1 < len(arguments):
        output = Path(arguments[arguments.index(flag) + 1])
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(os.environ.get("PLANT_STUB_LOG", "") if flag in ("--log", "-l") else "stand-in")
if name == "ecpmulti" and arguments:
    Path(arguments[-1]).write_bytes(b"\\xff" * 16777216)
statuses = os.environ.get("PLANT_STUB_STATUS", "1").split(",")
if os.environ.get("PLANT_STUB_FAIL") == name:
    sys.exit(int(statuses[min(earlier.count(name), len(statuses) - 1)]))
"""
STUB_TOOLS = ("nextpnr-ecp5", "yosys", "ecppack", "ecpmulti")


@dataclass
class DryRun:
    status: int
    output: str
    calls: list
    folder: Path


class FlowRunner:
    def __init__(self, root, work):
        self.root, self.work = root.resolve(), work.resolve()
        work = self.work
        if work.exists():
            shutil.rmtree(work)
        self.stubs = work / "stubs"
        self.stubs.mkdir(parents=True)
        for tool in STUB_TOOLS:
            stub = self.stubs / tool
            stub.write_text(STUB.format(python=sys.executable))
            stub.chmod(0o755)
        self.count = 0

    def __call__(self, script, arguments, log="", fail=None, statuses="1", files=None):
        self.count += 1
        folder = self.work / f"run{self.count}"
        folder.mkdir()
        for name in ("flow", "constraints", "rtl"):
            if (self.root / name).exists():
                (folder / name).symlink_to(self.root / name)
        for name, text in (files or {}).items():
            (folder / name).parent.mkdir(parents=True, exist_ok=True)
            (folder / name).write_text(text)
        record = folder / "calls.jsonl"
        environment = dict(os.environ, PATH=f"{self.stubs}{os.pathsep}{os.environ.get('PATH', '')}",
                           PLANT_STUB_RECORD=str(record), PLANT_STUB_LOG=log, PLANT_STUB_FAIL=fail or "",
                           PLANT_STUB_STATUS=statuses)

        # A real tool in place of a stand-in would start a full run
        for tool in STUB_TOOLS:
            if shutil.which(tool, path=environment["PATH"]) != str(self.stubs / tool):
                raise Failed(f"the stand-in for {tool} is not first on PATH")
        try:
            status, output = bounded(["sh", script] + arguments, folder, environment, 60)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failed(f"{script} {' '.join(arguments)}: {error}")
        calls = [json.loads(line) for line in record.read_text().splitlines()] if record.is_file() else []
        return DryRun(status, output, calls, folder)


def tool_call(run, tool, label, problems):
    calls = [call[1:] for call in run.calls if call[0] == tool]
    if len(calls) != 1:
        problems.append(f"{label}: {tool} called {len(calls)} times, expected once")
        return None
    return calls[0]


def expect_flags(call, expected, label, problems):
    for flag, value in expected:
        if flag not in call:
            problems.append(f"{label}: {flag} missing")
        elif value is not None:
            position = call.index(flag) + 1
            found = call[position] if position < len(call) else "nothing"
            if found != value:
                problems.append(f"{label}: {flag} {found}, expected {value}")


def forbid_flags(call, forbidden, label, problems):
    for flag in forbidden:
        if any(part == flag or part.startswith(flag + "=") for part in call):
            problems.append(f"{label}: {flag} given")


def expect_status(run, wanted, label, problems):
    good = run.status == wanted if wanted is not None else run.status != 0
    if not good:
        problems.append(f"{label}: exit status {run.status}, expected {'non-zero' if wanted is None else wanted}"
                        f"\n{run.output.strip()[-600:]}")


def yosys_script(call):
    if call and "-p" in call and call.index("-p") + 1 < len(call):
        return " ".join(call[call.index("-p") + 1].split())
    return ""


def committed_seed(root):
    path = root / "flow" / "top.mk"
    match = re.search(r"^TOP_SEED\s*\?=\s*(\d+)\s*$", path.read_text(), re.M) if path.is_file() else None
    if not match:
        raise Failed("TOP_SEED not found in flow/top.mk")
    return match.group(1)


def dry_run_pnr(run, root, problems):
    seed = committed_seed(root)
    cases = [([], DEFAULT_GRADE, seed, "build/top"), (["7", "3", "out7"], "7", "3", "out7"),
             (["8", "2", "out8"], "8", "2", "out8")]
    for arguments, grade, run_seed, out in cases:
        label = f"pnr.sh {' '.join(arguments)}".strip()
        result = run("flow/pnr.sh", arguments)
        expect_status(result, 0, label, problems)
        call = tool_call(result, "nextpnr-ecp5", label, problems)
        if call is None:
            continue
        prefix = f"{out}/pnr_s{grade}_seed{run_seed}"
        expect_flags(call, DEVICE_FLAGS + [("--speed", grade), ("--seed", run_seed),
                                           ("--lpf", "constraints/board.lpf"), ("--json", f"{out}/bf_top.json"),
                                           ("--write", f"{prefix}.json"), ("--textcfg", f"{prefix}.config"),
                                           ("--report", f"{prefix}.report.json"), ("--log", f"{prefix}.log")],
                     label, problems)
        forbid_flags(call, FORBIDDEN, label, problems)
        for suffix in (".json", ".config"):
            if not (result.folder / f"{prefix}{suffix}").is_file():
                problems.append(f"{label}: {prefix}{suffix} removed after a passing run")

    # Allow-fail only when asked for, and then named in the log
    label = "pnr.sh 8 1 outa --timing-allow-fail"
    result = run("flow/pnr.sh", ["8", "1", "outa", "--timing-allow-fail"], log="Info: stand-in\n")
    expect_status(result, 0, label, problems)
    call = tool_call(result, "nextpnr-ecp5", label, problems)
    if call is not None:
        expect_flags(call, [("--timing-allow-fail", None)], label, problems)
        log = result.folder / "outa" / "pnr_s8_seed1.log"
        first = log.read_text().split("\n")[0] if log.is_file() else ""
        if "--timing-allow-fail given" not in first:
            problems.append(f"{label}: the log does not begin by naming --timing-allow-fail")

    # A failed run must leave nothing that could be packed
    label = "pnr.sh 7 1 outf with nextpnr failing"
    result = run("flow/pnr.sh", ["7", "1", "outf"], fail="nextpnr-ecp5")
    expect_status(result, None, label, problems)
    for suffix in (".json", ".config"):
        if (result.folder / f"outf/pnr_s7_seed1{suffix}").exists():
            problems.append(f"{label}: outf/pnr_s7_seed1{suffix} kept after a failed run")


def dry_run_ooc(run, root, problems):
    report = "Info: Max frequency for clock 'clk': 150.00 MHz (PASS at 133.00 MHz)\n"
    for grade in GRADES:
        out = f"ooc{grade}"
        label = f"ooc.sh unit {grade}"
        result = run("flow/ooc.sh", ["unit", grade, out, "clk=133,sclk=200", "a.v", "b.v"], log=report)
        expect_status(result, 0, label, problems)
        call = tool_call(result, "nextpnr-ecp5", label, problems)
        if call is not None:
            expect_flags(call, DEVICE_FLAGS + [("--speed", grade), ("--out-of-context", None),
                                               ("--json", f"{out}/unit.json"), ("--pre-pack", f"{out}/clocks.py")],
                         label, problems)
            forbid_flags(call, FORBIDDEN, label, problems)
        clocks = result.folder / out / "clocks.py"
        lines = [line.strip() for line in clocks.read_text().splitlines() if line.strip()] if clocks.is_file() else []
        if lines != ['ctx.addClock("clk", 133)', 'ctx.addClock("sclk", 200)']:
            problems.append(f"{label}: clock constraints {lines}, expected clk at 133 and sclk at 200 MHz")
        script = yosys_script(tool_call(result, "yosys", label, problems))
        for part in ("read_verilog -DSYNTHESIS a.v b.v;", "synth_ecp5", "-top unit", f"-json {out}/unit.json"):
            if part not in script:
                problems.append(f"{label}: yosys script lacks {part!r}: {script}")
        if "Max frequency for clock 'clk'" not in result.output:
            problems.append(f"{label}: the frequency report is not shown")

    # A static placement cut off by the time limit is placed again with the heap placer
    label = "ooc.sh with the static placer timed out"
    result = run("flow/ooc.sh", ["unit", "7", "ooch", "clk=133", "a.v"], log=report, fail="nextpnr-ecp5",
                 statuses="124,0")
    expect_status(result, 0, label, problems)
    calls = [call[1:] for call in result.calls if call[0] == "nextpnr-ecp5"]
    if len(calls) != 2:
        problems.append(f"{label}: nextpnr-ecp5 called {len(calls)} times, expected twice")
    else:
        for call, placer in zip(calls, ("static", "heap")):
            expect_flags(call, DEVICE_FLAGS + [("--speed", "7"), ("--out-of-context", None), ("--placer", placer)],
                         label, problems)
            forbid_flags(call, FORBIDDEN, label, problems)

    label = "ooc.sh without a frequency report"
    expect_status(run("flow/ooc.sh", ["unit", "8", "oocn", "clk=133", "a.v"], log="Info: stand-in\n"), 2, label,
                  problems)
    label = "ooc.sh with nextpnr failing"
    expect_status(run("flow/ooc.sh", ["unit", "7", "oocf", "clk=133", "a.v"], log=report, fail="nextpnr-ecp5"),
                  None, label, problems)


def dry_run_synth(run, root, problems):
    sources = sorted(path.relative_to(root).as_posix() for path in root.glob("rtl/*/*.v"))
    for arguments, out, kind in (([], "build/top", 1), (["outs"], "outs", 1), (["outg", "2"], "outg", 2)):
        label = f"synth.sh {' '.join(arguments)}".strip()
        result = run("flow/synth.sh", arguments)
        expect_status(result, 0, label, problems)
        call = tool_call(result, "yosys", label, problems)
        if call is None:
            continue
        expect_flags(call, [("-l", f"{out}/synth.log")], label, problems)
        script = yosys_script(call)
        read = re.search(r"read_verilog -DSYNTHESIS ([^;]*);", script)
        if not read or sorted(read.group(1).split()) != sources:
            problems.append(f"{label}: yosys does not read exactly rtl/*/*.v with -DSYNTHESIS")
        if not re.search(r"chparam -set BUILD_ID 32'h[0-9a-fA-F]+ bf_top;", script):
            problems.append(f"{label}: BUILD_ID is not set on bf_top")
        if f"chparam -set IMAGE_KIND 8'd{kind} bf_top;" not in script:
            problems.append(f"{label}: IMAGE_KIND is not set to {kind} on bf_top")
        for part in ("synth_ecp5", "-top bf_top", f"-json {out}/bf_top.json"):
            if part not in script:
                problems.append(f"{label}: yosys script lacks {part!r}")
    label = "synth.sh with yosys failing"
    expect_status(run("flow/synth.sh", ["outf"], fail="yosys"), None, label, problems)


def image_netlist(kind, build):
    values = {"IMAGE_KIND": f"{kind:08b}", "BUILD_ID": f"{build:032b}"}
    return json.dumps({"modules": {"bf_top": {"parameter_default_values": values}}})


def dry_run_pack(run, root, problems):
    seed = committed_seed(root)
    for arguments, grade, run_seed, out, kind in (([], DEFAULT_GRADE, seed, "build/top", 1),
                                                  (["7", "3", "outp"], "7", "3", "outp", 2)):
        label = f"pack.sh {' '.join(arguments)}".strip()
        prefix = f"{out}/pnr_s{grade}_seed{run_seed}"
        files = {f"{out}/bf_top.json": image_netlist(kind, 0x1234ABCD), f"{prefix}.config": ".device LFE5U-85F\n"}
        result = run("flow/pack.sh", arguments, files=files)
        expect_status(result, 0, label, problems)
        call = tool_call(result, "ecppack", label, problems)
        if call is not None:
            expect_flags(call, [("--input", f"{prefix}.image.config"), ("--bit", f"{prefix}.bit")], label, problems)
        config = result.folder / f"{prefix}.image.config"
        lines = config.read_text().splitlines() if config.is_file() else []
        if lines != [".device LFE5U-85F", f".comment Image: kind {kind}, build 1234abcd"]:
            problems.append(f"{label}: packed configuration {lines}, expected the image line after .device")
    files = {"build/top/bf_top.json": image_netlist(1, 0), f"build/top/pnr_s{DEFAULT_GRADE}_seed{seed}.config": ""}
    label = "pack.sh with ecppack failing"
    expect_status(run("flow/pack.sh", [], fail="ecppack", files=files), None, label, problems)
    label = "pack.sh without a netlist"
    result = run("flow/pack.sh", [], files={f"build/top/pnr_s{DEFAULT_GRADE}_seed{seed}.config": ""})
    expect_status(result, None, label, problems)
    if any(call[0] == "ecppack" for call in result.calls):
        problems.append(f"{label}: ecppack ran without the netlist's image kind")


def dry_run_flash_image(run, root, problems):
    label = "flash_image.sh"
    result = run("flow/flash_image.sh", ["update.bit", "golden.bit", "flash.bin"])
    expect_status(result, 0, label, problems)
    calls = [call[1:] for call in result.calls if call[0] == "ecpmulti"]
    if len(calls) != 2:
        problems.append(f"{label}: ecpmulti called {len(calls)} times, expected twice")
    else:
        images, jump = calls
        expect_flags(images, [("--flashsize", "128"), ("--input", "update.bit"), ("--address", "0x400000")],
                     label, problems)
        if images.count("--input") != 2 or images[images.index("--input") + 3:][:1] != ["golden.bit"]:
            problems.append(f"{label}: the images run does not place golden.bit second: {images}")
        expect_flags(jump, [("--flashsize", "128"), ("--golden", "golden.bit"), ("--goldenaddr", "0x400000")],
                     label, problems)
    image = result.folder / "flash.bin"
    size = image.stat().st_size if image.is_file() else None
    if size != 16777216:
        problems.append(f"{label}: flash.bin has {size} bytes, expected 16777216")
    label = "flash_image.sh with ecpmulti failing"
    expect_status(run("flow/flash_image.sh", ["update.bit", "golden.bit", "flash.bin"], fail="ecpmulti"), None,
                  label, problems)


def dry_run_ooc_units(run, root, problems):
    units = ("requant_packer", "packer_codes", "ring_composer", "register_bus", "control_port", "codes",
             "subband_power", "path_stats", "statistics", "corr_cell", "fanout", "beamlet_power", "timebase")
    report = "Info: Max frequency for clock 'clk': 150.00 MHz (PASS at 133.00 MHz)\n"
    label = "ooc_units.sh 7"
    result = run("flow/ooc_units.sh", ["7", "units"], log=report)
    expect_status(result, 0, label, problems)
    calls = [call[1:] for call in result.calls if call[0] == "nextpnr-ecp5"]
    if len(calls) != len(units):
        problems.append(f"{label}: nextpnr-ecp5 called {len(calls)} times, expected {len(units)}")
    for call in calls:
        expect_flags(call, DEVICE_FLAGS + [("--speed", "7"), ("--out-of-context", None)], label, problems)
        forbid_flags(call, FORBIDDEN, label, problems)
    for unit in units:
        if f"{unit} (met): Info: Max frequency" not in result.output:
            problems.append(f"{label}: no frequency line for {unit}")

    # One unit that misses its clock, or no frequency report at all, fails the run
    label = "ooc_units.sh with a missed clock"
    expect_status(run("flow/ooc_units.sh", ["7", "unitsf"], log=report, fail="nextpnr-ecp5"), 1, label, problems)
    label = "ooc_units.sh without a frequency report"
    expect_status(run("flow/ooc_units.sh", ["7", "unitsn"], log="Info: stand-in\n"), 1, label, problems)


DRY_RUNS = {"flow/pnr.sh": dry_run_pnr, "flow/ooc.sh": dry_run_ooc, "flow/synth.sh": dry_run_synth,
            "flow/pack.sh": dry_run_pack, "flow/flash_image.sh": dry_run_flash_image,
            "flow/ooc_units.sh": dry_run_ooc_units}


def check_flow(root, work, scripts):
    if not shutil.which("sh"):
        raise Failed("sh not found")
    targets = scripts or files_of(root, "shell")
    if not targets:
        raise Failed("no flow scripts found")
    runner = FlowRunner(root, work)
    problems = []
    for path in targets:
        if not (root / path).is_file():
            raise Failed(f"{path} not found")
        if path not in DRY_RUNS:
            raise Failed(f"no dry run for {path}")
        syntax = subprocess.run(["sh", "-n", str(root / path)], capture_output=True, text=True, timeout=60)
        if syntax.returncode != 0:
            problems.append(f"{path}: {syntax.stderr.strip()}")
            continue
        DRY_RUNS[path](runner, root, problems)
    return targets, problems


# COMMAND LINE
def main(argv=None):
    parser = argparse.ArgumentParser(description="Planted faults in copies of the design and flow.")
    parser.add_argument("--root", type=Path, default=ROOT, help="repository to work on")
    parser.add_argument("--table", type=Path, help="fault table (default tests/cases/planted_bugs.tsv)")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("draw", help="append new faults to the table")
    command.add_argument("--count", type=int, required=True)
    command.add_argument("--seed", type=int, required=True)
    command.add_argument("--group", choices=("rtl", "settings"), help="draw only from the RTL or only from "
                         "constraints and flow scripts")
    command.add_argument("--tests", nargs="+", help="draw RTL lines only from files whose every unit test is listed")
    command.add_argument("--files", nargs="+", help="draw only from these files")
    command = commands.add_parser("run", help="plant every active fault and run its checks")
    command.add_argument("--rows", nargs="+", help="run only these rows")
    command.add_argument("--jobs", type=int, default=2)
    command.add_argument("--timeout", type=int, default=CHECK_TIMEOUT, help="seconds for one check")
    command = commands.add_parser("retire", help="retire a row whose line is gone or whose fault does not build")
    command.add_argument("id")
    command.add_argument("--reason", required=True)
    command.add_argument("--timeout", type=int, default=CHECK_TIMEOUT)
    command = commands.add_parser("equivalent", help="mark a row equivalent and draw another")
    command.add_argument("id")
    command.add_argument("--note", required=True)
    command.add_argument("--seed", type=int, required=True)
    command.add_argument("--tests", nargs="+", help="as for draw")
    commands.add_parser("operators", help="list the fixed operators")
    command = commands.add_parser("check-flow", help="dry-run the flow scripts against stand-in tools")
    command.add_argument("--script", nargs="+", help="scripts to check (default flow/*.sh)")
    command.add_argument("--work", type=Path, help="scratch folder (default a new one in build/plant)")
    args = parser.parse_args(argv)

    root = args.root.resolve()
    table = args.table.resolve() if args.table else root / TABLE
    try:
        if args.command == "draw":
            for row in draw(root, table, args.count, args.seed, args.group, args.tests, args.files):
                print(f"{row['id']} {row['file']} {row['operator']}: {row['before']} -> {row['after']}")
            return 0
        if args.command == "operators":
            for language, names in LANGUAGE_OPERATORS.items():
                for name in names:
                    print(f"{language:8} {name:18} {OPERATORS[name]}")
            return 0
        if args.command == "run":
            return run(root, table, args.rows, args.jobs, args.timeout)
        if args.command == "retire":
            print(f"{args.id} retired: {retire(root, table, args.id, args.reason, args.timeout)}")
            return 0
        if args.command == "equivalent":
            for row in mark_equivalent(root, table, args.id, args.note, args.seed, args.tests):
                print(f"{args.id} equivalent, drawn {row['id']} {row['file']} {row['operator']}: "
                      f"{row['before']} -> {row['after']}")
            return 0
        # Checks of several scripts may run at once in one tree, so each gets its own folder
        (root / WORK).mkdir(parents=True, exist_ok=True)
        work = args.work or Path(tempfile.mkdtemp(prefix="flow_check_", dir=root / WORK))
        scripts, problems = check_flow(root, work, args.script)
        for problem in problems:
            print(f"check-flow: {problem}", file=sys.stderr)
        if problems:
            print(f"check-flow: FAIL, {len(problems)} problems", file=sys.stderr)
            return 1
        if not args.work:
            shutil.rmtree(work)
        print(f"check-flow: PASS, {' '.join(scripts)}")
        return 0
    except Failed as error:
        print(f"plant_bugs: cannot run: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
