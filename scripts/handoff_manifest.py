#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py
# Manifest of the hand-off views
# ==============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path, root):
    """A path inside the project from its root, any other in full."""
    path = os.path.abspath(path)
    inside = os.path.relpath(path, root)
    return path if inside.startswith("..") else inside


def verdict_line(report, log):
    """The command's own last line from its log, or else one built from the report in the same words."""
    if log and Path(log).is_file():
        lines = [line for line in Path(log).read_text(errors="replace").splitlines() if line.startswith("SIGNOFF ")]
        if lines:
            return lines[-1].strip()
    statuses = {}
    for name, check in report.get("checks", {}).items():
        statuses.setdefault(check.get("status", "unknown"), []).append(name)
    parts = [f"{len(statuses.pop('pass', []))} passed"]
    words = {"fail": "failed", "open": "open", "error": "error", "n/a": "not applicable"}
    for status, names in statuses.items():
        parts.append(f"{words.get(status, status)}: {', '.join(names)}")
    if report.get("not_run"):
        parts.append(f"not run: {', '.join(report['not_run'])}")
    return f"SIGNOFF {report['verdict']} {report.get('name', '')}: {'; '.join(parts)}"


def git(root, *words):
    return subprocess.run(["git", "-C", str(root), *words], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views.")
    parser.add_argument("--root", required=True)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--log", help="the sign-off command's log, for its verdict line")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", action="append", default=[], help="a project SDC that the views were made from")
    parser.add_argument("--view", nargs=5, action="append", default=[],
                        metavar=("VIEW", "FILE", "CORNER", "MODE", "SOURCE"))
    parser.add_argument("--check", action="append", default=[], help="log of a check, whose PASS line is listed")
    parser.add_argument("--own-checks", required=True,
                        help="status file of the project's own checks, written by make signoff in the same run")
    parser.add_argument("--models", required=True, help="sentence on what the timing models cover")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    odb_hash = sha256(args.odb)

    # --------------------------------------------------------------------------
    # Sign-off
    # --------------------------------------------------------------------------

    reasons = []
    report = None
    verdict = "no verdict"
    try:
        report = json.loads(Path(args.report).read_text())
        verdict = verdict_line(report, args.log)
    except (OSError, ValueError, KeyError) as error:
        reasons.append(f"the sign-off report {shown(args.report, root)} could not be read ({error})")

    if report is not None:
        if report.get("verdict") != "PASS":
            reasons.append(f"the sign-off verdict is {report.get('verdict')}, not PASS")
        inputs = report.get("inputs", {})
        if odb_hash not in inputs.values():
            reasons.append("the sign-off run judged another database than the one the views were made from")
        for sdc in args.sdc:
            key = shown(sdc, root)
            if key not in inputs:
                reasons.append(f"the sign-off run did not read {key}")
            elif inputs[key] != sha256(sdc):
                reasons.append(f"{key} has changed since the sign-off run")

    # The project's own checks: the status file names the database that they
    # judged and one line per check, with pass or fail.
    own = []
    try:
        rows = [line.split() for line in Path(args.own_checks).read_text().splitlines() if line.strip()]
    except OSError as error:
        rows = None
        reasons.append(f"no record of the project's own checks ({shown(args.own_checks, root)}: {error.strerror})")
    if rows is not None:
        judged = [row[1] for row in rows if row[0] == "database" and len(row) == 2]
        checks = [row for row in rows if row[0] != "database"]
        if judged != [odb_hash]:
            reasons.append("the project's own checks judged another database than the one the views were made from")
        if not checks:
            reasons.append("the record of the project's own checks lists no check")
        for row in checks:
            if len(row) != 2 or row[1] not in ("pass", "fail"):
                reasons.append(f"the record of the project's own checks has an unreadable line: {' '.join(row)}")
                continue
            own.append(f"  {row[0]:<20} {row[1]}")
            if row[1] != "pass":
                reasons.append(f"the project's check {row[0]} failed")

    commit = git(root, "rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git(root, "status", "--porcelain", "--untracked-files=no").splitlines()]
    tree = "clean" if not changed else f"with local changes to {len(changed)} tracked files ({', '.join(changed[:6])}{', ...' if len(changed) > 6 else ''})"

    # --------------------------------------------------------------------------
    # Manifest
    # --------------------------------------------------------------------------

    lines = [
        "# nefyn_apd hand-off manifest",
        "# Generated by scripts/handoff_manifest.py when the views were built. Do not edit.",
        "",
    ]
    if reasons:
        lines.append("NOT SIGNED OFF. These views must not be taken as signed off, because")
        lines += [f"  {reason}." for reason in reasons]
    else:
        lines.append("SIGNED OFF. The views come from the database that the sign-off run below and the")
        lines.append("project's own checks judged, and every one of them passed.")
    lines += [
        "",
        f"{'Commit':<10} {commit}, working tree {tree}",
        f"{'Verdict':<10} {verdict}",
        f"{'Report':<10} {shown(args.report, root)}",
        f"{'Database':<10} {shown(args.odb, root)}",
        f"{'':<10} sha256 {odb_hash}",
        "",
        args.models,
        "",
    ]

    header = f"{'View':<14} {'File':<28} {'Corner':<6} {'Mode':<6} {'SHA-256':<64}  Source"
    lines += [header, "-" * len(header)]
    for view, name, corner, mode, source in args.view:
        lines.append(f"{view:<14} {Path(name).name:<28} {corner:<6} {mode:<6} {sha256(name)}  {source}")

    lines += ["", "Project's own checks of the judged database"] + (own or ["  none recorded"])
    lines += ["", "Checks of the views"]
    for check in args.check:
        passed = [line.strip() for line in Path(check).read_text(errors="replace").splitlines() if line.startswith("PASS: ")]
        if len(passed) != 1:
            print(f"FAIL: manifest, {check} holds no single PASS line")
            return 1
        lines.append(f"  {passed[0]}")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[3:4 + len(reasons)]) if reasons else "\n".join(lines[3:5]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
