import json
import pathlib
import subprocess
import sys

import pytest

from fmcw import cfar, chain, framer, pairing

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SCENE = ROOT / "tests" / "cases" / "multi_return.npz"

sys.path.insert(0, str(HERE))
import system_check  # noqa: E402

INDEX_OFFSET = 5000


def run_model(stimulus, tails=None, lost=None, starts=None):
    """Harness outputs as a faultless RTL would write them, with the short
    tails, lost sides or reported first samples of some pixels changed."""
    expected = json.loads((stimulus / "expected.json").read_text())
    scene = chain.load_scene(expected["scene"])
    arbiter = pairing.Arbiter()
    backend = chain.Backend(scene)
    frames = []
    for number, pixel in enumerate(expected["pixels"]):
        arbiter.registers.ego_velocity = chain.ego_register(scene["ego_velocity"][pixel["scene_pixel"]])
        tail = (tails or {}).get(number, pixel["short_tail"])
        sides_lost = (lost or {}).get(number, [False, False])
        first = (starts or {}).get(number, pixel["start"])
        up, down, status = system_check.pixel_lists(scene, pixel["start"], tail, sides_lost,
                                                    number, pixel["truncated"])
        solved = [backend.point(pair.record(), pixel["angle"])[0]
                  for pairs in arbiter.run_pixel(pixel["angle"], up, down, lost=tuple(sides_lost), status=status)
                  for pair in pairs]
        flags = 0
        for side in range(2):
            if sides_lost[side]:
                flags |= 0x80 >> side
            else:
                flags |= (0x20 if tail[side] else 0) >> side
                flags |= (0x08 if pixel["truncated"][side] else 0) >> side
        record = framer.PixelRecord(number=number, timestamp=1000 + round(pixel["strobe_ps"] * 1.2e-4),
                                    angle=pixel["angle"], left_index=first[0] - INDEX_OFFSET,
                                    right_index=first[1] - INDEX_OFFSET, flags=flags)
        frame = framer.build_frame(solved, record, sequence=number)
        end = (expected["sides"][0]["origin_s"] * 1e12
               + (pixel["start"][0] + 2048) * 1e12 / expected["sides"][0]["rate_hz"] + 30e6)
        frames.append((end, framer.wire_bytes(frame)))
    return frames


def write_outputs(out, frames, verdicts=None, offset=INDEX_OFFSET, engine=980, arbiter=300, monitor=()):
    out.mkdir(parents=True, exist_ok=True)
    verdicts = verdicts or {}
    lines = ["frame %.0f %s %s" % (end, verdicts.get(k, "ok"), data.hex()) for k, (end, data) in enumerate(frames)]
    (out / "frames.txt").write_text("\n".join(lines) + "\n")
    (out / "index_map.txt").write_text("left 0 0 %d\nright 0 0 %d\n" % (offset, offset))
    (out / "monitor.txt").write_text("fft system_harness.dut.beams[0].engine.watch 16 16 %d 1\npair %d 1\n"
                                     % (engine, arbiter) + "".join(line + "\n" for line in monitor))
    registers = {"frames_built": len(frames), "frames_sent": len(frames), "frames_stale": 0, "frames_dropped": 0,
                 "frames_disabled": 0, "left_truncated": 1, "right_truncated": 1, "left_lost": 0, "right_lost": 0,
                 "arbiter_cycles_max": arbiter}
    (out / "spi.txt").write_text("".join("read 0 0000 %08x 50 ok %s\n" % (value, name)
                                         for name, value in registers.items()))
    (out / "summary.txt").write_text("simulated_us 100\nwall_s 1\nbad_frames 0\nrgmii_errors 0\n"
                                     "spi_failures 0\nspi_steps 1\nspi_done 1\n")


@pytest.fixture(scope="module")
def stimulus(tmp_path_factory):
    path = tmp_path_factory.mktemp("stimulus")
    subprocess.run([sys.executable, str(HERE / "system_stimulus.py"), str(SCENE), str(path), "--pixels", "3"],
                   check=True, capture_output=True)
    return path


@pytest.fixture(scope="module")
def frames(stimulus):
    return run_model(stimulus)


def with_allow(stimulus, path, allow):
    """The stimulus folder with the allowances of a scenario in its expected.json."""
    path.mkdir()
    for item in stimulus.iterdir():
        if item.name != "expected.json":
            (path / item.name).symlink_to(item)
    expected = json.loads((stimulus / "expected.json").read_text())
    expected["allow"] = allow
    (path / "expected.json").write_text(json.dumps(expected))
    return path


