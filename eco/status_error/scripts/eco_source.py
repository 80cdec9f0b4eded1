#!/usr/bin/env python3
"""Patched copy of the design for a functional ECO.

Usage: eco_source.py ECO_DIR OUT_DIR

Copies design.json, rtl/, tb/ and constraints/ into OUT_DIR/src, applies every
ECO_DIR/*.patch there with patch -p1, and writes OUT_DIR/design.json, the same
description with each RTL and bench path pointing into the patched copy from
the project's root. The copy under src keeps its own paths, so that synthesis
can run inside it. The project's files are read only.
"""
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["design.json", "rtl", "tb", "constraints"]


def fail(message):
    print(f"eco_source: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_source.py ECO_DIR OUT_DIR")
    eco_dir = pathlib.Path(sys.argv[1])
    out_dir = pathlib.Path(sys.argv[2])
    patches = sorted(eco_dir.glob("*.patch"))
    if not patches:
        fail(f"no patch in {eco_dir}")

    src = out_dir / "src"
    if src.exists():
        shutil.rmtree(src)
    src.mkdir(parents=True)
    for name in COPIED:
        path = pathlib.Path(name)
        if not path.exists():
            fail(f"{name} is missing")
        if path.is_dir():
            shutil.copytree(path, src / name)
        else:
            shutil.copy2(path, src / name)

    # Apply each patch, which must apply cleanly
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-d", str(src), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            fail(f"{patch} does not apply exactly")
        print(f"eco_source: applied {patch}")

    # Point the description at the patched copy
    design = json.loads((src / "design.json").read_text())
    prefix = src.as_posix() + "/"

    def moved(paths):
        return [prefix + p for p in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc", []))
    design["bench"]["files"] = moved(design["bench"]["files"])
    design["bench"]["inc"] = moved(design["bench"].get("inc", []))
    for key in ("files", "inc"):
        for path in design[key]:
            if not pathlib.Path(path).exists():
                fail(f"{path} is missing from the patched copy")
    (out_dir / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: wrote {out_dir / 'design.json'} and {src}")


if __name__ == "__main__":
    main()
