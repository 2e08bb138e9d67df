#!/usr/bin/env python3
"""Pattern ranges of the serial and direct runs, and the verdict of their logs."""

import argparse
import re
import sys

WINDOW = 32


class Failure(Exception):
    pass


def header(path):
    """Pattern count, flop names and output names of a pattern file."""
    flops, outputs = [], []
    with open(path) as handle:
        for text in handle:
            words = text.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "f":
                flops.append(words[2])
            elif words[0] == "o":
                outputs.append(words[2])
            elif words[0] == "patterns":
                return int(words[1]), flops, outputs
    raise Failure(f"{path}: no patterns line")


def split(patterns, shards):
    """Contiguous ranges, as even as the count allows, one list per shard."""
    size, extra = divmod(len(patterns), shards)
    pieces, start = [], 0
    for shard in range(shards):
        end = start + size + (shard < extra)
        chunk = patterns[start:end]
        start = end
        ranges = []
        for n in chunk:
            if ranges and ranges[-1][1] == n - 1:
                ranges[-1][1] = n
            else:
                ranges.append([n, n])
        if ranges:
            pieces.append(",".join(f"{first}-{last}" for first, last in ranges))
    return pieces


def serial_patterns(count):
    if count <= 2 * WINDOW:
        return list(range(count))
    return list(range(WINDOW)) + list(range(count - WINDOW, count))


def plan(args):
    count = header(args.patterns)[0]
    if count == 0:
        raise Failure("the pattern file holds no patterns")
    with open(args.out, "w") as handle:
        for mode, patterns in (("serial", serial_patterns(count)), ("direct", list(range(count)))):
            for shard, ranges in enumerate(split(patterns, args.shards)):
                handle.write(f"{mode} {shard} {ranges}\n")


def verdict(args):
    count, flops, outputs = header(args.patterns)
    expected = {"SERIAL": set(serial_patterns(count)), "DIRECT": set(range(count))}
    totals = {mode: [0, 0, 0, 0] for mode in expected}
    covered = {mode: [] for mode in expected}
    shown = []
    for path in args.logs:
        with open(path) as handle:
            text = handle.read()
        summary = re.search(r"^(SERIAL|DIRECT) patterns (\d+) compared (\d+) masked (\d+) mismatches (\d+)$", text, re.M)
        if not summary or not re.search(r"^DONE (serial|direct)$", text, re.M):
            tail = [line for line in text.splitlines() if "warning" not in line][-5:]
            raise Failure(f"{path}: the run did not finish: {' | '.join(tail)}")
        mode = summary.group(1)
        for index, value in enumerate(summary.groups()[1:]):
            totals[mode][index] += int(value)
        for first, last in re.findall(r"^RANGE (\d+)-(\d+)$", text, re.M):
            covered[mode] += range(int(first), int(last) + 1)
        for line in re.findall(r"^MISMATCH (.*)$", text, re.M):
            line = re.sub(r"flop (\d+)", lambda match: f"flop {flops[int(match.group(1))]}", line)
            line = re.sub(r"output (\d+)", lambda match: f"output {outputs[int(match.group(1))]}", line)
            shown.append(line)

    lines = [f"Pattern simulation of {args.level}", f"Patterns {args.patterns} ({count} patterns)", "",
             f"{'run':8} {'patterns':>9} {'compared':>12} {'masked':>10} {'mismatches':>11}"]
    failed = []
    for mode, (simulated, compared, masked, mismatches) in totals.items():
        lines.append(f"{mode.lower():8} {simulated:9} {compared:12} {masked:10} {mismatches:11}")
        if sorted(covered[mode]) != sorted(expected[mode]) or simulated != len(expected[mode]):
            failed.append(f"{mode.lower()} simulated {simulated} patterns, {len(expected[mode])} expected")
        if mismatches:
            failed.append(f"{mode.lower()} {mismatches} mismatches")
    with open(args.protocol) as handle:
        deviations = [text.strip() for text in handle if not text.startswith("#")]
    if deviations:
        failed.append(f"{len(deviations)} pattern inputs against the test protocol")
    lines += ["", f"Serial patterns: {serial_window(count)}", f"Inputs against the test protocol: {len(deviations)}",
              f"Run time {args.seconds} s with {args.shards} processes"]
    lines += deviations[:20]
    if shown:
        lines += ["", "First mismatches of each run:"] + shown
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[3:3 + 1 + len(totals)]))
    for line in shown[:20]:
        print(f"MISMATCH {line}")
    figures = ", ".join(f"{mode.lower()} {values[0]} patterns {values[1]} compared {values[2]} masked "
                        f"{values[3]} mismatches" for mode, values in totals.items())
    if failed:
        print(f"FAIL pattern-sim {args.level}: {'; '.join(failed)} ({figures}, {args.seconds} s)")
        return 1
    print(f"PASS pattern-sim {args.level}: {figures} ({args.seconds} s)")
    return 0


def serial_window(count):
    if count <= 2 * WINDOW:
        return f"all {count}"
    return f"0 to {WINDOW - 1} and {count - WINDOW} to {count - 1}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    order = commands.add_parser("plan")
    order.add_argument("--patterns", required=True)
    order.add_argument("--shards", type=int, required=True)
    order.add_argument("--out", required=True)
    judge = commands.add_parser("verdict")
    judge.add_argument("--level", required=True)
    judge.add_argument("--patterns", required=True)
    judge.add_argument("--shards", type=int, required=True)
    judge.add_argument("--seconds", type=int, required=True)
    judge.add_argument("--report", required=True)
    judge.add_argument("--protocol", required=True, help="the bench generator's list of inputs against the protocol")
    judge.add_argument("--logs", nargs="+", required=True)
    args = parser.parse_args()
    try:
        return {"plan": plan, "verdict": verdict}[args.command](args) or 0
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"FAIL pattern-sim: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
