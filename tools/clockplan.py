#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))

import pinplan  # noqa: E402

SPEC = ROOT / "doc" / "spec" / "clocks.rst"
CLOCK_TABLE = "Clocks at grade 8"
PLL_TABLE = "PLL settings"
GRADE = "grade 8"
TOP = "bamburgh_top"
VCO_RANGE = (400.0, 800.0)
OUTPUTS = ["CLKOP", "CLKOS", "CLKOS2", "CLKOS3"]
PRIMITIVES = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF"}

# parameter defaults of the EHXPLLL cell, as in the Yosys ECP5 library
PLL_DEFAULTS = {"CLKI_DIV": 1, "CLKFB_DIV": 1, "FEEDBK_PATH": "CLKOP",
                **{f"{output}_DIV": 8 for output in OUTPUTS},
                **{f"{output}_CPHASE": 0 for output in OUTPUTS},
                **{f"{output}_FPHASE": 0 for output in OUTPUTS},
                **{f"{output}_ENABLE": "ENABLED" if output == "CLKOP" else "DISABLED" for output in OUTPUTS}}

NUMBER = r"\d+(?:\.\d+)?"


class ClockError(Exception):
    pass


def same(first, second):
    return abs(first - second) < 1e-6


def mhz(value):
    return f"{value:g} MHz"


# specification tables

def list_tables(text):
    tables, lines = {}, text.splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"\.\. list-table::\s*(.*)", lines[index])
        index += 1
        if not match:
            continue
        title, rows, header_rows = match.group(1).strip(), [], 0
        while index < len(lines):
            line = lines[index]
            if line.strip() and not line.startswith("   "):
                break
            index += 1
            option = re.match(r"   :header-rows:\s*(\d+)", line)
            if option:
                header_rows = int(option.group(1))
            elif line.startswith("   * - ") or line.rstrip() == "   * -":
                rows.append([line[7:].strip()])
            elif line.startswith("     - ") or line.rstrip() == "     -":
                if not rows:
                    raise ClockError(f"table '{title}': cell before the first row")
                rows[-1].append(line[7:].strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] = f"{rows[-1][-1]} {line.strip()}".strip()
            elif line.strip() and not line.startswith("   :"):
                raise ClockError(f"table '{title}': cannot read '{line.strip()}'")
        tables[title] = {"header": rows[:header_rows], "rows": rows[header_rows:]}
    return tables


def table(tables, title, header=None):
    if title not in tables:
        raise ClockError(f"clocks section has no table '{title}'")
    found = tables[title]
    if len(found["header"]) != 1:
        raise ClockError(f"table '{title}' needs one header row")
    if header and found["header"][0] != header:
        raise ClockError(f"table '{title}' has columns {found['header'][0]}, expected {header}")
    return found["header"][0], found["rows"]


def parse_clocks(tables, errors):
    header, rows = table(tables, CLOCK_TABLE, ["Clock", "Frequency", "Source", "Logic"])
    clocks = {}
    for row in rows:
        if len(row) != len(header):
            errors.append(f"clocks table: row '{' '.join(row)}' has {len(row)} cells")
            continue
        names, frequency, source = row[0], row[1], row[2]
        frequency_match = re.fullmatch(rf"({NUMBER}) MHz(?:, ({NUMBER}) degrees after (\w+))?", frequency)
        pll_match = re.fullmatch(r"(PLL \w+) (CLKOP|CLKOS|CLKOS2|CLKOS3)", source)
        divider_match = re.fullmatch(rf"CLKDIVF, divide by ({NUMBER})", source)
        pin_match = re.fullmatch(r"(\w+) pin, ECLKSYNCB", source)
        if not frequency_match or not (pll_match or divider_match or pin_match):
            errors.append(f"clocks table: row of {names} not understood ('{frequency}', '{source}')")
            continue
        if pll_match:
            kind = ("pll", pll_match.group(1), pll_match.group(2))
        elif divider_match:
            kind = ("divider", float(divider_match.group(1)))
        else:
            kind = ("pin", pin_match.group(1))
        phase = None
        if frequency_match.group(2):
            phase = (float(frequency_match.group(2)), frequency_match.group(3))
        for name in [part.strip() for part in names.split(",")]:
            if not re.fullmatch(r"\w+", name):
                errors.append(f"clocks table: clock name '{name}' not understood")
            elif name in clocks:
                errors.append(f"clocks table: {name} has two rows")
            else:
                clocks[name] = {"mhz": float(frequency_match.group(1)), "source": kind, "phase": phase}
    return clocks


