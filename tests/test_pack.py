import os
import shlex
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOOL = os.path.join(ROOT, 'tools', 'gsa_pack.py')
CASES = os.path.join(ROOT, 'tests', 'cases')

TINY = """\
spin 0 -7 1
spin 1 100 0
spin 2 -128 1
spin 8 -1 1
spin 128 127 1
spin 129 3 0
spin 2047 1 1
coupling 0 128 5
coupling 1 128 -3
coupling 2 129 -16
coupling 129 0 15
"""

# spins 0, 1, 2 take color 0 and 128, 129 color 1. Free spins fill the shorter
# color of their tile, so tile 0 splits at 64, tile 1 at 65 and the rest at 64.
FILL_SPLIT_64 = 0x4040404040404040
FILL_SPLIT_65 = 0x4041404140414041
FILL_COLOR_1 = 0x4000400040004000


def tiny_stream():
    words = []
    for tile in range(16):
        words.append(0x0100240000000000 | tile << 32)
        if tile == 0:
            words += [0x61427B415F420B41, FILL_SPLIT_64]
            words += [FILL_SPLIT_64] * 14
            words += [0x0000000000004040, 0]
            words += [FILL_COLOR_1] * 16
            words += [0, 0]
        elif tile == 1:
            words += [FILL_SPLIT_65] * 16
            words += [0x0000000000004041, 0]
            words += [0x60821E807A810A80, FILL_COLOR_1]
            words += [FILL_COLOR_1] * 14
            words += [0x0000000000004000, 0]
        else:
            words += [FILL_SPLIT_64] * 16
            words += [0, 0]
            words += [FILL_COLOR_1] * 16
            words += [0, 0]

        biases = [0] * 16
        spins = [0, 0]
        split = 64
        if tile == 0:
            biases[0] = 0x00000000008064F9
            biases[8] = 0x000000FF00000000
            spins = [0x5, 0x10]
        elif tile == 1:
            biases[8] = 0x0000000000037F00
            spins = [0, 0x2]
            split = 65
        elif tile == 15:
            biases[15] = 0x0100000000000000
            spins = [0, 0x8000000000000000]
        words += [0x0300100000000000 | tile << 32] + biases
        words += [0x0400020000000000 | tile << 32] + spins
        words += [0x0600000000000000 | tile << 32 | split]
    words.append(0x0700000000090009)
    return [len(words)] + words


def read_words(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip() and not line.startswith('//')]


def read_problem(path):
    biases = [0] * 2048
    initial = [0] * 2048
    couplings = set()
    with open(path) as source:
        for line in source:
            words = line.split('#', 1)[0].split()
            if words and words[0] == 'spin':
                biases[int(words[1])] = int(words[2])
                initial[int(words[1])] = int(words[3])
            elif words:
                a, b, value = map(int, words[1:])
                couplings |= {(a, b, value), (b, a, value)}
    return biases, initial, couplings


def decode_stream(words, lanes=8):
    tiles = [{} for _ in range(16)]
    position = 1
    while position < len(words):
        head = words[position]
        opcode, length, tile = head >> 56, head >> 40 & 0xFFFF, head >> 32 & 0xF
        payload = words[position + 1:position + 1 + length]
        position += 1 + length
        if opcode == 0x01:
            entries = [word >> 16 * j & 0xFFFF for word in payload for j in range(4)]
            tiles[tile]['lines'] = [entries[k:k + lanes] for k in range(0, len(entries), lanes)]
        elif opcode == 0x03:
            tiles[tile]['biases'] = [word >> 8 * j & 0xFF for word in payload for j in range(8)]
        elif opcode == 0x04:
            tiles[tile]['spins'] = [word >> j & 1 for word in payload for j in range(64)]
        elif opcode == 0x06:
            tiles[tile]['split'] = head & 0xFF
        elif opcode == 0x07:
            counts = (head & 0x1FF, head >> 16 & 0x1FF)
    assert words[0] == len(words) - 1
    return tiles, counts


