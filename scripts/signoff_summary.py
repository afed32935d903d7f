import argparse
import json
import pathlib
import re
import sys

WIDTH = 160


def shorten(text):
    text = " ".join(text.split())
    return text if len(text) <= WIDTH else text[:WIDTH - 3] + "..."


def read_pending(path):
    rows = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.strip():
                key, _, text = line.strip().partition(" ")
                rows[key] = text.strip()
    return rows


def signoff_results(report_path, name):
    """Gives the sign-off verdict and a (key, state, figure) for each check it ran."""
    try:
        report = json.loads(report_path.read_text())
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        return None, [("signoff_run", "FAIL", f"no readable report at {report_path}: {error}", [])]
    results = []
    for check, content in checks.items():
        state = {"pass": "pass", "n/a": "n/a"}.get(content.get("status"), "FAIL")
        failed = [item for item in content.get("items", []) if item.get("status") not in ("pass", "na", "n/a")]
        if failed:
            first = failed[0]
            figure = f"{first.get('name', '')}: {first.get('text', '')}"
            if len(failed) > 1:
                figure += f" (and {len(failed) - 1} more items)"
        elif content.get("status") == "pass":
            figure = f"{len(content.get('items', []))} items passed"
        else:
            figure = "; ".join(content.get("notes", [])) or content.get("status", "")
        results.append((f"{name}:{check}", state, shorten(figure),
                        [f"{name}:{check}:{item.get('name', '')}" for item in failed]))
    return verdict, results


def check_results(folder, keys):
    results = []
    for key in keys:
        log = folder / f"{key}.log"
        verdicts = []
        if log.is_file():
            verdicts = re.findall(rf"^(PASS|FAIL) {key}: (.*)$", log.read_text(), re.MULTILINE)
        if not verdicts:
            results.append((key, "FAIL", f"did not run, no verdict in {log}", []))
        else:
            status, figure = verdicts[-1]
            results.append((key, "pass" if status == "PASS" else "FAIL", shorten(figure), []))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--build-log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--keys", nargs="+", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    # BUILD
    build_log = pathlib.Path(options.build_log)
    build_text = build_log.read_text() if build_log.is_file() else ""
    build_passed = bool(re.search(r"^BUILD PASS$", build_text, re.MULTILINE))
    errors = [line for line in build_text.splitlines() if "Error" in line or "error:" in line]
    build_figure = "layout built" if build_passed else shorten(errors[-1] if errors else f"no result in {build_log}")
    results = [("build", "pass" if build_passed else "FAIL", build_figure, [])]

    verdict, signoff = signoff_results(pathlib.Path(options.report), options.name)
    results += signoff
    results += check_results(pathlib.Path(options.checks), options.keys)

    # PENDING
    # Every failure stands as a row with this run's figure. A row that the run
    # did not judge stays, and so does the reason of a row that blames the tool.
    # A check whose failing items all have rows of their own gets no row for
    # the whole check, which would let other items fail unseen.
    pending_path = pathlib.Path(options.pending)
    old = read_pending(pending_path)
    judged = {key for key, _, _, _ in results}
    rows = {key: text for key, text in old.items() if key not in judged}
    for key, state, figure, items in results:
        if state != "FAIL" or (items and all(item in old for item in items)):
            continue
        if old.get(key, "").startswith("tool:"):
            rows[key] = old[key]
        else:
            rows[key] = figure
    width = max((len(key) for key in rows), default=0) + 2
    pending_path.write_text("".join(f"{key:<{width}}{text}\n" for key, text in sorted(rows.items())))

    # SUMMARY
    # The last line names the failures that the pending list held before this
    # run (a check counts as held when all its failing items have rows) apart
    # from those that it did not hold, which are new.
    failures = [key for key, state, _, _ in results if state == "FAIL"]
    held = [key for key, state, _, items in results
            if state == "FAIL" and (key in old or (items and all(item in old for item in items)))]
    new = [key for key in failures if key not in held]
    signed = not failures and verdict == "PASS"
    lines = [f"{options.name}: {'SIGNED OFF' if signed else 'NOT SIGNED OFF'}",
             f"sign-off command: SIGNOFF {verdict or 'gave no report'}", ""]
    width = max(len(key) for key, _, _, _ in results) + 2
    for key, state, figure, _ in results:
        lines.append(f"{key:<{width}}{state:<6}{figure}")
    if failures:
        lines += ["", f"{len(failures)} failures: {len(held)} on the pending list {pending_path} before this run"
                  + (f" ({', '.join(held)})" if held else "")
                  + f"; {len(new)} not on it" + (f" ({', '.join(new)}), now added" if new else "")]
    else:
        lines += ["", "nothing pending"]
    summary = "\n".join(lines) + "\n"
    pathlib.Path(options.summary).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(options.summary).write_text(summary)
    print(summary, end="")
    sys.exit(0 if signed else 1)


if __name__ == "__main__":
    main()
