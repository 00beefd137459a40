import json
import subprocess
import sys
from pathlib import Path

TARGET_MHZ = 160.0
SEEDS = (1, 2, 3, 4)
LUT_LIMIT = 950


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


out = Path(sys.argv[1])
try:
    stat = json.loads((out / "stat.json").read_text())
except (OSError, ValueError) as error:
    fail(f"no synthesis statistics: {error}")
cells = stat["modules"]["\\cfar"]["num_cells_by_type"] if "modules" in stat else stat["design"]["num_cells_by_type"]
commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl/cfar", "syn/cfar"],
                        capture_output=True, text=True).stdout.strip()
dirty = subprocess.run(["git", "status", "--porcelain", "rtl/cfar", "syn/cfar"], capture_output=True, text=True).stdout.strip()

print(f"rtl/cfar and syn/cfar at commit {commit}{' with local changes' if dirty else ''}")
# block RAMs placed by hand are PDPW16KD cells until nextpnr packs them as DP16KD
print("synthesis: " + ", ".join(f"{name} {cells.get(name, 0)}" for name in
                                ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D")))
luts = cells.get('LUT4', 0) + 2 * cells.get('CCU2C', 0)
print(f"LUT4 equivalent (LUT4 + 2 x CCU2C): {luts}, with 6 per TRELLIS_DPR16X4: "
      f"{luts + 6 * cells.get('TRELLIS_DPR16X4', 0)}")
if luts > LUT_LIMIT:
    fail(f"LUT4 equivalent over the limit of {LUT_LIMIT}")

passed = []
for seed in SEEDS:
    path = out / f"report-{seed}.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"seed {seed}: no report ({error})")
    achieved = report["fmax"]["clk"]["achieved"]
    used = report["utilization"]
    path_cells = report["critical_paths"][0]["path"]
    start = path_cells[0]["from"]["cell"]
    end = path_cells[-1]["to"]["cell"]
    logic = sum(step["delay"] for step in path_cells if step["type"] != "routing")
    routing = sum(step["delay"] for step in path_cells if step["type"] == "routing")
    ok = achieved >= TARGET_MHZ
    passed.append(ok)
    print(f"seed {seed}: {achieved:.1f} MHz {'meets' if ok else 'misses'} {TARGET_MHZ:.0f} MHz, "
          f"TRELLIS_COMB {used['TRELLIS_COMB']['used']}, TRELLIS_FF {used['TRELLIS_FF']['used']}, "
          f"DP16KD {used['DP16KD']['used']}, critical path {start} -> {end} "
          f"({logic:.2f} ns cells, {routing:.2f} ns routing)")

if not passed[0] or sum(passed[1:]) == 0:
    fail("seed 1 and at least one other seed must meet the target")
print("PASS")
