import functools

import pytest

import qmv_ref as q


# SHARED FUNCTIONS

@functools.lru_cache(maxsize=None)
def connections_on(path, banks=8, count=2):
    """Connection IDs that hash to one path, each with its own connection tag."""
    found = []
    tags = set()
    value = 1
    while len(found) < count:
        key = q.hash_descriptor(q.make_descriptor(value, 0), banks)
        if key.path == path and key.ctag not in tags:
            found.append(value)
            tags.add(key.ctag)
        value += 1
    return tuple(found)


@functools.lru_cache(maxsize=None)
def addresses(count=3):
    found = []
    tags = set()
    value = 1
    while len(found) < count:
        atag = q.crc16_ccitt_false(value.to_bytes(18, "big")) & 0xFFF
        if atag not in tags:
            found.append(value)
            tags.add(atag)
        value += 1
    return tuple(found)


PATH = 37
CONNECTION, OTHER_CONNECTION = connections_on(PATH)
A1, A2, A3 = addresses()


def packet(pipe, address, connection=CONNECTION, length=100, response=False, data=0):
    return q.Receive(pipe, q.make_descriptor(connection, address, data, length, response=response))


def verdict_of(result):
    return result.verdict.verdict


def run(model, *requests):
    return model.cycle(list(requests))


def open_path(model, token=0x1234):
    """BOUND at A1, then A2 opens the path and a challenge with token is granted."""
    run(model, packet(0, A1))
    assert verdict_of(run(model, packet(0, A2))[0]) == q.HOLD
    grant = run(model, q.Transmit(PATH, 10, True, token))[0]
    assert grant.granted
    assert model.entry(PATH).state == q.CHALLENGED


# HASH AND MAPPING

def test_crc_check_values():
    assert q.crc32c(b"123456789") == 0xE3069283
    assert q.crc16_ccitt_false(b"123456789") == 0x29B1


def test_hash_byte_order():
    connection = bytes(range(1, 21))
    address = bytes(range(101, 119))
    descriptor = q.make_descriptor(connection, address)
    assert (descriptor >> 376) & 0xFF == 1
    assert (descriptor >> 224) & 0xFF == 20
    assert (descriptor >> 216) & 0xFF == 101
    assert (descriptor >> 80) & 0xFF == 118
    key = q.hash_descriptor(descriptor)
    c32 = q.crc32c(connection)
    assert key.ctag == c32 >> 17
    assert key.path == (c32 & 0xFFFF) >> 6
    assert key.atag == q.crc16_ccitt_false(address) & 0xFFF


def test_descriptor_fields():
    key = q.hash_descriptor(q.make_descriptor(5, 6, data=0xDEADBEEF00112233, length=1500, response=True))
    assert key.len3 == 4500
    assert key.response
    assert key.data == 0xDEADBEEF00112233
    assert not q.hash_descriptor(q.make_descriptor(5, 6, challenge=True)).response


@pytest.mark.parametrize("banks", range(6, 11))
def test_mapping_covers_capacity_without_aliases(banks):
    capacity = min(128 * banks, 1024)
    places = {}
    for index_hash in range(1 << 16):
        path, bank, row = q.map_path(index_hash, banks)
        assert path < capacity
        assert row < 128
        assert bank == path % banks
        assert places.setdefault(path, (bank, row)) == (bank, row)
    assert len(places) == capacity
    assert len(set(places.values())) == capacity


def test_mapping_at_eight_banks_is_a_bit_slice():
    for index_hash in range(0, 1 << 16, 7):
        path, bank, row = q.map_path(index_hash, 8)
        assert path == index_hash >> 6
        assert bank == path & 7
        assert row == path >> 3


def test_token_location():
    assert q.token_location(1023) == (3, 255)
    assert q.token_location(6) == (2, 1)


# ENTRY AND VERDICT ENCODINGS

def test_entry_pack_round_trip():
    entry = q.Entry(ctag=0x7ABC, atag=0xFED, epoch=2, version=0xA5, state=q.CHALLENGED, credit=0x123456)
    word = entry.pack()
    assert word >> 49 == 0x7ABC
    assert (word >> 24) & 7 == 3
    assert q.Entry.unpack(word) == entry
    assert q.Entry().pack() == 0


