import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit(root):
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with local changes" if changes else "")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: views_manifest.py LEVEL_DIR ROOT SIGNOFF_REPORT...")
    level_dir = Path(sys.argv[1])
    root = Path(sys.argv[2]).absolute()
    reports = [Path(name) for name in sys.argv[3:]]

    # every file that a sign-off run read, with the digest that each run read
    signed = {}
    verdicts = []
    for report in reports:
        record = json.loads(report.read_text())
        shown = report.absolute().relative_to(root) if report.absolute().is_relative_to(root) else report
        verdicts.append(f"{record['name']} {record['verdict']} ({shown})")
        for name, value in record["inputs"].items():
            signed.setdefault(name, []).append((shown, value))

    # A view's source line names the files it was made from. Each of them that a sign-off
    # run read must still be the file that every such run read.
    sources_file = level_dir / "sources.txt"
    noted = sources_file.read_text().replace(f"{root}/", "").splitlines()
    entries = [line.split("\t", 1) for line in noted if line.strip()]
    failures = []
    found = {}
    for name, source in entries:
        if not (level_dir / name).is_file():
            failures.append(f"{name} was not written")
        for token in re.split(r"[\s,()]+", source):
            if token not in signed:
                continue
            path = root / token
            if not path.is_file():
                failures.append(f"{token} is missing")
                continue
            if token not in found:
                found[token] = digest(path)
            for report, value in signed[token]:
                if value != found[token]:
                    failures.append(f"{token} differs from the file that {report} records")
    if failures:
        for failure in sorted(set(failures)):
            print(f"FAIL views: {failure}")
        sys.exit(1)

    rows = [("file", "bytes", "sha256", "source")]
    for name, source in entries:
        path = level_dir / name
        rows.append((name, str(path.stat().st_size), digest(path), source))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    lines = [f"{level_dir.name} hand-off views",
             f"checkout {commit(root)}"]
    lines += [f"sign-off {verdict}" for verdict in verdicts]
    lines.append("")
    for row in rows:
        lines.append(f"{row[0]:<{widths[0]}}  {row[1]:>{widths[1]}}  {row[2]:<{widths[2]}}  {row[3]}")
    (level_dir / "manifest.txt").write_text("\n".join(lines) + "\n")
    sources_file.unlink()
    print("\n".join(lines))


if __name__ == "__main__":
    main()