def parse_plls(tables, errors):
    header, rows = table(tables, PLL_TABLE)
    if header[0] != "Setting":
        raise ClockError(f"table '{PLL_TABLE}' must start with a Setting column")
    columns = []
    for title in header[1:]:
        match = re.fullmatch(r"(PLL \w+), (grade \d+|both grades)", title)
        if not match:
            errors.append(f"PLL table: column '{title}' not understood")
            columns.append(None)
            continue
        columns.append({"title": title, "pll": match.group(1), "grades": match.group(2), "outputs": {}})

    for row in rows:
        if len(row) != len(header):
            errors.append(f"PLL table: row '{' '.join(row)}' has {len(row)} cells")
            continue
        setting, cells = row[0], row[1:]
        feedback = re.fullmatch(r"CLKFB_DIV \(feedback from (CLKOP|CLKOS|CLKOS2|CLKOS3)\)", setting)
        output = re.fullmatch(r"(CLKOP|CLKOS|CLKOS2|CLKOS3)_DIV", setting)
        for column, cell in zip(columns, cells):
            if column is None:
                continue
            where = f"PLL table: {setting} of {column['title']}"
            if setting == "CLKI_DIV" or feedback:
                if not re.fullmatch(r"\d+", cell):
                    errors.append(f"{where}: '{cell}' is not a divider")
                    continue
                column["CLKFB_DIV" if feedback else "CLKI_DIV"] = int(cell)
                if feedback:
                    column["feedback"] = feedback.group(1)
            elif output:
                if not cell:
                    continue
                match = re.fullmatch(rf"(\d+) \((\w+) ({NUMBER}) MHz\)", cell)
                if not match:
                    errors.append(f"{where}: '{cell}' is not a divider with its clock")
                    continue
                column["outputs"][output.group(1)] = (int(match.group(1)), match.group(2), float(match.group(3)))
            elif setting in ("Phase detector", "VCO"):
                match = re.fullmatch(rf"({NUMBER}) MHz", cell)
                if not match:
                    errors.append(f"{where}: '{cell}' is not a frequency")
                    continue
                column["phase_detector" if setting == "Phase detector" else "vco"] = float(match.group(1))
            else:
                errors.append(f"PLL table: row '{setting}' not understood")
                break

    complete = []
    for column in columns:
        if column is None:
            continue
        missing = [name for name in ("CLKI_DIV", "CLKFB_DIV", "phase_detector", "vco") if name not in column]
        if missing:
            errors.append(f"PLL table: {column['title']} has no {', '.join(missing)}")
            continue
        complete.append(column)
    return complete


def check_plls_table(columns, clocks, errors):
    references = set()
    for column in columns:
        where = f"PLL table, {column['title']}"
        reference = column["phase_detector"] * column["CLKI_DIV"]
        references.add(round(reference, 6))
        feedback = column["outputs"].get(column["feedback"])
        if feedback is None:
            errors.append(f"{where}: feedback output {column['feedback']} has no divider")
            continue
        vco = column["phase_detector"] * column["CLKFB_DIV"] * feedback[0]
        if not same(vco, column["vco"]):
            errors.append(f"{where}: dividers give a VCO of {mhz(vco)}, the table says {mhz(column['vco'])}")
        if not VCO_RANGE[0] <= vco <= VCO_RANGE[1]:
            errors.append(f"{where}: VCO {mhz(vco)} outside {VCO_RANGE[0]:g} to {VCO_RANGE[1]:g} MHz")
        for output, (divider, name, frequency) in column["outputs"].items():
            if not same(vco / divider, frequency):
                errors.append(f"{where}: {output} gives {name} {mhz(vco / divider)}, the table says {mhz(frequency)}")
            if column["grades"] not in (GRADE, "both grades"):
                continue
            clock = clocks.get(name)
            if clock is None:
                errors.append(f"{where}: {name} has no row in the clocks table")
            elif clock["source"] != ("pll", column["pll"], output):
                errors.append(f"{where}: {name} on {output}, the clocks table gives {describe(clock['source'])}")
            elif not same(clock["mhz"], frequency):
                errors.append(f"{where}: {name} {mhz(frequency)}, the clocks table says {mhz(clock['mhz'])}")
    if len(references) != 1:
        errors.append(f"PLL table: phase detector and CLKI_DIV give references of {sorted(references)} MHz")
        return None
    return references.pop()


def build_columns(columns, errors):
    found = {}
    for column in columns:
        if column["grades"] not in (GRADE, "both grades"):
            continue
        if column["pll"] in found:
            errors.append(f"PLL table: two columns for {column['pll']} at {GRADE}")
        found[column["pll"]] = column
    return found