def complete_bipartite(size):
    lines = [f'coupling {a} {size + b} 1' for a in range(size) for b in range(size)]
    return '\n'.join(lines) + '\n'


def star(center, bias, leaves):
    lines = [f'spin {center} {bias} 0']
    lines += [f'coupling {center} {leaf} -16' for leaf in leaves]
    return '\n'.join(lines) + '\n'


class Pack(unittest.TestCase):

    def setUp(self):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.folder = folder.name

    def run_tool(self, problem, *options):
        run = tempfile.mkdtemp(dir=self.folder)
        path = os.path.join(run, 'problem.ising')
        with open(path, 'w') as target:
            target.write(problem)
        self.output = os.path.join(run, 'out')
        return subprocess.run([sys.executable, TOOL, *options, path, '-o', self.output],
                              capture_output=True, text=True, timeout=120)

    def assert_refused(self, result, message):
        self.assertEqual(result.returncode, 1, result.stderr)
        self.assertIn(message, result.stderr)
        self.assertFalse(os.path.exists(self.output + '.cmd.hex'))

    def test_tiny_problem(self):
        result = self.run_tool(TINY)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(read_words(self.output + '.cmd.hex'), tiny_stream())
        self.assertEqual(read_words(self.output + '.info.hex'), [9, 9, 18, 1, 9, 9, 8, 2043])

        with open(self.output + '.map.txt') as source:
            rows = [line.split() for line in source if not line.startswith('#')]
        places = {int(spin): (int(tile), int(index)) for spin, tile, index in rows}
        self.assertEqual(len(places), 2048)
        self.assertEqual(places[0], (0, 0))
        self.assertEqual(places[3], (0, 64))
        self.assertEqual(places[7], (0, 3))
        self.assertEqual(places[8], (0, 68))
        self.assertEqual(places[128], (1, 65))
        self.assertEqual(places[130], (1, 0))
        self.assertEqual(places[2047], (15, 127))

    def test_lanes_option(self):
        result = self.run_tool(TINY, '--lanes', '4')
        self.assertEqual(result.returncode, 0, result.stderr)
        words = read_words(self.output + '.cmd.hex')
        self.assertEqual(words[1], 0x0100220000000000)
        self.assertEqual(words[2:4], [0x61427B415F420B41, FILL_SPLIT_64])
        self.assertEqual(read_words(self.output + '.info.hex'), [17, 17, 34, 1, 17, 17, 8, 2043])

    def test_not_bipartite(self):
        problem = 'coupling 0 1 1\ncoupling 1 2 1\ncoupling 2 0 1\n'
        self.assert_refused(self.run_tool(problem), 'not bipartite')

    def test_not_local(self):
        problem = 'coupling 0 128 1\ncoupling 5 300 1\n'
        self.assert_refused(self.run_tool(problem), 'not local: coupling 5 300 joins tiles 0 and 2')

    def test_loading_rule(self):
        # 576 entries a color in tile 0, with 40 fillers each, make 77 lines a color
        problem = complete_bipartite(24)
        self.assert_refused(self.run_tool(problem),
                            'n0 + n1 = 77 + 77 = 154 lines, more than 144 - 2 * 2 = 140')
        result = self.run_tool(problem, '--lanes', '12')
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(read_words(self.output + '.info.hex')[:2], [52, 52])

    def test_accumulator_bound(self):
        leaves = range(128, 248)
        result = self.run_tool(star(0, 127, leaves))
        self.assertEqual(result.returncode, 0, result.stderr)

        problem = star(0, -128, leaves)
        self.assert_refused(self.run_tool(problem),
                            'accumulator bound: spin 0 has coupling and bias magnitudes of 2,048')
        result = self.run_tool(problem, '--skip-bound-check')
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(self.output + '.cmd.hex') as source:
            self.assertIn('spin 0 has coupling and bias magnitudes of 2,048', source.read())


