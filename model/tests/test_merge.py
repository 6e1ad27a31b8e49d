import pytest

import qmv_ref as q
from test_qmv_ref import A1, A2, A3, OTHER_CONNECTION, PATH, packet, run


# SHARED FUNCTIONS

DATA, MATCH, WRONG = "data", "match", "wrong"
TOKEN = 0x5EED


def pending(model, length=1000):
    """BOUND at A1, then PENDING at A2 with credit 3 x length."""
    run(model, packet(0, A1))
    run(model, packet(0, A2, length=length))
    assert model.entry(PATH).state == q.PENDING


def challenged(model):
    pending(model)
    assert run(model, q.Transmit(PATH, 10, True, TOKEN))[0].granted
    assert model.entry(PATH).state == q.CHALLENGED


def of_kind(pipe, kind, length):
    if kind == DATA:
        return packet(pipe, A2, length=length)
    return packet(pipe, A2, length=length, response=True, data=TOKEN if kind == MATCH else ~TOKEN & (2**64 - 1))


def kind_verdict(kind, entry_challenged=True):
    if kind == DATA:
        return q.HOLD
    return q.FORWARD if kind == MATCH and entry_challenged else q.DROP


# R4 PAIRINGS

@pytest.mark.parametrize("kind0", [DATA, MATCH, WRONG])
@pytest.mark.parametrize("kind1", [DATA, MATCH, WRONG])
def test_pairings_on_a_challenged_entry(kind0, kind1):
    merged = q.Qmv(merge=True)
    base = q.Qmv()
    for model in (merged, base):
        challenged(model)
    before = merged.entry(PATH)
    first, second = run(merged, of_kind(0, kind0, 100), of_kind(1, kind1, 200))
    base_first, base_second = run(base, of_kind(0, kind0, 100), of_kind(1, kind1, 200))
    entry = merged.entry(PATH)

    assert first == base_first
    assert base_second.verdict.verdict == q.RETRY
    assert entry.version == (before.version + 1) % 256
    if kind0 == MATCH:
        # pipe 0 validates, so pipe 1 keeps its RETRY
        assert second == base_second
        assert (entry.state, entry.credit) == (q.VALIDATED, before.credit + 300)
    else:
        assert (second.verdict.state, second.verdict.version, second.verdict.credit) == \
            (entry.state, entry.version, entry.credit)
        assert second.verdict.verdict == kind_verdict(kind1)
        assert second.verdict.validated == (kind1 == MATCH)
        assert second.verdict.committed
        assert entry.credit == before.credit + 300 + 600
        assert entry.state == (q.VALIDATED if kind1 == MATCH else q.CHALLENGED)
        assert (second.rtt_path == PATH) == (kind1 == MATCH)
    assert (first.rtt_path == PATH) == (kind0 == MATCH)
    assert merged.counters[q.C_VALIDATED] == (kind0 == MATCH) + (kind0 != MATCH and kind1 == MATCH)
    assert merged.counters[q.C_P1_FORWARD + q.RETRY] == (kind0 == MATCH)
    assert base.counters[q.C_P1_FORWARD + q.RETRY] == 1


@pytest.mark.parametrize("kind0, kind1", [(DATA, DATA), (DATA, WRONG), (WRONG, DATA), (WRONG, WRONG)])
def test_pairings_on_a_pending_entry(kind0, kind1):
    model = q.Qmv(merge=True)
    pending(model)
    first, second = run(model, of_kind(0, kind0, 10), of_kind(1, kind1, 20))
    assert first.verdict.verdict == kind_verdict(kind0, False)
    assert second.verdict.verdict == kind_verdict(kind1, False)
    assert second.verdict.committed
    assert model.entry(PATH).credit == 3000 + 30 + 60
    assert model.entry(PATH).state == q.PENDING


def test_pipe_0_verdict_is_the_base_revision_verdict():
    model = q.Qmv(merge=True)
    challenged(model)
    first, second = run(model, of_kind(0, DATA, 100), of_kind(1, MATCH, 100))
    assert (first.verdict.state, first.verdict.credit) == (q.CHALLENGED, 2990 + 300)
    assert (second.verdict.state, second.verdict.credit) == (q.VALIDATED, 2990 + 600)


