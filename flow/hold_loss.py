"""Hold lost from the global-route estimate to the extracted layout, endpoint by endpoint.

Usage: hold_loss.py ESTIMATED.tsv EXTRACTED.tsv

Both files are hold tables that flow/sta.tcl writes (HOLD_TABLE), the first on the
global-route database with its estimated wires, the second on the final database with
extracted ones, each for the endpoints under the same limit. The endpoints in both are
compared by kind (scan hop or other): count, the largest and the 1% and 5% worst losses,
and the median. Either file missing, empty or with a line that does not parse stops the
script with an error.
"""
import statistics
import sys


def read(path):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 7:
                sys.exit(f"hold loss: {path}:{number} does not parse: {line!r}")
            found[parts[6]] = (parts[1], float(parts[2]))
    if not found:
        sys.exit(f"hold loss: {path} has no endpoint")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimated, extracted = read(sys.argv[1]), read(sys.argv[2])
    common = sorted(set(estimated) & set(extracted))
    if not common:
        sys.exit("hold loss: no endpoint is in both tables")
    print(f"{len(common)} endpoints in both tables ({len(estimated)} estimated, {len(extracted)} extracted)")
    print(f"{'kind':<10} {'endpoints':>9} {'largest':>8} {'1%':>6} {'5%':>6} {'median':>7}  (ps lost, estimate less extracted)")
    for label, test in (("scan hop", lambda kind: kind == "scan hop"), ("other", lambda kind: kind != "scan hop")):
        losses = sorted((estimated[end][1] - extracted[end][1] for end in common if test(extracted[end][0])),
                        reverse=True)
        if not losses:
            print(f"{label:<10} {0:>9}")
            continue
        print(f"{label:<10} {len(losses):>9} {losses[0]:>8.1f} {losses[len(losses) // 100]:>6.1f} "
              f"{losses[len(losses) // 20]:>6.1f} {statistics.median(losses):>7.1f}")


if __name__ == "__main__":
    main()
