#!/usr/bin/env python3
"""Collects the hand-off set of mlsd into one folder, and writes its manifest after the sign-off run."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

VIEWS = ["mlsd.lef", "mlsd.v", "mlsd_physical.v", "mlsd_func.sdc", "mlsd_shift.sdc",
         "mlsd_slow.spef", "mlsd_typ.spef", "mlsd_fast.spef"]
VIEWS += [f"mlsd_{mode}_{corner}.lib" for mode in ("func", "shift") for corner in ("slow", "fast")]
GDS = "mlsd.gds"
MANIFEST = "manifest.toml"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def collect(arguments):
    sources = [os.path.join(arguments.views, name) for name in VIEWS] + [arguments.gds]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"handoff: missing {' '.join(missing)}")
        return 1
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    # the GDS last, since make takes it as the mark of a whole set
    for path in sources:
        shutil.copyfile(path, os.path.join(arguments.out, os.path.basename(path)))
    print(f"handoff: {len(sources)} files in {arguments.out}")
    return 0


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def quoted(text):
    return json.dumps(text)


def manifest(arguments):
    names = VIEWS + [GDS]
    missing = [name for name in names if not os.path.isfile(os.path.join(arguments.out, name))]
    if missing:
        print(f"handoff: the set in {arguments.out} lacks {' '.join(missing)}")
        return 1
    files = {name: (os.path.getsize(os.path.join(arguments.out, name)), sha256(os.path.join(arguments.out, name)))
             for name in names}

    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain").splitlines()

    # The verdict counts only if the run judged this very GDS.
    problems = []
    verdict = "none"
    counts = ""
    try:
        with open(arguments.report) as source:
            report = json.load(source)
        statuses = [check["status"] for check in report["checks"].values()]
        not_applicable = [name for name, check in report["checks"].items() if check["status"] == "n/a"]
        verdict = f"SIGNOFF {report['verdict']} {report['name']}"
        counts = (f"{statuses.count('pass')} passed, {len(statuses) - statuses.count('pass') - len(not_applicable)} "
                  f"failed, not applicable: {', '.join(not_applicable) or 'none'}")
        judged = report["inputs"].get(arguments.signed_gds)
        if report["verdict"] != "PASS":
            problems.append(f"the sign-off verdict is {report['verdict']}, not PASS")
        if report.get("not_run"):
            problems.append(f"the run left out {', '.join(report['not_run'])}")
        if judged is None:
            problems.append(f"the run lists no {arguments.signed_gds}")
        elif judged != files[GDS][1]:
            problems.append(f"the run judged a GDS of SHA-256 {judged}, not this one")
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"no sign-off report could be read from {arguments.report} ({error})")

    lines = [
        "# Hand-off set of mlsd, written by flow/handoff.py after the sign-off run",
        f"commit = {quoted(commit)}",
        f"tree = {quoted('clean' if not changes else f'{len(changes)} paths changed or untracked')}",
        f"signoff = {quoted(verdict)}",
        f"signoff_checks = {quoted(counts)}",
        f"signoff_report = {quoted(arguments.report)}",
        f"handed_off = {'false' if problems else 'true'}",
    ]
    if problems:
        lines.append(f"refused = {quoted('; '.join(problems))}")
    for name in names:
        size, digest = files[name]
        lines += ["", "[[file]]", f"name = {quoted(name)}", f"bytes = {size}", f"sha256 = {quoted(digest)}"]
    with open(os.path.join(arguments.out, MANIFEST), "w") as output:
        output.write("\n".join(lines) + "\n")

    print(f"handoff: {verdict} ({counts}), commit {commit}, "
          f"{'clean tree' if not changes else f'{len(changes)} paths changed or untracked'}")
    if problems:
        print(f"handoff: not handed off: {'; '.join(problems)}")
        return 1
    print(f"handoff: {len(names)} files in {arguments.out}, listed in {MANIFEST}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    gather = commands.add_parser("collect", help="copy the views and the GDS into the folder")
    gather.add_argument("--views", required=True)
    gather.add_argument("--gds", required=True)
    gather.add_argument("--out", required=True)
    listing = commands.add_parser("manifest", help="write the manifest from the sign-off report")
    listing.add_argument("--report", required=True, help="report.json of the sign-off run")
    listing.add_argument("--signed-gds", required=True, help="the GDS's path as the sign-off configuration names it")
    listing.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return collect(arguments) if arguments.command == "collect" else manifest(arguments)


if __name__ == "__main__":
    sys.exit(main())