def test_merged_credit_saturates():
    model = q.Qmv(merge=True)
    pending(model)
    model.set_entry(PATH, q.Entry(**{**model.entry(PATH).__dict__, "credit": q.CREDIT_MAX - 40000}))
    first, second = run(model, packet(0, A2, length=10000), packet(1, A2, length=10000))
    assert first.verdict.credit == q.CREDIT_MAX - 10000
    assert second.verdict.credit == q.CREDIT_MAX
    assert model.entry(PATH).credit == q.CREDIT_MAX


def test_merge_at_the_limit_saturates_with_pipe_1_share():
    model = q.Qmv(merge=True)
    pending(model)
    model.set_entry(PATH, q.Entry(**{**model.entry(PATH).__dict__, "credit": 0xFF8000}))
    first, second = run(model, packet(0, A2, length=10922), packet(1, A2, length=10923))
    assert first.verdict.credit == 0xFFFFFE
    assert second.verdict.verdict == q.HOLD and second.verdict.committed
    assert second.verdict.credit == q.CREDIT_MAX
    assert model.entry(PATH).credit == q.CREDIT_MAX


@pytest.mark.parametrize("setup", [pending, challenged])
def test_maximum_lengths_near_saturation_merge_and_saturate(setup):
    model = q.Qmv(merge=True)
    setup(model)
    model.set_entry(PATH, q.Entry(**{**model.entry(PATH).__dict__, "credit": 0xFF0000}))
    before = model.entry(PATH)
    first, second = run(model, packet(0, A2, length=16383), packet(1, A2, length=16383))
    entry = model.entry(PATH)
    assert first.verdict.credit == 0xFF0000 + 49149
    assert second.verdict == q.Verdict(verdict=q.HOLD, committed=True, state=before.state,
                                       version=(before.version + 1) % 256, path=PATH, atag=first.verdict.atag,
                                       credit=q.CREDIT_MAX)
    assert (entry.state, entry.version, entry.credit) == (before.state, (before.version + 1) % 256, q.CREDIT_MAX)


# L3 SUMS AT AND ABOVE 16 BITS

def on_pending(model):
    pending(model)
    return A2


def on_challenged(model):
    challenged(model)
    return A2


def on_bound(model):
    run(model, packet(0, A1))
    return A2


def on_stale(model):
    pending(model)
    for _ in range(8):
        model.cycle()
    return A3


SETUPS = {"R4 on PENDING": on_pending, "R4 on CHALLENGED": on_challenged, "R5": on_bound, "R7": on_stale}


@pytest.mark.parametrize("setup", SETUPS)
@pytest.mark.parametrize("lengths", [(10922, 10923), (16383, 5462), (5462, 16383)])
def test_pair_at_the_limit_merges(setup, lengths):
    assert 3 * sum(lengths) == 65535
    model = q.Qmv(epoch_period=4, merge=True)
    address = SETUPS[setup](model)
    before = model.entry(PATH)
    first, second = run(model, packet(0, address, length=lengths[0]), packet(1, address, length=lengths[1]))
    entry = model.entry(PATH)
    assert first.verdict.committed
    assert second.verdict.verdict == q.HOLD and second.verdict.committed
    assert entry.version == (before.version + 1) % 256
    if setup.startswith("R4"):
        assert entry.credit == before.credit + 65535
    else:
        assert first.verdict.opened and not second.verdict.opened
        assert entry.credit == 65535
    assert (second.verdict.state, second.verdict.version, second.verdict.credit) == \
        (entry.state, entry.version, entry.credit)


@pytest.mark.parametrize("setup", SETUPS)
@pytest.mark.parametrize("lengths", [(10922, 10924), (10924, 10922), (16383, 16383)])
@pytest.mark.parametrize("response", [False, True])
def test_pair_above_65535_merges(setup, lengths, response):
    assert 3 * sum(lengths) > 65535
    model = q.Qmv(epoch_period=4, merge=True)
    address = SETUPS[setup](model)
    before = model.entry(PATH)
    first, second = run(model, packet(0, address, length=lengths[0]),
                        packet(1, address, length=lengths[1], response=response, data=~TOKEN & (2**64 - 1)))
    entry = model.entry(PATH)
    assert first.verdict.committed
    assert second.verdict.verdict == (q.DROP if response else q.HOLD)
    assert second.verdict.committed and not second.verdict.validated and second.rtt_path is None
    assert entry.version == (before.version + 1) % 256
    if setup.startswith("R4"):
        assert entry.state == before.state
        assert entry.credit == before.credit + 3 * sum(lengths)
    else:
        assert first.verdict.opened and not second.verdict.opened
        assert entry.state == q.PENDING
        assert entry.credit == 3 * sum(lengths)
    assert (second.verdict.state, second.verdict.version, second.verdict.credit) == \
        (entry.state, entry.version, entry.credit)
    assert model.counters[q.C_P1_FORWARD + q.RETRY] == 0
    assert model.counters[q.C_P1_FORWARD + second.verdict.verdict] == 1