@pytest.mark.parametrize("code", [5, 6, 7])
def test_unused_state_codes_read_as_free(code):
    model = q.Qmv()
    model.set_entry(PATH, q.Entry.unpack(q.Entry(ctag=1, atag=1, state=code, version=9).pack()))
    result = run(model, packet(0, A1))[0]
    assert result.verdict.committed
    assert model.entry(PATH).state == q.BOUND
    assert model.entry(PATH).version == 10
    assert run(model, q.Transmit(PATH + 1, 0))[0].granted


def test_verdict_word_fields():
    verdict = q.Verdict(verdict=q.HOLD, opened=True, committed=True, state=q.PENDING, version=0x81,
                        path=0x2C5, atag=0xABC, credit=0xFFFFFF)
    word = verdict.pack()
    assert word & 3 == 1
    assert (word >> 4) & 1 == 1
    assert (word >> 6) & 1 == 1
    assert (word >> 7) & 7 == 2
    assert (word >> 10) & 0xFF == 0x81
    assert (word >> 18) & 0x3FF == 0x2C5
    assert (word >> 28) & 0xFFF == 0xABC
    assert word >> 40 == 0xFFFFFF
    assert q.Verdict.unpack(word) == verdict


# RECEIVE RULES

def test_r1_installs_on_free():
    model = q.Qmv()
    result = run(model, packet(0, A1))[0]
    entry = model.entry(PATH)
    assert verdict_of(result) == q.FORWARD
    assert result.verdict.committed
    assert (entry.state, entry.credit, entry.version) == (q.BOUND, 0, 1)
    assert result.verdict.path == PATH


def test_r2_fresh_entry_of_another_connection_is_kept():
    model = q.Qmv()
    run(model, packet(0, A1))
    before = model.entry(PATH)
    result = run(model, packet(0, A1, connection=OTHER_CONNECTION))[0]
    assert verdict_of(result) == q.FORWARD
    assert result.verdict.untracked
    assert not result.verdict.committed
    assert model.entry(PATH) == before


def test_r1_replaces_a_stale_entry_of_another_connection():
    model = q.Qmv(epoch_period=4)
    run(model, packet(0, A1))
    for _ in range(8):
        model.cycle()
    assert not model.fresh(model.entry(PATH))
    result = run(model, packet(0, A2, connection=OTHER_CONNECTION))[0]
    assert result.verdict.committed
    assert model.entry(PATH).ctag == q.hash_descriptor(q.make_descriptor(OTHER_CONNECTION, 0)).ctag


def test_r3_refreshes_only_an_old_epoch():
    model = q.Qmv(epoch_period=4)
    run(model, packet(0, A1))
    version = model.entry(PATH).version
    result = run(model, packet(0, A1))[0]
    assert not result.verdict.committed
    assert model.entry(PATH).version == version
    for _ in range(4):
        model.cycle()
    result = run(model, packet(0, A1))[0]
    assert result.verdict.committed
    assert model.entry(PATH).epoch == model.epoch
    assert model.entry(PATH).version == version + 1


def test_r4_adds_credit_and_holds():
    model = q.Qmv()
    run(model, packet(0, A1))
    run(model, packet(0, A2, length=100))
    result = run(model, packet(0, A2, length=50))[0]
    assert verdict_of(result) == q.HOLD
    assert result.verdict.committed
    assert model.entry(PATH).credit == 450


def test_r4_credit_saturates():
    model = q.Qmv()
    run(model, packet(0, A1))
    run(model, packet(0, A2))
    model.set_entry(PATH, q.Entry(**{**model.entry(PATH).__dict__, "credit": q.CREDIT_MAX - 10}))
    run(model, packet(0, A2, length=16383))
    assert model.entry(PATH).credit == q.CREDIT_MAX


def test_r4_response_with_the_current_token_validates():
    model = q.Qmv()
    open_path(model, token=0xABCD)
    result = run(model, packet(1, A2, response=True, data=0xABCD))[0]
    assert verdict_of(result) == q.FORWARD
    assert result.verdict.validated
    assert result.rtt_path == PATH
    assert model.entry(PATH).state == q.VALIDATED


def test_r4_response_with_a_replaced_token_is_dropped():
    model = q.Qmv()
    open_path(model, token=0x1111)
    run(model, q.Transmit(PATH, 10, True, 0x2222))
    result = run(model, packet(0, A2, response=True, data=0x1111))[0]
    assert verdict_of(result) == q.DROP
    assert result.rtt_path is None
    assert model.entry(PATH).state == q.CHALLENGED


