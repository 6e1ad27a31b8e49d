#!/usr/bin/env python3
import argparse
import pathlib
import sys

from port_trace import CORE_FIELDS, RING_FIELDS, records

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import qmv_ref  # noqa: E402

VERDICTS = ["FORWARD", "HOLD", "DROP", "RETRY"]
INPUTS = {"rst_core_n", "rx0_valid", "rx0_desc", "rx1_valid", "rx1_desc", "vd0_ready", "vd1_ready",
          "tx_req_valid", "tx_req_path", "tx_req_len", "tx_req_chal_valid", "tx_req_chal",
          "rst_ring_n", "ring_in_valid", "ring_in_data"}
COUNTER_NAMES = ["p0 FORWARD", "p0 HOLD", "p0 DROP", "p0 RETRY", "p1 FORWARD", "p1 HOLD", "p1 DROP", "p1 RETRY",
                 "paths opened", "paths validated", "transmit grants", "transmit denials", "transmit retries",
                 "conflict stalls", "untracked"]


# TRACE ITEMS

def field(record, name):
    fields = CORE_FIELDS if record[0] == "C" else RING_FIELDS
    return record[2 + fields.index(name)]


def number(text):
    return int(text, 16)


def verdict_text(word):
    flags = [name for bit, name in ((2, "untracked"), (3, "other"), (4, "opened"), (5, "validated"),
                                    (6, "committed")) if word >> bit & 1]
    return (f"{VERDICTS[word & 3]}{' ' if flags else ''}{' '.join(flags)} "
            f"{qmv_ref.STATE_NAMES.get(word >> 7 & 7, 'state?')} v{word >> 10 & 0xFF} credit {word >> 40}")


class Items:
    """Transfers of one trace: descriptors, verdicts, transmit requests, grants and RTT events."""

    def __init__(self, trace):
        self.trace = trace
        self.core = [(position, record) for position, record in enumerate(trace) if record[0] == "C"]
        self.descriptors = ([], [])
        self.verdicts = ([], [])
        self.requests = []
        self.grants = []
        self.events = []
        appear = [None, None]
        for position, record in self.core:
            cycle = int(record[1])
            for pipe in (0, 1):
                if field(record, f"rx{pipe}_valid") == "1" and field(record, f"rx{pipe}_ready") == "1":
                    self.descriptors[pipe].append(field(record, f"rx{pipe}_desc"))
                if field(record, f"vd{pipe}_valid") == "1":
                    if appear[pipe] is None:
                        appear[pipe] = cycle
                    if field(record, f"vd{pipe}_ready") == "1":
                        self.verdicts[pipe].append({"appear": appear[pipe], "cycle": cycle, "position": position,
                                                    "word": number(field(record, f"vd{pipe}_data"))})
                        appear[pipe] = None
            if field(record, "tx_req_valid") == "1" and field(record, "tx_req_ready") == "1":
                self.requests.append(number(field(record, "tx_req_path")))
            if field(record, "tx_gnt_valid") == "1":
                self.grants.append({"cycle": cycle, "position": position,
                                    "word": (field(record, "tx_gnt"), field(record, "tx_gnt_retry"),
                                             number(field(record, "tx_gnt_credit")))})
            rtt = field(record, "rtt_valid")
            if rtt not in ("0", "x"):
                for lane in (0, 1):
                    if number(rtt) >> lane & 1:
                        path = number(field(record, "rtt_path")) >> (10 * lane) & 0x3FF
                        self.events.append((cycle, lane, path))

    def counters_before(self, position, other_address_counted=False):
        """Counter values from the verdicts and grants that left before a trace position."""
        counts = [0] * 15
        for pipe in (0, 1):
            for item in self.verdicts[pipe]:
                if item["position"] < position:
                    word = item["word"]
                    counts[4 * pipe + (word & 3)] += 1
                    counts[8] += word >> 4 & 1
                    counts[9] += word >> 5 & 1
                    counts[14] += word >> 2 & 1
                    if other_address_counted:
                        counts[14] += word >> 3 & 1
        for item in self.grants:
            if item["position"] < position:
                granted, retry, _ = item["word"]
                counts[10 if granted == "1" else 12 if retry == "1" else 11] += 1
        return counts


