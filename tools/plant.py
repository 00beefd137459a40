#!/usr/bin/env python3
import argparse
import csv
import dataclasses
import difflib
import fnmatch
import io
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[1]
TABLE = ROOT / "tests" / "cases" / "planted_faults.csv"
TABLE_NAME = "tests/cases/planted_faults.csv"

FOLLOW_FIELDS = ["follow_anchor", "follow_before", "follow_after", "follow_replacement"]
COLUMNS = ["id", "draw", "seed", "file", "line", "anchor", "before", "after",
           "operator", "site", "target", "replacement", "check", *FOLLOW_FIELDS, "status", "note"]
FAULT_FIELDS = ["id", "draw", "seed", "file", "anchor", "before", "after",
                "operator", "site", "target", "replacement", "check", *FOLLOW_FIELDS]
STATUSES = {"drawn", "caught", "not caught", "equivalent", "no longer builds", "logic deleted"}
RETIRED = {"equivalent", "no longer builds", "logic deleted"}

# files that can be drawn, first match wins, with the CI check that covers each
SOURCES = [
    ("rtl/cfar/cfar.sv", "rtl", "cfar-sim"),
    ("rtl/fft/*.sv", "rtl", "fft-sim"),
    ("rtl/pair/*.sv", "rtl", "pair-sim"),
    ("rtl/calib/*.sv", "rtl", "backend-calib-tb"),
    ("rtl/solve/*.sv", "rtl", "backend-solve-tb"),
    ("rtl/framer/*.sv", "rtl", "backend-frame-tb"),
    ("rtl/mac/*.sv", "rtl", "backend-frame-tb"),
    ("rtl/capture/*.sv", "rtl", "capture-sim"),
    ("rtl/common/pulse_sync.sv", "rtl", "ctl-regbus"),
    ("rtl/common/*.sv", "rtl", "common-fifo"),
    ("rtl/ctl/ctl_scan.sv", "rtl", "ctl-scan"),
    ("rtl/ctl/ctl_align.sv", "rtl", "ctl-align"),
    ("rtl/ctl/ctl_flash.sv", "rtl", "ctl-flash"),
    ("rtl/ctl/ctl_qspi.sv", "rtl", "ctl-flash"),
    ("rtl/ctl/*.sv", "rtl", "ctl-regbus"),
    ("rtl/top/bamburgh.lpf", "constraint", "lpf-check"),
    ("rtl/top/clocks.lpf", "constraint", "lpf-check"),
    ("doc/pins.csv", "constraint", "lpf-check"),
    ("syn/top/make_lpf.sh", "flow", "lpf-check"),
]
STRATA = {"rtl": ("rtl",), "constraint": ("constraint", "flow")}

# a fault in a generator input reaches the generated file, as make lpf would carry it before a commit
GENERATORS = {
    "doc/pins.csv": ("syn/top/make_lpf.sh", "rtl/top/bamburgh.lpf"),
    "rtl/top/clocks.lpf": ("syn/top/make_lpf.sh", "rtl/top/bamburgh.lpf"),
    "syn/top/make_lpf.sh": ("syn/top/make_lpf.sh", "rtl/top/bamburgh.lpf"),
}

IO_TYPE_SWAP = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25",
                "LVCMOS18": "LVCMOS25", "LVCMOS25D": "LVDS"}
FREQUENCY_SCALE = 0.9

# a failed check whose logs show one of these did not build the fault
BUILD_ERRORS = re.compile(
    r"^%Error(-\w+)?: \S+:\d+:\d+:|^%Error: Exiting due to|: syntax error$|^I give up|"
    r"error\(s\) during elaboration|^ERROR: |^SyntaxError", re.M)


class PlantError(Exception):
    pass


@dataclasses.dataclass
class Site:
    start: int
    end: int
    make: object

    def text(self, line):
        return line[self.start:self.end]


# source text

def mask_sv(lines):
    masked, in_block = [], False
    for line in lines:
        out, i = [], 0
        while i < len(line):
            if in_block:
                stop = line.find("*/", i)
                if stop < 0:
                    out.append(" " * (len(line) - i))
                    i = len(line)
                else:
                    out.append(" " * (stop + 2 - i))
                    i, in_block = stop + 2, False
            elif line.startswith("//", i):
                out.append(" " * (len(line) - i))
                i = len(line)
            elif line.startswith("/*", i):
                out.append("  ")
                i, in_block = i + 2, True
            elif line[i] == '"':
                stop = i + 1
                while stop < len(line) and line[stop] != '"':
                    stop += 2 if line[stop] == "\\" else 1
                out.append('"' + " " * (min(stop, len(line)) - i - 1) + ('"' if stop < len(line) else ""))
                i = stop + 1
            else:
                out.append(line[i])
                i += 1
        masked.append("".join(out)[:len(line)].ljust(len(line)))
    return masked


