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
    case = cases.dropout()
    case.run()
    engine = case.engine
    runs = filter_packets(engine)
    for epoch in (3, 4):
        assert not any(lock_of(words[0]) for words in detections(engine, epoch))
        assert (runs[epoch] >> 23) & 0x1F == 0
        print("epoch %d: no lock, no update" % epoch)
    for epoch in (5, 6):
        assert all(lock_of(words[0]) for words in detections(engine, epoch))
        assert (runs[epoch] >> 23) & 0x1F == 24
        print("epoch %d: 12 channels locked again" % epoch)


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
    assert [words[0] & 0x3FF for words in breaks] == [0x303, 0x206]
    runs = filter_packets(case.engine)
    assert sorted(runs) == [1, 2, 4, 5, 7]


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