def test_r4_response_while_pending_is_dropped():
    model = q.Qmv()
    run(model, packet(0, A1))
    run(model, packet(0, A2))
    result = run(model, packet(0, A2, response=True, data=0))[0]
    assert verdict_of(result) == q.DROP
    assert result.verdict.committed


def test_r5_opens_from_bound_with_the_packet_credit():
    model = q.Qmv()
    run(model, packet(0, A1))
    result = run(model, packet(0, A2, length=200))[0]
    entry = model.entry(PATH)
    assert result.verdict.opened
    assert (entry.state, entry.credit) == (q.PENDING, 600)
    assert entry.atag == result.verdict.atag


def test_r6_straggler_leaves_a_validation_in_progress():
    model = q.Qmv()
    open_path(model, token=0x77)
    before = model.entry(PATH)
    result = run(model, packet(0, A1))[0]
    assert verdict_of(result) == q.FORWARD
    assert result.verdict.other_address
    assert model.entry(PATH) == before
    assert run(model, packet(1, A2, response=True, data=0x77))[0].verdict.validated


def test_r7_stale_open_path_moves_to_the_new_address():
    model = q.Qmv(epoch_period=4)
    run(model, packet(0, A1))
    run(model, packet(0, A2))
    for _ in range(6):
        result = run(model, packet(0, A3))[0]
        assert result.verdict.other_address
    assert model.epoch == 2
    result = run(model, packet(0, A3))[0]
    assert result.verdict.opened
    assert model.entry(PATH).atag == result.verdict.atag


def test_straggler_after_validation_reopens_the_old_address():
    # The rules have no packet numbers, so a reordered old-address packet reopens
    # a validated path; the entry moves back through R7 within two epoch periods.
    model = q.Qmv(epoch_period=4)
    open_path(model, token=0x55)
    run(model, packet(0, A2, response=True, data=0x55))
    result = run(model, packet(0, A1))[0]
    assert result.verdict.opened
    assert model.entry(PATH).state == q.PENDING
    for _ in range(8):
        run(model, packet(0, A2))
    assert model.entry(PATH).atag == q.hash_descriptor(q.make_descriptor(CONNECTION, A2)).atag


def test_epoch_wraps_after_four_periods():
    model = q.Qmv(epoch_period=2)
    run(model, packet(0, A1))
    freshness = []
    for _ in range(8):
        freshness.append(model.fresh(model.entry(PATH)))
        model.cycle()
        model.cycle()
    assert freshness == [True, True, False, False, True, True, False, False]


def test_epoch_period_zero_stops_ageing():
    model = q.Qmv(epoch_period=0)
    run(model, packet(0, A1))
    for _ in range(100):
        model.cycle()
    assert model.epoch == 0


# TRANSMIT RULES

def test_transmit_on_bound_grants_without_change():
    model = q.Qmv()
    run(model, packet(0, A1))
    before = model.entry(PATH)
    grant = run(model, q.Transmit(PATH, 5000, True, 9))[0]
    assert (grant.granted, grant.retry, grant.credit) == (True, False, 0)
    assert model.entry(PATH) == before
    assert model.tokens[PATH] == 0


def test_transmit_credit_test_and_subtract():
    model = q.Qmv(epoch_period=4)
    run(model, packet(0, A1))
    run(model, packet(0, A2, length=100))
    epoch = model.entry(PATH).epoch
    for _ in range(5):
        model.cycle()
    grant = run(model, q.Transmit(PATH, 300))[0]
    assert (grant.granted, grant.credit) == (True, 0)
    assert model.entry(PATH).epoch == epoch
    deny = run(model, q.Transmit(PATH, 1))[0]
    assert (deny.granted, deny.retry, deny.credit) == (False, False, 0)


def test_transmit_beyond_capacity_is_denied():
    model = q.Qmv(banks=6)
    grant = run(model, q.Transmit(768, 1))[0]
    assert (grant.granted, grant.retry, grant.credit) == (False, False, 0)
    assert model.counters[q.C_TX_DENIALS] == 1
    assert run(model, q.Transmit(767, 1))[0].granted


# SAME-CYCLE RACE

def test_two_pipes_committing_one_path_retry_the_second():
    model = q.Qmv()
    run(model, packet(0, A1))
    run(model, packet(0, A2))
    first, second = run(model, packet(0, A2), packet(1, A2))
    assert verdict_of(first) == q.HOLD
    assert verdict_of(second) == q.RETRY
    assert not second.verdict.committed
    assert model.counters[q.C_P1_FORWARD + q.RETRY] == 1


