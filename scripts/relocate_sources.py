#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def relocate(path, prefix):
    return f"{prefix}/{path}" if path and not path.startswith("/") else path


# Sign-off and synthesis read every path from the project's root, so the copy's design.json and
# file list name their files under the copy, and each bench run reads the copy's test cases.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the patched copy, relative to the root")
    args = parser.parse_args()
    copy = Path(args.copy)
    prefix = args.copy.rstrip("/")

    design_path = copy / "design.json"
    design = json.loads(design_path.read_text())
    design["files"] = [relocate(name, prefix) for name in design["files"]]
    design["inc"] = [relocate(name, prefix) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [relocate(name, prefix) for name in bench[key]]
    cases = f"{prefix}/tests/cases"
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    for key in ("spec", "model"):
        design[key] = relocate(design[key], prefix)
    missing = [name for name in design["files"] + bench["files"] if not Path(name).is_file()]
    if missing:
        sys.exit(f"relocate_sources: {len(missing)} files missing under {prefix}, {missing[0]} first")
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    list_path = copy / "rtl" / "files.f"
    lines = []
    for line in list_path.read_text().splitlines():
        word = line.strip()
        lines.append(relocate(word, prefix) if word and not word.startswith(("#", "//", "+", "-")) else line)
    list_path.write_text("\n".join(lines) + "\n")
    print(f"relocate_sources: {len(design['files'])} design files and {len(bench['plusargs'])} bench runs under {prefix}")


if __name__ == "__main__":
    main()
