#!/usr/bin/env python3
"""Copies of a pattern file or fault list with one planted error, for the must-fail runs."""

import sys

WINDOW = 32


def blocks(path):
    """Header lines, then each pattern's lines, streamed."""
    with open(path) as handle:
        block = []
        for text in handle:
            block.append(text)
            if text.startswith("p "):
                yield block[:-1]
                block = [text]
            elif text == "end\n":
                yield block
                block = []
        if block:
            yield block


def field(block, tag):
    return next(text.split()[1] for text in block if text.startswith(tag + " "))


def chosen_pattern(path):
    """The first capture pattern of the serial window, with its unload bits."""
    for block in blocks(path):
        if block and block[0].startswith("p "):
            number, kind = block[0].split()[1:3]
            if int(number) >= WINDOW:
                break
            if kind == "capture":
                return int(number), field(block, "unload")
    raise SystemExit(f"no capture pattern among the first {WINDOW} of {path}")


def flip(source, output):
    number, unload = chosen_pattern(source)
    flop = next(index for index, value in enumerate(unload) if value != "X")
    flipped = "1" if unload[flop] == "0" else "0"
    with open(output, "w") as handle:
        for block in blocks(source):
            if block and block[0] == f"p {number} capture\n":
                block = [f"unload {unload[:flop]}{flipped}{unload[flop + 1:]}\n" if text.startswith("unload ") else text
                         for text in block]
            handle.writelines(block)
    print(f"pattern {number} flop {flop} unload {unload[flop]} made {flipped}")


def swap(source, output):
    # Two flops loaded alike keep every capture as it was, so the exchange only moves
    # which unload bit is expected where. With different loads, two flops that feed each
    # other (a synchronizer's stages) can capture each other's values and hide it.
    number, unload = chosen_pattern(source)
    load = next(field(block, "load") for block in blocks(source) if block and block[0] == f"p {number} capture\n")
    done = None
    with open(output, "w") as handle:
        for block in blocks(source):
            if done is None and not block[0].startswith("p "):
                for line, text in enumerate(block):
                    if not text.startswith("c "):
                        continue
                    words = text.split()
                    cells = words[6:]
                    flops = [int(item.split(":")[0]) for item in cells]
                    pair = next(((a, b) for a in range(len(flops)) for b in range(a + 1, len(flops))
                                 if "X" not in (unload[flops[a]], unload[flops[b]])
                                 and unload[flops[a]] != unload[flops[b]]
                                 and load[flops[a]] == load[flops[b]]), None)
                    if pair is None:
                        continue
                    a, b = pair
                    cells[a], cells[b] = cells[b], cells[a]
                    block[line] = " ".join(words[:6] + cells) + "\n"
                    done = (words[1], flops[a], flops[b])
                    break
            handle.writelines(block)
    if done is None:
        raise SystemExit("no chain with two flops loaded alike and of different unload values")
    print(f"pattern {number} chain {done[0]} flops {done[1]} and {done[2]} exchanged")


def fault(source, sample, output):
    with open(sample) as handle:
        listed = [text.split() for text in handle if not text.startswith("#")]
    target = min((words for words in listed if words[3] == "DT"), key=lambda words: int(words[4]), default=None)
    if target is None:
        raise SystemExit(f"no DT fault in {sample}")
    with open(source) as handle, open(output, "w") as out:
        for text in handle:
            words = text.split()
            if words and words[0] == target[0] and len(words) == 7:
                text = " ".join(words[:3] + ["ND", "-"] + words[5:]) + "\n"
            out.write(text)
    print(target[0])


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "flip":
        flip(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "swap":
        swap(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "fault":
        fault(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        print(f"usage: {sys.argv[0]} flip|swap PATTERNS OUTPUT, or fault FAULTS SAMPLE OUTPUT")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