def list_end(pixel, direction, beam, lost=0):
    return "list %011x" % cfar.pack_list_end(pixel, lost, 0, 0, 0, direction, beam, 0)


def check(stimulus, out):
    result = subprocess.run([sys.executable, str(HERE / "system_check.py"), str(stimulus), str(out)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_faultless_run_passes(stimulus, frames, tmp_path):
    write_outputs(tmp_path, frames)
    code, text = check(stimulus, tmp_path)
    assert code == 0, text
    assert "1 passed, 0 failed" in text


def test_flipped_point_bit_fails(stimulus, frames, tmp_path):
    end, data = frames[1]
    position = 8 + framer.FRAME_HEADER + 3
    changed = bytearray(data)
    changed[position] ^= 0x01
    payload = bytes(changed[8:-4])
    corrupted = list(frames)
    corrupted[1] = (end, data[:8] + payload + framer.fcs(payload))
    write_outputs(tmp_path, corrupted)
    code, text = check(stimulus, tmp_path)
    assert code == 1 and "point 0 byte 3" in text, text


def test_missing_frame_fails(stimulus, frames, tmp_path):
    write_outputs(tmp_path, frames[:1] + frames[2:])
    code, text = check(stimulus, tmp_path)
    assert code == 1 and "no frame for expected pixel 1" in text, text


def test_missing_frame_inside_fault_window_passes(stimulus, frames, tmp_path):
    moved = tmp_path / "stimulus"
    moved.mkdir()
    for path in stimulus.iterdir():
        (moved / path.name).symlink_to(path)
    expected = json.loads((stimulus / "expected.json").read_text())
    expected["allow"] = {"missing": [1, 1], "free": ["frames_built", "frames_sent"]}
    (moved / "expected.json").unlink()
    (moved / "expected.json").write_text(json.dumps(expected))
    write_outputs(tmp_path / "out", frames[:1] + frames[2:])
    code, text = check(moved, tmp_path / "out")
    assert code == 0, text


def test_wrong_counter_fails(stimulus, frames, tmp_path):
    write_outputs(tmp_path, frames)
    text = (tmp_path / "spi.txt").read_text().replace("00000004 50 ok frames_sent", "00000003 50 ok frames_sent")
    (tmp_path / "spi.txt").write_text(text)
    code, text = check(stimulus, tmp_path)
    assert code == 1 and "frames_sent reads 3" in text, text


def test_repeated_frame_fails(stimulus, frames, tmp_path):
    write_outputs(tmp_path, frames + frames[-1:])
    code, text = check(stimulus, tmp_path)
    assert code == 1 and "repeats" in text, text


def test_bad_fcs_fails(stimulus, frames, tmp_path):
    write_outputs(tmp_path, frames, verdicts={0: "crc"})
    code, text = check(stimulus, tmp_path)
    assert code == 1 and "crc" in text, text


def test_late_first_sample_fails(stimulus, frames, tmp_path):
    write_outputs(tmp_path, frames, offset=INDEX_OFFSET + 1)
    code, text = check(stimulus, tmp_path)
    assert code == 1 and "the strobe gives" in text, text


def test_early_first_sample_fails(stimulus, frames, tmp_path):
    write_outputs(tmp_path, frames, offset=INDEX_OFFSET - 3)
    code, text = check(stimulus, tmp_path)
    assert code == 1 and "the strobe gives" in text, text


def test_slow_engine_fails(stimulus, frames, tmp_path):
    write_outputs(tmp_path, frames, engine=1025)
    code, text = check(stimulus, tmp_path)
    assert code == 1 and "engine latency 1025 cycles over 1024" in text, text


def test_slow_arbiter_fails(stimulus, frames, tmp_path):
    write_outputs(tmp_path, frames, arbiter=561)
    code, text = check(stimulus, tmp_path)
    assert code == 1 and "arbiter 561 cycles over 560" in text, text


def test_late_frame_fails(stimulus, frames, tmp_path):
    late = [(end + (11e6 if k == 2 else 0), data) for k, (end, data) in enumerate(frames)]
    write_outputs(tmp_path, late)
    code, text = check(stimulus, tmp_path)
    assert code == 1 and "expected pixel 2: latency" in text, text


def test_missing_outputs_fail(stimulus, tmp_path):
    code, text = check(stimulus, tmp_path)
    assert code == 1 and "no summary.txt" in text, text


def set_registers(out, values):
    lines = []
    for line in (out / "spi.txt").read_text().splitlines():
        name = line.split()[6]
        if name in values:
            line = "read 0 0000 %08x 50 ok %s" % (values.pop(name), name)
        lines.append(line)
    lines += ["read 0 0000 %08x 50 ok %s" % (value, name) for name, value in values.items()]
    (out / "spi.txt").write_text("\n".join(lines) + "\n")


WATCH = {"label": "txc_in_reset", "start_ps": 1.0e6, "end_ps": 2.0e6}


def test_failed_read_is_listed(stimulus, frames, tmp_path):
    write_outputs(tmp_path, frames)
    with open(tmp_path / "spi.txt", "a") as stream:
        stream.write("read 0 2204 ffff8001 50 FAIL width_ego_velocity expected 00008001 mask ffffffff status 50\n")
    code, text = check(stimulus, tmp_path)
    assert code == 1 and "read 2204 width_ego_velocity: ffff8001 status 50, expected 00008001" in text, text


def test_failed_irq_is_listed(stimulus, frames, tmp_path):
    write_outputs(tmp_path, frames)
    with open(tmp_path / "spi.txt", "a") as stream:
        stream.write("irq 0 IRQ_N 1 FAIL irq_low expected 0\n")
    code, text = check(stimulus, tmp_path)
    assert code == 1 and "irq_low: IRQ_N 1, expected 0" in text, text


@pytest.mark.parametrize("counts, message", [
    ("125 125 0 0", None),
    ("0 0 0 0", "0 TXC edges (0 rising) in 1.000 us, expected 250"),
    ("125 124 0 0", None),
    ("125 123 0 0", "248 TXC edges"),
    ("125 125 1 0", "TX_CTL high and TXD low"),
    ("125 125 0 1", "TX_CTL low and TXD high"),
])
def test_txc_watch(stimulus, frames, tmp_path, counts, message):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"watches": [WATCH]})
    write_outputs(tmp_path / "out", frames)
    (tmp_path / "out" / "watch.txt").write_text("watch txc_in_reset 1000000 2000000 %s\n" % counts)
    code, text = check(moved, tmp_path / "out")
    if message is None:
        assert code == 0, text
    else:
        assert code == 1 and message in text, text