def ctag_of(descriptor):
    cid = int(descriptor, 16) >> 224
    return qmv_ref.crc32c(cid.to_bytes(20, "big")) >> 17


# COMPARISON

class Comparison:
    def __init__(self, base, merge, raw, third=False):
        self.third = third
        self.older, self.newer = ("second", "third") if third else ("base", "second")
        self.no_cause = "the third revision changes no verdict, grant or event" if third \
            else "no merge on the path before it"
        self.base = Items(base)
        self.merge = Items(merge)
        self.raw = Items(raw) if raw else None
        self.merges = []
        self.unexplained = []
        self.explained = {}
        self.explained_items = set()

    def unexplain(self, text):
        self.unexplained.append(text)

    def explain(self, kind, text):
        self.explained.setdefault(kind, []).append(text)

    def merge_before(self, path, cm):
        found = None
        for merge in self.merges:
            if merge["path"] == path and merge["cm"] < cm:
                found = merge
        return found

    def find_merges(self):
        base, merge = self.base.verdicts, self.merge.verdicts
        for pipe in (0, 1):
            if len(base[pipe]) != len(merge[pipe]):
                self.unexplain(f"pipe {pipe}: {len(base[pipe])} verdicts in the {self.older} revision, "
                               f"{len(merge[pipe])} in the {self.newer}")
        self.first_of = {item["appear"]: index for index, item in enumerate(merge[0])}
        for index, (old, new) in enumerate(zip(base[1], merge[1])):
            if old["appear"] != new["appear"] or old["word"] & 3 != 3:
                continue
            first = self.first_of.get(new["appear"])
            if first is None:
                continue
            if new["word"] & 3 == 3:
                continue
            word0 = merge[0][first]["word"]
            word1 = new["word"]
            path = word1 >> 18 & 0x3FF
            atag = word1 >> 28 & 0xFFF
            same_path = word0 >> 18 & 0x3FF == path
            same_atag = word0 >> 28 & 0xFFF == atag
            committed = bool(word0 >> 6 & 1)
            ctags = None
            if self.raw:
                ctags = (ctag_of(self.raw.descriptors[0][first]), ctag_of(self.raw.descriptors[1][index]))
            if not (same_path and same_atag and committed and ctags and ctags[0] == ctags[1]):
                continue
            self.merges.append({"number": len(self.merges) + 1, "cm": new["appear"] - 3, "path": path,
                                "atag": atag, "ctag": ctags[0], "pipe0": word0, "index": index,
                                "base": old["word"], "merged": word1})

    def check_verdicts(self):
        merged_index = {merge["index"]: merge for merge in self.merges}
        for pipe in (0, 1):
            for index, (old, new) in enumerate(zip(self.base.verdicts[pipe], self.merge.verdicts[pipe])):
                if old["word"] == new["word"] and old["appear"] == new["appear"] and old["cycle"] == new["cycle"]:
                    continue
                where = f"pipe {pipe} verdict {index} at cycle {new['cycle']}"
                if old["appear"] != new["appear"] or old["cycle"] != new["cycle"]:
                    self.unexplain(f"{where}: leaves at cycle {old['cycle']} in the {self.older} revision")
                    continue
                path = new["word"] >> 18 & 0x3FF
                if pipe == 1 and index in merged_index:
                    merge = merged_index[index]
                    self.explained_items.add(("verdict", pipe, index))
                    self.explain("merge", f"{where}: {verdict_text(old['word'])} -> {verdict_text(new['word'])}, "
                                          f"merge {merge['number']}")
                    continue
                earlier = self.merge_before(path, new["appear"] - 3)
                if earlier:
                    self.explained_items.add(("verdict", pipe, index))
                    self.explain("path", f"{where} on path {path}: {verdict_text(old['word'])} -> "
                                         f"{verdict_text(new['word'])}, after merge {earlier['number']}")
                else:
                    self.unexplain(f"{where} on path {path}: {verdict_text(old['word'])} -> "
                                   f"{verdict_text(new['word'])}, {self.no_cause}")

    def check_grants(self):
        old_grants, new_grants = self.base.grants, self.merge.grants
        if len(old_grants) != len(new_grants) or self.base.requests != self.merge.requests:
            self.unexplain(f"transmit: {len(old_grants)} grants in the {self.older} revision, "
                           f"{len(new_grants)} in the {self.newer}")
        for index, (old, new) in enumerate(zip(old_grants, new_grants)):
            if old == new:
                continue
            path = self.merge.requests[index] if index < len(self.merge.requests) else -1
            where = f"grant {index} at cycle {new['cycle']} on path {path}"
            if old["cycle"] != new["cycle"]:
                self.unexplain(f"{where}: at cycle {old['cycle']} in the {self.older} revision")
                continue
            earlier = self.merge_before(path, new["cycle"] - 4)
            text = f"{where}: gnt/retry/credit {'/'.join(map(str, old['word']))} -> {'/'.join(map(str, new['word']))}"
            if earlier:
                self.explained_items.add(("grant", index))
                self.explain("path", f"{text}, after merge {earlier['number']}")
            else:
                self.unexplain(f"{text}, {self.no_cause}")

    def check_events(self):
        old_events, new_events = set(self.base.events), set(self.merge.events)
        by_cm = {(merge["cm"], merge["path"]): merge for merge in self.merges}
        for cycle, lane, path in sorted(new_events ^ old_events):
            newer = (cycle, lane, path) in new_events
            side = f"{self.newer if newer else self.older} revision only"
            where = f"RTT-reset event lane {lane} at cycle {cycle} path {path} ({side})"
            merge = by_cm.get((cycle - 2, path))
            if lane == 1 and merge and merge["merged"] >> 5 & 1 and newer:
                self.explained_items.add(("event", cycle, lane, path))
                self.explain("merge", f"{where}: validated by merge {merge['number']}")
                continue
            earlier = self.merge_before(path, cycle - 2)
            if earlier:
                self.explained_items.add(("event", cycle, lane, path))
                self.explain("path", f"{where}: after merge {earlier['number']}")
            else:
                self.unexplain(f"{where}: {self.no_cause}")

    def check_records(self):
        base, merge = self.base.trace, self.merge.trace
        if len(base) != len(merge):
            self.unexplain(f"{len(base)} records in the {self.older} revision, {len(merge)} in the {self.newer}")
        self.differing = 0
        for position, (old, new) in enumerate(zip(base, merge)):
            if old == new:
                continue
            self.differing += 1
            if old[:2] != new[:2]:
                self.unexplain(f"record {position}: {old[:2]} against {new[:2]}")
                return
            fields = CORE_FIELDS if old[0] == "C" else RING_FIELDS
            for name, a, b in zip(fields, old[2:], new[2:]):
                if a != b:
                    self.check_field(position, old[0], int(old[1]), name, a, b)

    def check_field(self, position, domain, cycle, name, old, new):
        where = f"{'clk_core' if domain == 'C' else 'clk_ring'} cycle {cycle}: {name}"
        if name in INPUTS:
            self.unexplain(f"{where} is an input and differs ({old} -> {new})")
        elif name == "rtt_valid":
            return
        elif name == "rtt_path":
            lanes = [number(field(trace[position], "rtt_valid")) for trace in (self.base.trace, self.merge.trace)]
            for lane in (0, 1):
                shown = (lanes[0] | lanes[1]) >> lane & 1
                if not shown and (number(old) ^ number(new)) >> (10 * lane) & 0x3FF:
                    key = self.last_event(cycle, lane, number(old), number(new))
                    self.check_held(f"{where} lane {lane} while rtt_valid is low", old, new, key)
        elif name in ("vd0_data", "vd1_data", "tx_gnt", "tx_gnt_retry", "tx_gnt_credit"):
            valid = {"vd0_data": "vd0_valid", "vd1_data": "vd1_valid"}.get(name, "tx_gnt_valid")
            if field(self.merge.trace[position], valid) == "1" and field(self.base.trace[position], valid) == "1":
                return
            if name.startswith("vd"):
                key = self.last_verdict(cycle, int(name[2]), number(old), number(new))
            else:
                key = self.last_grant(cycle, name, old, new)
            self.check_held(f"{where} while {valid} is low", old, new, key)
        elif name == "ring_out_data":
            self.check_counter(position, where, old, new)
        else:
            self.unexplain(f"{where} differs ({old} -> {new})")

    # An output register keeps the last item while its valid is low. Such a difference is
    # explained when each revision holds its own last item and that item's difference is.
    def check_held(self, where, old, new, key):
        if key in self.explained_items:
            self.explain("held", f"{where}: {old} -> {new}, held from the {key[0]} above")
        else:
            self.unexplain(f"{where}: {old} -> {new}, not held from an explained {key[0] if key else 'item'}")

    def last_verdict(self, cycle, pipe, old, new):
        for index in range(min(len(self.base.verdicts[pipe]), len(self.merge.verdicts[pipe])) - 1, -1, -1):
            held = (self.base.verdicts[pipe][index], self.merge.verdicts[pipe][index])
            if held[1]["cycle"] < cycle:
                if (held[0]["word"], held[1]["word"]) == (old, new):
                    return ("verdict", pipe, index)
                return None
        return None

    def last_grant(self, cycle, name, old, new):
        slot = {"tx_gnt": 0, "tx_gnt_retry": 1, "tx_gnt_credit": 2}[name]
        for index in range(min(len(self.base.grants), len(self.merge.grants)) - 1, -1, -1):
            held = (self.base.grants[index], self.merge.grants[index])
            if held[1]["cycle"] < cycle:
                values = [str(item["word"][slot]) if slot < 2 else item["word"][slot] for item in held]
                if values == ([old, new] if slot < 2 else [number(old), number(new)]):
                    return ("grant", index)
                return None
        return None

    def last_event(self, cycle, lane, old, new):
        paths = (old >> (10 * lane) & 0x3FF, new >> (10 * lane) & 0x3FF)
        lasts = []
        for items, path in zip((self.base, self.merge), paths):
            earlier = [event for event in items.events if event[1] == lane and event[0] < cycle]
            if (earlier[-1][2] if earlier else 0) != path:
                return None
            lasts += earlier[-1:]
        for event in lasts:
            if ("event",) + event in self.explained_items:
                return ("event",) + event
        return None

    def check_counter(self, position, where, old, new):
        old_word, new_word = number(old), number(new)
        address = new_word >> 32 & 0xFF
        if new_word >> 46 != 3 or old_word >> 32 != new_word >> 32 or not 0x10 <= address <= 0x1E:
            self.unexplain(f"{where}: ring word {old} -> {new} is not a counter reply")
            return
        counter = address - 0x10
        seen = (new_word - old_word) & 0xFFFF_FFFF
        counted = (self.merge.counters_before(position, self.third)[counter]
                   - self.base.counters_before(position)[counter]) & 0xFFFF_FFFF
        change = seen - (1 << 32) if seen >> 31 else seen
        name = "untracked and other-address" if self.third and counter == 14 else COUNTER_NAMES[counter]
        text = f"{where}: counter {counter} ({name}) {old_word & 0xFFFF_FFFF} -> " \
               f"{new_word & 0xFFFF_FFFF}"
        if self.third and counter == 14 and seen == counted:
            self.explain("counter", f"{text}, {change:+d} as the other-address verdicts above")
        elif not self.third and counter != 13 and seen == counted:
            self.explain("counter", f"{text}, {change:+d} as the verdicts and grants above")
        else:
            self.unexplain(f"{text}, but the verdicts and grants above change it by {counted}")

    # No verdict may differ between the second and third revisions, so no merge is looked for.
    def run(self):
        if not self.third:
            self.find_merges()
        self.check_verdicts()
        self.check_grants()
        self.check_events()
        self.check_records()
        return not self.unexplained


