import collections
import json
import pathlib
import re
import sys

from units import UNITS, unit_group, unit_of

# nextpnr names a global clock by its net, and the domain clocks by the
# block numbers of the register map
CLOCK_NAMES = {
    "$glbnet$domain_clk[1]": "dp_clk",
    "$glbnet$domain_clk[2]": "pt_clk",
    "$glbnet$domain_clk[3]": "mac_clk",
    "$glbnet$adc_l_clk": "adc_l_clk",
    "$glbnet$adc_r_clk": "adc_r_clk",
    "$glbnet$ctl_clk": "ctl_clk",
    "$glbnet$mac_txc": "mac_txc",
    "<async>": "pins",
}
CROSSING_BOUND = 6.0
LISTED_ENDPOINTS = 8
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]


class SeedError(Exception):
    pass


def clock_name(event):
    net = event.removeprefix("posedge ").removeprefix("negedge ")
    return CLOCK_NAMES.get(net, net)


def routed_log(path):
    if not path.exists():
        raise SeedError(f"{path.name} missing")
    text = path.read_text()
    marker = "Info: Routing complete."
    if marker not in text:
        raise SeedError(f"{path.name} has no routed result")
    routed = text.split(marker, 1)[1]
    if "Max frequency for clock" not in routed:
        raise SeedError(f"{path.name} has no timing report after routing")
    return text, routed


def failing_endpoints(report, fmax):
    # The report gives each endpoint's arrival without its launch clock, so a
    # crossing or pin path into a clock is counted with that clock.
    if "detailed_net_timings" not in report:
        raise SeedError("report has no detailed net timings")
    periods = {clock: 1000.0 / values["constraint"] for clock, values in fmax.items()}
    failing = collections.defaultdict(dict)
    latest = collections.Counter()
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            clock = clock_name(endpoint["event"])
            arrival = endpoint["delay"][1]
            latest[clock] = max(latest[clock], arrival)
            if clock in periods and arrival > periods[clock]:
                key = (endpoint["cell"], endpoint["port"])
                failing[clock][key] = max(arrival, failing[clock].get(key, 0.0))

    # the worst path of every clock must be among the endpoints
    for clock, values in fmax.items():
        if latest[clock] < 1000.0 / values["achieved"] - 0.05:
            raise SeedError(f"detailed timing of {clock} ends at {latest[clock]:.2f} ns, "
                            f"below its critical path of {1000.0 / values['achieved']:.2f} ns")
    return failing


def direct_crossings(report):
    # A register output read by a register of another clock is a crossing of
    # the clocks section. Reset inputs are kept apart, because a reset is
    # bounded in destination cycles by its synchronizer, not by the 6 ns.
    crossings = {}
    for net in report["detailed_net_timings"]:
        if net["port"] != "Q" or net["event"] == "<async>":
            continue
        source = clock_name(net["event"])
        for endpoint in net["endpoints"]:
            target = clock_name(endpoint["event"])
            if target in (source, "pins"):
                continue
            kind = "reset" if endpoint["port"] == "LSR" else "data"
            key = (source, target, kind)
            delay = endpoint["delay"][1]
            if delay > crossings.get(key, (0.0, ""))[0]:
                crossings[key] = (delay, f"{net['driver']} > {endpoint['cell']}.{endpoint['port']}")
    return crossings


def unit_counts(path):
    if not path.exists():
        raise SeedError(f"{path.name} missing")
    counts = collections.defaultdict(collections.Counter)
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SeedError(f"{path.name}: unparsed line {line.strip()!r}")
            _, _, cell_type, mode, name = fields
            counts[unit_group(name)][cell_type] += 1
            if cell_type == "TRELLIS_COMB":
                counts[unit_group(name)][f"COMB {mode}"] += 1
    return counts


def clock_relations(text):
    constrained = re.findall(r"constraining clock net '([^']+)' to ([0-9.]+) MHz", text)
    derived = re.findall(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)", text)
    routed = text.split("Info: Routing complete.", 1)[1]
    related = re.findall(r"Max frequency for (posedge \S+) -> (posedge \S+):", routed)
    unrelated = re.findall(r"Max delay (\S+(?: \S+)?)\s+-> (\S+(?: \S+)?)\s*:", routed)
    related = {(clock_name(a), clock_name(b)) for a, b in related}
    unrelated = {(clock_name(a), clock_name(b)) for a, b in unrelated} - related
    return {
        "constrained": [(net, float(mhz)) for net, mhz in constrained],
        "derived": [(net, float(mhz)) for mhz, net in derived],
        "related": sorted(related),
        "unrelated": sorted(unrelated),
    }