def test_non_contending_request_is_evaluated_against_the_base():
    model = q.Qmv()
    open_path(model, token=0x99)
    first, second = run(model, packet(0, A2, response=True, data=0x99), packet(1, A1))
    assert first.verdict.validated
    assert verdict_of(second) == q.FORWARD
    assert second.verdict.other_address
    assert model.entry(PATH).state == q.VALIDATED


def test_results_come_back_in_the_given_order():
    model = q.Qmv()
    run(model, packet(0, A1))
    run(model, packet(0, A2))
    second, first = run(model, packet(1, A2), packet(0, A2))
    assert verdict_of(first) == q.HOLD
    assert verdict_of(second) == q.RETRY


def test_pipe_sees_the_token_before_a_same_cycle_challenge():
    model = q.Qmv()
    open_path(model, token=0x10)
    response, grant = run(model, packet(0, A2, response=True, data=0x10), q.Transmit(PATH, 1, True, 0x20))
    assert response.verdict.validated
    assert grant.retry
    assert model.tokens[PATH] == 0x10


def test_transmit_priority_after_a_retry():
    model = q.Qmv()
    run(model, packet(0, A1))
    run(model, packet(0, A2, length=100))
    pipe, grant = run(model, packet(0, A2), q.Transmit(PATH, 10))
    assert verdict_of(pipe) == q.HOLD and grant.retry
    assert model.priority_valid and model.priority_path == PATH
    pipe, grant = run(model, packet(0, A2), q.Transmit(PATH, 10))
    assert grant.granted and not grant.retry
    assert verdict_of(pipe) == q.RETRY
    assert not model.priority_valid


def test_transmit_priority_times_out():
    model = q.Qmv()
    run(model, packet(0, A1))
    run(model, packet(0, A2, length=100))
    run(model, packet(0, A2), q.Transmit(PATH, 10))
    for _ in range(63):
        model.cycle()
    assert model.priority_valid
    model.cycle()
    assert not model.priority_valid


def test_transmit_priority_stays_on_the_first_path():
    other = PATH + 1
    connection = connections_on(other)[0]
    model = q.Qmv()
    for path, conn in ((PATH, CONNECTION), (other, connection)):
        run(model, packet(0, A1, connection=conn))
        run(model, packet(0, A2, connection=conn, length=100))
    run(model, packet(0, A2), q.Transmit(PATH, 10))
    run(model, packet(0, A2, connection=connection), q.Transmit(other, 10))
    assert model.priority_path == PATH


# SWEEP AND COUNTERS

def test_sweep_clears_entries_epoch_and_priority_but_not_tokens():
    model = q.Qmv(epoch_period=2)
    open_path(model, token=0x42)
    run(model, packet(0, A2), q.Transmit(PATH, 1))
    for _ in range(3):
        model.cycle()
    model.sweep()
    assert model.entry(PATH) == q.Entry()
    assert (model.epoch, model.epoch_cycles, model.priority_valid) == (0, 0, False)
    assert model.tokens[PATH] == 0x42


def test_counters_by_kind():
    model = q.Qmv()
    open_path(model, token=3)
    run(model, packet(1, A2, response=True, data=3))
    run(model, packet(1, A1, connection=OTHER_CONNECTION))
    counters = model.counters
    assert counters[q.C_P0_FORWARD + q.FORWARD] == 1
    assert counters[q.C_P0_FORWARD + q.HOLD] == 1
    assert counters[q.C_P1_FORWARD + q.FORWARD] == 2
    assert counters[q.C_OPENED] == 1
    assert counters[q.C_VALIDATED] == 1
    assert counters[q.C_UNTRACKED] == 1
    assert counters[q.C_TX_GRANTS] == 1


def test_counters_wrap_at_32_bits():
    model = q.Qmv()
    model.counters[q.C_TX_GRANTS] = 0xFFFFFFFF
    run(model, q.Transmit(PATH, 1))
    assert model.counters[q.C_TX_GRANTS] == 0


def test_reset_restores_the_default_epoch_period():
    model = q.Qmv(epoch_period=5)
    model.reset()
    assert model.epoch_period == q.EPOCH_PERIOD_DEFAULT
    assert model.counters == [0] * q.COUNTER_COUNT