def test_missing_watch_fails(stimulus, frames, tmp_path):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"watches": [WATCH]})
    write_outputs(tmp_path / "out", frames)
    code, text = check(moved, tmp_path / "out")
    assert code == 1 and "no watch.txt" in text, text


def test_cut_frame_required(stimulus, frames, tmp_path):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"cut_exact": True, "cut_frames": 1, "fault_ps": 0.0})
    write_outputs(tmp_path / "out", frames)
    code, text = check(moved, tmp_path / "out")
    assert code == 1 and "0 frames cut, the fault cuts 1" in text, text


def test_cut_frame_after_watch_fails(stimulus, frames, tmp_path):
    start = frames[1][0] - 1e6
    watch = {"label": "txc_in_reset", "start_ps": start, "end_ps": start + 1e6}
    moved = with_allow(stimulus, tmp_path / "stimulus", {"cut_exact": True, "cut_frames": 1, "fault_ps": 0.0, "watches": [watch],
                                            "missing": [1, 1], "free": ["frames_built", "frames_sent"]})
    write_outputs(tmp_path / "out", frames, verdicts={1: "crc"})
    (tmp_path / "out" / "watch.txt").write_text("watch txc_in_reset %.0f %.0f 125 125 0 0\n" % (start, start + 1e6))
    code, text = check(moved, tmp_path / "out")
    assert code == 1 and "cut frame ends at" in text, text


@pytest.mark.parametrize("value", [0, 3])
def test_event_counter(stimulus, frames, tmp_path, value):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"counter_events": ["frames_dropped_event"]})
    write_outputs(tmp_path / "out", frames)
    set_registers(tmp_path / "out", {"frames_dropped_event": value})
    code, text = check(moved, tmp_path / "out")
    if value:
        assert code == 0, text
    else:
        assert code == 1 and "frames_dropped_event reads 0" in text, text


@pytest.mark.parametrize("disabled", [0, 1])
def test_missing_frames_counted(stimulus, frames, tmp_path, disabled):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"missing": [1, 1], "missing_counter": "frames_disabled"})
    write_outputs(tmp_path / "out", frames[:1] + frames[2:])
    set_registers(tmp_path / "out", {"frames_built": len(frames), "frames_disabled": disabled})
    code, text = check(moved, tmp_path / "out")
    if disabled:
        assert code == 0, text
    else:
        assert code == 1 and "frames_disabled reads 0, the run gives 1" in text, text


