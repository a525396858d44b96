import math
import random
import struct
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

import gen_cases
import rbd_ref
from rbd_ref import CheckError, Config, Distributor, float_bits, make_ray


def oracle_value(bits, box_exp):
    # Quantize by exact rational arithmetic, apart from the bit-level model.
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return 0
    value = struct.unpack(">f", struct.pack(">I", bits))[0]
    if math.isinf(value):
        return rbd_ref.VALUE_MIN if value < 0 else rbd_ref.VALUE_MAX
    cells = math.floor(Fraction(value) / Fraction(2) ** box_exp)
    return min(max(cells, rbd_ref.VALUE_MIN), rbd_ref.VALUE_MAX)


def cell_ray(rng, cells, directions=(1.0, 1.0, 1.0), ray_id=0):
    origin = [float_bits(cell + rng.random()) for cell in cells]
    return make_ray(origin, [float_bits(value) for value in directions], rng.getrandbits(32), ray_id)


class QuantizeTest(unittest.TestCase):
    def test_hand_cases(self):
        cases = [
            # bits, box exponent, base, cell
            (0x7FC00000, 0, -5, 0),  # NaN ignores the base
            (0xFFC00000, 0, -5, 0),
            (0x00000000, 0, -3, 3),  # zero
            (0x80000000, 0, -3, 3),
            (0x807FFFFF, 0, -3, 3),  # negative denormal flushes to 0, not -1
            (0x7F800000, 0, 32767, 15),  # infinities saturate
            (0xFF800000, 0, -32768, 0),
            (float_bits(5.0), 0, 0, 5),
            (float_bits(5.75), 0, 0, 5),
            (float_bits(-5.0), 0, -8, 3),  # exact negative integer
            (float_bits(-5.25), 0, -8, 2),  # floor(-5.25) = -6
            (float_bits(-0.25), 0, -4, 3),  # k < 0, negative gives -1
            (float_bits(0.25), 0, -4, 4),  # k < 0, positive gives 0
            (float_bits(3.0), -2, 10, 2),  # cell edge 1/4
            (float_bits(-3.0), -2, -14, 2),
            (float_bits(40.0), 3, 2, 3),  # cell edge 8
            (float_bits(-1.0), 0, 0, 0),  # below the box
            (float_bits(100.0), 0, 80, 15),  # above the box
            (float_bits(131071.0), 0, 131071 - 32767 - 15, 15),  # k = 16
            (float_bits(131072.0), 0, 0, 15),  # k = 17 saturates
            (float_bits(-131072.0), 0, 0, 0),
            (float_bits(2.0 ** -126), -128, 0, 4),  # smallest normal at e = -128
            (float_bits(2.0 ** 127), 127, 0, 1),
        ]
        for bits, box_exp, base, cell in cases:
            with self.subTest(bits=f"{bits:08x}", box_exp=box_exp, base=base):
                self.assertEqual(rbd_ref.quantize_axis(bits, box_exp, base), cell)

    def test_saturated_values(self):
        self.assertEqual(rbd_ref.quantize_value(float_bits(131071.5), 0), 131071)
        self.assertEqual(rbd_ref.quantize_value(float_bits(-131071.5), 0), -131072)
        self.assertEqual(rbd_ref.quantize_value(float_bits(2.0 ** 40), 0), rbd_ref.VALUE_MAX)
        self.assertEqual(rbd_ref.quantize_value(float_bits(-(2.0 ** 40)), 0), rbd_ref.VALUE_MIN)

    def test_against_rational_oracle(self):
        rng = random.Random(1)
        for _ in range(20000):
            bits = rng.getrandbits(32)
            if rng.random() < 0.7:
                bits = bits & 0x807FFFFF | (127 + rng.randrange(-30, 30)) << 23
            box_exp = rng.choice((-128, -2, 0, 3, 127, rng.randrange(-128, 128)))
            if (bits >> 23) & 0xFF == 255 and bits & 0x7FFFFF:
                continue
            self.assertEqual(rbd_ref.quantize_value(bits, box_exp), oracle_value(bits, box_exp), f"{bits:08x} e={box_exp}")

    def test_key_and_octant(self):
        config = Config(0, (0, 0, 0))
        ray = make_ray([float_bits(1.5), float_bits(2.5), float_bits(3.5)],
                       [0x80000000, 0x3F800000, 0xFFC00000])
        self.assertEqual(rbd_ref.octant(ray), 0b101)
        self.assertEqual(rbd_ref.ray_key(ray, config), 0b101 << 12 | 3 << 8 | 2 << 4 | 1)
        self.assertEqual(rbd_ref.ray_hash(ray, config, 7), (0b101 << 12 | 0x321) & 0x7F)


