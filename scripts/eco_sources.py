"""Patched copy of the sources for the ECO variant of the top."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True, help="copy's folder, relative to the repository")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        if pathlib.Path(name).is_dir():
            shutil.copytree(name, out / name)
        else:
            shutil.copy(name, out / name)

    # PATCH
    # A hunk that does not apply exactly, context included, stops the build, and patch leaves no
    # backup or reject files.
    with open(args.patch) as patch_file:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--forward", "--no-backup-if-mismatch", "-r", "-", "-s", "-d", str(out)],
                                stdin=patch_file)
    if result.returncode != 0:
        sys.exit(f"eco_sources: {args.patch} does not apply to the sources")

    # DESIGN DESCRIPTION
    # Paths in design.json count from the repository, so the copy's own files are named with its folder.
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    prefix = out.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["model"] = prefix + design["model"]
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    for name in design["files"] + design["bench"]["files"]:
        if not pathlib.Path(name).is_file():
            sys.exit(f"eco_sources: {name} is missing from the copy")
    print(f"eco_sources: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {prefix}")


if __name__ == "__main__":
    main()
