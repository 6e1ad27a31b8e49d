"""Transaction-level reference model of the piccolo-QMV path-migration validator.

One call of ``Qmv.cycle`` stands for one clk_core cycle at the commit stage (CM):
it takes the requests that reach CM in that cycle and returns what each of them
produces at the ports (verdict word, RTT event, transmit grant).
"""

from dataclasses import dataclass

# ENCODINGS

FREE, BOUND, PENDING, CHALLENGED, VALIDATED = range(5)
STATE_NAMES = {FREE: "FREE", BOUND: "BOUND", PENDING: "PENDING", CHALLENGED: "CHALLENGED", VALIDATED: "VALIDATED"}

FORWARD, HOLD, DROP, RETRY = range(4)

PIPE0, PIPE1, TRANSMIT = 0, 1, 2

CREDIT_MAX = (1 << 24) - 1
EPOCH_PERIOD_DEFAULT = 0x0010_0000
PRIORITY_TIMEOUT = 64

# counter indices
C_P0_FORWARD = 0
C_P1_FORWARD = 4
C_OPENED = 8
C_VALIDATED = 9
C_TX_GRANTS = 10
C_TX_DENIALS = 11
C_TX_RETRIES = 12
C_CONFLICT_STALLS = 13
C_UNTRACKED = 14
COUNTER_COUNT = 15


# HASH

