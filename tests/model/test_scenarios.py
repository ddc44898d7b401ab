"""Scenario tests of the model"""

import pytest

from model import fp32
from model import generate_cases as cases
from model import vector_tracker_model as vt


def detections(engine, epoch):
    return [words for words, _ in engine.packets
            if words[0] >> 28 == vt.DETECTION and words[0] & 0xFF == epoch]


def filter_packets(engine):
    return {words[0] & 0xFF: words[0] for words, _ in engine.packets if words[0] >> 28 == vt.FILTER}


def lock_of(word0):
    return (word0 >> 23) & 1


def test_dropout_reacquires():
    # The mixed case has no signal in blocks 1 and 2
    case = cases.mixed()
    case.run()
    engine = case.engine
    runs = filter_packets(engine)
    assert not any(lock_of(words[0]) for words in detections(engine, 2))
    assert (runs[2] >> 23) & 0x1F == 0
    print("epoch 2: no lock, no update")
    one_ms = [words for words in detections(engine, 3) if (words[0] >> 24) & 0xF in range(0, 12, 2)]
    assert len(one_ms) == 6 and not any(lock_of(words[0]) for words in one_ms)
    for epoch in (4, 6):
        assert all(lock_of(words[0]) for words in detections(engine, epoch))
    assert (runs[6] >> 23) & 0x1F == 24
    print("epoch 6: 12 channels locked again")


def test_workload_locks_every_channel():
    case = cases.workload()
    case.run()
    for epoch in (1, 2, 3):
        assert len(detections(case.engine, epoch)) == 12
        assert all(lock_of(words[0]) for words in detections(case.engine, epoch))
    assert case.engine.lock == 0xFFF


def code_errors(engine, epoch):
    return [vt.signed32(words[1]) / 65536 for words in detections(engine, epoch)]


def longer_workload():
    case = cases.workload()
    case.epochs = [cases.Epoch() for _ in range(5)]
    case.run()
    return case.engine


def test_clock_bias_step_is_applied_once():
    # The sets start 250 m of clock bias (1.7 half-chips) off
    engine = longer_workload()
    assert min(code_errors(engine, 1)) < -1.0
    for epoch in (3, 4, 5):
        assert max(abs(error) for error in code_errors(engine, epoch)) < 0.4


def test_clock_bias_step_without_carried_correction_overshoots(monkeypatch):
    # With step a removed, block 1 reports the step again and the filter applies it twice
    monkeypatch.setattr(vt, "INV", [None] + [fp32.ZERO] * 20)
    engine = longer_workload()
    assert max(abs(error) for error in code_errors(engine, 4)) > 0.8


def test_time_base_break_reports_and_stops_the_filter():
    case = cases.timebase()
    case.run()
    breaks = [words for words, _ in case.engine.packets if words[0] >> 28 == vt.TIME_BASE]
    assert [words[0] & 0x3FF for words in breaks] == [0x302, 0x203]
    runs = filter_packets(case.engine)
    assert sorted(runs) == [1, 4]


def test_break_drops_a_pending_filter_enable():
    # The enable written after epoch 1 is pending at the break of epoch 2
    case = cases.timebase()
    case.run()
    log = case.engine.log
    assert any(line.startswith("epoch 3:") and "time-base break" in line and "restart" in line for line in log)
    assert sorted(filter_packets(case.engine)) == [1, 4]


def test_filter_exceptions_raise_every_flag():
    case = cases.timebase()
    case.run()
    runs = filter_packets(case.engine)
    for epoch in (1, 4):
        assert (runs[epoch] >> 14) & 0xF == 0xF
        assert (runs[epoch] >> 18) & 0x1F > 0
    assert (runs[4] >> 23) & 0x1F == 0


def test_sample_reset_rules():
    # A sample before the capture's fifth edge, or a shift near the tolerance, is refused
    for epoch in (cases.Epoch(reset_at=2, reset_cycles=1, idle_cycles=3),
                  cases.Epoch(reset_at=3, reset_cycles=1)):
        case = cases.workload()
        case.epochs = [cases.Epoch(), epoch]
        with pytest.raises(ValueError):
            case.run()
    assert cases.SHIFT_IN_RANGE * vt.NOMINAL_INTERVAL / vt.BLOCK < vt.INTERVAL_TOLERANCE
    assert cases.SHIFT_OUT_OF_RANGE * vt.NOMINAL_INTERVAL / vt.BLOCK > vt.INTERVAL_TOLERANCE


def test_capture_runs_from_reset():
    engine = vt.Engine()
    assert engine.read(vt.CTRL) == 2
    engine.write(vt.CHAN_CFG, 0x1F03)
    assert engine.read(vt.CHAN_CFG) == 0x1F03


def test_generator_is_deterministic(tmp_path):
    first = cases.workload()
    first.run()
    second = cases.workload()
    second.run()
    assert first.engine.packets == second.engine.packets
    assert all((a == b).all() for a, b in zip(first.stream, second.stream))


def test_code_slot_in_use_is_refused():
    engine = vt.Engine()
    engine.write(vt.CHAN_CFG, 3)
    engine.write(vt.CHAN_EN, 1)
    with pytest.raises(ValueError):
        engine.write(vt.CODE_BASE + 4 * (128 * 3), 0x55)