def hold_violations(routed):
    match = re.search(r"(\d+) Hold/min time violations", routed)
    count = int(match.group(1)) if match else 0
    listed = len(re.findall(r"Hold/min time violation for", routed))
    if listed and not count:
        raise SeedError("hold violation listed without its count")
    return count


def lut4_total(text):
    match = re.search(r"Total LUT4s:\s+(\d+)/(\d+)", text)
    if not match:
        raise SeedError("no LUT4 total in the log")
    return int(match.group(1)), int(match.group(2))


def seed_result(out, seed):
    result = {"seed": seed, "error": None}
    try:
        status_file = out / f"seed{seed}.status"
        report_file = out / f"seed{seed}-report.json"
        stalled_file = out / f"seed{seed}.stalled"
        if stalled_file.exists():
            raise SeedError(stalled_file.read_text().strip())
        if not status_file.exists():
            raise SeedError("no exit status")
        result["status"] = int(status_file.read_text().strip())
        text, routed = routed_log(out / f"seed{seed}.log")
        if not report_file.exists():
            raise SeedError("no report")
        report = json.loads(report_file.read_text())
        fmax = {clock_name(net): value for net, value in report["fmax"].items()}
        if not fmax:
            raise SeedError("report has no clock")
        result["fmax"] = fmax
        result["crossings"] = {}
        for path in report["critical_paths"]:
            source, target = clock_name(path["from"]), clock_name(path["to"])
            if source != target:
                port = [step for step in path["path"] if step["type"] == "routing"][-1]["to"]["port"]
                result["crossings"][(source, target)] = (sum(step["delay"] for step in path["path"]), port)
        result["failing"] = failing_endpoints(report, fmax)
        result["direct"] = direct_crossings(report)
        result["usage"] = {name: report["utilization"][name] for name in RESOURCES}
        result["lut4"] = lut4_total(text)
        result["units"] = unit_counts(out / f"seed{seed}-placement.tsv")
        result["relations"] = clock_relations(text)
        result["hold"] = hold_violations(routed)
    except (SeedError, KeyError, ValueError) as error:
        result["error"] = str(error) or type(error).__name__
    return result


def seed_passes(result):
    if result["error"] or result["status"] != 0:
        return False
    if any(value["achieved"] < value["constraint"] for value in result["fmax"].values()):
        return False
    if any(delay > CROSSING_BOUND for (_, _, kind), (delay, _) in result["direct"].items()
           if kind == "data"):
        return False
    # nextpnr names one path per pair of clocks, so a path through logic over
    # the bound hides the others of its pair, unless it ends on a reset
    if any(delay > CROSSING_BOUND and port != "LSR"
           for (source, target), (delay, port) in result["crossings"].items() if "pins" not in (source, target)):
        return False
    return result["hold"] == 0


def print_fmax(results, clocks):
    print("seed  nextpnr  " + "  ".join(f"{clock:>22s}" for clock in clocks) + "  hold  result")
    for result in results:
        if result["error"]:
            print(f"{result['seed']:>4s}  {'none':>7s}  {result['error']}  FAIL")
            continue
        cells = []
        for clock in clocks:
            value = result["fmax"].get(clock)
            cells.append(f"{'missing':>22s}" if value is None else
                         f"{value['achieved']:8.2f} of {value['constraint']:6.2f} MHz")
        verdict = "pass" if seed_passes(result) else "FAIL"
        print(f"{result['seed']:>4s}  {result['status']:>7d}  " + "  ".join(cells)
              + f"  {result['hold']:4d}  {verdict}")


def print_failing(results):
    print("\nendpoints over the period, by unit, and the worst of each clock")
    for result in results:
        if result["error"]:
            continue
        for clock, endpoints in sorted(result["failing"].items()):
            by_unit = collections.Counter(unit_of(cell) for cell, _ in endpoints)
            units = ", ".join(f"{unit} {count}" for unit, count in by_unit.most_common())
            print(f"seed {result['seed']} {clock}: {len(endpoints)} endpoints ({units})")
            worst = sorted(endpoints.items(), key=lambda item: -item[1])[:LISTED_ENDPOINTS]
            for (cell, port), arrival in worst:
                print(f"    {arrival:6.2f} ns  {cell}.{port}")


