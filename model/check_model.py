#!/usr/bin/env python3
import argparse
import glob
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)
import vdcm_model as vm  # noqa: E402
import vdcm_encoder as ve  # noqa: E402

results = []


def check(name, got, expected):
    passed = got == expected
    results.append(passed)
    print('%s %s' % ('PASS' if passed else 'FAIL', name))
    if not passed:
        print('  got      %r' % (got,))
        print('  expected %r' % (expected,))


def hand_examples(wrong):
    # inverse transform
    coefficients = [0] * 16
    coefficients[0:4] = [8, 4, 2, -2]
    coefficients[8] = 4
    coefficients[12] = -3
    check('horizontal inverse', vm.inverse_horizontal(8, 4, 2, -2), (13, 10, 2, 7))
    check('inverse transform', vm.inverse_transform(coefficients),
          ([15, 12, 4, 9, -1, -1, -1, -1], [11, 8, 0, 5, 2, 2, 2, 2]))

    # YCoCg-R, the deliberate error goes in here
    co = -21 if wrong else -20
    check('YCoCg-R to RGB', vm.ycocg_to_rgb(100, co, 30), (75, 115, 95))
    check('YCoCg-R clipping', vm.ycocg_to_rgb(250, 100, 100), (250, 255, 150))
    check('YCoCg-R neutral', vm.ycocg_to_rgb(*vm.NEUTRAL), (128, 128, 128))
    check('RGB to YCoCg-R', vm.rgb_to_ycocg(75, 115, 95), (100, -20, 30))

    # dequantization and QP
    check('dequantization', [vm.dequantize(3, 5), vm.dequantize(-3, 5), vm.dequantize(1, 6),
                             vm.dequantize(7, 0), vm.dequantize(255, 15), vm.dequantize(-256, 15)],
          [7, -8, 3, 7, 3570, -3584])
    check('QP from fullness', [vm.qp_from_fullness(f) for f in (0, -1, 31, -129, 352, 32767)],
          [4, 3, 4, 0, 15, 15])
    check('MPP values', [vm.mpp_value(0, 5, 4), vm.mpp_value(1, 0, 15), vm.mpp_value(2, 511, 0)],
          [22, -192, 255])

    # demux order: 64 x 4 panel at 12 bpp, so 4 blocks and 12 mux words a slice
    geometry = vm.Geometry(64, 4, 4, 192)
    result = vm.decode_slice(list(range(geometry.mux_words)), geometry)
    check('demux order with cap', result.order, [0, 1, 1, 1, 2, 2, 2, 3, 3, 3, 1, 1])
    check('slot requests', vm.slot_requests([41, 220, 280, 320], 1, 10), [1, 2, 1, 0])
    check('last slot requests', vm.slot_requests([0, 0, 0, 0], 9, 10), [0, 0, 0, 0])


def round_trip():
    rng = random.Random(3)
    geometry = vm.Geometry(64, 8, 4, 112)
    image = [[tuple(rng.randrange(256) for _ in range(3)) if (x // 8 + y // 2) % 3 == 0
              else ((4 * x) % 256, 30 * y, 90) for x in range(64)] for y in range(8)]
    memory, encoders = ve.encode_frame(geometry, image)
    beats, mask, _ = vm.decode_frame(memory, geometry)
    check('encoder round trip', (beats == ve.expected_beats(geometry, encoders), mask), (True, 0))

    # a flipped mode bit in block 0 must be caught
    address = geometry.slice_address(0, 1)
    memory[address] ^= 1 << 63
    flipped, mask, _ = vm.decode_frame(memory, geometry)
    check('flipped bit detected', flipped != beats or mask != 0, True)


def stuffing():
    # A solid frame at 12 bpp sinks to the fullness floor within a slice, so the encoder must stuff.
    geometry = vm.Geometry(128, 8, 8, 192)
    image = [[(40, 90, 200)] * 128 for _ in range(8)]
    memory, encoders = ve.encode_frame(geometry, image)
    beats, mask, slices = vm.decode_frame(memory, geometry)
    stuffed_blocks = sum(e.stuffed_blocks for row in encoders for e in row)
    check('stuffing round trip', (beats == ve.expected_beats(geometry, encoders), mask), (True, 0))
    check('stuffing keeps the floor', (vm.lowest_fullness(slices)[0] >= vm.FULLNESS_FLOOR, stuffed_blocks > 0),
          (True, True))


def stored_cases():
    for path in sorted(glob.glob(os.path.join(HERE, '..', 'tests', 'cases', '*.cfg'))):
        case = path[:-4]
        geometry, memory, config, expected = vm.load_case(case)
        beats, mask, _ = vm.decode_frame(memory, geometry)
        name = os.path.basename(case)
        check('case %s' % name, (len(beats), mask, beats == expected), (config[6], config[5], True))


def main():
    parser = argparse.ArgumentParser(description='Self-check of the reference model.')
    parser.add_argument('--wrong', action='store_true', help='feed one wrong input to show a failure')
    parser.add_argument('--no-cases', action='store_true', help='skip the stored test cases')
    args = parser.parse_args()
    hand_examples(args.wrong)
    round_trip()
    stuffing()
    if not args.no_cases:
        stored_cases()
    failed = results.count(False)
    print('%d passed, %d failed' % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
