#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(\w+)", re.MULTILINE)


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return False
    path.write_text(text)
    return True


def main():
    parser = argparse.ArgumentParser(description="Copy sources with their modules and packages renamed by a prefix")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=Path, help="folder for the renamed copies")
    parser.add_argument("--list", required=True, type=Path, help="file list to write, packages first")
    parser.add_argument("sources", nargs="+", type=Path)
    args = parser.parse_args()

    texts = {source: source.read_text() for source in args.sources}
    kinds = {}
    for source, text in texts.items():
        for kind, name in DECLARATION.findall(text):
            if name in kinds:
                sys.exit(f"{source}: {name} is declared twice")
            kinds[name] = kind
    if not kinds:
        sys.exit("no module or package declared")

    # A name is replaced as a whole identifier, never after a backtick (a macro) or a dollar sign
    names = sorted(kinds, key=len, reverse=True)
    pattern = re.compile(r"(?<![\w$`])(" + "|".join(map(re.escape, names)) + r")(?![\w$])")

    args.out.mkdir(parents=True, exist_ok=True)
    packages, others = [], []
    written = 0
    for source, text in texts.items():
        renamed = pattern.sub(lambda match: args.prefix + match.group(1), text)
        target = args.out / (args.prefix + source.name)
        for kind, name in DECLARATION.findall(renamed):
            if not name.startswith(args.prefix):
                sys.exit(f"{source}: {kind} {name} kept its name")
        written += write_if_changed(target, renamed)
        has_package = any(kind == "package" for kind, _ in DECLARATION.findall(text))
        (packages if has_package else others).append(target)

    # Copies of sources that are gone are removed, so that a stale module cannot elaborate
    outputs = set(packages + others)
    for stale in args.out.glob("*.sv"):
        if stale not in outputs:
            stale.unlink()
            written += 1

    written += write_if_changed(args.list, "".join(f"{path}\n" for path in packages + sorted(others)))
    if written:
        counts = ", ".join(f"{kind} {list(kinds.values()).count(kind)}" for kind in sorted(set(kinds.values())))
        print(f"renamed with {args.prefix} in {len(texts)} files ({counts}), {written} files written", file=sys.stderr)


if __name__ == "__main__":
    main()
