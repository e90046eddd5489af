#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

PASSES = "passes bench"
PASSES_CASES = "passes"


def read_outcomes(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows or set(rows[0]) != {"variant", "fails", "first_failure", "cases", "caught_by"}:
        sys.exit(f"{path}: wanted the columns variant, fails, first_failure, cases, caught_by")
    outcomes = {}
    for row in rows:
        fails = row["fails"].strip()
        runs = set() if fails == PASSES else set(fails.split())
        if not runs and fails != PASSES:
            sys.exit(f"{path}: {row['variant']} names no run and does not say '{PASSES}'")
        if bool(runs) != bool(row["first_failure"].strip()):
            sys.exit(f"{path}: {row['variant']} needs a first failure exactly where it names runs")
        if not row["cases"].strip():
            sys.exit(f"{path}: {row['variant']} needs the gate cases' first message, or '{PASSES_CASES}'")
        outcomes[row["variant"]] = (runs, row["first_failure"].strip(), row["cases"].strip())
    return outcomes


def run_name(item):
    found = re.match(r"run/test=([^,]+)", item)
    return found.group(1) if found else item


def copy_project(root, source, destination):
    shutil.copytree(root, destination, symlinks=True,
                    ignore=lambda folder, names: {"build", ".git"} if pathlib.Path(folder) == root else set())
    shutil.copytree(root / source, destination / source, symlinks=True)


def bench(name, patch, base, source, config, work):
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(base, folder / "tree", symlinks=True)
    if patch is not None:
        with open(patch) as text:
            applied = subprocess.run(["patch", "-s", "-p1", "-d", str(folder / "tree" / source)], stdin=text,
                                     capture_output=True, text=True)
        if applied.returncode != 0:
            return name, 0, None, f"patch does not apply: {applied.stdout}{applied.stderr}".strip()

    start = time.time()
    result = subprocess.run(["signoff", "run", str(config), "--only", "bench", "-j", "1", "--out", str(folder / "signoff")],
                            cwd=folder / "tree", capture_output=True, text=True)
    seconds = round(time.time() - start)
    (folder / "signoff.log").write_text(result.stdout + result.stderr)
    shutil.rmtree(folder / "signoff" / "bench" / "obj", ignore_errors=True)

    # a report without runs counts as not run, never as a pass
    try:
        check = json.loads((folder / "signoff" / "report.json").read_text())["checks"]["bench"]
        items = check["items"]
    except (OSError, ValueError, KeyError) as error:
        return name, seconds, None, f"no bench report: {error}"
    if not any(item["name"].startswith("run/") for item in items):
        return name, seconds, None, "the bench report lists no run"
    failed = [(run_name(item["name"]), item.get("text", "")) for item in items if item["status"] != "pass"]
    return name, seconds, failed, ""


# the directed gate cases with the gate monitor, on the variant's sources; gives
# the first message of a failed run, or PASSES_CASES
def gate_cases(root, folder, source):
    result = subprocess.run(["make", "-s", "--no-print-directory", "gate-cases-of",
                             f"GATE_CASES_SRC={folder / 'tree' / source}", f"GATE_CASES_DIR={folder / 'cases'}"],
                            cwd=root, capture_output=True, text=True)
    (folder / "cases.log").write_text(result.stdout + result.stderr)
    log = folder / "cases" / "simulation.log"
    text = log.read_text() if log.exists() else ""
    if result.returncode == 0:
        if "GATE CASES PASS" not in text or "GATE EXACT PASS" not in text:
            return None, "the gate cases passed without their verdicts"
        return PASSES_CASES, ""
    messages = re.findall(r"^ERROR: [^:]+:\d+: (?:gate exact|gate cases): (.*)$", text, re.M)
    if messages:
        return messages[0].strip(), ""
    verdicts = re.findall(r"^GATE CASES FAIL: (.*)$", text, re.M)
    if verdicts:
        return verdicts[0].strip(), ""
    return None, f"the gate cases failed with no message (see {folder / 'cases.log'})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--src", required=True)
    parser.add_argument("--variants", required=True, help="the outcome table; the variants are the gate_variant_*.patch beside it")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="+")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    outcomes = read_outcomes(pathlib.Path(args.variants))
    patches = {path.stem[len("gate_variant_"):]: path
               for path in pathlib.Path(args.variants).parent.glob("gate_variant_*.patch")}
    if set(patches) != set(outcomes):
        sys.exit(f"patches without a row: {sorted(set(patches) - set(outcomes))}; "
                 f"rows without a patch: {sorted(set(outcomes) - set(patches))}")
    chosen = sorted(outcomes)
    if args.only:
        unknown = set(args.only) - set(outcomes)
        if unknown:
            sys.exit(f"no such variant: {' '.join(sorted(unknown))}")
        chosen = sorted(args.only)
    if not (root / args.src / "rtl").is_dir():
        sys.exit(f"{args.src}: the sources are not made")

    work = pathlib.Path(args.work).resolve()
    base = work / "base"
    if base.exists():
        shutil.rmtree(base)
    work.mkdir(parents=True, exist_ok=True)
    copy_project(root, pathlib.Path(args.src), base)

    # the unpatched copy first, since every outcome is judged against it
    _, seconds, failed, problem = bench("unpatched", None, base, args.src, args.config, work)
    if problem or failed:
        sys.exit(f"unpatched: {problem or ' '.join(run for run, _ in failed)} ({seconds} s); no variant is judged")
    cases, problem = gate_cases(root, work / "unpatched", args.src)
    if problem or cases != PASSES_CASES:
        sys.exit(f"unpatched: gate cases: {problem or cases}; no variant is judged")
    print(f"unpatched: passes bench and gate cases ({seconds} s)", flush=True)

    rows = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(bench, name, patches[name], base, args.src, args.config, work) for name in chosen]
        for job in concurrent.futures.as_completed(jobs):
            name, seconds, failed, problem = job.result()
            wanted_runs, wanted_first, wanted_cases = outcomes[name]
            cases = ""
            if not problem:
                cases, problem = gate_cases(root, work / name, args.src)
            if problem:
                verdict, got, first = "NOT RUN", problem, ""
            else:
                runs = {run for run, _ in failed}
                first = failed[0][1].split("; see ")[0] if failed else ""
                got = " ".join(sorted(runs)) if runs else PASSES
                same = runs == wanted_runs and (wanted_first in first if wanted_first else not failed)
                verdict = "as expected" if same and cases == wanted_cases else "DIFFERS"
            rows.append((name, verdict, seconds, got, first, cases))
            print(f"{name}: {verdict} ({seconds} s): {got}" + (f"; first: {first}" if first else "")
                  + (f"; gate cases: {cases}" if cases else ""), flush=True)
            if verdict == "DIFFERS":
                print(f"  expected: {' '.join(sorted(wanted_runs)) or PASSES}; first: {wanted_first or '-'}; "
                      f"gate cases: {wanted_cases}", flush=True)

    with open(work / "results.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["variant", "verdict", "seconds", "fails", "first_failure", "cases"])
        writer.writerows(sorted(rows))
    wrong = [row[0] for row in rows if row[1] != "as expected"]
    print(f"{len(rows) - len(wrong)} of {len(rows)} variants as expected; results in {work / 'results.csv'}")
    if wrong:
        sys.exit(f"not as expected: {' '.join(sorted(wrong))}")


if __name__ == "__main__":
    main()