def mask_hash(lines):
    return [" " * len(line) if line.lstrip().startswith("#") else line for line in lines]


def bracket_depths(code):
    depths, depth = [], 0
    for char in code:
        if char == "]":
            depth -= 1
        depths.append(depth)
        if char == "[":
            depth += 1
    return depths


def matching_paren(code, start):
    depth = 0
    for index in range(start, len(code)):
        if code[index] == "(":
            depth += 1
        elif code[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


RESET_IF = re.compile(r"(?:end\s+)?(?:else\s+)?if\s*\(\s*([!~]?)\s*(\w*(?:rst|reset)\w*)\s*\)")


def is_reset_branch(header):
    match = RESET_IF.match(header)
    if not match:
        return False
    return bool(match.group(1)) == match.group(2).endswith("_n")


def reset_lines(code_lines):
    found, stack, previous = set(), [], ""
    for number, code in enumerate(code_lines):
        stripped = code.strip()
        if any(is_reset_branch(header) for header in stack):
            found.add(number)
        elif is_reset_branch(previous) and RESET_IF.fullmatch(previous):
            found.add(number)
        for token in re.finditer(r"\b(begin|end)\b", code):
            if token.group(1) == "begin":
                stack.append(code[:token.start()].strip())
            elif stack:
                stack.pop()
        if stripped:
            previous = stripped
    return found


# operators on SystemVerilog

def sites_invert_condition(code, line, context):
    sites = []
    for match in re.finditer(r"\bif\s*\(", code):
        open_at = match.end() - 1
        close_at = matching_paren(code, open_at)
        if close_at is None:
            continue
        condition = line[open_at + 1:close_at]
        sites.append(Site(open_at, close_at + 1, lambda rng, c=condition: f"(!({c}))"))
    return sites


def sites_eq_ne(code, line, context):
    swap = {"==": "!=", "!=": "=="}
    return [Site(m.start(), m.end(), lambda rng, new=swap[m.group()]: new)
            for m in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code)]


def bump_sized(width, base, digits):
    radix = {"d": 10, "h": 16, "b": 2, "o": 8}[base.lower()]
    value = int(digits.replace("_", ""), radix)
    new = value + 1 if value + 1 < (1 << width) else value - 1
    if radix == 10:
        text = str(new)
    elif radix == 16:
        text = format(new, "x").zfill(len(digits.replace("_", "")))
        text = text.upper() if digits.isupper() else text
    elif radix == 2:
        text = format(new, "b").zfill(len(digits.replace("_", "")))
    else:
        text = format(new, "o")
    return text


def sites_off_by_one(code, line, context):
    if code.lstrip().startswith("`") or "timescale" in code:
        return []
    depths = bracket_depths(code)
    sites, taken = [], set()
    for match in re.finditer(r"\b(\d+)\s*'\s*([sS]?)([dDhHbBoO])\s*([0-9a-fA-F_]+)\b", code):
        if depths[match.start()] > 0:
            continue
        width = int(match.group(1))
        head = line[match.start():match.start(4)]
        digits = match.group(4)
        sites.append(Site(match.start(), match.end(),
                          lambda rng, h=head, w=width, b=match.group(3), d=digits: h + bump_sized(w, b, d)))
        taken.update(range(match.start(), match.end()))
    for match in re.finditer(r"(?<![\w'.$#])(\d+)(?![\w'.])", code):
        if match.start() in taken or depths[match.start()] > 0:
            continue
        before = code[:match.start()].rstrip()
        if before.endswith("#"):
            continue
        sites.append(Site(match.start(), match.end(), lambda rng, v=int(match.group(1)): str(v + 1)))
    return sorted(sites, key=lambda site: site.start)


OPERAND = r"(?:\w+(?:'\w+)?(?:\[[^\[\]]*\])*|\([^()]*\))"


