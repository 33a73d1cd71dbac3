"""tools/rtl_compare.py on written DAC words, register logs and stimulus folders."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

import rtl_compare  # noqa: E402

VERSION = 0x000001
WORDS = [(1017253 + 8138020 * n, (37 * n) & 0xFFFF, (0x8000 + 11 * n) & 0xFFFF) for n in range(200)]
EVENTS = "812000000 anchor 004 1 0\n2000000000 end 245 200 0\n"
READS = ("40000000 rd 000001 00010000 scheduled\n"
         "90000000 wr 000022 00000001 scheduled\n"
         "120000000 rd 000023 00000000 first_after_comp_reset\n")


def write_run(folder, words=WORDS, reads=READS, events=EVENTS):
    folder.mkdir(parents=True)
    (folder / "dac_raw.txt").write_text("".join(f"{t} {i:04x} {q:04x}\n" for t, i, q in words))
    (folder / "qspi.txt").write_text(reads)
    (folder / "events.txt").write_text(events)
    return folder


def test_identical_runs(tmp_path):
    failures, lines = rtl_compare.compare_run(write_run(tmp_path / "a"), write_run(tmp_path / "b"), VERSION)
    assert failures == []
    assert "DAC words: 200 compared, identical" in lines
    assert "register reads: 1 compared, identical, VERSION 00010000 against 00010000 not compared" in lines


def test_one_word_changed(tmp_path):
    changed = list(WORDS)
    changed[117] = (changed[117][0], changed[117][1] ^ 1, changed[117][2])
    failures, _ = rtl_compare.compare_run(write_run(tmp_path / "a"), write_run(tmp_path / "b", changed), VERSION)
    assert len(failures) == 1
    assert failures[0].startswith("DAC words: 200 compared, 1 differ, first at word 117: release ")
    assert f"release {WORDS[117][1]:04x} " in failures[0] and f"current {changed[117][1]:04x} " in failures[0]


def test_planted_word(tmp_path):
    release, current = write_run(tmp_path / "a"), write_run(tmp_path / "b")
    assert "word 100 of" in rtl_compare.plant(current, "word")
    failures, _ = rtl_compare.compare_run(release, current, VERSION)
    assert len(failures) == 1 and "first at word 100" in failures[0]


def test_missing_output(tmp_path):
    release, current = write_run(tmp_path / "a"), write_run(tmp_path / "b")
    rtl_compare.plant(current, "missing")
    failures, _ = rtl_compare.compare_run(release, current, VERSION)
    assert len(failures) == 1 and "dac_raw.txt is missing" in failures[0]


def test_empty_outputs(tmp_path):
    failures, _ = rtl_compare.compare_run(write_run(tmp_path / "a", []), write_run(tmp_path / "b", []), VERSION)
    assert failures == ["DAC words: neither side wrote a word"]


def test_short_output(tmp_path):
    failures, _ = rtl_compare.compare_run(write_run(tmp_path / "a"), write_run(tmp_path / "b", WORDS[:150]), VERSION)
    assert len(failures) == 1
    assert "150 compared, 50 differ, first at word 150" in failures[0] and "current none" in failures[0]


def test_unparsed_word_line(tmp_path):
    current = write_run(tmp_path / "b")
    with open(current / "dac_raw.txt", "a") as handle:
        handle.write("1234 zz 0000\n")
    with pytest.raises(rtl_compare.CompareError, match="unparsed line"):
        rtl_compare.read_words(current / "dac_raw.txt")


def test_version_read_is_not_compared(tmp_path):
    upgrade = READS.replace("000001 00010000", "000001 00020000")
    failures, lines = rtl_compare.compare_run(write_run(tmp_path / "a"), write_run(tmp_path / "b", reads=upgrade),
                                              VERSION)
    assert failures == []
    assert "register reads: 1 compared, identical, VERSION 00010000 against 00020000 not compared" in lines


def test_register_read_differs(tmp_path):
    active = READS.replace("000023 00000000", "000023 00000002")
    failures, _ = rtl_compare.compare_run(write_run(tmp_path / "a"), write_run(tmp_path / "b", reads=active), VERSION)
    assert failures == ["register reads: 1 compared, first difference at read 1: release 000023 = 00000000 at "
                        "120000000 fs (first_after_comp_reset), current 000023 = 00000002 at 120000000 fs "
                        "(first_after_comp_reset), VERSION 00010000 against 00010000 not compared"]


# two link-ups, the second after a link reset, for the rule on moved anchors
RELINK = ("312000000 anchor 004 1 0\n500000000 reset_start link\n510000000 loss 010 0100\n"
          "520000000 reset_end link\n812000000 anchor 020 1 0\n2000000000 end 245 200 0\n")


def test_event_differs(tmp_path):
    late = RELINK.replace("812000000 anchor 020", "820138020 anchor 021")
    failures, _ = rtl_compare.compare_run(write_run(tmp_path / "a", events=RELINK),
                                          write_run(tmp_path / "b", events=late), VERSION)
    assert len(failures) == 1 and failures[0].startswith("events: first difference at line 4")


def test_other_event_differs(tmp_path):
    late = EVENTS.replace("2000000000 end", "2000000001 end")
    failures, _ = rtl_compare.compare_run(write_run(tmp_path / "a"), write_run(tmp_path / "b", events=late), VERSION)
    assert len(failures) == 1 and failures[0].startswith("events: first difference at line 1")


def moved_words(start_fs, end_fs):
    """WORDS with every word between the two times changed, as a moved anchor changes them."""
    return [(stamp, i ^ 0x5A5A, q) if start_fs <= stamp <= end_fs else (stamp, i, q) for stamp, i, q in WORDS]


def test_first_link_up_may_move(tmp_path):
    moved = EVENTS.replace("812000000 anchor 004 1 0", "1203000000 anchor 007 1 0")
    failures, lines = rtl_compare.compare_run(write_run(tmp_path / "a"),
                                              write_run(tmp_path / "b", moved_words(812000000, 2000000000),
                                                        events=moved), VERSION)
    assert failures == []
    assert any("first link-up at the start of the run anchored on frame 004 in release 1.0 and 007 here" in line
               for line in lines)


def test_word_outside_a_moved_link_up_differs(tmp_path):
    # a longer run, so that a word lies past the moved link-up's end and the latency margin
    long_words = [(1017253 + 8138020 * n, (37 * n) & 0xFFFF, 11 * n & 0xFFFF) for n in range(1300)]
    release = RELINK.replace("2000000000 end", "10000000000 end")
    current = release.replace("312000000 anchor 004", "330000000 anchor 005")
    changed = [(s, i ^ 0x5A5A, q) if 312000000 <= s <= 510000000 else (s, i, q) for s, i, q in long_words]
    failures, lines = rtl_compare.compare_run(write_run(tmp_path / "a", long_words, events=release),
                                              write_run(tmp_path / "b", changed, events=current), VERSION)
    assert failures == [], failures
    changed[1000] = (changed[1000][0], changed[1000][1] ^ 1, changed[1000][2])
    failures, _ = rtl_compare.compare_run(write_run(tmp_path / "c", long_words, events=release),
                                          write_run(tmp_path / "d", changed, events=current), VERSION)
    assert len(failures) == 1 and "first at word 1000" in failures[0]


COMPOSITE = ("312000000 anchor 004 1 0\n500000000 reset_start comp\n520000000 reset_end comp\n"
             "530000000 reset_loss 010 0100\n1100000000 anchor 030 1 0\n2000000000 end 245 200 0\n")


def test_link_up_after_a_composite_reset_may_move(tmp_path):
    moved = COMPOSITE.replace("1100000000 anchor 030", "1600000000 anchor 034")
    failures, lines = rtl_compare.compare_run(write_run(tmp_path / "a", events=COMPOSITE),
                                              write_run(tmp_path / "b", moved_words(1100000000, 2000000000),
                                                        events=moved), VERSION)
    assert failures == [] and any("after the composite reset anchored on frame 030" in line for line in lines)


def test_link_up_inside_the_first_meter_window_fails(tmp_path):
    early = COMPOSITE.replace("1100000000 anchor 030", "1200000000 anchor 031")
    failures, _ = rtl_compare.compare_run(write_run(tmp_path / "a", events=COMPOSITE),
                                          write_run(tmp_path / "b", events=early), VERSION)
    assert len(failures) == 1 and "inside the first meter window" in failures[0]


def test_run_without_end(tmp_path):
    cut = EVENTS.splitlines()[0] + "\n"
    failures, _ = rtl_compare.compare_run(write_run(tmp_path / "a", events=cut), write_run(tmp_path / "b", events=cut),
                                          VERSION)
    assert failures == ["events: the release run did not reach its end",
                        "events: the current run did not reach its end"]


def stimulus(folder, frames="0 1f 2e\n", schedule="# written by tb/scenario.py\n5 end 0 0\n"):
    folder.mkdir(parents=True)
    (folder / "frames.txt").write_text(frames)
    (folder / "schedule.txt").write_text(schedule)
    return {"variant": "case@0ps", "folder": str(folder),
            "plusargs": [f"+frames={folder / 'frames.txt'}", f"+schedule={folder / 'schedule.txt'}",
                         f"+observed={folder / 'dac_raw.txt'}", f"+events={folder / 'events.txt'}",
                         f"+qspi_log={folder / 'qspi.txt'}", "+seed=5"]}


def test_same_stimulus(tmp_path):
    assert rtl_compare.stimulus_differences([stimulus(tmp_path / "a")], [stimulus(tmp_path / "b")]) == []


def test_stimulus_file_differs(tmp_path):
    found = rtl_compare.stimulus_differences([stimulus(tmp_path / "a")], [stimulus(tmp_path / "b", frames="0 1f 2f\n")])
    assert len(found) == 1 and "frames.txt" in found[0]


def test_stimulus_value_differs(tmp_path):
    current = stimulus(tmp_path / "b")
    current["plusargs"][-1] = "+seed=6"
    found = rtl_compare.stimulus_differences([stimulus(tmp_path / "a")], [current])
    assert len(found) == 1 and "+seed" in found[0]


def test_stimulus_file_not_written(tmp_path):
    current = stimulus(tmp_path / "b")
    (tmp_path / "b" / "schedule.txt").unlink()
    found = rtl_compare.stimulus_differences([stimulus(tmp_path / "a")], [current])
    assert any("schedule.txt, which was not written" in text for text in found)


def test_side_outputs_move_and_inputs_stay(tmp_path):
    run = stimulus(tmp_path / "a")
    plusargs = rtl_compare.side_plusargs(run, tmp_path / "runs" / "current")
    assert f"+frames={tmp_path / 'a' / 'frames.txt'}" in plusargs
    assert f"+observed={tmp_path / 'runs' / 'current' / 'dac_raw.txt'}" in plusargs


def test_unknown_commit(tmp_path):
    status = subprocess.run([sys.executable, ROOT / "tools" / "rtl_compare.py", "--release", "0" * 40,
                             "--case", "short_traffic", "--build", tmp_path], capture_output=True, text=True)
    assert status.returncode == 1
    assert f"commit {'0' * 40} is not in this clone" in status.stdout
