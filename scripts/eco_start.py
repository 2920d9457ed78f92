import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# The ECO's start is the rebuilt base database. Each of its files must have the digest that
# the manifest of the base's views gives the view of the same name, or the ECO stops.
def main():
    if len(sys.argv) < 3:
        sys.exit("usage: eco_start.py MANIFEST VIEW=FILE...")
    manifest = Path(sys.argv[1])
    recorded = {}
    for line in manifest.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and len(fields[2]) == 64:
            recorded[fields[0]] = fields[2]

    failures = 0
    for pair in sys.argv[2:]:
        view, _, path = pair.partition("=")
        if view not in recorded:
            print(f"FAIL eco start: {manifest} has no digest of {view}")
            failures += 1
            continue
        if not Path(path).is_file():
            print(f"FAIL eco start: {path} is missing")
            failures += 1
            continue
        found = digest(path)
        if found != recorded[view]:
            print(f"FAIL eco start: {path} is {found[:16]}, {view} in {manifest} is {recorded[view][:16]}")
            failures += 1
        else:
            print(f"eco start: {path} equals {view} ({found[:16]})")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
