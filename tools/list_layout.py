#!/usr/bin/env python3
# ============================================================================
# list_layout.py -- footprint list tables for the lane walk
# ============================================================================

import argparse
import math
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LIST_WORDS      = 3072
WALK_LIMIT      = 3776
QUEUE_DEPTH     = 8
LANES           = 4
BANKS           = 4
FIGURES_ADDRESS = 0xC00


class LayoutError(Exception):
    pass


def package_emitters():
    text = (ROOT / "rtl" / "brambling_pkg.sv").read_text()
    match = re.search(r"EMITTERS\s*=\s*(\d+)", text)
    if not match:
        raise LayoutError("EMITTERS not found in rtl/brambling_pkg.sv")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Entry format and pixel addressing
# ----------------------------------------------------------------------------

def pack_entry(dx, dy, weight, end):
    if not (-8 <= dx <= 7 and -8 <= dy <= 7):
        raise LayoutError(f"offset ({dx}, {dy}) outside -8 .. 7")
    if not 0 <= weight <= 127:
        raise LayoutError(f"weight {weight} outside 0 .. 127")
    return (end << 15) | (weight << 8) | ((dy & 0xF) << 4) | (dx & 0xF)


def unpack_entry(entry):
    dx = entry & 0xF
    dy = (entry >> 4) & 0xF
    dx = dx - 16 if dx >= 8 else dx
    dy = dy - 16 if dy >= 8 else dy
    return dx, dy, (entry >> 8) & 0x7F, (entry >> 15) & 1