def sites_swap_subtraction(code, line, context):
    depths = bracket_depths(code)
    sites = []
    pattern = re.compile(rf"({OPERAND})(\s*-\s*)({OPERAND})")
    for match in pattern.finditer(code):
        minus = match.start(2) + match.group(2).index("-")
        if depths[minus] > 0 or code[minus + 1:minus + 2] in ("-", "=", ">", ":"):
            continue
        before = code[:match.start()].rstrip()
        if before and before[-1] not in "(=,?:{<>" and not before.endswith("return"):
            continue
        if before.endswith(("->", "-", "+")):
            continue
        after = code[match.end():].lstrip()
        if after and after[0] in "*/%['.":
            continue
        left, right = match.group(1), match.group(3)
        if left == right:
            continue
        sites.append(Site(match.start(), match.end(),
                          lambda rng, first=left, middle=match.group(2), second=right:
                          f"{second}{middle}{first}"))
    return sites


def sites_drop_reset(code, line, context):
    if context.get("number") not in context.get("resets", ()):
        return []
    stripped = code.strip()
    if not re.fullmatch(r"[\w.\[\]: +\-']+\s*<=\s*[^;]+;", stripped):
        return []
    start = code.index(stripped)
    return [Site(start, start + len(stripped), lambda rng: ";")]


def sites_bit_index(code, line, context):
    sites = []
    for match in re.finditer(r"(\w)\[\s*(\d+)\s*\]", code):
        index = int(match.group(2))
        new = index - 1 if index > 0 else index + 1
        start = match.start(2)
        sites.append(Site(start, match.end(2), lambda rng, n=new: str(n)))
    return sites


# operators on constraints and flow scripts

def csv_spans(line):
    spans, start, quoted, index = [], 0, False, 0
    while index < len(line):
        char = line[index]
        if char == '"':
            quoted = not quoted
        elif char == "," and not quoted:
            spans.append((start, index))
            start = index + 1
        index += 1
    spans.append((start, len(line)))
    return spans


def plan_port(context, line):
    fields = next(csv.reader([line]))
    if len(fields) != 10 or fields[0] == "port":
        return None
    return dict(zip(["port", "pin", "pin_n", "bank", "io_type", "direction",
                     "function", "attributes", "frequency_mhz", "note"], fields))


def free_pins(context, pin, differential):
    package = context["package"]
    site = package.get(pin)
    if site is None:
        return []
    used = context["used_pins"]
    choices = []
    for name, other in sorted(package.items()):
        if other["bank"] != site["bank"] or name in used:
            continue
        if not differential:
            choices.append(name)
            continue
        partner = context["partners"].get(name)
        if other["pio"] == "A" and partner and partner not in used:
            choices.append((name, partner))
    return choices