def add_limit_change(out, good):
    with open(out / "monitor.txt", "a") as stream:
        stream.write("limit TOP.system_harness.dut.right.limit_watch 10 20 %d 184081000\n" % good)


def test_limit_change_while_lost_passes(stimulus, frames, tmp_path):
    write_outputs(tmp_path, frames)
    add_limit_change(tmp_path, 0)
    code, text = check(stimulus, tmp_path)
    assert code == 0 and "limit_changes 1" in text, text


def test_limit_change_while_good_fails(stimulus, frames, tmp_path):
    write_outputs(tmp_path, frames)
    add_limit_change(tmp_path, 1)
    code, text = check(stimulus, tmp_path)
    assert code == 1 and "right FCO error limit changed from 16 to 32 at 184.081 us while the side was good" in text, text


def test_missing_frame_between_windows_fails(stimulus, frames, tmp_path):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"missing": [[0, 0], [2, 2]], "free": ["frames_built"]})
    write_outputs(tmp_path / "out", frames[:1] + frames[2:])
    code, text = check(moved, tmp_path / "out")
    assert code == 1 and "no frame for expected pixel 1" in text, text


def test_missing_frame_in_second_window_passes(stimulus, frames, tmp_path):
    moved = with_allow(stimulus, tmp_path / "stimulus",
                       {"missing": [[0, 0], [1, 1]], "free": ["frames_built", "frames_sent"]})
    write_outputs(tmp_path / "out", frames[:1] + frames[2:])
    code, text = check(moved, tmp_path / "out")
    assert code == 0, text


def test_too_few_restarts_fail(stimulus, frames, tmp_path):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"restart_pixel": 2, "missing": [[1, 1]]})
    write_outputs(tmp_path / "out", frames)
    code, text = check(moved, tmp_path / "out")
    assert code == 1 and "restarted 0 times for 2 resets" in text, text


# a loss 2 us after the strobe of pixel 2, and the list ends of the side's beams
LOSS = {"effect_ps": 2e6, "end_ps": 2.5e6}
AHEAD = [list_end(1, 1, 1) + " 10000000000", list_end(2, 0, 1, lost=1) + " 10100000000",
         list_end(1, 1, 0) + " 10200000000"]
IN_ORDER = [list_end(1, 1, 1) + " 10000000000", list_end(1, 1, 0) + " 10100000000",
            list_end(2, 0, 1, lost=1) + " 10200000000"]


def test_lost_list_ahead_passes(stimulus, frames, tmp_path):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"lists_ahead": True, "events": [LOSS]})
    write_outputs(tmp_path / "out", frames, monitor=AHEAD)
    code, text = check(moved, tmp_path / "out")
    assert code == 0 and "losses_with_lists_ahead 1" in text, text


def test_lists_in_order_fail_the_loss_scenario(stimulus, frames, tmp_path):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"lists_ahead": True, "events": [LOSS]})
    write_outputs(tmp_path / "out", frames, monitor=IN_ORDER)
    code, text = check(moved, tmp_path / "out")
    assert code == 1 and "0 of 1 losses sent a lost list ahead" in text, text


# a right loss, with the lost up list end of pixel 9 written while the record of pixel 7 is in hand
RIGHT_LOSS = {"effect_ps": 2e6, "end_ps": 2.5e6, "side": 1}
RECORD = "record %048x 3000000000" % framer.PixelRecord(number=7, timestamp=1, angle=0, left_index=0,
                                                        right_index=0, flags=0).pack()
HELD = [RECORD, list_end(9, 0, 5, lost=1) + " 4000000000"]


def test_lost_list_two_ahead_of_the_held_record_passes(stimulus, frames, tmp_path):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"lead": 2, "events": [RIGHT_LOSS]})
    write_outputs(tmp_path / "out", frames, monitor=HELD)
    code, text = check(moved, tmp_path / "out")
    assert code == 0 and "lost_leads [2]" in text, text


def test_lost_list_after_the_record_is_paired_fails_the_lead(stimulus, frames, tmp_path):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"lead": 2, "events": [RIGHT_LOSS]})
    write_outputs(tmp_path / "out", frames, monitor=HELD[:1] + ["pair 300 3500000000"] + HELD[1:])
    code, text = check(moved, tmp_path / "out")
    assert code == 1 and "lost list ends [None] pixels ahead of the record in hand" in text, text


def test_pixel_of_a_loss_without_the_lost_flag_fails(stimulus, frames, tmp_path):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"lost": {"1": [[1, 2]]}, "flagged": {"1": [1]}})
    write_outputs(tmp_path / "out", frames)
    code, text = check(moved, tmp_path / "out")
    assert code == 1 and "expected pixel 1: side 1 not reported lost where its loss falls" in text, text


