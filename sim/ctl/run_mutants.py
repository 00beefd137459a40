#!/usr/bin/env python3
"""Each line of mutants.txt plants one bug in a copy of rtl/ctl, and the test
named beside it must then fail."""
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / os.environ.get("BUILD", "build") / "ctl"
IMAGES = BUILD / "images"
IMAGE = {"flash_good": "good.hex", "flash_host": "good.hex", "flash_crc": "crc.hex", "flash_magic": "magic.hex",
         "flash_version": "version.hex", "flash_length": "length.hex"}


def mutants():
    for line in (ROOT / "sim/ctl/mutants.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, source, target, expect, old, new = [field.strip() for field in line.split(" :: ")]
        yield name, source, target, expect, old.replace("\\n", "\n"), new.replace("\\n", "\n")


def run(name, source, target, expect, old, new):
    bench, test = target.split(":")
    work = BUILD / "mutants" / name
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(ROOT / "rtl/ctl", work / "rtl")
    path = work / "rtl" / source
    text = path.read_text()
    if text.count(old) != 1:
        return f"FAIL {name}: the text to replace occurs {text.count(old)} times"
    path.write_text(text.replace(old, new))

    env = dict(os.environ, CTL_RTL_DIR=str(work / "rtl"), CTL_OUT=str(work / bench))
    if bench == "tb_xcheck":
        # the four-state run is an Icarus build
        (work / bench).mkdir()
        sources = ["rtl/common/sync_2ff.sv", "rtl/common/reset_sync.sv", "rtl/common/pulse_sync.sv",
                   *sorted(str(p) for p in (work / "rtl").glob("*.sv")),
                   "sim/ctl/dtr_model.sv", "sim/ctl/tb_xcheck.sv"]
        built = subprocess.run(["iverilog", "-g2012", "-o", str(work / bench / bench), *sources],
                               cwd=ROOT, capture_output=True, text=True)
        command = ["vvp", "-n", str(work / bench / bench)]
    else:
        built = subprocess.run([str(ROOT / "sim/ctl/build_tb.sh"), bench], cwd=ROOT, env=env,
                               capture_output=True, text=True)
        command = [str(work / bench / bench)]
    if built.returncode != 0:
        return f"FAIL {name}: does not build\n{built.stdout[-2000:]}"

    command += [f"+test={test}", f"+words={IMAGES / 'good_words.txt'}"]
    if test in IMAGE:
        command.append(f"+image={IMAGES / IMAGE[test]}")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return f"caught {name}: {bench} {test} ran past 900 s"
    (work / "run.log").write_text(log)
    if "1 passed, 0 failed" in log.splitlines():
        if expect == "equivalent":
            return f"equivalent {name}: {bench} {test} passes, as listed"
        return f"FAIL {name}: {bench} {test} still passes"
    if expect == "equivalent":
        return f"FAIL {name}: listed as equivalent but {bench} {test} fails"
    first = next((l.strip() for l in log.splitlines() if "FAIL" in l or "unknown" in l), "no pass line")
    return f"caught {name}: {first}"


def main():
    jobs = int(os.environ.get("JOBS", "4"))
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda m: run(*m), mutants()))
    for line in results:
        print(line)
    if any(line.startswith("FAIL") for line in results):
        sys.exit(1)


if __name__ == "__main__":
    main()
