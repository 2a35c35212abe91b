#!/usr/bin/env python3
"""Copy SystemVerilog sources with every module and package renamed.

Every name that the given files declare with ``module NAME`` or
``package NAME`` gets the prefix, and so does every whole-word use of it in
those files: instances, imports and package scopes. Names declared elsewhere,
such as the kit's cell models, stay as they are, so two copies of a design
can be elaborated together. The copies go below OUT with their relative
paths, and OUT/files.f lists them with absolute paths in the order given.
"""

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package)\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--prefix", required=True, help="prefix of every renamed module and package")
    parser.add_argument("--root", required=True, type=pathlib.Path, help="folder that the file paths start from")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder of the renamed copies")
    parser.add_argument("files", nargs="+", help="source files, relative to the root")
    args = parser.parse_args()

    texts = {}
    for name in args.files:
        path = args.root / name
        if not path.is_file():
            sys.exit(f"prefix_modules: {path} is missing")
        texts[name] = path.read_text()

    names = sorted({found for text in texts.values() for found in DECLARATION.findall(text)})
    if not names:
        sys.exit("prefix_modules: the files declare no module or package")
    clash = [name for name in names if name.startswith(args.prefix)]
    if clash:
        sys.exit(f"prefix_modules: names already carry the prefix: {' '.join(clash)}")

    use = re.compile(r"(?<![A-Za-z0-9_$`])(" + "|".join(map(re.escape, names)) + r")(?![A-Za-z0-9_$])")
    out_root = args.out.resolve()
    listed = []
    for name, text in texts.items():
        renamed = use.sub(args.prefix + r"\1", text)
        left = [found for found in DECLARATION.findall(renamed) if not found.startswith(args.prefix)]
        if left:
            sys.exit(f"prefix_modules: {name} still declares {' '.join(left)}")
        target = out_root / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(renamed)
        listed.append(str(target))
    (out_root / "files.f").write_text("\n".join(listed) + "\n")
    print(f"prefix_modules: {len(names)} modules and packages of {len(texts)} files renamed with {args.prefix}: "
          + " ".join(names))


if __name__ == "__main__":
    main()