# a dp_clk reset 5 us after a pixel record is taken, with three of its down lists written
RESET = {"effect_ps": 8e6, "release_ps": 22e6}
WAITING = [RECORD] + [list_end(7, 1, beam) + " %d" % (4000000000 + 1000 * beam) for beam in range(3)]


def test_reset_while_record_waits_passes(stimulus, frames, tmp_path):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"waiting_resets": 1, "events": [RESET]})
    write_outputs(tmp_path / "out", frames, monitor=WAITING)
    code, text = check(moved, tmp_path / "out")
    assert code == 0 and "resets_while_waiting 1" in text, text


def test_reset_after_the_pixel_fails_the_reset_scenario(stimulus, frames, tmp_path):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"waiting_resets": 1, "events": [RESET]})
    write_outputs(tmp_path / "out", frames, monitor=WAITING + ["pair 300 6000000000"])
    code, text = check(moved, tmp_path / "out")
    assert code == 1 and "0 dp_clk resets came while a pixel record waited" in text, text


# pixel 2 of multi_return starts 2,047 samples after pixel 1, so pixel 1 has a tail of one sample; a
# capture that marked the strobe of pixel 2 one sample early gives it two, and three samples early
# lies outside the strobe rule
def test_tail_before_an_unreported_pixel_follows_the_strobe_rule(stimulus, tmp_path):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"missing": [[2, 2]], "free": ["frames_built", "frames_sent"]})
    frames = run_model(stimulus, tails={1: [2, 2]})
    write_outputs(tmp_path / "out", frames[:2] + frames[3:])
    code, text = check(moved, tmp_path / "out")
    assert code == 0, text


def test_tail_outside_the_strobe_rule_fails(stimulus, tmp_path):
    moved = with_allow(stimulus, tmp_path / "stimulus", {"missing": [[2, 2]], "free": ["frames_built", "frames_sent"]})
    frames = run_model(stimulus, tails={1: [4, 4]})
    write_outputs(tmp_path / "out", frames[:2] + frames[3:])
    code, text = check(moved, tmp_path / "out")
    assert code == 1 and "expected pixel 1" in text, text


# strobes 2,040.75 samples apart give pixel 1 a left tail of seven samples. Pixel 2 is lost on the left
# after its mark, which came one sample early, so the tail is eight and the frame of pixel 2 still
# reports that first sample
@pytest.fixture(scope="module")
def close_strobes(tmp_path_factory):
    path = tmp_path_factory.mktemp("close_strobes")
    subprocess.run([sys.executable, str(HERE / "system_stimulus.py"), str(SCENE), str(path), "--pixels", "3",
                    "--strobe-samples", "2040.75"], check=True, capture_output=True)
    return path


def lost_after_mark(stimulus, left_tail, early=1):
    expected = json.loads((stimulus / "expected.json").read_text())
    start = expected["pixels"][2]["start"]
    return run_model(stimulus, tails={1: [left_tail, expected["pixels"][1]["short_tail"][1]]},
                     lost={2: [True, False]}, starts={2: [start[0] - early, start[1]]})


def test_tail_before_a_side_lost_after_its_mark_follows_the_reported_sample(close_strobes, tmp_path):
    moved = with_allow(close_strobes, tmp_path / "stimulus", {"lost": {"0": [[2, 2]]}, "free": ["left_lost"]})
    write_outputs(tmp_path / "out", lost_after_mark(close_strobes, 8))
    code, text = check(moved, tmp_path / "out")
    assert code == 0, text


def test_tail_against_the_sample_a_lost_side_reports_fails(close_strobes, tmp_path):
    moved = with_allow(close_strobes, tmp_path / "stimulus", {"lost": {"0": [[2, 2]]}, "free": ["left_lost"]})
    write_outputs(tmp_path / "out", lost_after_mark(close_strobes, 7))
    code, text = check(moved, tmp_path / "out")
    assert code == 1 and "expected pixel 1" in text, text


def test_lost_side_mark_outside_the_strobe_rule_fails(close_strobes, tmp_path):
    moved = with_allow(close_strobes, tmp_path / "stimulus", {"lost": {"0": [[2, 2]]}, "free": ["left_lost"]})
    write_outputs(tmp_path / "out", lost_after_mark(close_strobes, 10, early=3))
    code, text = check(moved, tmp_path / "out")
    assert code == 1 and "expected pixel 2: lost side 0 first sample" in text, text
