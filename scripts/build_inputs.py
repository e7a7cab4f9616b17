#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

WORD = re.compile(r"[A-Za-z0-9_.$@%+\-/]+")
TEXT_SUFFIXES = {".mk", ".tcl", ".py", ".sh", ".sdc", ".json", ".toml", ".cfg", ".txt", ".patch", ""}


def run(command, cwd, timeout=900):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0:
        raise SystemExit(f"build_inputs: {' '.join(command)} failed ({result.returncode}):\n{result.stderr[-2000:]}")
    return result.stdout


def checkout_files(root):
    listing = run(["git", "ls-files", "--cached", "--others", "--exclude-standard", "-z"], root)
    return sorted({name for name in listing.split("\0") if name and (root / name).is_file()})


def words_of(text, root):
    words = set()
    prefix = str(root) + "/"
    for word in WORD.findall(text):
        word = word.strip(".")
        if word.startswith(prefix):
            word = word[len(prefix):]
        words.add(word)
    return words


def closure(seeds, files, root):
    by_path = set(files)
    by_folder = {}
    for name in files:
        path = Path(name)
        by_folder.setdefault(str(path.parent), []).append(path)
    found = set(seeds)
    queue = sorted(seeds)
    while queue:
        name = queue.pop()
        path = Path(name)
        if path.suffix not in TEXT_SUFFIXES or path.suffix == ".mk" or path.name == "Makefile":
            continue
        try:
            text = (root / name).read_text()
        except UnicodeDecodeError:
            continue
        words = words_of(text, root)
        named = {word for word in words if word in by_path}
        for sibling in by_folder.get(str(path.parent), []):
            if sibling.name in words or any(word.endswith("/" + sibling.name) for word in words):
                named.add(str(sibling))
            elif path.suffix == ".py" and sibling.suffix == ".py" and sibling.stem in words:
                named.add(str(sibling))
        for other in sorted(named - found):
            found.add(other)
            queue.append(other)
    return sorted(found)


def main():
    # The list starts from make's dry run of the targets (the commands with their wildcards expanded,
    # and the make files read) and adds every file of the checkout that a listed script or data file
    # names: by path, by name in its own folder, or as a Python module beside a Python script. Make
    # files are not searched, since the dry run holds what they give the build.
    parser = argparse.ArgumentParser(description="Lists the files of the checkout that a build reads, "
                                                 "and compares them with a commit.")
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--target", action="append", required=True, help="make target of the build (repeatable)")
    parser.add_argument("--commit", required=True, help="commit whose files the build must read unchanged")
    parser.add_argument("-o", "--output", required=True, help="list of the files, with their state")
    args = parser.parse_args()
    root = Path(run(["git", "rev-parse", "--show-toplevel"], ".").strip())
    files = checkout_files(root)

    # DRY RUN
    dry = run(["make", "--no-print-directory", "-f", args.makefile, "-n", "-B", *args.target], root)
    makefiles = run(["make", "--no-print-directory", "-f", args.makefile,
                     "--eval", "build-inputs-makefiles: ; @echo $(MAKEFILE_LIST)", "build-inputs-makefiles"], root)
    commands = [line for line in dry.splitlines() if line.strip()]
    if len(commands) < 10:
        raise SystemExit(f"build_inputs: the dry run printed only {len(commands)} lines")
    seeds = {word for word in words_of(dry + "\n" + makefiles, root) if word in set(files)}
    if args.makefile not in seeds:
        raise SystemExit(f"build_inputs: {args.makefile} is not among the files that the dry run reads")
    listed = closure(seeds, files, root)

    # COMPARISON
    changed = []
    lines = [f"# files that make -f {args.makefile} {' '.join(args.target)} reads, against {args.commit}"]
    for name in listed:
        old = subprocess.run(["git", "rev-parse", "-q", "--verify", f"{args.commit}:{name}"], cwd=root,
                             capture_output=True, text=True).stdout.strip()
        new = run(["git", "hash-object", name], root).strip()
        state = "same" if old == new else ("new" if not old else "changed")
        if state != "same":
            changed.append(f"{name} ({state})")
        lines.append(f"{state:8s} {name}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"build_inputs: {len(listed)} files read ({len(commands)} commands in the dry run), "
          f"{len(changed)} differ from {args.commit}")
    for item in changed:
        print(f"build_inputs: differs: {item}")
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
