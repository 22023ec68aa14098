#!/usr/bin/env python3
import argparse
import os
import shlex
import sys

TILES = 16
TILE_SPINS = 128
SPINS = TILES * TILE_SPINS
FIELD_LIMIT = 2047

WRITE_LINES = 0x01
WRITE_BIASES = 0x03
WRITE_SPINS = 0x04
WRITE_SPLIT = 0x06
WRITE_LINE_COUNTS = 0x07

DESCRIPTION = """\
Pack an Ising problem for the Redstart-GSA cluster and write the host command
stream that configures it.
"""

EPILOG = """\
problem format:
  One statement a line. A '#' starts a comment.

    spin ID BIAS INITIAL     ID 0 to 2047, BIAS -128 to 127, INITIAL 0 or 1
    coupling A B J           J -16 to 15, the same J in both directions

  Spin ID is placed in tile ID / 128. A spin that is not declared has bias 0
  and initial spin 0. A pair of spins is coupled at most once, and a stored
  initial spin of 1 counts as +1.

packing:
  The graph is two-colored one connected component at a time, largest first.
  A component is colored from its lowest spin ID and flipped when the flip
  brings each tile's color 0 and color 1 entry counts closer together, so
  isolated spins fill whichever color of their tile is shorter. Each tile is
  renumbered with its color 0 spins, in ID order, below its split and its
  color 1 spins above. A spin's list is sorted by entry index (local 0 to 127,
  west halo 128 to 255, east halo 256 to 383). A spin without couplings gets
  one filler entry of coupling 0 that names the first spin of the other color
  in its own tile (local index split for color 0, 0 for color 1). Lists are
  packed back to back by color into lines of LANES entries, and every tile is
  padded with zero entries to n0 color 0 lines and n1 color 1 lines, the
  largest counts of any tile, each at least 1.

outputs:
  NAME.cmd.hex   one 64-bit word a line. Word 0 is the number of words that
                 follow. For each tile in turn come WRITE_LINES (lines 0 to
                 n0 + n1 - 1), WRITE_BIASES, WRITE_SPINS and WRITE_SPLIT, and
                 WRITE_LINE_COUNTS comes last.
  NAME.info.hex  8 words: n0, n1, the largest tile's own lines, that tile,
                 its color 0 lines, its color 1 lines, coupling entries (both
                 directions), filler lists.
  NAME.map.txt   spin ID, tile and local index of every spin.

refusals (exit status 1):
  a malformed statement, a coupling between tiles that are not neighbours, a
  graph that is not bipartite, a spin whose coupling magnitudes plus bias
  magnitude exceed 2,047, and n0 + n1 above 144 - 2 * STAGES lines.
"""


class Refusal(Exception):
    pass


def integer(word, low, high, name, place):
    try:
        value = int(word)
    except ValueError:
        raise Refusal(f'{place}: {name} {word!r} is not an integer')
    if not low <= value <= high:
        raise Refusal(f'{place}: {name} {value} is outside {low} to {high}')
    return value


def read_problem(path):
    biases = [0] * SPINS
    initial = [0] * SPINS
    declared = [False] * SPINS
    neighbours = [[] for _ in range(SPINS)]
    couplings = []
    pairs = set()
    with open(path) as source:
        for number, text in enumerate(source, 1):
            words = text.split('#', 1)[0].split()
            if not words:
                continue
            place = f'{path}:{number}'

            if words[0] == 'spin' and len(words) == 4:
                spin = integer(words[1], 0, SPINS - 1, 'spin', place)
                if declared[spin]:
                    raise Refusal(f'{place}: spin {spin} is declared twice')
                declared[spin] = True
                biases[spin] = integer(words[2], -128, 127, 'bias', place)
                initial[spin] = integer(words[3], 0, 1, 'initial spin', place)

            elif words[0] == 'coupling' and len(words) == 4:
                a = integer(words[1], 0, SPINS - 1, 'spin', place)
                b = integer(words[2], 0, SPINS - 1, 'spin', place)
                value = integer(words[3], -16, 15, 'coupling', place)
                if a == b:
                    raise Refusal(f'{place}: spin {a} is coupled to itself')
                if (min(a, b), max(a, b)) in pairs:
                    raise Refusal(f'{place}: spins {a} and {b} are coupled twice')
                pairs.add((min(a, b), max(a, b)))
                neighbours[a].append((b, value))
                neighbours[b].append((a, value))
                couplings.append((a, b, value))

            else:
                raise Refusal(f'{place}: expected "spin ID BIAS INITIAL" or "coupling A B J"')
    return biases, initial, neighbours, couplings