def sites_move_pin(code, line, context):
    path = context["file"]
    if path.endswith(".csv"):
        row = plan_port(context, line)
        if row is None:
            return []
        spans = csv_spans(line)
        differential = bool(row["pin_n"])
        choices = free_pins(context, row["pin"], differential)
        if not choices:
            return []
        if differential:
            start, end = spans[1][0], spans[2][1]
            return [Site(start, end, lambda rng, c=choices: ",".join(rng.choice(c)))]
        start, end = spans[1]
        return [Site(start, end, lambda rng, c=choices: rng.choice(c))]
    match = re.search(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', code)
    if not match:
        return []
    planned = context["plan"].get(match.group(1), {})
    choices = free_pins(context, match.group(2), bool(planned.get("pin_n")))
    if not choices:
        return []
    return [Site(match.start(2), match.end(2),
                 lambda rng, c=choices: (lambda pick: pick[0] if isinstance(pick, tuple) else pick)(rng.choice(c)))]


def sites_io_type(code, line, context):
    if context["file"].endswith(".csv"):
        row = plan_port(context, line)
        if row is None or row["io_type"] not in IO_TYPE_SWAP:
            return []
        start, end = csv_spans(line)[4]
        return [Site(start, end, lambda rng, t=row["io_type"]: IO_TYPE_SWAP[t])]
    match = re.search(r"IO_TYPE=(\w+)", code)
    if not match or match.group(1) not in IO_TYPE_SWAP:
        return []
    return [Site(match.start(1), match.end(1), lambda rng, t=match.group(1): IO_TYPE_SWAP[t])]


def scaled(text):
    return f"{float(text) * FREQUENCY_SCALE:g}"


def sites_frequency(code, line, context):
    if context["file"].endswith(".csv"):
        row = plan_port(context, line)
        if row is None or not row["frequency_mhz"]:
            return []
        start, end = csv_spans(line)[8]
        return [Site(start, end, lambda rng, f=row["frequency_mhz"]: scaled(f))]
    match = re.search(r'FREQUENCY\s+(PORT|NET)\s+"[^"]+"\s+([\d.]+)\s*MHz', code)
    if not match:
        return []
    return [Site(match.start(2), match.end(2), lambda rng, f=match.group(2): scaled(f))]


def sites_drop_command(code, line, context):
    stripped = code.strip()
    if not stripped or stripped.startswith("#!") or stripped in ("{", "}", "fi", "done", "then", "else", "esac"):
        return []
    if stripped.endswith(("\\", "{", "|", "&&")) or context.get("continued"):
        return []
    if re.match(r"(if|for|while|case|elif|until|function)\b|\}", stripped):
        return []
    start = code.index(stripped)
    return [Site(start, start + len(stripped), lambda rng: ":")]


OPERATORS = {
    "invert-condition": ("rtl", sites_invert_condition),
    "eq-ne": ("rtl", sites_eq_ne),
    "off-by-one": ("rtl", sites_off_by_one),
    "swap-subtraction": ("rtl", sites_swap_subtraction),
    "drop-reset": ("rtl", sites_drop_reset),
    "bit-index": ("rtl", sites_bit_index),
    "move-pin": ("constraint", sites_move_pin),
    "io-type": ("constraint", sites_io_type),
    "frequency": ("constraint", sites_frequency),
    "drop-command": ("flow", sites_drop_command),
}


# files and lines

def source_of(path):
    for pattern, kind, check in SOURCES:
        if fnmatch.fnmatch(path, pattern):
            return kind, check
    return None


def is_generated(text):
    head = "\n".join(text.splitlines()[:3]).lower()
    return "generated by" in head and "do not edit" in head


def pool_files(tree):
    files = []
    for pattern, kind, check in SOURCES:
        for path in sorted(tree.glob(pattern)):
            relative = path.relative_to(tree).as_posix()
            if source_of(relative) != (kind, check) or relative in [f for f, _, _ in files]:
                continue
            if is_generated(path.read_text()):
                continue
            files.append((relative, kind, check))
    return files


def pin_context(tree):
    sys.path.insert(0, str(ROOT / "tools"))
    import pinplan
    package = pinplan.load_package()
    rows = pinplan.read_plan(tree / "doc" / "pins.csv")
    used = {row["pin"] for row in rows} | {row["pin_n"] for row in rows if row["pin_n"]}
    sides = {}
    for name, site in package.items():
        sides.setdefault((site["row"], site["col"]), {})[site["pio"]] = name
    partners = {pair["A"]: pair["B"] for pair in sides.values() if "A" in pair and "B" in pair}
    return {"package": package, "plan": {row["port"]: row for row in rows},
            "used_pins": used, "partners": partners}


class SourceFile:
    def __init__(self, tree, relative, kind, pins):
        self.relative, self.kind = relative, kind
        self.lines = (tree / relative).read_text().split("\n")
        if kind == "rtl":
            self.code = mask_sv(self.lines)
            self.resets = reset_lines(self.code)
        elif relative.endswith(".csv"):
            self.code = list(self.lines)
            self.resets = set()
        else:
            self.code = mask_hash(self.lines)
            self.resets = set()
        self.pins = pins

    def context(self, number):
        context = {"file": self.relative, "number": number, "resets": self.resets}
        if self.kind == "flow":
            previous = self.code[number - 1].rstrip() if number > 0 else ""
            context["continued"] = previous.endswith("\\")
        if self.kind == "constraint":
            context.update(self.pins)
        return context

    def sites(self, operator, number):
        kind, finder = OPERATORS[operator]
        if kind != self.kind:
            return []
        return finder(self.code[number], self.lines[number], self.context(number))

    def operators(self, number):
        return [name for name in OPERATORS if self.sites(name, number)]

    def neighbour(self, number, step):
        index = number + step
        while 0 <= index < len(self.lines):
            if self.lines[index].strip():
                return self.lines[index].strip()
            index += step
        return ""

    def unique(self, number):
        key = (self.lines[number].strip(), self.neighbour(number, -1), self.neighbour(number, 1))
        same = [n for n, text in enumerate(self.lines)
                if text.strip() == key[0] and (text.strip(), self.neighbour(n, -1), self.neighbour(n, 1)) == key]
        return len(same) == 1


# table

def read_table(path=None):
    path = path or TABLE
    if not path.exists():
        return []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != COLUMNS:
            raise PlantError(f"{path}: columns must be {','.join(COLUMNS)}")
        rows = list(reader)
    for row in rows:
        if row["status"] not in STATUSES:
            raise PlantError(f"{row['id']}: status '{row['status']}' is not one of {sorted(STATUSES)}")
        if row["operator"] not in OPERATORS:
            raise PlantError(f"{row['id']}: unknown operator {row['operator']}")
    return rows


def write_table(rows, path=None):
    path = path or TABLE
    buffer = io.StringIO()
    writer = csv.DictWriter(buffer, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    path.write_text(buffer.getvalue())


def git(*args, check=True):
    result = subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True)
    if check and result.returncode != 0:
        raise PlantError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result


def committed_rows():
    result = git("show", f"HEAD:{TABLE_NAME}", check=False)
    if result.returncode != 0:
        return []
    return list(csv.DictReader(io.StringIO(result.stdout)))


def check_committed(rows):
    committed = {row["id"]: row for row in committed_rows()}
    errors = []
    for row in rows:
        old = committed.get(row["id"])
        if old is None:
            errors.append(f"{row['id']} is not committed")
        elif any((old.get(field) or "") != row[field] for field in FAULT_FIELDS):
            errors.append(f"{row['id']} differs from the committed row")
    missing = set(committed) - {row["id"] for row in rows}
    errors += [f"{name} was removed from the table" for name in sorted(missing)]
    return errors


# draw

def candidates(tree, kinds, taken):
    pins = pin_context(tree)
    lines = []
    for relative, kind, check in pool_files(tree):
        if kind not in kinds:
            continue
        source = SourceFile(tree, relative, kind, pins)
        for number in range(len(source.lines)):
            if not source.lines[number].strip():
                continue
            if (relative, source.lines[number].strip()) in taken:
                continue
            if source.operators(number) and source.unique(number):
                lines.append((source, number, check))
    return lines


def file_count(text):
    path, _, count = text.rpartition("=")
    if not path or not count.isdigit():
        raise PlantError(f"--file takes PATH=COUNT, not '{text}'")
    if path not in [relative for relative, _, _ in pool_files(ROOT)]:
        raise PlantError(f"{path} is not a file that can be drawn")
    return path, int(count)


def draw(args):
    rows = read_table()
    errors = check_committed(rows)
    if errors:
        raise PlantError("the table has uncommitted changes to drawn rows: " + "; ".join(errors))
    seed = args.seed if args.seed is not None else int(time.time())
    rng = random.Random(seed)
    draw_number = 1 + max([int(row["draw"]) for row in rows] or [0])
    taken = {(row["file"], row["anchor"]) for row in rows}
    count = len(rows)
    added = []
    groups = [("rtl", args.rtl), ("constraint", args.constraints)] + [file_count(text) for text in args.file]
    for group, wanted in groups:
        if group in STRATA:
            pool = candidates(ROOT, STRATA[group], taken)
        else:
            pool = [line for line in candidates(ROOT, ("rtl", "constraint", "flow"), taken)
                    if line[0].relative == group]
        if len(pool) < wanted:
            raise PlantError(f"only {len(pool)} lines of {group} can be drawn")
        for source, number, check in rng.sample(pool, wanted):
            operator = rng.choice(source.operators(number))
            sites = source.sites(operator, number)
            index = rng.randrange(len(sites))
            site = sites[index]
            original = source.lines[number]
            new = original[:site.start] + site.make(rng) + original[site.end:]
            count += 1
            row = {
                "id": f"P{count:02d}", "draw": str(draw_number), "seed": str(seed),
                "file": source.relative, "line": str(number + 1),
                "anchor": original.strip(), "before": source.neighbour(number, -1),
                "after": source.neighbour(number, 1), "operator": operator, "site": str(index),
                "target": site.text(original), "replacement": new.strip(), "check": check,
                **{field: "" for field in FOLLOW_FIELDS}, "status": "drawn", "note": "",
            }
            added.append(row)
            taken.add((source.relative, original.strip()))
    write_table(rows + added)
    for row in added:
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']} -> {row['check']}")
        print(f"    - {row['anchor']}")
        print(f"    + {row['replacement']}")
    print(f"draw {draw_number}, seed {seed}, {len(added)} rows added to {TABLE_NAME}")
    return 0


# locate and apply

def squeezed(text):
    return " ".join(text.split())


def similarity(first, second):
    return difflib.SequenceMatcher(None, squeezed(first), squeezed(second)).ratio()


def locate(row, tree, pins):
    notes = []
    path = row["file"]
    if not (tree / path).exists():
        moved = []
        for relative, kind, check in pool_files(tree):
            text = (tree / relative).read_text().split("\n")
            if any(squeezed(line) == squeezed(row["follow_anchor"] or row["anchor"]) for line in text):
                moved.append(relative)
        if len(moved) != 1:
            raise PlantError(f"{path} is gone and its anchor is in {len(moved)} other files")
        notes.append(f"file renamed to {moved[0]}")
        path = moved[0]
    kind, _ = source_of(path) or (None, None)
    if kind is None:
        raise PlantError(f"{path} is not a source that can be planted")
    source = SourceFile(tree, path, kind, pins)
    if row["follow_anchor"]:
        number, exact = nearest_line(source, row, "follow_",
                                     lambda number, line: followed_text(row, line) is not None)
        if exact:
            notes.append(f"followed by hand to line {number + 1}")
    else:
        number, exact = nearest_line(source, row, "",
                                     lambda number, line: source.sites(row["operator"], number))
        if exact and row["line"] and int(row["line"]) != number + 1:
            notes.append(f"line moved from {row['line']} to {number + 1}")
    if not exact:
        notes.append(f"followed rewritten line {number + 1}: '{source.lines[number].strip()}'")
    return source, number, exact, notes


# the anchor of the drawn columns, or of the follow columns with prefix follow_, matched exactly
# with spacing ignored, so that realigned columns still match, or else the closest usable line
# whose neighbours are still in place
def nearest_line(source, row, prefix, usable):
    anchor = row[prefix + "anchor"]
    exact = [n for n, line in enumerate(source.lines) if squeezed(line) == squeezed(anchor)]
    if len(exact) > 1:
        scores = sorted(((line_context_score(source, n, row, prefix), n) for n in exact), reverse=True)
        if scores[0][0] == scores[1][0]:
            raise PlantError(f"{'follow ' if prefix else ''}anchor matches {len(exact)} lines of "
                             f"{source.relative} and the context does not decide")
        return scores[0][1], True
    if exact:
        return exact[0], True

    best = []
    for number, line in enumerate(source.lines):
        if not line.strip() or not usable(number, line):
            continue
        text_score = similarity(anchor, line.strip())
        context_score = line_context_score(source, number, row, prefix)
        if text_score < 0.5 or context_score < 1.6:
            continue
        best.append((text_score + context_score, number))
    best.sort(reverse=True)
    if not best or (len(best) > 1 and best[0][0] - best[1][0] < 0.1):
        raise PlantError(f"anchor lost in {source.relative}: no line close enough to '{anchor}'")
    return best[0][1], False


def line_context_score(source, number, row, prefix=""):
    return (similarity(row[prefix + "before"], source.neighbour(number, -1))
            + similarity(row[prefix + "after"], source.neighbour(number, 1)))


def follow_edit(row):
    anchor, replacement = squeezed(row["follow_anchor"]), squeezed(row["follow_replacement"])
    start = 0
    while start < min(len(anchor), len(replacement)) and anchor[start] == replacement[start]:
        start += 1
    end = 0
    while (end < min(len(anchor), len(replacement)) - start
           and anchor[len(anchor) - 1 - end] == replacement[len(replacement) - 1 - end]):
        end += 1
    return anchor[:start], replacement[start:len(replacement) - end], anchor[len(anchor) - end:]


def followed_text(row, line):
    prefix, middle, suffix = follow_edit(row)
    text = squeezed(line)
    if len(text) < len(prefix) + len(suffix) or not (text.startswith(prefix) and text.endswith(suffix)):
        return None
    return prefix + middle + suffix


def planted_line(row, source, number, exact):
    original = source.lines[number]
    indent = original[:len(original) - len(original.lstrip())]
    if row["follow_anchor"]:
        return indent + (row["follow_replacement"] if exact else followed_text(row, original))
    if exact:
        return indent + row["replacement"]
    sites = source.sites(row["operator"], number)
    if not sites:
        raise PlantError(f"{row['operator']} has no site on the followed line")
    index = int(row["site"])
    ranked = sorted(range(len(sites)),
                    key=lambda i: (-similarity(row["target"], sites[i].text(original)), abs(i - index)))
    site = sites[ranked[0]]
    if site.text(original) == row["target"]:
        new_text = recorded_new_text(row)
    else:
        new_text = site.make(random.Random(int(row["seed"])))
    return original[:site.start] + new_text + original[site.end:]


def recorded_new_text(row):
    anchor, replacement, target = row["anchor"], row["replacement"], row["target"]
    start = anchor.find(target)
    while start >= 0:
        prefix, suffix = anchor[:start], anchor[start + len(target):]
        if (replacement.startswith(prefix) and replacement.endswith(suffix)
                and len(replacement) >= len(prefix) + len(suffix)):
            return replacement[len(prefix):len(replacement) - len(suffix)]
        start = anchor.find(target, start + 1)
    raise PlantError("the recorded replacement does not match its anchor and target")


def plant(row, tree, pins):
    source, number, exact, notes = locate(row, tree, pins)
    new = planted_line(row, source, number, exact)
    if new == source.lines[number]:
        raise PlantError("the fault leaves the line unchanged")
    lines = list(source.lines)
    lines[number] = new
    (tree / source.relative).write_text("\n".join(lines))
    return source.relative, number + 1, source.lines[number].strip(), new.strip(), notes


# run

def tree_files():
    listing = git("ls-files", "-z", "--cached", "--others", "--exclude-standard").stdout
    files = []
    for name in listing.split("\0"):
        if not name or name == "build" or name.startswith("build/"):
            continue
        if (ROOT / name).is_file():
            files.append(name)
    if not files:
        raise PlantError("no files listed by git")
    return files


def copy_tree(files, destination):
    if destination.exists():
        shutil.rmtree(destination)
    for name in files:
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)


