import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
LOGS = ROOT / "build" / "ci"


# the longest targets go first, each followed by a short one, and pytest hands two tests to each
# worker at a time (--maxschedchunk 1), so no two long targets share a worker; pack waits for the
# synthesis anyway, so it goes behind it, and floorplan-check, which also waits, goes last
LONG = ["system-ci", "system-intake", "system-interface", "system-fco-burst", "carry-map-check", "plant-check",
        "ctl-flash"]
LAST = ["floorplan-check"]


def ci_targets():
    listing = subprocess.run(
        ["make", "-s", "--no-print-directory", "print-ci-tests"],
        cwd=ROOT, capture_output=True, text=True, check=True)
    targets = listing.stdout.split()
    others = [target for target in targets if target not in LONG + LAST + ["synth", "pack"]]
    order = ["synth", "pack"]
    for target in LONG:
        order += [target] + others[:1]
        others = others[1:]
    order += others + LAST
    missing = [target for target in order if target not in targets]
    assert not missing, f"targets not in CI_TESTS: {missing}"
    return order


@pytest.mark.parametrize("target", ci_targets())
def test_make_target(target):
    LOGS.mkdir(parents=True, exist_ok=True)
    log = LOGS / f"{target}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["make", "--no-print-directory", target],
                                cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    tail = "".join(log.read_text(errors="replace").splitlines(True)[-40:])
    assert result.returncode == 0, f"make {target} failed, log {log}:\n{tail}"


def test_targets_listed():
    assert ci_targets(), "no CI targets in mk/*.mk"