def check_locality(couplings):
    for a, b, _ in couplings:
        if abs(a // TILE_SPINS - b // TILE_SPINS) > 1:
            raise Refusal(f'not local: coupling {a} {b} joins tiles {a // TILE_SPINS} and '
                          f'{b // TILE_SPINS}, which are not neighbours')


def components(neighbours):
    parity = [None] * SPINS
    found = []
    for first in range(SPINS):
        if parity[first] is not None:
            continue
        parity[first] = 0
        members = [first]
        for spin in members:
            for other, _ in neighbours[spin]:
                if parity[other] is None:
                    parity[other] = 1 - parity[spin]
                    members.append(other)
                elif parity[other] == parity[spin]:
                    raise Refusal(f'not bipartite: coupling {spin} {other} closes an odd cycle')
        found.append(members)
    return found, parity


def color_spins(neighbours):
    found, parity = components(neighbours)
    found.sort(key=lambda members: (-len(members), members[0]))
    entries = [[0, 0] for _ in range(TILES)]
    color = [0] * SPINS
    for members in found:
        added = {}
        for spin in members:
            tile = spin // TILE_SPINS
            counts = added.setdefault(tile, [0, 0])
            counts[parity[spin]] += max(len(neighbours[spin]), 1)

        # orientation that balances the tiles best
        imbalance = []
        for flip in (0, 1):
            total = 0
            for tile, counts in added.items():
                total += abs(entries[tile][0] + counts[flip] - entries[tile][1] - counts[1 - flip])
            imbalance.append(total)
        flip = 1 if imbalance[1] < imbalance[0] else 0

        for tile, counts in added.items():
            entries[tile][0] += counts[flip]
            entries[tile][1] += counts[1 - flip]
        for spin in members:
            color[spin] = parity[spin] ^ flip
    return color


def check_bound(biases, neighbours):
    over = []
    for spin in range(SPINS):
        total = abs(biases[spin]) + sum(abs(value) for _, value in neighbours[spin])
        if total > FIELD_LIMIT:
            over.append((spin, total))
    return over


def place_spins(color):
    tile_of = [spin // TILE_SPINS for spin in range(SPINS)]
    local = [0] * SPINS
    splits = []
    for tile in range(TILES):
        members = range(tile * TILE_SPINS, (tile + 1) * TILE_SPINS)
        order = [s for s in members if color[s] == 0] + [s for s in members if color[s] == 1]
        for index, spin in enumerate(order):
            local[spin] = index
        splits.append(sum(1 for s in members if color[s] == 0))
    return tile_of, local, splits


def entry(index, coupling, end):
    return index | (coupling & 0x1F) << 9 | end << 14


def build_lists(neighbours, color, tile_of, local, splits):
    lists = [[[] for _ in range(2)] for _ in range(TILES)]
    fillers = 0
    for tile in range(TILES):
        members = sorted(range(tile * TILE_SPINS, (tile + 1) * TILE_SPINS), key=lambda s: local[s])
        for spin in members:
            items = []
            for other, value in neighbours[spin]:
                side = {0: 0, -1: 128, 1: 256}[tile_of[other] - tile]
                items.append((side + local[other], value))
            if not items:
                items = [(splits[tile] if color[spin] == 0 else 0, 0)]
                fillers += 1
            items.sort()
            last = len(items) - 1
            lists[tile][color[spin]].extend(entry(index, value, int(k == last))
                                             for k, (index, value) in enumerate(items))
    return lists, fillers


def pack(lists, lanes):
    counts = [[-(-len(lists[tile][c]) // lanes) for c in range(2)] for tile in range(TILES)]
    n0 = max(1, max(count[0] for count in counts))
    n1 = max(1, max(count[1] for count in counts))
    lines = []
    for tile in range(TILES):
        padded = []
        for c, total in ((0, n0), (1, n1)):
            padded += lists[tile][c] + [0] * (total * lanes - len(lists[tile][c]))
        lines.append([padded[k:k + lanes] for k in range(0, len(padded), lanes)])
    return n0, n1, counts, lines


def header(opcode, length, tile=0, arguments=0):
    return opcode << 56 | length << 40 | tile << 32 | arguments


def command_words(lines, biases, initial, local, splits, n0, n1, lanes):
    words = []
    for tile in range(TILES):
        members = range(tile * TILE_SPINS, (tile + 1) * TILE_SPINS)
        tile_biases = [0] * TILE_SPINS
        tile_spins = [0] * TILE_SPINS
        for spin in members:
            tile_biases[local[spin]] = biases[spin] & 0xFF
            tile_spins[local[spin]] = initial[spin]

        words.append(header(WRITE_LINES, (n0 + n1) * lanes // 4, tile, 0))
        for line in lines[tile]:
            for k in range(0, lanes, 4):
                words.append(sum(line[k + j] << 16 * j for j in range(4)))

        words.append(header(WRITE_BIASES, 16, tile))
        for w in range(16):
            words.append(sum(tile_biases[8 * w + j] << 8 * j for j in range(8)))

        words.append(header(WRITE_SPINS, 2, tile))
        for w in range(2):
            words.append(sum(tile_spins[64 * w + j] << j for j in range(64)))

        words.append(header(WRITE_SPLIT, 0, tile, splits[tile]))

    words.append(header(WRITE_LINE_COUNTS, 0, 0, n1 << 16 | n0))
    return words


def write_hex(path, comments, words):
    with open(path, 'w') as target:
        for comment in comments:
            target.write(f'// {comment}\n')
        for word in words:
            target.write(f'{word:016x}\n')


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    parser = argparse.ArgumentParser(prog='gsa_pack.py', description=DESCRIPTION, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('problem', help='problem file')
    parser.add_argument('-o', '--output', required=True, metavar='NAME',
                        help='output prefix, written as NAME.cmd.hex, NAME.info.hex and NAME.map.txt')
    parser.add_argument('--lanes', type=int, choices=(4, 8, 12), default=8,
                        help='entries a line (default 8)')
    parser.add_argument('--stages', type=int, choices=(0, 1, 2), default=2,
                        help='stages added at closure between SRAM and halo register (default 2)')
    parser.add_argument('--skip-bound-check', action='store_true',
                        help='accept spins beyond the accumulator bound, whose fields then wrap')
    options = parser.parse_args(argv)
    command = shlex.join([os.path.relpath(__file__)] + argv)

    try:
        biases, initial, neighbours, couplings = read_problem(options.problem)
        check_locality(couplings)
        color = color_spins(neighbours)

        over = check_bound(biases, neighbours)
        if over and not options.skip_bound_check:
            spin, total = over[0]
            raise Refusal(f'accumulator bound: spin {spin} has coupling and bias magnitudes of '
                          f'{total:,}, more than {FIELD_LIMIT:,} ({len(over)} spins over)')

        tile_of, local, splits = place_spins(color)
        lists, fillers = build_lists(neighbours, color, tile_of, local, splits)
        n0, n1, counts, lines = pack(lists, options.lanes)

        limit = 144 - 2 * options.stages
        if n0 + n1 > limit:
            raise Refusal(f'loading rule: n0 + n1 = {n0} + {n1} = {n0 + n1} lines, more than '
                          f'144 - 2 * {options.stages} = {limit}')
    except Refusal as refusal:
        print(f'gsa_pack.py: error: {refusal}', file=sys.stderr)
        return 1
    except OSError as error:
        print(f'gsa_pack.py: error: {error}', file=sys.stderr)
        return 1

    words = command_words(lines, biases, initial, local, splits, n0, n1, options.lanes)
    largest = max(range(TILES), key=lambda tile: (sum(counts[tile]), -tile))
    info = [n0, n1, sum(counts[largest]), largest, counts[largest][0], counts[largest][1],
            2 * len(couplings), fillers]

    comments = [f'generated by {command}']
    for spin, total in over:
        comments.append(f'accumulator bound not checked: spin {spin} has coupling and bias '
                        f'magnitudes of {total:,}')
    write_hex(options.output + '.cmd.hex', comments, [len(words)] + words)
    write_hex(options.output + '.info.hex', comments[:1], info)
    with open(options.output + '.map.txt', 'w') as target:
        target.write(f'# generated by {command}\n')
        target.write('# spin tile index\n')
        for spin in range(SPINS):
            target.write(f'{spin} {tile_of[spin]} {local[spin]}\n')

    print(f'n0 {n0} n1 {n1}, largest tile {largest} with {counts[largest][0]} + '
          f'{counts[largest][1]} lines, {2 * len(couplings)} coupling entries, {fillers} fillers')
    return 0


if __name__ == '__main__':
    sys.exit(main())
