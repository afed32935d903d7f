import json
import pathlib
import shutil
import subprocess
import sys

# SOURCES
# What the patches may touch. The copy is rebuilt whole, so a file dropped
# from a patch leaves nothing behind.
SOURCES = ["rtl", "tb", "model", "tests/cases", "design.json"]


def main():
    out = pathlib.Path(sys.argv[1])
    patches = [pathlib.Path(name) for name in sys.argv[2:]]
    source = out / "src"

    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in SOURCES:
        path = pathlib.Path(name)
        target = source / path
        target.parent.mkdir(parents=True, exist_ok=True)
        if path.is_dir():
            shutil.copytree(path, target)
        else:
            shutil.copy2(path, target)

    # PATCHES
    # A patch that does not apply exactly, with no offset or fuzz, stops the build.
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "-F0", "--no-backup-if-mismatch", "-d", str(source),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"eco_source: {patch} does not apply cleanly\n{result.stderr}")

    # DESIGN DESCRIPTION
    # Paths in the design description count from the project's root, so the
    # copy's own files are named through the build folder.
    design = json.loads((source / "design.json").read_text())
    prefix = source.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + name for name in bench[key]]
    design["model"] = prefix + design["model"]
    text = json.dumps(design, indent=2) + "\n"
    target = out / "design.json"
    if not target.is_file() or target.read_text() != text:
        target.write_text(text)


if __name__ == "__main__":
    main()
