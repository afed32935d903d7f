import argparse
import difflib
import pathlib
import re
import sys


class CannotRun(Exception):
    pass


def kept_lines(path, patterns):
    """Gives the file's lines without those that match a pattern, and the dropped ones."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(str(error))
    if not any(line.startswith("MACRO ") for line in lines) or lines[-1:] != ["END LIBRARY"]:
        raise CannotRun(f"{path} is no complete LEF macro")
    kept = [line for line in lines if not any(pattern.search(line) for pattern in patterns)]
    dropped = [line for line in lines if any(pattern.search(line) for pattern in patterns)]
    return kept, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--drop", action="append", default=[], metavar="REGEX")
    parser.add_argument("--shown", type=int, default=40)
    parser.add_argument("--key", default="handoff_lef_frozen")
    options = parser.parse_args()

    try:
        if not options.reference:
            raise CannotRun("no reference LEF named")
        patterns = [re.compile(text) for text in options.drop]
        reference, reference_dropped = kept_lines(options.reference, patterns)
        lef, lef_dropped = kept_lines(options.lef, patterns)
    except (CannotRun, re.error) as error:
        print(f"FAIL {options.key}: cannot run: {error}")
        sys.exit(1)

    print(f"{options.key}: {len(lef)} lines of {options.lef} against {len(reference)} of {options.reference}")
    changed = [line[:1] for line in difflib.unified_diff(reference_dropped, lef_dropped, n=0, lineterm="")
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    print(f"{options.key}: dropped {len(reference_dropped)} lines of the reference and {len(lef_dropped)} of the"
          f" LEF, of which {changed.count('-')} and {changed.count('+')} differ")
    for line in (reference_dropped + lef_dropped)[:4]:
        print(f"{options.key}: dropped: {line.strip()}")

    # DIFFERING LINES
    differing = [line for line in difflib.unified_diff(reference, lef, options.reference, options.lef, n=0, lineterm="")
                 if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    for line in differing[:options.shown]:
        print(f"{options.key}: {line}")
    if len(differing) > options.shown:
        print(f"{options.key}: {len(differing) - options.shown} more differing lines")

    if differing:
        removed = sum(line.startswith("-") for line in differing)
        print(f"FAIL lef_frozen: {removed} lines of the reference and {len(differing) - removed} of the LEF differ"
              f" beyond the dropped lines")
        print(f"FAIL {options.key}: lef_frozen")
        sys.exit(1)
    print("PASS lef_frozen: equal line by line beyond the dropped lines")
    print(f"PASS {options.key}: the LEF equals the reference but for the dropped lines")


if __name__ == "__main__":
    main()
