#!/usr/bin/env python3
"""Manifest of a handoff folder: each file's SHA-256, the commit and the sign-off run it rests on."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

MANIFEST = "manifest.sha256"
ACCEPTED_VERDICTS = ("PASS", "OPEN")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *args):
    result = subprocess.run(["git", "-C", root, *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"handoff manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def shown(path, root):
    path = os.path.abspath(path)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def signoff_record(report_path, signed, root):
    """Header lines on the sign-off run, and the handed-off files that it did not read."""
    if not os.path.isfile(report_path):
        raise SystemExit(f"handoff manifest: no sign-off report {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    if verdict not in ACCEPTED_VERDICTS:
        raise SystemExit(f"handoff manifest: sign-off verdict {verdict} in {report_path}")
    inputs = report.get("inputs", {})
    lines = [f"# sign-off run: {shown(report_path, root)}, verdict {verdict}"]
    stale = []
    for path in signed:
        name = os.path.basename(path)
        # an ECO's run reads its start layout too, under the same name
        recorded = [key for key in inputs if os.path.basename(key) == name]
        matching = [key for key in recorded if inputs[key] == sha256(path)]
        if not recorded:
            stale.append(f"{name}: the sign-off run records no input of this name")
        elif not matching:
            stale.append(f"{name}: differs from the {', '.join(recorded)} that the sign-off run read")
        else:
            lines.append(f"#   it read {matching[0]} as handed off")
    return lines, stale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="handoff folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--root", required=True, help="project root, for the commit")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run whose reports are handed off")
    parser.add_argument("--signed", action="append", default=[], help="file that the sign-off run must have read")
    parser.add_argument("--newer", nargs=2, action="append", default=[], metavar=("REPORT", "SOURCE"),
                        help="a report that must be newer than the file it was made from")
    parser.add_argument("--note", action="append", default=[], help="line on how a part of the handoff was made")
    parser.add_argument("--accept-stale", default="", help="reason to hand off the reports of another layout")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    head = git(root, "rev-parse", "HEAD").strip()
    changed = [line for line in git(root, "status", "--porcelain").splitlines() if line.strip()]
    header = [
        f"# Handoff of {args.level}",
        f"# commit {head}",
        f"# work tree: {'dirty, ' + str(len(changed)) + ' paths changed or untracked' if changed else 'clean'}",
    ]
    header.extend(f"#   {line}" for line in changed[:40])
    if len(changed) > 40:
        header.append(f"#   and {len(changed) - 40} more")
    header.append(f"# written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}")

    header.extend(f"# {note}" for note in args.note)

    stale = []
    if args.signoff_report:
        lines, missed = signoff_record(args.signoff_report, args.signed, root)
        header.extend(lines)
        stale.extend(missed)

    for report, source in args.newer:
        for path in (report, source):
            if not os.path.isfile(path):
                raise SystemExit(f"handoff manifest: no file {path}")
        if os.path.getmtime(report) <= os.path.getmtime(source):
            stale.append(f"{shown(report, root)} is older than {shown(source, root)}")
        else:
            header.append(f"# {shown(report, root)} was written after {shown(source, root)}")

    # A report of another layout is handed off only with a written reason
    for item in stale:
        print(f"STALE {item}", file=sys.stderr)
    if stale and not args.accept_stale:
        raise SystemExit(f"handoff manifest: reports not of the layout handed off: {len(stale)}")
    if stale:
        header.append(f"# WAIVED: reports not of the layout handed off: {len(stale)} ({args.accept_stale})")
        header.extend(f"#   STALE {item}" for item in stale)

    files = []
    for folder, _, names in os.walk(args.dir):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.dir)
            if relative != MANIFEST:
                files.append(relative)
    if not files:
        raise SystemExit(f"handoff manifest: {args.dir} is empty")

    with open(os.path.join(args.dir, MANIFEST), "w") as handle:
        handle.write("\n".join(header) + "\n")
        for relative in sorted(files):
            handle.write(f"{sha256(os.path.join(args.dir, relative))}  {relative}\n")
    print(f"handoff manifest: {len(files)} files of {args.level}, commit {head[:12]}"
          f"{' (dirty)' if changed else ''}")


if __name__ == "__main__":
    main()