def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def crc16_ccitt_false(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def capacity(banks):
    return min(128 * banks, 1024)


def map_path(index_hash, banks):
    """Return (path, bank, row) for a 16-bit index hash."""
    path = (index_hash * capacity(banks)) >> 16
    return path, path % banks, path // banks


def token_location(path):
    """Token SRAM and row of a path."""
    return path % 4, path // 4


# DESCRIPTOR

def make_descriptor(connection_id, address, data=0, length=0, response=False, challenge=False):
    """Pack a 384-bit receive descriptor. connection_id and address are ints or bytes."""
    if isinstance(connection_id, (bytes, bytearray)):
        connection_id = int.from_bytes(connection_id, "big")
    if isinstance(address, (bytes, bytearray)):
        address = int.from_bytes(address, "big")
    assert 0 <= connection_id < 1 << 160
    assert 0 <= address < 1 << 144
    assert 0 <= data < 1 << 64
    assert 0 <= length < 1 << 14
    flags = (2 if response else 0) | (1 if challenge else 0)
    return (connection_id << 224) | (address << 80) | (data << 16) | (length << 2) | flags


@dataclass(frozen=True)
class Key:
    ctag: int
    atag: int
    path: int
    bank: int
    row: int
    len3: int
    response: bool
    data: int


def hash_descriptor(descriptor, banks=8):
    connection_id = (descriptor >> 224) & ((1 << 160) - 1)
    address = (descriptor >> 80) & ((1 << 144) - 1)
    c32 = crc32c(connection_id.to_bytes(20, "big"))
    c16 = crc16_ccitt_false(address.to_bytes(18, "big"))
    path, bank, row = map_path(c32 & 0xFFFF, banks)
    length = (descriptor >> 2) & 0x3FFF
    return Key(
        ctag=(c32 >> 17) & 0x7FFF,
        atag=c16 & 0xFFF,
        path=path,
        bank=bank,
        row=row,
        len3=3 * length,
        response=bool((descriptor >> 1) & 1),
        data=(descriptor >> 16) & ((1 << 64) - 1),
    )


# ENTRY

@dataclass(frozen=True)
class Entry:
    ctag: int = 0
    atag: int = 0
    epoch: int = 0
    version: int = 0
    state: int = FREE
    credit: int = 0

    def pack(self):
        return (self.ctag << 49) | (self.atag << 37) | (self.epoch << 35) | (self.version << 27) \
            | (self.state << 24) | self.credit

    @classmethod
    def unpack(cls, word):
        return cls(
            ctag=(word >> 49) & 0x7FFF,
            atag=(word >> 37) & 0xFFF,
            epoch=(word >> 35) & 3,
            version=(word >> 27) & 0xFF,
            state=(word >> 24) & 7,
            credit=word & CREDIT_MAX,
        )

    @property
    def decoded_state(self):
        # Codes 5 to 7 are never written and read as FREE.
        return self.state if self.state <= VALIDATED else FREE

    @property
    def is_open(self):
        return self.decoded_state in (PENDING, CHALLENGED)

    @property
    def is_settled(self):
        return self.decoded_state in (BOUND, VALIDATED)


# REQUESTS AND RESULTS

@dataclass(frozen=True)
class Receive:
    pipe: int
    descriptor: int


@dataclass(frozen=True)
class Transmit:
    path: int
    length: int
    challenge_valid: bool = False
    challenge: int = 0


@dataclass(frozen=True)
class Verdict:
    verdict: int
    untracked: bool = False
    other_address: bool = False
    opened: bool = False
    validated: bool = False
    committed: bool = False
    state: int = FREE
    version: int = 0
    path: int = 0
    atag: int = 0
    credit: int = 0

    def pack(self):
        return (self.verdict & 3) | (self.untracked << 2) | (self.other_address << 3) | (self.opened << 4) \
            | (self.validated << 5) | (self.committed << 6) | ((self.state & 7) << 7) \
            | ((self.version & 0xFF) << 10) | ((self.path & 0x3FF) << 18) | ((self.atag & 0xFFF) << 28) \
            | ((self.credit & CREDIT_MAX) << 40)

    @classmethod
    def unpack(cls, word):
        return cls(
            verdict=word & 3,
            untracked=bool(word >> 2 & 1),
            other_address=bool(word >> 3 & 1),
            opened=bool(word >> 4 & 1),
            validated=bool(word >> 5 & 1),
            committed=bool(word >> 6 & 1),
            state=(word >> 7) & 7,
            version=(word >> 10) & 0xFF,
            path=(word >> 18) & 0x3FF,
            atag=(word >> 28) & 0xFFF,
            credit=(word >> 40) & CREDIT_MAX,
        )


@dataclass(frozen=True)
class ReceiveResult:
    pipe: int
    verdict: Verdict
    rtt_path: object = None         # path index when an RTT-reset event is raised

    @property
    def word(self):
        return self.verdict.pack()


@dataclass(frozen=True)
class TransmitResult:
    granted: bool
    retry: bool
    credit: int


@dataclass
class _Outcome:
    """Evaluation of one request against the base entry of its path."""
    request: object
    key: object
    contends: bool
    commits: bool
    new_entry: Entry
    result: object
    token: object = None            # challenge data stored by a transmit grant
    rtt: bool = False
    rule: int = 0


# MODEL

class Qmv:
    def __init__(self, banks=8, epoch_period=EPOCH_PERIOD_DEFAULT, merge=False, fix=False):
        if not 6 <= banks <= 10:
            raise ValueError("BANKS must be 6 to 10")
        self.banks = banks
        self.merge = merge or fix   # the second revision's merged commits
        self.fix = fix              # the third revision's counter 14, which takes R6 too
        self.capacity = capacity(banks)
        self.tokens = [0] * 1024
        self.reset()
        self.epoch_period = epoch_period

    # RESET, SWEEP, EPOCH

    def reset(self):
        """Core reset: sweep, counters cleared, configuration copy at its defaults."""
        self.epoch_period = EPOCH_PERIOD_DEFAULT
        self.counters = [0] * COUNTER_COUNT
        self.sweep()

    def sweep(self):
        # The token store is not swept; a token is only used while its entry is CHALLENGED.
        self.entries = [Entry() for _ in range(self.capacity)]
        self.epoch = 0
        self.epoch_cycles = 0
        self.priority_valid = False
        self.priority_path = 0
        self.priority_age = 0

    def fresh(self, entry):
        if entry.decoded_state == FREE:
            return False
        return entry.epoch in (self.epoch, (self.epoch - 1) % 4)

    def entry(self, path):
        return self.entries[path]

    def set_entry(self, path, entry):
        self.entries[path] = entry

    def bank_row(self, path):
        return path % self.banks, path // self.banks

    def _advance_epoch(self):
        if self.epoch_period == 0:
            return
        if self.epoch_cycles >= self.epoch_period - 1:
            self.epoch_cycles = 0
            self.epoch = (self.epoch + 1) % 4
        else:
            self.epoch_cycles += 1

    def _count(self, index, amount=1):
        self.counters[index] = (self.counters[index] + amount) & 0xFFFFFFFF

    def add_conflict_stalls(self, stalls):
        """Conflict stalls arise at AR, below this model's level; a trace replay feeds them in."""
        self._count(C_CONFLICT_STALLS, stalls)

    # RULES

    def _commit(self, entry, **changes):
        return Entry(**{**entry.__dict__, **changes, "version": (entry.version + 1) % 256, "epoch": self.epoch})

    def _receive(self, request, base):
        key = hash_descriptor(request.descriptor, self.banks)
        state = base.decoded_state
        fresh = self.fresh(base)
        new_entry = base
        commits = False
        flags = {}
        rtt = False

        if state == FREE or (key.ctag != base.ctag and not fresh):
            rule = 1
            new_entry = Entry(ctag=key.ctag, atag=key.atag, epoch=self.epoch,
                              version=(base.version + 1) % 256, state=BOUND, credit=0)
            commits = True
            verdict = FORWARD
        elif key.ctag != base.ctag:
            rule = 2
            verdict = FORWARD
            flags["untracked"] = True
        elif key.atag == base.atag and base.is_settled:
            rule = 3
            verdict = FORWARD
            if base.epoch != self.epoch:
                new_entry = self._commit(base)
                commits = True
        elif key.atag == base.atag:
            rule = 4
            credit = min(base.credit + key.len3, CREDIT_MAX)
            if key.response and state == CHALLENGED and key.data == self.tokens[key.path]:
                new_entry = self._commit(base, credit=credit, state=VALIDATED)
                verdict = FORWARD
                flags["validated"] = True
                rtt = True
            else:
                new_entry = self._commit(base, credit=credit)
                verdict = DROP if key.response else HOLD
            commits = True
        elif base.is_settled or not fresh:
            rule = 5 if base.is_settled else 7
            new_entry = self._commit(base, atag=key.atag, state=PENDING, credit=min(key.len3, CREDIT_MAX))
            commits = True
            verdict = HOLD
            flags["opened"] = True
        else:
            rule = 6
            verdict = FORWARD
            flags["other_address"] = True

        shown = new_entry if commits else base
        result = Verdict(verdict=verdict, committed=commits, state=shown.state, version=shown.version,
                         path=key.path, atag=key.atag, credit=shown.credit, **flags)
        return _Outcome(request, key, contends=commits, commits=commits, new_entry=new_entry,
                        result=ReceiveResult(request.pipe, result, key.path if rtt else None), rtt=rtt, rule=rule)

    def _transmit(self, request, base):
        if base.is_open:
            if base.credit >= request.length:
                changes = {"credit": base.credit - request.length}
                if request.challenge_valid:
                    changes["state"] = CHALLENGED
                # A transmit commit keeps the entry's epoch.
                new_entry = Entry(**{**base.__dict__, **changes, "version": (base.version + 1) % 256})
                return _Outcome(request, None, contends=True, commits=True, new_entry=new_entry,
                                result=TransmitResult(True, False, new_entry.credit),
                                token=request.challenge if request.challenge_valid else None)
            return _Outcome(request, None, contends=True, commits=False, new_entry=base,
                            result=TransmitResult(False, False, base.credit))
        return _Outcome(request, None, contends=False, commits=False, new_entry=base,
                        result=TransmitResult(True, False, base.credit))

    @staticmethod
    def _merges(first, second):
        """Pipe 1 joins pipe 0's commit when both carry the same tags and pipe 0 leaves the
        entry PENDING or CHALLENGED (R4 without validation, R5, R7)."""
        return isinstance(first.request, Receive) and first.request.pipe == 0 \
            and isinstance(second.request, Receive) and second.request.pipe == 1 \
            and (first.key.ctag, first.key.atag) == (second.key.ctag, second.key.atag) \
            and first.new_entry.is_open

    def _merge(self, first, second):
        # Pipe 1 is applied to the entry as pipe 0 left it, and the version advances once.
        written = first.new_entry
        applied = self._receive(second.request, written)
        merged = written
        if applied.commits:
            merged = Entry(**{**applied.new_entry.__dict__, "version": written.version})
        first.new_entry = merged
        verdict = applied.result.verdict
        second.result = ReceiveResult(second.request.pipe, Verdict(**{
            **verdict.__dict__, "state": merged.state, "version": merged.version, "credit": merged.credit}),
            applied.result.rtt_path)
        second.rtt = applied.rtt
        second.commits = False

    def _retry(self, outcome, base):
        if isinstance(outcome.request, Transmit):
            outcome.result = TransmitResult(False, True, base.credit)
        else:
            key = outcome.key
            outcome.result = ReceiveResult(outcome.request.pipe, Verdict(
                verdict=RETRY, state=base.state, version=base.version, path=key.path, atag=key.atag,
                credit=base.credit))
            outcome.rtt = False
        outcome.commits = False
        outcome.token = None

    # ONE CM CYCLE

    def cycle(self, requests=()):
        """Process the requests that reach CM in one cycle; results come back in the given order."""
        requests = list(requests)
        sources = [PIPE0 if isinstance(r, Receive) and r.pipe == 0 else PIPE1 if isinstance(r, Receive)
                   else TRANSMIT for r in requests]
        if len(set(sources)) != len(sources):
            raise ValueError("at most one request per requester reaches CM in a cycle")

        results = [None] * len(requests)
        by_path = {}
        priority_seen = False
        for index, request in enumerate(requests):
            if isinstance(request, Transmit):
                if not 0 <= request.path < 1024:
                    raise ValueError("transmit path is 10 bits")
                if request.path >= self.capacity:
                    results[index] = TransmitResult(False, False, 0)
                    self._count(C_TX_DENIALS)
                    continue
                path = request.path
                if self.priority_valid and path == self.priority_path:
                    priority_seen = True
            else:
                path = hash_descriptor(request.descriptor, self.banks).path
            by_path.setdefault(path, []).append((index, request))

        token_writes = {}
        priority_event = None
        for path, group in by_path.items():
            base = self.entries[path]
            transmit_first = self.priority_valid and path == self.priority_path
            group.sort(key=lambda item: self._rank(item[1], transmit_first))
            committed = None
            for index, request in group:
                if isinstance(request, Transmit):
                    outcome = self._transmit(request, base)
                else:
                    outcome = self._receive(request, base)
                if outcome.contends and committed is not None and self.merge and self._merges(committed, outcome):
                    self._merge(committed, outcome)
                elif outcome.contends and committed is not None:
                    self._retry(outcome, base)
                elif outcome.commits:
                    committed = outcome
                results[index] = outcome
            if committed is not None:
                self.entries[path] = committed.new_entry
                if committed.token is not None:
                    token_writes[path] = committed.token
            for index, request in group:
                if isinstance(request, Transmit):
                    outcome = results[index]
                    if outcome.result.retry:
                        priority_event = ("set", path)
                    elif self.priority_valid and path == self.priority_path:
                        priority_event = ("clear", path)

        # Tokens are written after every same-cycle compare, so a pipe sees the old token.
        for path, token in token_writes.items():
            self.tokens[path] = token

        final = []
        for result in results:
            if isinstance(result, _Outcome):
                self._count_outcome(result)
                final.append(result.result)
            else:
                final.append(result)

        self._update_priority(priority_event, priority_seen)
        self._advance_epoch()
        return final

    @staticmethod
    def _rank(request, transmit_first):
        if isinstance(request, Transmit):
            return -1 if transmit_first else 2
        return request.pipe

    def _update_priority(self, event, seen):
        if event is not None and event[0] == "set" and not self.priority_valid:
            self.priority_valid = True
            self.priority_path = event[1]
            self.priority_age = 0
            return
        if event is not None and event[0] == "clear":
            self.priority_valid = False
            return
        if self.priority_valid:
            if seen:
                self.priority_age = 0
            elif self.priority_age >= PRIORITY_TIMEOUT - 1:
                self.priority_valid = False
            else:
                self.priority_age += 1

    def _count_outcome(self, outcome):
        result = outcome.result
        if isinstance(result, TransmitResult):
            if result.retry:
                self._count(C_TX_RETRIES)
            elif result.granted:
                self._count(C_TX_GRANTS)
            else:
                self._count(C_TX_DENIALS)
            return
        verdict = result.verdict
        self._count((C_P0_FORWARD if result.pipe == 0 else C_P1_FORWARD) + verdict.verdict)
        if verdict.opened:
            self._count(C_OPENED)
        if verdict.validated:
            self._count(C_VALIDATED)
        if verdict.untracked or (self.fix and verdict.other_address):
            self._count(C_UNTRACKED)
