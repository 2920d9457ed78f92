import sys
from pathlib import Path


# A copy of a views manifest whose DEF has another digest, which the ECO's start check
# must refuse.
def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    lines = source.read_text().splitlines()
    changed = 0
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) >= 3 and fields[0].endswith(".def") and len(fields[2]) == 64:
            digit = "0" if fields[2][0] != "0" else "1"
            lines[index] = line.replace(fields[2], digit + fields[2][1:])
            changed += 1
    if changed != 1:
        sys.exit(f"{source}: {changed} DEF rows")
    target.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