def check_environment():
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "BUILD", "PYTHONPATH")}
    # pair-model reads a fixed commit of the model with git show, so the copies share the object store
    environment["GIT_DIR"] = git("rev-parse", "--absolute-git-dir").stdout.strip()
    environment["TMPDIR"] = "/tmp"
    return environment


def regenerate(tree, path, notes):
    if path not in GENERATORS:
        return
    command, output = GENERATORS[path]
    folder = tree / "out" / "regenerated"
    folder.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([str(tree / command), str(folder / pathlib.Path(output).name)], cwd=tree,
                            capture_output=True, text=True, env=check_environment())
    if result.returncode != 0:
        message = (result.stderr.strip().splitlines() or [f"exit {result.returncode}"])[0]
        notes.append(f"{command} fails, so {output} stays as committed: {message}")
        return
    shutil.copy(folder / pathlib.Path(output).name, tree / output)
    notes.append(f"{output} regenerated by {command}")


def run_check(tree, check, log, timeout):
    command = ["make", "--no-print-directory", f"BUILD={tree / 'out'}", check]
    started = time.monotonic()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=tree, stdout=stream, stderr=subprocess.STDOUT,
                                   env=check_environment(), start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - started


def build_failed(tree, log):
    texts = [log.read_text(errors="replace")]
    texts += [path.read_text(errors="replace") for path in (tree / "out").rglob("*.log")]
    for text in texts:
        match = BUILD_ERRORS.search(text)
        if match:
            return text[match.start():text.find("\n", match.start())]
    return None


