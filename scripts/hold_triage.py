"""Hold endpoints of a routed top by class, and the difference between two readings of their slack.

Reads tab-separated files of endpoint, startpoint and hold slack in ps (tools/hold_endpoints.tcl writes them),
sorts the endpoints into classes and prints, for each class, how many lie under each margin. Given a second
file, it also prints the per-endpoint difference between the two readings, by class.

    python3 scripts/hold_triage.py --margin 20 A.tsv [B.tsv]
"""
import argparse
import sys

PARTITIONS = ("u_bank0/", "u_bank1/", "u_bank2/", "u_bank3/", "u_fabric/")


def on_partition(pin):
    return pin.startswith(PARTITIONS)


def classify(end, start):
    """Shift paths end on a scan input; partition ports are the pins of a hardened block."""
    if end.endswith("/SI") or "scan_in" in end:
        return "shift"
    if on_partition(end) and on_partition(start):
        return "partition to partition"
    if on_partition(end):
        return "top to partition"
    if on_partition(start):
        return "partition to top"
    if "/" not in end:
        return "output port"
    return "top register"


def read(path):
    endpoints = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected endpoint, startpoint and slack, found {line!r}")
            try:
                slack = float(fields[2])
            except ValueError:
                sys.exit(f"{path}:{number}: slack {fields[2]!r} is not a number")
            endpoints[fields[0]] = (fields[1], slack)
    if not endpoints:
        sys.exit(f"{path}: no endpoint")
    return endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--margin", type=float, action="append", required=True, help="hold margin in ps")
    parser.add_argument("first")
    parser.add_argument("second", nargs="?")
    args = parser.parse_args()
    files = [args.first] + ([args.second] if args.second else [])
    readings = [read(path) for path in files]
    classes = sorted({classify(end, start) for reading in readings for end, (start, _) in reading.items()})
    for path, reading in zip(files, readings):
        print(f"{path}: {len(reading)} endpoints, worst {min(s for _, s in reading.values()):.1f} ps")
        print(f"  {'class':24s}" + "".join(f" {'< ' + format(m, 'g') + ' ps':>10s}" for m in [0] + args.margin))
        for name in classes:
            counts = [sum(1 for end, (start, slack) in reading.items()
                          if classify(end, start) == name and slack < margin) for margin in [0] + args.margin]
            print(f"  {name:24s}" + "".join(f" {count:10d}" for count in counts))
    if len(readings) == 2:
        first, second = readings
        print(f"difference {files[1]} less {files[0]}, on endpoints under {max(args.margin):g} ps in either")
        print(f"  {'class':24s} {'count':>6s} {'min':>7s} {'median':>7s} {'max':>7s}")
        for name in classes:
            differences = sorted(second[end][1] - first[end][1] for end in first
                                 if end in second and classify(end, first[end][0]) == name
                                 and min(first[end][1], second[end][1]) < max(args.margin))
            if differences:
                print(f"  {name:24s} {len(differences):6d} {differences[0]:7.1f} "
                      f"{differences[len(differences) // 2]:7.1f} {differences[-1]:7.1f}")


if __name__ == "__main__":
    main()
