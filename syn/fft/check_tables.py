import json
import re
import sys

BANK = re.compile(r"banks\[(\d)\]")


def initial_values(path, module, cell_type):
    cells = json.load(open(path))["modules"][module]["cells"]
    values = {}
    for name, cell in cells.items():
        if cell["type"] != cell_type:
            continue
        match = BANK.search(name)
        if not match:
            raise SystemExit(f"{path}: {cell_type} {name} has no bank index")
        rows = [cell["parameters"].get(f"INITVAL_{row:02X}") for row in range(64)]
        if None in rows:
            raise SystemExit(f"{path}: {name} lacks INITVAL parameters")
        values.setdefault(int(match.group(1)), []).append((name, [int(row, 2) for row in rows]))
    return values


# the engine's INITVALs against Yosys's own mapping of the same tables
def main(engine_path, reference_path):
    engine = initial_values(engine_path, "fft_engine", "PDPW16KD")
    reference = initial_values(reference_path, "fft_bank_references", "DP16KD")
    status = 0
    for bank in range(4):
        if len(reference.get(bank, [])) != 1 or len(engine.get(bank, [])) != 2:
            print(f"bank {bank}: {len(engine.get(bank, []))} engine and "
                  f"{len(reference.get(bank, []))} reference block RAMs, want 2 and 1")
            status = 1
            continue
        _, want = reference[bank][0]
        for name, got in engine[bank]:
            rows = [row for row in range(64) if got[row] != want[row]]
            if rows:
                print(f"{name}: INITVAL rows {', '.join(f'{row:02X}' for row in rows[:8])} differ")
                status = 1
    if status == 0:
        print("block RAM initial values: 8 banks match the inferred tables")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