def run(args):
    out = pathlib.Path(args.out).resolve()
    rows = read_table()
    if not rows:
        raise PlantError(f"{TABLE_NAME} has no rows")
    errors = check_committed(rows)
    if errors:
        raise PlantError("rows must be committed before they are run: " + "; ".join(errors))
    active = [row for row in rows if row["status"] not in RETIRED]
    if args.only:
        active = [row for row in active if row["id"] in args.only]
    failures = []
    if not args.only:
        kinds = [source_of(row["file"]) for row in active]
        if len(active) < 3:
            failures.append(f"only {len(active)} active rows, at least 3 are needed")
        if not any(kind and kind[0] in ("constraint", "flow") for kind in kinds):
            failures.append("no active row on constraints or flow settings")

    files = tree_files()
    out.mkdir(parents=True, exist_ok=True)
    pins = pin_context(ROOT)
    listed = subprocess.run(["make", "-s", "--no-print-directory", "print-ci-tests"], cwd=ROOT,
                            capture_output=True, text=True, env=check_environment())
    if listed.returncode != 0:
        raise PlantError(f"make print-ci-tests failed: {listed.stderr.strip()}")
    ci_tests = set(listed.stdout.split())
    checks = sorted({row["check"] for row in active} & ci_tests)

    def baseline(check):
        folder = out / "base" / check
        copy_tree(files, folder / "tree")
        code, seconds = run_check(folder / "tree", check, folder / "check.log", args.timeout)
        return check, code, seconds

    def planted(row):
        folder = out / row["id"]
        tree = folder / "tree"
        result = {"id": row["id"], "check": row["check"], "notes": [], "seconds": 0.0}
        if row["check"] not in ci_tests:
            result.update(outcome="check not in CI", detail=f"{row['check']} is not in CI_TESTS")
            return result
        copy_tree(files, tree)
        try:
            path, number, old, new, notes = plant(row, tree, pins)
            regenerate(tree, path, notes)
        except (PlantError, OSError) as error:
            result.update(outcome="anchor lost", detail=str(error))
            return result
        result.update(where=f"{path}:{number}", old=old, new=new, notes=notes)
        code, seconds = run_check(tree, row["check"], folder / "check.log", args.timeout)
        result["seconds"] = seconds
        if code is None:
            result.update(outcome="timed out", detail=f"no result within {args.timeout} s")
        elif code == 0:
            result.update(outcome="not caught", detail=f"{row['check']} passes with the fault")
        else:
            error = build_failed(tree, folder / "check.log")
            if error:
                result.update(outcome="no longer builds", detail=error)
            else:
                result.update(outcome="caught", detail=f"{row['check']} exit {code}")
        return result

    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        base_jobs = [pool.submit(baseline, check) for check in checks]
        row_jobs = [pool.submit(planted, row) for row in active]
        bases = {check: (code, seconds) for check, code, seconds in (job.result() for job in base_jobs)}
        results = [job.result() for job in row_jobs]

    for check, (code, seconds) in bases.items():
        state = "passes" if code == 0 else "times out" if code is None else f"fails (exit {code})"
        print(f"base  {check:18s} {state:18s} {seconds:6.0f} s")
    for result in results:
        if result["outcome"] == "caught" and bases.get(result["check"], (1,))[0] != 0:
            result.update(outcome="check fails without the fault",
                          detail=f"log {out / 'base' / result['check'] / 'check.log'}")
    print()
    for row, result in zip(active, results):
        print(f"{row['id']}  {row['operator']:17s} {result.get('where', row['file']):34s} "
              f"{row['check']:18s} {result['outcome']:18s} {result['seconds']:6.0f} s")
        if "old" in result:
            print(f"      - {result['old']}")
            print(f"      + {result['new']}")
        for note in result["notes"]:
            print(f"      {note}")
        if result["outcome"] != "caught":
            print(f"      {result['detail']}")
            failures.append(f"{row['id']} {result['outcome']}")
    for row in rows:
        if row["status"] in RETIRED and (not args.only or row["id"] in args.only):
            print(f"{row['id']}  {row['operator']:17s} {row['file']:34s} {row['check']:18s} "
                  f"{row['status']} (not run)")
    print(f"\n{len(results)} rows run in {time.monotonic() - started:.0f} s, "
          f"{sum(r['outcome'] == 'caught' for r in results)} caught")

    if args.record:
        by_id = {result["id"]: result for result in results}
        for row in rows:
            outcome = by_id.get(row["id"], {}).get("outcome")
            if outcome in ("caught", "not caught"):
                row["status"] = outcome
        write_table(rows)

    for failure in failures:
        print(f"plant: {failure}", file=sys.stderr)
    return 1 if failures else 0