def test_pair_above_65535_is_retried_in_the_base_revision():
    model = q.Qmv()
    pending(model)
    before = model.entry(PATH)
    first, second = run(model, packet(0, A2, length=16383), packet(1, A2, length=16383))
    assert first.verdict.credit == before.credit + 49149
    assert second.verdict == q.Verdict(verdict=q.RETRY, state=q.PENDING, version=before.version, path=PATH,
                                       atag=first.verdict.atag, credit=before.credit)
    assert model.entry(PATH).credit == before.credit + 49149


def test_merged_pair_above_65535_is_seen_by_the_next_request():
    model = q.Qmv(merge=True)
    run(model, packet(0, A1, length=1200))
    first, second = run(model, packet(0, A2, length=11000), packet(1, A2, length=11000))
    assert (first.verdict.verdict, first.verdict.opened, first.verdict.credit) == (q.HOLD, True, 33000)
    assert (second.verdict.verdict, second.verdict.opened, second.verdict.credit) == (q.HOLD, False, 66000)
    assert first.verdict.version == second.verdict.version == 2
    after = run(model, packet(0, A2, length=10))[0]
    assert (after.verdict.verdict, after.verdict.version, after.verdict.credit) == (q.HOLD, 3, 66030)


def test_merge_onto_exhausted_credit_is_spent_exactly():
    model = q.Qmv(merge=True)
    pending(model)
    assert run(model, q.Transmit(PATH, 3000))[0].credit == 0
    run(model, packet(0, A2, length=100), packet(1, A2, length=200))
    grant = run(model, q.Transmit(PATH, 900))[0]
    assert (grant.granted, grant.credit) == (True, 0)
    assert not run(model, q.Transmit(PATH, 1))[0].granted


# R1, R3, R5 AND R7 PAIRINGS

@pytest.mark.parametrize("state", [q.BOUND, q.VALIDATED])
def test_no_merge_after_a_refresh(state):
    model = q.Qmv(epoch_period=4, merge=True)
    address = A1
    if state == q.VALIDATED:
        challenged(model)
        run(model, of_kind(0, MATCH, 100))
        address = A2
    else:
        run(model, packet(0, A1))
    before = model.entry(PATH)
    assert before.state == state
    for _ in range(4):
        model.cycle()
    first, second = run(model, packet(0, address), packet(1, address))
    entry = model.entry(PATH)
    assert first.verdict.committed
    assert (entry.state, entry.credit, entry.version, entry.epoch) == \
        (state, before.credit, (before.version + 1) % 256, model.epoch)
    assert second.verdict == q.Verdict(verdict=q.RETRY, state=state, version=before.version, path=PATH,
                                       atag=first.verdict.atag, credit=before.credit)


def test_no_merge_after_an_install_on_a_free_entry():
    model = q.Qmv(merge=True)
    first, second = run(model, packet(0, A1), packet(1, A1))
    assert first.verdict.committed
    assert second.verdict.verdict == q.RETRY
    assert model.entry(PATH).version == 1


def test_no_merge_after_an_install_over_a_stale_entry():
    model = q.Qmv(epoch_period=4, merge=True)
    run(model, packet(0, A1))
    for _ in range(8):
        model.cycle()
    first, second = run(model, packet(0, A3, connection=OTHER_CONNECTION),
                        packet(1, A3, connection=OTHER_CONNECTION))
    assert first.verdict.committed
    assert second.verdict.verdict == q.RETRY