def pixel_of(emitter, dx, dy):
    x = (2 * (emitter % 64) + dx) % 128
    y = (2 * (emitter // 64) + dy) % 64
    return x, y


def bank_read(emitter, dx, dy):
    x, y = pixel_of(emitter, dx, dy)
    bank = 2 * (y & 1) + (x & 1)
    word = ((y >> 1) << 3) | (x >> 4)
    return bank, word


def word_cycles(group, entries):
    """Bank-read cycles of one list word; entries are (dx, dy, weight)."""
    reads = [set() for _ in range(BANKS)]
    for lane, (dx, dy, weight) in enumerate(entries):
        if weight:
            bank, word = bank_read(LANES * group + lane, dx, dy)
            reads[bank].add(word)
    return max(1, max(len(words) for words in reads))


# ----------------------------------------------------------------------------
# Walk cycle model
# ----------------------------------------------------------------------------

def walk_cycles(costs, group_ends):
    """Cycles from the first list read until the gain stage takes the last result.

    A word takes its bank-read cycles. Before the first read of a group's last
    word the walk waits until at most four results are queued; the group's
    four results join the queue in the cycle of that word's last read, and one
    result leaves the queue every cycle.
    """
    queue = 0
    cycle = 0
    index = 0
    reads = 0
    last_leave = -1
    while index < len(costs) or queue:
        joined = 0
        if index < len(costs):
            if reads or not group_ends[index] or queue <= LANES:
                reads += 1
                if reads == costs[index]:
                    if group_ends[index]:
                        joined = LANES
                    index += 1
                    reads = 0
        if queue:
            queue -= 1
            last_leave = cycle
        queue += joined
        cycle += 1
    return last_leave + 1


# ----------------------------------------------------------------------------
# Layout of footprints into list words
# ----------------------------------------------------------------------------

def order_group(group, lists, rng, tries):
    """Place the entries of four lists into words with few bank conflicts."""
    length = max(len(entries) for entries in lists)
    best = None
    for attempt in range(tries):
        pools = [list(entries) for entries in lists]
        if attempt:
            for pool in pools:
                rng.shuffle(pool)
        pads = [length - len(entries) for entries in lists]
        words = []
        cost = 0
        for slot in range(length):
            left = length - slot
            chosen = [None] * LANES
            used = {}
            lanes = list(range(LANES))
            if attempt:
                rng.shuffle(lanes)
            lanes.sort(key=lambda lane: len(pools[lane]) - pads[lane])
            for lane in reversed(lanes):
                emitter = LANES * group + lane
                best_index = None
                best_score = None
                for index, (dx, dy, weight) in enumerate(pools[lane]):
                    bank, word = bank_read(emitter, dx, dy)
                    taken = used.get(bank)
                    if taken is None:
                        score = 0
                    elif word in taken:
                        score = -1
                    else:
                        score = len(taken)
                    if best_score is None or score < best_score:
                        best_index = index
                        best_score = score
                forced = len(pools[lane]) >= left
                if pads[lane] and not forced and (best_score is None or best_score > 0):
                    pads[lane] -= 1
                    chosen[lane] = (0, 0, 0)
                    continue
                if best_index is None:
                    pads[lane] -= 1
                    chosen[lane] = (0, 0, 0)
                    continue
                dx, dy, weight = pools[lane].pop(best_index)
                bank, word = bank_read(emitter, dx, dy)
                used.setdefault(bank, set()).add(word)
                chosen[lane] = (dx, dy, weight)
            words.append(chosen)
            cost += word_cycles(group, chosen) - 1
        if best is None or cost < best[0]:
            best = (cost, words)
        if cost == 0:
            break
    return best[1]


def layout(footprints, reorder, seed=1, tries=24):
    """List words of a table: each word holds (dx, dy, weight, end) per lane."""
    rng = random.Random(seed)
    groups = len(footprints) // LANES
    table = []
    for group in range(groups):
        lists = footprints[LANES * group:LANES * group + LANES]
        if any(not entries for entries in lists):
            lists = [entries if entries else [(0, 0, 0)] for entries in lists]
        length = max(len(entries) for entries in lists)
        if reorder:
            words = order_group(group, lists, rng, tries)
        else:
            padded = [list(entries) + [(0, 0, 0)] * (length - len(entries)) for entries in lists]
            words = [[padded[lane][slot] for lane in range(LANES)] for slot in range(length)]
        for slot, word in enumerate(words):
            end = 1 if slot == length - 1 else 0
            table.append([(dx, dy, weight, end) for dx, dy, weight in word])
    return table


def encode(table):
    words = []
    for word in table:
        value = 0
        for lane, (dx, dy, weight, end) in enumerate(word):
            value |= pack_entry(dx, dy, weight, end) << (16 * lane)
        words.append(value)
    return words


def decode(values):
    table = []
    for value in values:
        table.append([unpack_entry((value >> (16 * lane)) & 0xFFFF) for lane in range(LANES)])
    return table


# ----------------------------------------------------------------------------
# Layout rule
# ----------------------------------------------------------------------------

def check(values, emitters):
    """Figures of a table, or LayoutError where it breaks the layout rule."""
    groups = emitters // LANES
    if len(values) > LIST_WORDS:
        raise LayoutError(f"{len(values)} words, more than {LIST_WORDS}")
    table = decode(values)
    costs = []
    ends = []
    group = 0
    start = 0
    multiplicity = [0] * (BANKS + 1)
    entries = 0
    for address, word in enumerate(table):
        if group >= groups:
            raise LayoutError(f"word {address} follows the last group")
        marks = [end for _, _, _, end in word]
        if any(marks) and not all(marks):
            lanes = [lane for lane in range(LANES) if marks[lane]]
            raise LayoutError(
                f"group {group} word {address}: end bit on lanes {lanes} only, "
                f"so its lists differ in length")
        cost = word_cycles(group, [(dx, dy, weight) for dx, dy, weight, _ in word])
        multiplicity[cost] += 1
        entries += sum(1 for _, _, weight, _ in word if weight)
        costs.append(cost)
        ends.append(all(marks))
        if all(marks):
            group += 1
            start = address + 1
    if group < groups:
        raise LayoutError(f"table ends inside group {group} (word {start})")
    cycles = walk_cycles(costs, ends)
    if cycles > WALK_LIMIT:
        raise LayoutError(f"walk takes {cycles} cycles, more than {WALK_LIMIT}")
    return {
        "words": len(values),
        "groups": groups,
        "entries": entries,
        "padding": LANES * len(values) - entries,
        "stalls": sum(costs) - len(costs),
        "multiplicity": multiplicity,
        "cycles": cycles,
    }


# ----------------------------------------------------------------------------
# Footprint sets
# ----------------------------------------------------------------------------

def virus_footprints(emitters):
    square = [(0, 0, 127), (1, 0, 127), (0, 1, 127), (1, 1, 127)]
    footprints = []
    for emitter in range(emitters):
        lane = emitter % LANES
        footprints.append(square[lane:] + square[:lane])
    return footprints


def realistic_footprints(emitters):
    rng = random.Random(5)
    rows = emitters // 64
    footprints = []
    for emitter in range(emitters):
        u = (emitter % 64 - 31.5) / 32.0
        v = (emitter // 64 - 0.35 * rows) / 16.0
        length = round(3 + 6.0 * math.exp(-2.5 * (u * u + v * v)))
        length = min(9, max(3, length))

        # Centres drift outwards towards the edges, with up to a pixel of
        # placement scatter, so neighbouring lanes see different pixels.
        centre_x = 0.5 + 2.0 * u + rng.uniform(-1.0, 1.0)
        centre_y = 0.5 + 1.0 * v + rng.uniform(-1.0, 1.0)
        candidates = []
        for dy in range(-4, 5):
            for dx in range(-6, 7):
                distance = ((dx - centre_x) / 3.0) ** 2 + (dy - centre_y) ** 2
                candidates.append((distance, dx, dy))
        candidates.sort()

        entries = []
        for distance, dx, dy in candidates[:length]:
            weight = round(90 * math.exp(-distance / 2.0))
            entries.append((dx, dy, max(1, min(127, weight))))
        footprints.append(entries)
    return footprints


def basic_footprints(emitters, active):
    """One entry an emitter; each group reads four banks, and the groups of a
    row band together read every frame-buffer word, with rows shifted by a
    few pixel pairs (wrapping at the top and bottom) and columns kept within
    their 16-column block."""
    rng = random.Random(11)
    shift = [-4, 3, -1, 2, -3, 0, 1, -2]
    footprints = []
    for group in range(emitters // LANES):
        banks = list(range(BANKS))
        rng.shuffle(banks)
        for lane in range(LANES):
            emitter = LANES * group + lane
            column = emitter % 64
            row = emitter // 64
            bank = banks[lane]
            within = column % 8
            target = min(7, max(0, within + rng.randrange(-4, 4)))
            dx = 2 * (target - within) + (bank & 1)
            dy = 2 * shift[column // 8] + (bank >> 1)
            weight = rng.randrange(64, 128) if emitter < active else 0
            footprints.append([(dx, dy, weight)])
    return footprints


# Planted word patterns: (dx, dy, weight) per lane. Lanes share one row and
# lie in one 16-column block, so a dy step of 2 moves a lane to another word
# of the same bank.
PLANTED = {
    "clean":      [(0, 0, 120), (1, 0, 121), (0, 1, 122), (1, 1, 123)],
    "shared":     [(0, 0, 100), (0, 0, 101), (0, 0, 102), (0, 0, 103)],
    "two_way":    [(0, 0, 90), (0, 2, 91), (1, 0, 92), (0, 1, 93)],
    "three_way":  [(1, 1, 80), (1, 3, 81), (1, -1, 82), (0, 0, 83)],
    "four_way":   [(0, 1, 70), (0, 3, 71), (0, -1, 72), (0, 5, 73)],
    "two_pairs":  [(1, 0, 60), (1, 2, 61), (0, 1, 62), (0, 3, 63)],
    "share_two":  [(0, 0, 50), (0, 0, 51), (0, 2, 52), (1, 1, 53)],
    "padded":     [(0, 0, 40), (0, 2, 0), (1, 0, 42), (0, 1, 43)],
    "wrap":  [(-8, -2, 30), (-8, 4, 31), (6, -4, 32), (7, 6, 33)],
}

PLANTED_COSTS = {
    "clean": 0, "shared": 0, "two_way": 1, "three_way": 2, "four_way": 3,
    "two_pairs": 1, "share_two": 1, "padded": 0,
}

SINGLE_CYCLE = ["clean", "two_way", "shared", "three_way", "four_way",
                "two_pairs", "share_two", "padded", "wrap"]
LONG_GROUP   = ["four_way", "three_way", "two_way"]


def conflict_footprints(emitters):
    footprints = [[] for _ in range(emitters)]
    for group in range(emitters // LANES):
        if group % 8 == 7:
            names = LONG_GROUP if group % 16 == 7 else ["two_way", "clean", "four_way"]
        else:
            names = [SINGLE_CYCLE[group % len(SINGLE_CYCLE)]]
        for name in names:
            for lane, entry in enumerate(PLANTED[name]):
                footprints[LANES * group + lane].append(entry)
    return footprints


def read_description(path, emitters):
    """Footprints from a text file: 'FIRST[-LAST] dx,dy,weight ...' per line."""
    footprints = [[] for _ in range(emitters)]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        first, _, last = fields[0].partition("-")
        first = int(first)
        last = int(last) if last else first
        if not 0 <= first <= last < emitters:
            raise LayoutError(f"{path}:{number}: emitters {fields[0]} outside 0 .. {emitters - 1}")
        entries = [tuple(int(value) for value in field.split(",")) for field in fields[1:]]
        for emitter in range(first, last + 1):
            footprints[emitter] = list(entries)
    return footprints


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def command_line():
    return " ".join(["python3 tools/list_layout.py"] + sys.argv[1:])


def write_outputs(stem, values, figures, notes):
    stem = Path(stem)
    stem.parent.mkdir(parents=True, exist_ok=True)
    command = command_line()
    lines = [f"// generated by tools/list_layout.py ({command}), do not edit"]
    lines += [f"{value:016x}" for value in values]
    lines.append(f"// figures at 0x{FIGURES_ADDRESS:x}: words, conflict stall cycles, walk cycles")
    lines.append(f"@{FIGURES_ADDRESS:x}")
    for value in (figures["words"], figures["stalls"], figures["cycles"]):
        lines.append(f"{value:016x}")
    stem.with_suffix(".hex").write_text("\n".join(lines) + "\n")

    multiplicity = figures["multiplicity"]
    report = [
        f"# generated by tools/list_layout.py ({command}), do not edit",
        "",
        f"table                  {stem.name}",
        f"words                  {figures['words']} of {LIST_WORDS}",
        f"groups                 {figures['groups']}",
        f"entries                {figures['entries']}",
        f"padding entries        {figures['padding']}",
        f"words without conflict {multiplicity[1]}",
        f"two-way conflicts      {multiplicity[2]}",
        f"three-way conflicts    {multiplicity[3]}",
        f"four-way conflicts     {multiplicity[4]}",
        f"conflict stall cycles  {figures['stalls']}",
        f"walk cycles            {figures['cycles']} of {WALK_LIMIT}",
    ]
    report += notes
    stem.with_suffix(".txt").write_text("\n".join(report) + "\n")
    return report


def build(footprints, reorder, emitters):
    values = encode(layout(footprints, reorder))
    return values, check(values, emitters)


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if not line:
            continue
        if line.startswith("@"):
            break
        values.append(int(line, 16))
    return values


def main():
    parser = argparse.ArgumentParser(description="Build and check footprint list tables.")
    parser.add_argument("--emitters", type=int, default=None,
                        help="emitter count (default: EMITTERS of rtl/brambling_pkg.sv)")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, text in (("virus", "four-entry 2 x 2 footprints, no conflicts"),
                       ("realistic", "neighbourhood footprints of 3 to 9 pixels"),
                       ("conflicts", "planted two-, three- and four-way conflicts"),
                       ("basic", "one entry an emitter, no conflicts")):
        command = commands.add_parser(name, help=text)
        command.add_argument("-o", "--output", required=True, help="output stem (.hex and .txt)")
        if name == "basic":
            command.add_argument("--active", type=int, default=None,
                                 help="emitters with a real entry; the rest read nothing")
    command = commands.add_parser("build", help="table from a footprint description file")
    command.add_argument("description")
    command.add_argument("-o", "--output", required=True)
    command.add_argument("--keep-order", action="store_true", help="place entries as listed")
    command = commands.add_parser("check", help="check a table hex file against the layout rule")
    command.add_argument("table")
    arguments = parser.parse_args()

    emitters = arguments.emitters or package_emitters()
    try:
        if arguments.command == "check":
            figures = check(read_hex(arguments.table), emitters)
            print(f"{arguments.table}: {figures['words']} words, {figures['stalls']} stall cycles, "
                  f"walk {figures['cycles']} cycles")
            return 0
        notes = []
        if arguments.command == "virus":
            values, figures = build(virus_footprints(emitters), False, emitters)
            if figures["stalls"]:
                raise LayoutError("virus table has bank conflicts")
        elif arguments.command == "realistic":
            footprints = realistic_footprints(emitters)
            lengths = [len(entries) for entries in footprints]
            values, figures = build(footprints, True, emitters)
            notes.append(f"footprint lengths      {min(lengths)} to {max(lengths)}, "
                         f"mean {sum(lengths) / len(lengths):.2f}")
        elif arguments.command == "conflicts":
            values, figures = build(conflict_footprints(emitters), False, emitters)
            planted = 0
            for group in range(emitters // LANES):
                if group % 8 != 7:
                    name = SINGLE_CYCLE[group % len(SINGLE_CYCLE)]
                    expected = PLANTED_COSTS.get(name)
                    if expected is not None:
                        entries = PLANTED[name]
                        if word_cycles(group, entries) - 1 != expected:
                            raise LayoutError(f"group {group}: planted {name} does not cost {expected}")
                        planted += 1
            notes.append(f"planted words checked  {planted}")
        elif arguments.command == "basic":
            active = emitters if arguments.active is None else arguments.active
            footprints = basic_footprints(emitters, active)
            values, figures = build(footprints, False, emitters)
            if figures["stalls"]:
                raise LayoutError("basic table has bank conflicts")
            covered = set()
            for emitter in range(active):
                for dx, dy, weight in footprints[emitter]:
                    covered.add(bank_read(emitter, dx, dy))
            notes.append(f"active emitters        {active}")
            notes.append(f"frame-buffer words     {len(covered)} of {BANKS * 256} read")
        else:
            footprints = read_description(arguments.description, emitters)
            values, figures = build(footprints, not arguments.keep_order, emitters)
        print("\n".join(write_outputs(arguments.output, values, figures, notes)))
        return 0
    except LayoutError as error:
        print(f"list_layout: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