def show(args):
    rows = read_table()
    pins = pin_context(ROOT)
    failed = 0
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        try:
            source, number, exact, notes = locate(row, ROOT, pins)
            new = planted_line(row, source, number, exact)
        except PlantError as error:
            print(f"{row['id']}  {row['file']}: {error}")
            failed = 1
            continue
        print(f"{row['id']}  {source.relative}:{number + 1}  {row['operator']}  {row['check']}  {row['status']}")
        print(f"      - {source.lines[number].strip()}")
        print(f"      + {new.strip()}")
        for note in notes:
            print(f"      {note}")
    return failed


def main(argv=None):
    parser = argparse.ArgumentParser(description="planted faults: draw rows, show where they land, run the checks")
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw", help="add rows to the table")
    draw_parser.add_argument("--seed", type=int)
    draw_parser.add_argument("--rtl", type=int, default=0, help="rows drawn from the RTL")
    draw_parser.add_argument("--constraints", type=int, default=0,
                             help="rows drawn from constraints and flow settings")
    draw_parser.add_argument("--file", action="append", default=[], metavar="PATH=COUNT",
                             help="rows drawn from one file")
    show_parser = commands.add_parser("show", help="locate every row in the live tree")
    show_parser.add_argument("only", nargs="*")
    run_parser = commands.add_parser("run", help="plant each row in a copy and run its check")
    run_parser.add_argument("only", nargs="*")
    run_parser.add_argument("--out", default=str(ROOT / "build" / "plant"))
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--timeout", type=int, default=600)
    run_parser.add_argument("--record", action="store_true", help="write caught or not caught into the status column")
    args = parser.parse_args(argv)
    try:
        return {"draw": draw, "show": show, "run": run}[args.command](args)
    except PlantError as error:
        print(f"plant: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