@pytest.mark.parametrize("response", [False, True])
def test_new_address_on_both_pipes_sums_both_lengths(response):
    model = q.Qmv(merge=True)
    run(model, packet(0, A1))
    first, second = run(model, packet(0, A2, length=100), packet(1, A2, length=200, response=response))
    entry = model.entry(PATH)
    assert first.verdict.opened and first.verdict.credit == 300
    assert second.verdict.verdict == (q.DROP if response else q.HOLD)
    assert second.verdict.committed and not second.verdict.opened
    assert (entry.state, entry.credit, entry.version) == (q.PENDING, 900, 2)
    assert model.counters[q.C_OPENED] == 1


def test_r7_on_both_pipes_sums_both_lengths():
    model = q.Qmv(epoch_period=4, merge=True)
    pending(model)
    for _ in range(8):
        model.cycle()
    first, second = run(model, packet(0, A3, length=100), packet(1, A3, length=200))
    assert first.verdict.opened
    assert second.verdict.verdict == q.HOLD and second.verdict.committed
    assert model.entry(PATH).credit == 900


def test_current_epoch_is_no_merge_and_no_commit():
    model = q.Qmv(merge=True)
    run(model, packet(0, A1))
    before = model.entry(PATH)
    first, second = run(model, packet(0, A1), packet(1, A1))
    assert not first.verdict.committed and not second.verdict.committed
    assert second.verdict.verdict == q.FORWARD
    assert model.entry(PATH) == before


# NO MERGE

def test_no_merge_when_address_tags_differ():
    model = q.Qmv(merge=True)
    pending(model)
    first, second = run(model, packet(0, A2), packet(1, A1))
    assert first.verdict.verdict == q.HOLD
    assert second.verdict.other_address and not second.verdict.committed
    model = q.Qmv(merge=True)
    run(model, packet(0, A1))
    first, second = run(model, packet(0, A2), packet(1, A3))
    assert first.verdict.opened
    assert second.verdict.verdict == q.RETRY


def test_no_merge_with_another_connection():
    model = q.Qmv(merge=True)
    pending(model)
    first, second = run(model, packet(0, A2), packet(1, A2, connection=OTHER_CONNECTION))
    assert first.verdict.committed
    assert second.verdict.untracked


def test_pipe_1_first_committer_is_not_merged_into():
    model = q.Qmv(merge=True)
    run(model, packet(0, A1))
    first, second = run(model, packet(0, A1), packet(1, A2))
    assert not first.verdict.committed
    assert second.verdict.opened and second.verdict.committed


# TRANSMIT IN THE SAME CYCLE

def test_transmit_behind_a_merge_retries():
    model = q.Qmv(merge=True)
    pending(model)
    first, second, grant = run(model, packet(0, A2, length=10), packet(1, A2, length=10), q.Transmit(PATH, 5))
    assert second.verdict.committed and second.verdict.verdict == q.HOLD
    assert grant.retry
    assert model.entry(PATH).credit == 3060
    assert model.priority_valid and model.priority_path == PATH


def test_transmit_ahead_that_commits_leaves_nothing_to_merge():
    model = q.Qmv(merge=True)
    pending(model)
    run(model, packet(0, A2), q.Transmit(PATH, 5))
    assert model.priority_valid
    first, second, grant = run(model, packet(0, A2), packet(1, A2), q.Transmit(PATH, 5))
    assert grant.granted
    assert first.verdict.verdict == q.RETRY and second.verdict.verdict == q.RETRY
    assert not model.priority_valid


def test_transmit_ahead_that_is_denied_lets_the_pipes_merge():
    model = q.Qmv(merge=True)
    pending(model)
    run(model, packet(0, A2), q.Transmit(PATH, 5))
    credit = model.entry(PATH).credit
    first, second, grant = run(model, packet(0, A2, length=10), packet(1, A2, length=10),
                               q.Transmit(PATH, 16383))
    assert not grant.granted and not grant.retry
    assert second.verdict.committed and second.verdict.verdict == q.HOLD
    assert model.entry(PATH).credit == credit + 60
    assert not model.priority_valid


def test_base_revision_is_unchanged_by_the_switch_off():
    merged = q.Qmv(merge=True)
    base = q.Qmv()
    for model in (merged, base):
        pending(model)
    assert run(base, packet(0, A2), packet(1, A2))[1].verdict.verdict == q.RETRY
    assert run(merged, packet(0, A2), packet(1, A2))[1].verdict.verdict == q.HOLD
