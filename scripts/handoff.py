#!/usr/bin/env python3
import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path


def missing_folder(path):
    for parent in reversed(path.parents):
        if parent != Path(".") and not parent.exists():
            return parent
    return None


def copy_with_hash(source, target):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
            writer.write(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="copy the hand-off views into one folder, with a manifest")
    parser.add_argument("folder")
    parser.add_argument("--run", action="append", default=[], metavar="FOLDER",
                        help="a sign-off run whose folder must exist")
    parser.add_argument("--view", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "CONTENT"))
    parser.add_argument("--report", nargs=4, action="append", default=[],
                        metavar=("NAME", "SOURCE", "CONTENT", "RESULT"),
                        help="a check's log that must hold a line matching RESULT and no ERROR line")
    parser.add_argument("--optional", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "CONTENT"))
    args = parser.parse_args()

    folder = Path(args.folder)
    problems = []
    notes = []
    entries = []

    for run in args.run:
        if not Path(run).is_dir():
            problems.append(f"sign-off run {run} does not exist")

    # VIEWS
    # Every problem is listed before the target fails, not only the first.
    views = [(name, source, content, None, False) for name, source, content in args.view]
    views += [(name, source, content, result, False) for name, source, content, result in args.report]
    views += [(name, source, content, None, True) for name, source, content in args.optional]
    names = [view[0] for view in views]
    for name in set(names):
        if names.count(name) > 1:
            problems.append(f"{name} is listed {names.count(name)} times")

    for name, source, content, result, optional in views:
        path = Path(source)
        if not path.is_file():
            if optional:
                notes.append(f"{name} not present ({source})")
                continue
            absent = missing_folder(path)
            where = f", folder {absent} does not exist" if absent else ""
            problems.append(f"{name}: missing {source}{where}")
            continue
        if path.stat().st_size == 0:
            problems.append(f"{name}: {source} is empty")
            continue
        # A check's log is copied with its result lines, which start with the
        # same word as RESULT, into the manifest.
        if result:
            lines = path.read_text(errors="replace").splitlines()
            errors = [line.strip() for line in lines if re.match(r"\w+ ERROR\b", line)]
            if errors:
                problems.append(f"{name}: {source} says {errors[0]}")
                continue
            if not any(re.search(result, line) for line in lines):
                problems.append(f"{name}: {source} holds no line matching '{result}'")
                continue
            word = re.match(r"\^?(\w+)", result).group(1)
            found = [line.strip() for line in lines if line.startswith(word + " ")]
            content = f"{content} ({'; '.join(found)})"
        entries.append((name, path, content))

    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    if problems:
        for problem in problems:
            print(f"HANDOFF FAIL {problem}")
        print(f"HANDOFF FAIL {len(problems)} problems; {folder} left empty")
        return 1

    # COPY AND MANIFEST
    rows = []
    total = 0
    for name, path, content in entries:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        digest = copy_with_hash(path, target)
        size = target.stat().st_size
        total += size
        rows.append("\t".join([name, str(size), digest, content, str(path)]))

    with open(folder / "manifest.tsv", "w") as manifest:
        manifest.write("file\tbytes\tsha256\tcontent\tsource\n")
        manifest.write("".join(row + "\n" for row in rows))
        for note in notes:
            manifest.write(f"# {note}\n")
    for note in notes:
        print(f"HANDOFF note: {note}")
    print(f"HANDOFF wrote {len(rows)} views, {total / 1e6:.1f} MB, and manifest.tsv to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