class Cases(unittest.TestCase):

    def test_cases_current(self):
        # each committed case is packed again by the command in its first line
        names = sorted(name[:-len('.ising')] for name in os.listdir(CASES) if name.endswith('.ising'))
        self.assertEqual(names, ['bound', 'small', 'workload', 'wrap'])
        with tempfile.TemporaryDirectory() as folder:
            for name in names:
                with self.subTest(case=name):
                    stem = os.path.join(CASES, name)
                    with open(stem + '.cmd.hex') as source:
                        command = shlex.split(source.readline().removeprefix('// generated by '))
                    output = os.path.join(folder, name)
                    command[command.index('-o') + 1] = output
                    result = subprocess.run([sys.executable, *command], cwd=ROOT,
                                            capture_output=True, text=True, timeout=120)
                    self.assertEqual(result.returncode, 0, result.stderr)
                    for suffix in ('.cmd.hex', '.info.hex'):
                        self.assertEqual(read_words(output + suffix), read_words(stem + suffix))

    def test_cases_decode(self):
        # lists decoded by the rules of the specification give back each problem
        for name in ('bound', 'small', 'workload', 'wrap'):
            with self.subTest(case=name):
                stem = os.path.join(CASES, name)
                biases, initial, couplings = read_problem(stem + '.ising')
                tiles, (n0, n1) = decode_stream(read_words(stem + '.cmd.hex'))
                with open(stem + '.map.txt') as source:
                    rows = [list(map(int, line.split())) for line in source if not line.startswith('#')]
                spin_at = {(tile, index): spin for spin, tile, index in rows}

                found = set()
                fillers = 0
                magnitude = [abs(bias) for bias in biases]
                for t, tile in enumerate(tiles):
                    split = tile['split']
                    self.assertEqual(len(tile['lines']), n0 + n1)
                    for color, lines, first, end in ((0, tile['lines'][:n0], 0, split),
                                                     (1, tile['lines'][n0:], split, 128)):
                        entries = [e for line in lines for e in line]
                        lists = []
                        current = []
                        for position, e in enumerate(entries):
                            if len(lists) == end - first:
                                self.assertEqual(set(entries[position:]), {0})
                                break
                            current.append(e)
                            if e >> 14 & 1:
                                lists.append(current)
                                current = []
                        self.assertEqual(len(lists), end - first)

                        for index, items in zip(range(first, end), lists):
                            spin = spin_at[t, index]
                            self.assertEqual(tile['biases'][index], biases[spin] & 0xFF)
                            self.assertEqual(tile['spins'][index], initial[spin])
                            for e in items:
                                self.assertEqual(e >> 15, 0)
                                where, value = e & 0x1FF, (e >> 9 & 0x1F) - (e >> 9 & 0x10) * 2
                                other_tile = t + (where >= 128) * (1 if where >= 256 else -1)
                                self.assertLess(where, 384)
                                self.assertIn(other_tile, range(16))
                                other_index = where % 128
                                other_color = int(other_index >= tiles[other_tile]['split'])
                                self.assertNotEqual(other_color, color)
                                if value or len(items) > 1:
                                    found.add((spin, spin_at[other_tile, other_index], value))
                                    magnitude[spin] += abs(value)
                                else:
                                    fillers += 1

                self.assertEqual(found, couplings)
                info = read_words(stem + '.info.hex')
                self.assertEqual(info[:2], [n0, n1])
                self.assertEqual(info[6:], [len(couplings), fillers])
                self.assertEqual(max(magnitude) > 2047, name == 'wrap')

    def test_wrap_refused(self):
        path = os.path.join(CASES, 'wrap.ising')
        with tempfile.TemporaryDirectory() as folder:
            result = subprocess.run([sys.executable, TOOL, path, '-o', os.path.join(folder, 'wrap')],
                                    capture_output=True, text=True, timeout=120)
        self.assertEqual(result.returncode, 1)
        self.assertIn('accumulator bound: spin 200', result.stderr)

    def test_workload_within_rule(self):
        words = read_words(os.path.join(CASES, 'workload.info.hex'))
        self.assertLessEqual(words[0] + words[1], 140)
        self.assertEqual(words[6], 16384)


if __name__ == '__main__':
    unittest.main()