class HashTest(unittest.TestCase):
    def test_linear_over_gf2(self):
        rng = random.Random(2)
        for _ in range(2000):
            rows = [rng.getrandbits(15) for _ in range(8)]
            first = rng.getrandbits(15)
            second = rng.getrandbits(15)
            combined = rbd_ref.key_hash(first ^ second, rows)
            self.assertEqual(combined, rbd_ref.key_hash(first, rows) ^ rbd_ref.key_hash(second, rows))
            self.assertEqual(rbd_ref.key_hash(0, rows), 0)

    def test_reset_rows_take_low_key_bits(self):
        for key in (0, 0x7FFF, 0x1234, 0x4ABC):
            self.assertEqual(rbd_ref.key_hash(key, Config().rows, 7), key & 0x7F)

    def test_narrow_hash_is_low_bits_of_full_hash(self):
        rng = random.Random(3)
        rows = [rng.getrandbits(15) for _ in range(8)]
        for bins, width in ((16, 6), (24, 7), (32, 7), (40, 8), (48, 8)):
            self.assertEqual(rbd_ref.hash_width(bins), width)
            key = rng.getrandbits(15)
            self.assertEqual(rbd_ref.key_hash(key, rows, width), rbd_ref.key_hash(key, rows) & ((1 << width) - 1))


class MapTest(unittest.TestCase):
    def test_reset_is_permutation_at_16_and_32(self):
        for bins in (16, 32):
            entries = rbd_ref.reset_map(bins)
            self.assertEqual(len(entries), 4 * bins)
            self.assertEqual(sorted(entries), [(owner, local) for owner in range(4) for local in range(bins)])
        self.assertEqual(rbd_ref.reset_map(32)[37], (1, 5))

    def test_reset_covers_every_bin(self):
        for bins in (24, 40, 48):
            entries = rbd_ref.reset_map(bins)
            self.assertEqual(len(entries), 1 << rbd_ref.hash_width(bins))
            self.assertEqual(set(entries), {(owner, local) for owner in range(4) for local in range(bins)})
            self.assertEqual(entries[4 * bins], (0, 0))

    def test_illegal_size(self):
        for bins in (8, 20, 56):
            with self.assertRaises(ValueError):
                rbd_ref.reset_map(bins)


