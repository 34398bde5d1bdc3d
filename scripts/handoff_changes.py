import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDSII records that carry the dates of writing: BGNLIB and BGNSTR.
DATED_RECORDS = (0x01, 0x05)


def gds_digest(path):
    """The GDS's records with the dates of BGNLIB and BGNSTR left out."""
    data = path.read_bytes()
    digest = hashlib.sha256()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{path}: a record is cut off at byte {position}")
        length = struct.unpack_from(">H", data, position)[0]
        if length < 4:
            if data[position:].strip(b"\0"):
                sys.exit(f"{path}: a record of length {length} at byte {position}")
            break
        if position + length > len(data):
            sys.exit(f"{path}: the record at byte {position} runs past the end")
        if data[position + 2] in DATED_RECORDS:
            digest.update(data[position:position + 4])
        else:
            digest.update(data[position:position + length])
        position += length
    return digest.hexdigest()


def content_digest(path):
    """SPEF without its *DATE line, GDS without its dates, other files whole."""
    if path.suffix == ".gds":
        return gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if path.suffix == ".spef" and line.startswith(b"*DATE"):
                continue
            digest.update(line)
    return digest.hexdigest()


def set_digests(folder):
    files = sorted(path for path in Path(folder).glob("*/*") if path.is_file())
    if not files:
        sys.exit(f"{folder} holds no hand-off files")
    return {str(path.relative_to(folder)): content_digest(path) for path in files}


def read_digests(path):
    digests = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"{path}:{number}: not a digest line: {line.rstrip()}")
            digests[fields[1]] = fields[0]
    if not digests:
        sys.exit(f"{path} holds no digests")
    return digests


def main():
    parser = argparse.ArgumentParser(
        description="Files of a hand-off set against an earlier release's, by content digest.")
    parser.add_argument("--write", metavar="SET", help="print the content digests of a hand-off set")
    parser.add_argument("--before", help="an earlier release's content digests")
    parser.add_argument("--after", metavar="SET", help="the hand-off set to compare")
    args = parser.parse_args()

    if args.write:
        for name, digest in set_digests(args.write).items():
            print(f"{digest}  {name}")
        return
    if not args.before or not args.after:
        parser.error("give --write SET, or --before and --after")

    before = read_digests(args.before)
    after = set_digests(args.after)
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
