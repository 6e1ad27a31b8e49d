import qmv_ref as q
from test_merge import pending
from test_qmv_ref import A1, A2, OTHER_CONNECTION, PATH, packet, run


# COUNTER 14

def test_other_address_is_counted_in_the_third_revision_only():
    fixed = q.Qmv(fix=True)
    merged = q.Qmv(merge=True)
    for model in (fixed, merged):
        pending(model)
        result = run(model, packet(0, A1))[0]
        assert result.verdict.other_address and not result.verdict.untracked
    assert fixed.counters[q.C_UNTRACKED] == 1
    assert merged.counters[q.C_UNTRACKED] == 0


def test_untracked_is_counted_in_every_revision():
    for model in (q.Qmv(), q.Qmv(merge=True), q.Qmv(fix=True)):
        run(model, packet(0, A1))
        result = run(model, packet(1, A1, connection=OTHER_CONNECTION))[0]
        assert result.verdict.untracked and not result.verdict.other_address
        assert model.counters[q.C_UNTRACKED] == 1


def test_untracked_and_other_address_in_one_cycle_count_two():
    model = q.Qmv(fix=True)
    pending(model)
    first, second = run(model, packet(0, A1, connection=OTHER_CONNECTION), packet(1, A1))
    assert first.verdict.untracked and second.verdict.other_address
    assert model.counters[q.C_UNTRACKED] == 2


def test_two_late_packets_in_one_cycle_count_two():
    model = q.Qmv(fix=True)
    pending(model)
    first, second = run(model, packet(0, A1), packet(1, A1))
    assert first.verdict.other_address and second.verdict.other_address
    assert model.counters[q.C_UNTRACKED] == 2


def test_reopened_path_is_not_counted():
    model = q.Qmv(fix=True)
    run(model, packet(0, A1))
    result = run(model, packet(0, A2))[0]
    assert result.verdict.opened and not result.verdict.other_address
    assert model.counters[q.C_UNTRACKED] == 0


def test_third_revision_keeps_the_merge():
    fixed = q.Qmv(fix=True)
    merged = q.Qmv(merge=True)
    for model in (fixed, merged):
        pending(model)
    assert run(fixed, packet(0, A2), packet(1, A2)) == run(merged, packet(0, A2), packet(1, A2))
    assert fixed.entry(PATH) == merged.entry(PATH)
    assert fixed.counters == merged.counters