def print_usage(results):
    print("\nutilisation")
    print(f"{'seed':>4s}  {'LUT4':>14s}  " + "  ".join(f"{name:>16s}" for name in RESOURCES))
    for result in results:
        if result["error"]:
            continue
        used, available = result["lut4"]
        cells = [f"{value['used']:6d} / {value['available']:6d}" for value in
                 (result["usage"][name] for name in RESOURCES)]
        print(f"{result['seed']:>4s}  {used:6d} / {available:6d}  " + "  ".join(f"{cell:>16s}" for cell in cells))

    valid = [result for result in results if not result["error"]]
    if not valid:
        return
    first = valid[0]
    columns = ["TRELLIS_COMB", "COMB LOGIC", "COMB CCU2", "COMB DPRAM", "TRELLIS_FF",
               "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]
    print(f"\nplaced cells by unit, seed {first['seed']}")
    print(f"{'unit':24s}" + "".join(f"{column:>14s}" for column in columns))
    for unit in UNITS:
        counts = first["units"].get(unit, collections.Counter())
        print(f"{unit:24s}" + "".join(f"{counts[column]:14d}" for column in columns))
    differing = [result["seed"] for result in valid[1:] if result["units"] != first["units"]]
    print("other seeds: " + ("differ on " + ", ".join(differing) if differing else "same counts"))


def print_relations(results):
    valid = [result for result in results if not result["error"]]
    if not valid:
        return
    relations = valid[0]["relations"]
    print(f"\nclocks, seed {valid[0]['seed']}")
    for net, mhz in relations["constrained"]:
        print(f"    constraint {mhz:7.2f} MHz on {net}")
    for net, mhz in relations["derived"]:
        print(f"    derived    {mhz:7.2f} MHz on {net}")
    related = [f"{a} > {b}" for a, b in relations["related"] if a != b]
    print("    clock pairs timed against a period: " + (", ".join(related) if related else "none"))
    print("    clock pairs reported as a delay only: "
          + ", ".join(f"{a} > {b}" for a, b in relations["unrelated"]))
    differing = [result["seed"] for result in valid[1:] if result["relations"] != relations]
    print("    other seeds: " + ("differ on " + ", ".join(differing) if differing else "same"))


def print_crossings(results):
    valid = [result for result in results if not result["error"]]
    keys = sorted(set().union(*(result["direct"] for result in valid)))
    print("\nregister to register crossings, largest routed delay")
    print(f"{'crossing':34s}" + "".join(f"  seed {result['seed']:>3s}" for result in valid) + "  bound")
    for source, target, kind in keys:
        cells = []
        for result in valid:
            delay = result["direct"].get((source, target, kind), (None, ""))[0]
            if delay is None:
                cells.append(f"{'none':>10s}")
            else:
                over = kind == "data" and delay > CROSSING_BOUND
                cells.append(f"{delay:7.2f}{' !' if over else '  '} ")
        bound = f"{CROSSING_BOUND:.0f} ns" if kind == "data" else "none"
        print(f"{source + ' > ' + target + ' ' + kind:34s}" + "".join(cells) + f"  {bound}")
    for result in valid:
        for (source, target, kind), (delay, path) in sorted(result["direct"].items()):
            if kind == "data" and delay > CROSSING_BOUND:
                print(f"    seed {result['seed']} {source} > {target} {delay:.2f} ns: {path}")

    # the worst path that nextpnr names for each pair of clocks, through
    # logic or from pins too
    pairs = sorted(set().union(*(result["crossings"] for result in valid)))
    print("\nworst path of each clock pair in the report, and the port it ends on")
    print(f"{'clocks':34s}" + "".join(f"  seed {result['seed']:>3s}     " for result in valid))
    for source, target in pairs:
        cells = []
        for result in valid:
            if (source, target) not in result["crossings"]:
                cells.append(f"{'none':>15s}")
                continue
            delay, port = result["crossings"][(source, target)]
            over = delay > CROSSING_BOUND and port != "LSR" and "pins" not in (source, target)
            cells.append(f"{delay:7.2f} {port:4s}{' !' if over else '  '} ")
        print(f"{source + ' > ' + target:34s}" + "".join(cells))


def main():
    out = pathlib.Path(sys.argv[1])
    seeds = sys.argv[2:]
    results = [seed_result(out, seed) for seed in seeds]
    clocks = sorted(set().union(*(result.get("fmax", {}) for result in results)))

    print_fmax(results, clocks)
    print_failing(results)
    print_usage(results)
    print_relations(results)
    print_crossings(results)

    sys.stdout.flush()
    committed, others = results[0], results[1:]
    if not seed_passes(committed):
        raise SystemExit(f"committed seed {committed['seed']} misses timing, a crossing bound or hold")
    if others and not any(seed_passes(result) for result in others):
        raise SystemExit("no other seed meets timing, the crossing bounds and hold")


if __name__ == "__main__":
    main()
