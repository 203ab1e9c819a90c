"""Compare a front-end bench dump with the reference model's lane view."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.casefiles import read_input  # noqa: E402
from model.decoder import lane_view  # noqa: E402

MASK64 = (1 << 64) - 1


def views_from_lanes(text):
    pages = []
    for line in text.splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "S":
            pages.append({"int64": int(fields[1]), "first": int(fields[2], 16),
                          "count": int(fields[3]), "blocks": []})
        elif fields[0] == "M":
            block, lane = int(fields[1]), int(fields[2])
            blocks = pages[-1]["blocks"]
            if lane == 0:
                blocks.append([])
            if len(blocks) != block + 1:
                raise SystemExit(f"lanes file: block {block} out of order")
            data = b"" if fields[7] == "-" else bytes.fromhex(fields[7])
            blocks[-1].append((int(fields[3], 16), int(fields[4]), int(fields[5]),
                               int(fields[6]), data))
        elif fields[0] == "E":
            pages[-1]["error"] = int(fields[1])
            pages[-1]["good"] = int(fields[2])
    return pages


def views_from_model(pages_text):
    pages = []
    for data, int64, _ in read_input(pages_text):
        view = lane_view(data, int64)
        pages.append({
            "int64": int(view.int64), "first": view.first_value & MASK64, "count": view.count,
            "blocks": [[(mini.min_delta & MASK64, mini.width, mini.count, int(mini.first), mini.data)
                        for mini in lanes] for lanes in view.blocks],
            "error": view.error, "good": view.good_blocks,
        })
    return pages


def read_dump(text):
    words = [[] for _ in range(4)]
    descs = [[] for _ in range(4)]
    events = []
    firsts = []
    for line in text.splitlines():
        fields = line.split()
        if fields[0] == "W":
            words[int(fields[1])].append(int(fields[2], 16).to_bytes(32, "little"))
        elif fields[0] == "D":
            lane = int(fields[1])
            descs[lane].append(tuple([int(fields[2], 16)] + [int(field) for field in fields[3:]]))
        elif fields[0] == "S":
            events.append(("S", int(fields[1], 16), int(fields[2])))
        elif fields[0] == "E":
            events.append(("E", int(fields[1]), int(fields[2])))
        elif fields[0] == "F":
            firsts.append(int(fields[1], 16))
    return words, descs, events, firsts


def compare(pages, dump, limit=10):
    words, descs, events, firsts = dump
    problems = []

    # page events
    expected_events = []
    expected_firsts = []
    for page in pages:
        expected_events.append(("S", page["first"], page["count"]))
        expected_events.append(("E", page["error"], page["good"]))
        if page["good"] >= 1:
            expected_firsts.append(page["first"])
    if events != expected_events:
        index = next((i for i, (a, b) in enumerate(zip(events, expected_events)) if a != b),
                     min(len(events), len(expected_events)))
        got = events[index] if index < len(events) else None
        want = expected_events[index] if index < len(expected_events) else None
        problems.append(f"page event {index} (page {index // 2}): got {got}, expected {want}")
    if firsts != expected_firsts:
        problems.append(f"first values: got {len(firsts)}, expected {len(expected_firsts)}"
                        " or values differ")

    # lanes
    for lane in range(4):
        expected = []
        for number, page in enumerate(pages):
            for block, lanes in enumerate(page["blocks"]):
                expected.append((number, block, page["int64"], lanes[lane]))
        got = descs[lane]
        if len(got) != len(expected):
            problems.append(f"lane {lane}: {len(got)} descriptors, expected {len(expected)}")
        cursor = 0
        for (number, block, int64, mini), desc in zip(expected, got):
            minimum, width, count, first, data = mini
            where = f"lane {lane} page {number} block {block}"
            gmin, gwidth, gcount, gstart, gint64, gfirst = desc
            if (gmin, gwidth, gcount, gint64, gfirst) != (minimum, width, count, int64, first):
                problems.append(f"{where}: descriptor {desc}, expected min {minimum:x} width {width} "
                                f"count {count} int64 {int64} first {first}")
                break
            if width == 0:
                continue
            length = 4 * width
            used = (gstart + length + 31) // 32
            taken = words[lane][cursor:cursor + used]
            cursor += used
            if len(taken) != used:
                problems.append(f"{where}: only {len(taken)} of {used} words")
                break
            stream = b"".join(taken)[gstart:gstart + length]
            if stream != data:
                offset = next(i for i, (a, b) in enumerate(zip(stream, data)) if a != b)
                problems.append(f"{where}: data differs at byte {offset} (start {gstart})")
                break
        else:
            if cursor != len(words[lane]):
                problems.append(f"lane {lane}: {len(words[lane]) - cursor} words left over")
        if len(problems) >= limit:
            break
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pages", type=Path)
    parser.add_argument("dump", type=Path)
    args = parser.parse_args()

    lanes = args.pages.with_name(args.pages.name.replace(".pages.hex", ".lanes.txt"))
    if lanes.exists():
        pages = views_from_lanes(lanes.read_text())
        source = lanes.name
    else:
        pages = views_from_model(args.pages.read_text())
        source = "model lane view"
    problems = compare(pages, read_dump(args.dump.read_text()))
    name = args.pages.name.replace(".pages.hex", "")
    for problem in problems:
        print(f"{name}: {problem}")
    minis = sum(4 * len(page["blocks"]) for page in pages)
    status = "FAIL" if problems else "ok"
    print(f"{name}: {len(pages)} pages, {minis} miniblocks against {source}: {status}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