# RTL

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group()), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def named(text):
    items = {}
    for part in split_top(text):
        match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", part, flags=re.S)
        if match:
            items[match.group(1)] = match.group(2).strip()
    return items


def parse_modules(texts):
    bodies = {}
    for text in texts:
        code = strip_comments(text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", code, flags=re.S):
            bodies[match.group(1)] = match.group(2)
    types = set(bodies) | PRIMITIVES
    pattern = re.compile(r"\b(" + "|".join(sorted(types, key=len, reverse=True)) + r")\s*(#\s*\()?")
    modules = {}
    for name, body in bodies.items():
        instances = []
        for match in pattern.finditer(body):
            position, parameters = match.end(), {}
            if match.group(2):
                end = closing(body, position - 1)
                if end is None:
                    continue
                parameters = named(body[position:end])
                position = end + 1
            header = re.match(r"\s*(\w+)\s*\(", body[position:])
            if not header:
                continue
            open_at = position + header.end() - 1
            end = closing(body, open_at)
            if end is None:
                continue
            connections = {port: (net if re.fullmatch(r"\w+", net) else None)
                           for port, net in named(body[open_at + 1:end]).items()}
            instances.append({"type": match.group(1), "name": header.group(1),
                              "parameters": parameters, "connections": connections})
        modules[name] = instances
    return modules


def elaborate(modules, top):
    if top not in modules:
        raise ClockError(f"module {top} not found in the RTL")
    found = []

    def walk(module, path, bindings):
        for instance in modules[module]:
            nets = {port: bindings.get(net, path + net) if net else None
                    for port, net in instance["connections"].items()}
            if instance["type"] in PRIMITIVES:
                found.append({**instance, "path": path + instance["name"], "nets": nets})
            elif instance["type"] in modules:
                walk(instance["type"], f"{path}{instance['name']}/",
                     {port: net for port, net in nets.items() if net})

    walk(top, "", {})
    return found


def value(text):
    text = text.strip()
    if re.fullmatch(r"\d+", text):
        return int(text)
    if re.fullmatch(r'"[^"]*"', text):
        return text.strip('"')
    raise ClockError(f"parameter value '{text}' is not a number or a string")


def rtl_clocks(primitives, errors):
    plls, dividers, edges = {}, {}, {}
    for primitive in primitives:
        try:
            parameters = {name: value(text) for name, text in primitive["parameters"].items()}
        except ClockError as error:
            errors.append(f"RTL {primitive['path']}: {error}")
            continue
        if primitive["type"] == "EHXPLLL":
            label = primitive["path"].rsplit("/", 1)[-1].replace("_", " ").upper()
            plls[label] = {"path": primitive["path"], "parameters": {**PLL_DEFAULTS, **parameters},
                           "nets": primitive["nets"]}
        elif primitive["type"] == "CLKDIVF":
            dividers[primitive["nets"].get("CDIVX")] = {"path": primitive["path"],
                                                        "divide": float(parameters.get("DIV", "2.0")),
                                                        "input": primitive["nets"].get("CLKI")}
        else:
            edges[primitive["nets"].get("ECLKO")] = {"path": primitive["path"],
                                                     "input": primitive["nets"].get("ECLKI")}
    return plls, dividers, edges


def describe(source):
    if source[0] == "pll":
        return f"{source[1]} {source[2]}"
    if source[0] == "divider":
        return f"CLKDIVF, divide by {source[1]:g}"
    return f"{source[1]} pin, ECLKSYNCB"


def pll_outputs(pll):
    parameters, outputs = pll["parameters"], {}
    for output in OUTPUTS:
        net = pll["nets"].get(output)
        if parameters[f"{output}_ENABLE"] == "ENABLED" and net:
            outputs[output] = net
    return outputs


def phase_degrees(parameters, output):
    divider = parameters[f"{output}_DIV"]
    cycles = parameters[f"{output}_CPHASE"] - (divider - 1) + parameters[f"{output}_FPHASE"] / 8
    return (cycles * 360.0 / divider) % 360.0


def check_rtl(plls, dividers, edges, columns, clocks, reference, errors):
    expected_ports = {}
    reference_users = {}
    derived = {}
    rtl_names = set()

    for label, pll in sorted(plls.items()):
        column = columns.get(label)
        where = f"RTL {pll['path']} ({label})"
        if column is None:
            errors.append(f"{where}: no column for {label} at {GRADE} in the PLL table")
            continue
        parameters = pll["parameters"]
        for name in ("CLKI_DIV", "CLKFB_DIV"):
            if parameters[name] != column[name]:
                errors.append(f"{where}: {name} {parameters[name]}, the PLL table says {column[name]}")
        if parameters["FEEDBK_PATH"] != column["feedback"]:
            errors.append(f"{where}: feedback from {parameters['FEEDBK_PATH']}, the PLL table says {column['feedback']}")
        feedback_net = pll["nets"].get("CLKFB")
        if feedback_net != pll["nets"].get(parameters["FEEDBK_PATH"]):
            errors.append(f"{where}: CLKFB is {feedback_net}, not the {parameters['FEEDBK_PATH']} output")

        outputs = pll_outputs(pll)
        for output in sorted(set(outputs) | set(column["outputs"])):
            net = outputs.get(output)
            planned = column["outputs"].get(output)
            if planned is None:
                errors.append(f"{where}: {output} drives {net}, the PLL table has no {output}_DIV")
                continue
            if net is None:
                errors.append(f"{where}: {output} is not enabled or not connected, the PLL table gives {planned[1]}")
                continue
            if net != planned[1]:
                errors.append(f"{where}: {output} drives {net}, the PLL table says {planned[1]}")
            if parameters[f"{output}_DIV"] != planned[0]:
                errors.append(f"{where}: {output}_DIV {parameters[f'{output}_DIV']}, the PLL table says {planned[0]}")
            rtl_names.add(net)

        if reference is None:
            continue
        clock_in = pll["nets"].get("CLKI")
        reference_users.setdefault(clock_in, []).append(label)
        feedback_divider = parameters[f"{parameters['FEEDBK_PATH']}_DIV"]
        vco = reference / parameters["CLKI_DIV"] * parameters["CLKFB_DIV"] * feedback_divider
        for output, net in outputs.items():
            derived[net] = {"mhz": vco / parameters[f"{output}_DIV"], "pll": label,
                            "phase": phase_degrees(parameters, output), "where": f"{where} {output}"}

    for port, labels in reference_users.items():
        expected_ports[port] = (reference, "reference of " + " and ".join(labels))

    for net, divider in sorted(dividers.items()):
        edge = edges.get(divider["input"])
        if edge is None:
            errors.append(f"RTL {divider['path']}: CLKI is not driven by an ECLKSYNCB")
            continue
        edge_name = re.sub(r"_clk$", "_eclk", net)
        rtl_names.update([net, edge_name])
        edge_clock = clocks.get(edge_name)
        clock = clocks.get(net)
        if clock and clock["source"] != ("divider", divider["divide"]):
            errors.append(f"RTL {divider['path']}: {net} divided by {divider['divide']:g}, "
                          f"the clocks table gives {describe(clock['source'])}")
        if edge_clock:
            if edge_clock["source"][0] != "pin" or edge_clock["source"][1] not in (edge["input"] or ""):
                errors.append(f"RTL {edge['path']}: {edge_name} comes from {edge['input']}, "
                              f"the clocks table gives {describe(edge_clock['source'])}")
            expected_ports[edge["input"]] = (edge_clock["mhz"], f"pin of {edge_name}")
            derived[net] = {"mhz": edge_clock["mhz"] / divider["divide"], "pll": None, "phase": None,
                            "where": f"RTL {divider['path']}"}

    for name in sorted(rtl_names - set(clocks)):
        errors.append(f"RTL clock {name} has no row in the clocks table")
    for name in sorted(set(clocks) - rtl_names):
        errors.append(f"clocks table: {name} is not a clock of the RTL")

    for name, made in sorted(derived.items()):
        clock = clocks.get(name)
        if clock is None:
            continue
        if not same(made["mhz"], clock["mhz"]):
            errors.append(f"{made['where']}: {name} at {mhz(made['mhz'])}, the clocks table says {mhz(clock['mhz'])}")
        if made["pll"] is None:
            continue
        if clock["phase"] is None:
            if not same(made["phase"], 0.0) and not same(made["phase"], 360.0):
                errors.append(f"{made['where']}: {name} is shifted {made['phase']:g} degrees, "
                              "the clocks table gives no phase")
            continue
        degrees, after = clock["phase"]
        other = derived.get(after)
        if other is None or other["pll"] != made["pll"]:
            errors.append(f"{made['where']}: {name} is phased against {after}, which {made['pll']} does not make")
            continue
        shift = (made["phase"] - other["phase"]) % 360.0
        if not same(shift, degrees % 360.0):
            errors.append(f"{made['where']}: {name} is {shift:g} degrees after {after}, "
                          f"the clocks table says {degrees:g}")
    return expected_ports


# constraint files

def check_lpf(text, name, clocks, expected_ports, complete, errors):
    statements, parse_errors = pinplan.parse_lpf(text)
    errors += [f"{name}: {error}" for error in parse_errors]
    seen = {}
    for line, keyword, words in statements:
        if keyword != "FREQUENCY":
            continue
        where = f"{name} line {line}"
        if len(words) != 4 or words[0].upper() not in ("NET", "PORT") or words[3].upper() != "MHZ":
            errors.append(f"{where}: FREQUENCY statement not understood")
            continue
        kind, target = words[0].upper(), words[1].strip('"')
        try:
            frequency = float(words[2])
        except ValueError:
            errors.append(f"{where}: frequency '{words[2]}'")
            continue
        if (kind, target) in seen:
            errors.append(f"{where}: {target} constrained again (line {seen[(kind, target)]})")
        seen[(kind, target)] = line
        if kind == "NET":
            clock = clocks.get(target)
            if clock is None:
                errors.append(f"{where}: net {target} has no row in the clocks table")
            elif not same(frequency, clock["mhz"]):
                errors.append(f"{where}: {target} {mhz(frequency)}, the clocks table says {mhz(clock['mhz'])}")
        else:
            expected = expected_ports.get(target)
            if expected is None:
                errors.append(f"{where}: port {target} is neither a PLL reference nor a clock pin")
            elif not same(frequency, expected[0]):
                errors.append(f"{where}: {target} {mhz(frequency)}, the clocks section gives "
                              f"{mhz(expected[0])} ({expected[1]})")
    if not complete:
        return len(seen)
    pins = {purpose.split(" of ", 1)[1]: port for port, (_, purpose) in expected_ports.items()
            if purpose.startswith("pin of ")}
    for clock in sorted(clocks):
        if ("NET", clock) not in seen and ("PORT", pins.get(clock)) not in seen:
            errors.append(f"{name}: {clock} has no FREQUENCY constraint")
    for port, (_, purpose) in sorted(expected_ports.items()):
        if ("PORT", port) not in seen:
            errors.append(f"{name}: {port} ({purpose}) has no FREQUENCY constraint")
    return len(seen)


def rtl_texts(root):
    files = sorted((root / "rtl").rglob("*.sv"))
    if not files:
        raise ClockError(f"no RTL under {root / 'rtl'}")
    return [path.read_text() for path in files]


def check(spec_text, rtl, lpfs, complete):
    errors = []
    tables = list_tables(spec_text)
    clocks = parse_clocks(tables, errors)
    columns = parse_plls(tables, errors)
    reference = check_plls_table(columns, clocks, errors)
    plls, dividers, edges = rtl_clocks(elaborate(parse_modules(rtl), TOP), errors)
    expected_ports = check_rtl(plls, dividers, edges, build_columns(columns, errors), clocks, reference, errors)
    lines = sum(check_lpf(text, name, clocks, expected_ports, name == complete, errors)
                for name, text in lpfs.items())
    return errors, {"clocks": len(clocks), "plls": len(plls), "lines": lines}


def main(argv=None):
    parser = argparse.ArgumentParser(description="check the clock constraints and PLLs against the clocks section")
    parser.add_argument("command", choices=["check"])
    parser.add_argument("lpf_files", nargs="*", type=pathlib.Path)
    parser.add_argument("--complete", type=pathlib.Path, help="constraint file that must constrain every clock")
    parser.add_argument("--spec", type=pathlib.Path, default=SPEC)
    parser.add_argument("--root", type=pathlib.Path, default=ROOT, help="tree whose rtl/ is read")
    args = parser.parse_intermixed_args(argv)

    files = list(dict.fromkeys(args.lpf_files + ([args.complete] if args.complete else [])))
    if not files:
        print("clockplan: no constraint file given", file=sys.stderr)
        return 2
    try:
        lpfs = {str(path): path.read_text() for path in files}
        errors, counts = check(args.spec.read_text(), rtl_texts(args.root), lpfs,
                               str(args.complete) if args.complete else None)
    except (OSError, ClockError, pinplan.PlanError) as error:
        print(f"clockplan: {error}", file=sys.stderr)
        return 2

    for error in errors:
        print(f"clockplan: {error}", file=sys.stderr)
    if errors:
        print(f"clockplan: {len(errors)} errors", file=sys.stderr)
        return 1
    print(f"clockplan: {counts['clocks']} clocks, {counts['plls']} PLLs and {counts['lines']} FREQUENCY "
          f"lines agree with the clocks section")
    return 0


if __name__ == "__main__":
    sys.exit(main())
