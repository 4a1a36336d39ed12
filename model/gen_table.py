import argparse
import os
import random
import sys

from ldpc_model import COLUMNS, GROUPS, ROW_BLOCKS, CIRCULANT, Table, pack_table_word, write_hex

MAIN_SEED = 7
TIGHT_SEED = 11
SPACING = 4
COLUMNS_PER_ROW_BLOCK = COLUMNS // ROW_BLOCKS

# (group, column, earlier column) pairs forced onto one row block in the tight table
TIGHT_BREAKS = [
    (0, 41, 40),
    (1, 102, 100),
    (2, 163, 160),
    (3, 0, 255),
    (1, 1, 254),
    (0, 129, 128),
    (1, 129, 128),
    (2, 129, 128),
    (3, 129, 128),
    (2, 201, 200),
    (3, 202, 200),
]


def spread_rows(rng):
    # one permutation of the row blocks per eight columns, redrawn until the spacing holds across joins
    rows = []
    for block in range(COLUMNS // ROW_BLOCKS):
        while True:
            candidate = list(range(ROW_BLOCKS))
            rng.shuffle(candidate)
            trial = rows + candidate
            start = len(rows)
            ok = all(trial[p] != trial[q]
                     for q in range(start, min(start + SPACING - 1, len(trial)))
                     for p in range(max(0, q - SPACING + 1), q))
            if ok and block == COLUMNS // ROW_BLOCKS - 1:
                ok = not spacing_breaks_of(trial)
            if ok:
                rows = trial
                break
    return rows


def spacing_breaks_of(sequence):
    breaks = []
    for j in range(COLUMNS):
        for distance in range(1, SPACING):
            if sequence[j] == sequence[(j + distance) % COLUMNS]:
                breaks.append((j, (j + distance) % COLUMNS))
    return breaks


def force_break(sequence, column, earlier):
    wanted = sequence[earlier]
    if sequence[column] == wanted:
        return
    locked = {column, earlier}
    for distance in range(SPACING * 2, COLUMNS):
        other = (column + distance) % COLUMNS
        if sequence[other] == wanted and other not in locked:
            sequence[other], sequence[column] = sequence[column], wanted
            return
    raise RuntimeError("no column to swap with")


def shares_two_groups(rows, a, b):
    return sum(rows[a][g] == rows[b][g] for g in range(GROUPS)) >= 2


def four_cycle(rows, shifts, a, b):
    shared = [g for g in range(GROUPS) if rows[a][g] == rows[b][g]]
    differences = [(shifts[a][g] - shifts[b][g]) % CIRCULANT for g in shared]
    return len(set(differences)) != len(differences)


def choose_shifts(rng, rows):
    shifts = []
    for j in range(COLUMNS):
        partners = [p for p in range(j) if shares_two_groups(rows, j, p)]
        for attempt in range(10000):
            candidate = tuple(rng.randrange(CIRCULANT) for g in range(GROUPS))
            trial = shifts + [candidate]
            if not any(four_cycle(rows, trial, j, p) for p in partners):
                shifts.append(candidate)
                break
        else:
            raise RuntimeError(f"no shifts found for column {j}")
    return shifts


def build(seed, breaks=()):
    rng = random.Random(seed)
    sequences = [spread_rows(rng) for g in range(GROUPS)]
    for group, column, earlier in breaks:
        force_break(sequences[group], column, earlier)
    rows = [tuple(sequences[g][j] for g in range(GROUPS)) for j in range(COLUMNS)]
    shifts = choose_shifts(rng, rows)
    return Table([pack_table_word(rows[j], shifts[j]) for j in range(COLUMNS)])


# checks

def check_table(table, spaced):
    problems = []
    for j, word in enumerate(table.words):
        if word != pack_table_word(table.rows[j], table.shifts[j]):
            problems.append(f"column {j}: reserved bits set")

    for g in range(GROUPS):
        counts = [0] * ROW_BLOCKS
        for j in range(COLUMNS):
            counts[table.rows[j][g]] += 1
        if any(count != COLUMNS_PER_ROW_BLOCK for count in counts):
            problems.append(f"group {g}: row block column counts {counts}")

    breaks = spacing_breaks(table)
    wrapped = [b for b in breaks if b[2] < b[1]]
    if spaced and breaks:
        problems.append(f"spacing broken at {breaks[:8]}")
    if not spaced and (not breaks or not wrapped):
        problems.append("spacing is not broken, or not across the wrap")

    for a in range(COLUMNS):
        for b in range(a + 1, COLUMNS):
            if four_cycle(table.rows, table.shifts, a, b):
                problems.append(f"4-cycle between columns {a} and {b}")
    return problems


def spacing_breaks(table):
    found = []
    for g in range(GROUPS):
        sequence = [table.rows[j][g] for j in range(COLUMNS)]
        found.extend((g, a, b) for a, b in spacing_breaks_of(sequence))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    failed = False
    for name, seed, breaks, spaced in (("table_main.hex", MAIN_SEED, (), True),
                                       ("table_tight.hex", TIGHT_SEED, TIGHT_BREAKS, False)):
        table = build(seed, breaks)
        problems = check_table(table, spaced)
        missing = [b for b in breaks if table.rows[b[1]][b[0]] != table.rows[b[2]][b[0]]]
        if missing:
            problems.append(f"planned spacing breaks missing: {missing}")
        for problem in problems:
            print(f"{name}: {problem}", file=sys.stderr)
        failed |= bool(problems)
        header = "generated by model/gen_table.py --out tests/cases; do not edit"
        write_hex(os.path.join(arguments.out, name), table.words, 16, header)
        print(f"{name}: {len(spacing_breaks(table))} spacing breaks, {len(problems)} problems")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