# REPORT

def report(name, paths, comparison, limit):
    lines = [f"Revision comparison: {name}", ""]
    lines += [f"  {comparison.older + ' revision':<17}{paths[0]}", f"  {comparison.newer + ' revision':<17}{paths[1]}"]
    core = sum(1 for record in comparison.base.trace if record[0] == "C")
    ring = len(comparison.base.trace) - core
    lines += [f"  records          {len(comparison.base.trace)} ({core} clk_core, {ring} clk_ring)",
              f"  differing        {comparison.differing}"]
    if comparison.third:
        other = sum(item["word"] >> 3 & 1 for pipe in (0, 1) for item in comparison.merge.verdicts[pipe])
        lines += [f"  other address    {other} verdicts (R6, counted by counter 14 in the third revision)", ""]
    else:
        lines += [f"  merges           {len(comparison.merges)} (RETRY in the base revision, merged in the second)", ""]
    if comparison.merges:
        lines.append("  merge  CM cycle  path  ctag    atag   pipe 0 verdict                           "
                     "pipe 1 base -> second revision")
        for merge in comparison.merges[:limit]:
            lines.append(f"  {merge['number']:5d}  {merge['cm']:8d}  {merge['path']:4d}  0x{merge['ctag']:04x}  "
                         f"0x{merge['atag']:03x}  {verdict_text(merge['pipe0']):<40} "
                         f"{VERDICTS[merge['base'] & 3]} -> {verdict_text(merge['merged'])}")
        if len(comparison.merges) > limit:
            lines.append(f"  ... {len(comparison.merges) - limit} more")
        lines.append("")
    titles = {"merge": "Explained by a merge in the same cycle",
              "path": "Explained by an earlier merge on the same path",
              "held": "Outputs held while their valid is low, explained by the item they hold",
              "counter": "Counter replies, explained by the verdicts and grants above"}
    if comparison.third:
        titles["counter"] = "Counter 14 replies, explained by the other-address verdicts above"
    for kind in ("merge", "path", "held", "counter"):
        entries = comparison.explained.get(kind, [])
        if entries:
            lines.append(f"  {titles[kind]}: {len(entries)}")
            lines += [f"    {entry}" for entry in entries[:limit]]
            if len(entries) > limit:
                lines.append(f"    ... {len(entries) - limit} more")
            lines.append("")
    if comparison.unexplained:
        lines.append(f"  Unexplained: {len(comparison.unexplained)}")
        lines += [f"    {entry}" for entry in comparison.unexplained[:limit]]
        if len(comparison.unexplained) > limit:
            lines.append(f"    ... {len(comparison.unexplained) - limit} more")
        lines.append("")
        cause = "an other-address verdict" if comparison.third else "a merge"
        lines.append(f"REVISIONS DIFFER {name}: {len(comparison.unexplained)} differences without {cause}")
    elif comparison.differing and comparison.third:
        lines.append(f"REVISIONS EXPLAINED {name}: {comparison.differing} records differ, "
                     f"all counter 14 replies after other-address verdicts")
    elif comparison.differing:
        lines.append(f"REVISIONS EXPLAINED {name}: {comparison.differing} records differ, "
                     f"all after {len(comparison.merges)} merges")
    else:
        lines.append(f"REVISIONS MATCH {name}: {len(comparison.base.trace)} records")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of two revisions.")
    parser.add_argument("name", help="workload name for the report")
    parser.add_argument("base", help="packed trace of the base revision, or the second with --third")
    parser.add_argument("merge", help="packed trace of the second revision, or the third with --third")
    parser.add_argument("--third", action="store_true", help="the traces are of the second and third revisions")
    parser.add_argument("--raw", help="unpacked trace of either revision, for the connection tags")
    parser.add_argument("--limit", type=int, default=8, help="lines listed in each section")
    parser.add_argument("--report", help="file that the report is appended to")
    args = parser.parse_args()
    comparison = Comparison(records(args.base), records(args.merge), records_raw(args.raw) if args.raw else None,
                            args.third)
    passed = comparison.run()
    text = report(args.name, (args.base, args.merge), comparison, args.limit)
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "a") as out:
            out.write(text + "\n")
    return 0 if passed else 1


def records_raw(path):
    numbered = []
    counts = {"C": 0, "R": 0}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words:
                numbered.append([words[0], str(counts[words[0]])] + words[1:])
                counts[words[0]] += 1
    return numbered


if __name__ == "__main__":
    sys.exit(main())
