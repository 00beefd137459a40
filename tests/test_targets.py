import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
LOGS = ROOT / "build" / "ci"


# the longest targets go first, so that the workers do not wait on them at the end
LONG = ["synth", "system-ci", "plant-check", "pair-sim", "pair-engine-sim", "system-intake", "system-interface",
        "system-fco-burst", "system-fco-limit"]


def ci_targets():
    listing = subprocess.run(
        ["make", "-s", "--no-print-directory", "print-ci-tests"],
        cwd=ROOT, capture_output=True, text=True, check=True)
    targets = listing.stdout.split()
    return sorted(targets, key=lambda target: LONG.index(target) if target in LONG else len(LONG))


def test_targets_listed():
    assert ci_targets(), "no CI targets in mk/*.mk"


@pytest.mark.parametrize("target", ci_targets())
def test_make_target(target):
    LOGS.mkdir(parents=True, exist_ok=True)
    log = LOGS / f"{target}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["make", "--no-print-directory", target],
                                cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    tail = "".join(log.read_text(errors="replace").splitlines(True)[-40:])
    assert result.returncode == 0, f"make {target} failed, log {log}:\n{tail}"