class DistributorTest(unittest.TestCase):
    def random_run(self, bins, spill_size_log2, rays, seed, config=Config()):
        rng = random.Random(seed)
        distributor = Distributor(bins, config, spill_size_log2)
        width = distributor.width
        hot = [(rng.randrange(4), rng.randrange(2)) for _ in range(6)]

        def event():
            slice_index = rng.randrange(4)
            choice = rng.randrange(10)
            if choice < 3:
                distributor.grant(rng.randrange(5))
            elif choice < 5:
                distributor.receive(slice_index)
            elif choice == 5:
                distributor.pop(slice_index)
            elif choice == 6:
                distributor.beat(slice_index)
            elif choice == 7:
                distributor.return_credit(slice_index)
            elif choice == 8:
                distributor.reenter()
            else:
                distributor.exchange()
                distributor.expire(slice_index, rng.randrange(bins))

        for number in range(rays):
            cells = rng.choice(hot) + (0,) if rng.random() < 0.7 else (rng.randrange(16), rng.randrange(16), 0)
            signs = [rng.choice((1.0, -1.0)) for _ in range(3)]
            distributor.accept(rng.randrange(4), cell_ray(rng, cells, signs, number))
            for _ in range(rng.randrange(5)):
                event()
            if rng.random() < 0.01:
                distributor.swap(rng.randrange(1 << width), rng.randrange(1 << width))
            if rng.random() < 0.005:
                distributor.end_epoch(True, 16)

        distributor.finish()
        self.assertEqual(len(distributor.scoreboard.delivered), rays)
        return distributor

    def test_random_traffic_with_swaps_and_spill(self):
        for bins, spill_size_log2, seed in ((32, 3, 10), (16, 2, 11), (48, 4, 12), (24, 3, 13)):
            with self.subTest(bins=bins):
                distributor = self.random_run(bins, spill_size_log2, 1500, seed)
                scoreboard = distributor.scoreboard
                self.assertGreater(distributor.swaps_done, 3)
                self.assertGreater(distributor.spill_count, 50)
                self.assertGreater(distributor.reentry_count, 50)
                self.assertGreater(scoreboard.partial_packets, 0)
                self.assertGreater(scoreboard.packets, scoreboard.partial_packets)

    def test_random_traffic_without_spill(self):
        config = gen_cases.case_sets(random.Random(gen_cases.SEED))[0][1]
        distributor = self.random_run(32, 0, 1500, 14, config)
        self.assertEqual(distributor.spill_count, 0)

    def test_swap_moves_hash(self):
        distributor = Distributor(32)
        rng = random.Random(4)
        ray = cell_ray(rng, (3, 0, 0))
        hash_value = rbd_ref.ray_hash(ray, distributor.config, distributor.width)
        self.assertEqual(hash_value, 3)
        distributor.accept(0, ray)
        distributor.grant(0)
        self.assertTrue(distributor.swap(3, 70))
        self.assertFalse(distributor.open[(0, 3)])
        self.assertFalse(distributor.exchange())  # the ray still holds a slot of bin (0, 3)
        distributor.drain()
        self.assertEqual(distributor.map[3], (2, 6))
        self.assertEqual(distributor.map[70], (0, 3))
        self.assertEqual(distributor.scoreboard.partial_packets, 1)  # sent by the flush marker

    def test_balancer_picks_hottest_and_coldest(self):
        distributor = Distributor(32)
        distributor.arrivals[40] = 500
        distributor.arrivals[41] = 100
        self.assertEqual(distributor.end_epoch(True, 256), (40, 0))
        self.assertTrue(distributor.exchange())
        self.assertEqual(distributor.map[40], (0, 0))
        self.assertEqual(distributor.end_epoch(True, 256), None)


