"""Nets whose wires differ between two wire digests (scripts/wire_digest.tcl).

Usage: wire_changes.py BASE_DIGEST ECO_DIGEST [NAMED_LIST ...]
Prints the count of nets in both digests whose wires differ, the count of nets only in the ECO's,
and, for each list of net names given (one name per line), how many of the changed nets it holds.
A line that does not parse stops the script.
"""
import sys


def read_digest(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            plain = len(fields) == 2 and fields[1] == "none"
            digest = (len(fields) == 3 and fields[1].isdigit() and len(fields[2]) == 32
                      and all(c in "0123456789abcdef" for c in fields[2].lower()))
            if not (plain or digest):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            nets[fields[0]] = " ".join(fields[1:])
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    base = read_digest(sys.argv[1])
    eco = read_digest(sys.argv[2])
    changed = {name for name in base if name in eco and base[name] != eco[name]}
    print(f"changed {len(changed)}")
    print(f"new {len([name for name in eco if name not in base])}")
    for path in sys.argv[3:]:
        with open(path) as handle:
            names = {line.strip() for line in handle if line.strip()}
        print(f"{path}: {len(changed & names)} of its {len(names)} nets changed")


if __name__ == "__main__":
    main()
