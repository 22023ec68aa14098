import math
import operator
import unittest

MASK = 0xFFFFFFFF
GOLDEN = 0x9E3779B9
ZERO_STATE = 0x6D2B79F5
STEPS = 1024
OFFSETS = range(5)


def xorshift(state):
    state ^= (state << 13) & MASK
    state ^= state >> 17
    state ^= (state << 5) & MASK
    return state


def seeded_state(seed, lane):
    x = (seed ^ (lane * GOLDEN)) & MASK
    x ^= x >> 16
    x = (x * 0x85EBCA6B) & MASK
    x ^= x >> 13
    x = (x * 0xC2B2AE35) & MASK
    x ^= x >> 16
    return x if x else ZERO_STATE


def seeded_lanes(seed, lanes=128):
    return [seeded_state(seed, lane) for lane in range(lanes)]


def successive_lanes(seed, lanes=128):
    states = []
    state = seed
    for _ in range(lanes):
        state = xorshift(state)
        states.append(state)
    return states


def threshold_indices(state, count):
    indices = []
    for _ in range(count):
        indices.append(state >> 26)
        state = xorshift(state)
    return indices


def standardized(values):
    mean = sum(values) / len(values)
    spread = math.sqrt(sum((v - mean) ** 2 for v in values) / len(values))
    return [(v - mean) / spread for v in values]


def correlations(states):
    streams = [threshold_indices(state, STEPS + max(OFFSETS)) for state in states]
    windows = [[standardized(stream[d:d + STEPS]) for d in OFFSETS] for stream in streams]
    found = []
    for a in range(len(states)):
        for b in range(len(states)):
            if a == b:
                continue
            for d in OFFSETS:
                if d == 0 and b < a:
                    continue
                found.append(sum(map(operator.mul, windows[a][0], windows[b][d])) / STEPS)
    return found


def correlation_faults(states):
    # independent streams give r with a standard deviation of 1 / sqrt(STEPS)
    found = correlations(states)
    largest = max(abs(r) for r in found)
    scaled_power = sum(r * r for r in found) * STEPS / len(found)
    faults = []
    if largest > 6 / math.sqrt(STEPS):
        faults.append(f'largest |r| {largest:.3f}')
    if not 0.9 < scaled_power < 1.1:
        faults.append(f'mean r^2 * steps {scaled_power:.3f}')
    return faults


class Generator(unittest.TestCase):

    def test_xorshift_known_value(self):
        self.assertEqual(xorshift(2463534242), 723471715)

    def test_zero_mix_replaced(self):
        self.assertEqual(seeded_state(0, 0), ZERO_STATE)
        self.assertEqual(seeded_state(5 * GOLDEN & MASK, 5), ZERO_STATE)


class Seeding(unittest.TestCase):

    def assert_distinct_nonzero(self, states):
        self.assertNotIn(0, states)
        self.assertEqual(len(set(states)), len(states))

    def test_distinct_and_nonzero(self):
        for lanes in (64, 128, 192):
            for seed in (0, 1, 0x80000000, 0xFFFFFFFF, 0x12345678, 0xDEADBEEF, GOLDEN):
                with self.subTest(lanes=lanes, seed=seed):
                    self.assert_distinct_nonzero(seeded_lanes(seed, lanes))

    def test_distinct_when_a_lane_is_replaced(self):
        # these seeds zero one lane's mix, whose state then takes the fixed replacement
        for lanes in (64, 128, 192):
            for zeroed in range(lanes):
                with self.subTest(lanes=lanes, zeroed=zeroed):
                    states = seeded_lanes(zeroed * GOLDEN & MASK, lanes)
                    self.assertEqual(states[zeroed], ZERO_STATE)
                    self.assert_distinct_nonzero(states)

    def test_lanes_uncorrelated(self):
        for seed in (0x00000001, 0xC0FFEE00):
            with self.subTest(seed=seed):
                self.assertEqual(correlation_faults(seeded_lanes(seed)), [])

    def test_successive_states_correlated(self):
        # lane g + 1 repeats lane g one step later, so the check must fail here
        states = successive_lanes(0x00000001)
        self.assert_distinct_nonzero(states)
        self.assertNotEqual(correlation_faults(states), [])
        self.assertAlmostEqual(max(correlations(states)), 1.0, places=9)


if __name__ == '__main__':
    unittest.main()
