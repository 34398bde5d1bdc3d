import argparse
import sys


def read_sums(path):
    sums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"{path}:{number}: not a checksum line: {line.rstrip()}")
            sums[fields[1]] = fields[0]
    if not sums:
        sys.exit(f"{path} holds no checksums")
    return sums


def main():
    parser = argparse.ArgumentParser(description="Files of a hand-off set against an earlier release's, by checksum.")
    parser.add_argument("--before", required=True, help="the earlier release's SHA256SUMS")
    parser.add_argument("--after", required=True, help="this set's SHA256SUMS")
    args = parser.parse_args()
    before = read_sums(args.before)
    after = read_sums(args.after)

    counts = {"changed": 0, "same": 0, "new": 0, "gone": 0}
    print(f"{'file':36} {'state':8} {'before':16} {'after':16}")
    for name in sorted(set(before) | set(after)):
        if name not in before:
            state = "new"
        elif name not in after:
            state = "gone"
        elif before[name] == after[name]:
            state = "same"
        else:
            state = "changed"
        counts[state] += 1
        print(f"{name:36} {state:8} {before.get(name, '-')[:16]:16} {after.get(name, '-')[:16]:16}")
    print(", ".join(f"{count} {state}" for state, count in counts.items()))


if __name__ == "__main__":
    main()