class CheckerFailureTest(unittest.TestCase):
    def setUp(self):
        self.distributor = Distributor(32, Config(), 2)
        self.rng = random.Random(5)

    def ray(self, cells, ray_id):
        return cell_ray(self.rng, cells, ray_id=ray_id)

    def test_credit_out_of_range(self):
        self.distributor.credit[(0, 0)] = 9
        with self.assertRaisesRegex(CheckError, "credit of bin"):
            self.distributor.check()

    def test_credit_not_matching_rays(self):
        self.distributor.credit[(0, 0)] = 7
        with self.assertRaisesRegex(CheckError, "in flight"):
            self.distributor.check()

    def test_ray_offered_twice(self):
        ray = self.ray((1, 0, 0), 1)
        self.distributor.accept(0, ray)
        with self.assertRaisesRegex(CheckError, "offered twice"):
            self.distributor.accept(1, ray)

    def test_wrong_bin_at_grant(self):
        ray = self.ray((1, 0, 0), 1)
        self.distributor.accept(0, ray)
        with self.assertRaisesRegex(CheckError, "its hash maps to"):
            self.distributor.scoreboard.grant(ray, (3, 3))

    def test_wrong_bin_in_packet(self):
        ray = self.ray((1, 0, 0), 1)
        self.distributor.accept(0, ray)
        self.distributor.grant(0)
        with self.assertRaisesRegex(CheckError, "granted to"):
            self.distributor.scoreboard.packet((0, 2), [ray])

    def test_ray_delivered_twice(self):
        ray = self.ray((1, 0, 0), 1)
        self.distributor.accept(0, ray)
        self.distributor.drain()
        with self.assertRaisesRegex(CheckError, "delivered twice"):
            self.distributor.scoreboard.packet((0, 1), [ray])

    def test_grant_to_closed_bin(self):
        ray = self.ray((1, 0, 0), 1)
        self.distributor.accept(0, ray)
        self.distributor.open[(0, 1)] = False
        with self.assertRaisesRegex(CheckError, "closed bin"):
            self.distributor.grant(0)

    def test_packet_across_swap(self):
        first = self.ray((1, 0, 0), 1)
        second = self.ray((1, 0, 0), 2)
        for ray in (first, second):
            self.distributor.accept(0, ray)
            self.distributor.grant(0)
            self.distributor.generation[(0, 1)] += 1
        with self.assertRaisesRegex(CheckError, "before and after a swap"):
            self.distributor.scoreboard.packet((0, 1), [first, second])

    def test_oversized_packet(self):
        with self.assertRaisesRegex(CheckError, "has 9 rays"):
            self.distributor.scoreboard.packet((0, 1), list(range(9)))

    def test_ray_lost(self):
        ray = self.ray((1, 0, 0), 1)
        self.distributor.accept(0, ray)
        self.distributor.grant(0)
        self.distributor.lanes[0].clear()
        self.distributor.credit[(0, 1)] = 8
        with self.assertRaisesRegex(CheckError, "never delivered"):
            self.distributor.finish()

    def test_ray_without_free_slot(self):
        for number in range(8):
            self.distributor.store[(0, 1)].slots[number] = number
        self.distributor.lanes[0].append((1, 99))
        with self.assertRaisesRegex(CheckError, "no free slot"):
            self.distributor.receive(0)

    def test_spill_overflow(self):
        self.distributor.spill_fill = 5
        self.distributor.spill.extend(range(5))
        with self.assertRaisesRegex(CheckError, "spill occupancy"):
            self.distributor.check()

    def test_bin_closed_outside_swap(self):
        self.distributor.open[(2, 2)] = False
        with self.assertRaisesRegex(CheckError, "closed bins"):
            self.distributor.check()

    def test_map_not_permutation(self):
        self.distributor.map[5] = self.distributor.map[6]
        with self.assertRaisesRegex(CheckError, "permutation"):
            self.distributor.check()

    def test_stuck_drain(self):
        self.distributor.swap(1, 2)
        self.distributor.credit[(0, 1)] = 7
        self.distributor.returns[0].append(1)
        self.distributor.return_credit = lambda slice_index: False
        with self.assertRaisesRegex(CheckError, "did not complete"):
            self.distributor.finish()


class CaseFileTest(unittest.TestCase):
    def test_generator_is_deterministic_and_check_catches_edits(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch)
            names = gen_cases.generate(folder)
            self.assertEqual(gen_cases.check(folder), [])

            rays = folder / "quantize_rays.hex"
            lines = rays.read_text().splitlines()
            self.assertEqual(lines[0], "// generated by model/gen_cases.py")
            self.assertEqual(len(lines), gen_cases.VECTORS + 1)
            lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
            rays.write_text("\n".join(lines) + "\n")
            (folder / names[-1]).unlink()
            (folder / "quantize_old_rays.hex").write_text(gen_cases.HEADER)
            failures = gen_cases.check(folder)
            self.assertEqual(len(failures), 3, failures)

    def test_committed_cases_match(self):
        self.assertEqual(gen_cases.check(gen_cases.CASES), [])

    def test_vectors_agree_with_oracle(self):
        for stem, config in gen_cases.case_sets(random.Random(gen_cases.SEED)):
            rays = gen_cases.CASES / f"{stem}_rays.hex"
            keys = gen_cases.CASES / f"{stem}_keys.hex"
            pairs = zip(rays.read_text().splitlines()[1:], keys.read_text().splitlines()[1:])
            for ray_text, key_text in pairs:
                ray = int(ray_text, 16)
                cells = []
                for axis in range(3):
                    bits = rbd_ref.origin_bits(ray, axis)
                    if (bits >> 23) & 0xFF == 255 and bits & 0x7FFFFF:
                        cells.append(0)
                    else:
                        cells.append(min(max(oracle_value(bits, config.box_exp) - config.base[axis], 0), 15))
                key = rbd_ref.octant(ray) << 12 | cells[2] << 8 | cells[1] << 4 | cells[0]
                self.assertEqual(int(key_text, 16), key, f"{stem} ray {ray_text}")


if __name__ == "__main__":
    unittest.main()
