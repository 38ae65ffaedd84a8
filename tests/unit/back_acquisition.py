#!/usr/bin/env python3
# carrier acquisition over every start phase of a quarter turn, at the accepted carrier offsets
import multiprocessing
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import back  # noqa: E402

RECORD_SYMBOLS = 512
PARTIAL = 5
DIRECT = ((0, 1.0),)
ECHOES = ((0, 1.0), (1, 0.25 * np.exp(0.6j)), (2, 0.1 * np.exp(-1.2j)))
ABOVE_GRID_10 = ((0, 1.1),)
ABOVE_GRID_20 = ((0, 1.2),)

# order, start phase step in degrees, carrier offsets in cycles per symbol, noise rms relative to
# the constellation rms, channel as (delay in symbols, gain), EVM limit
# The echo case's limit sits just above its worst start, since the loop decides ahead of the
# equalizer there, and guards against any further loss. The record 20% above the grid lies
# outside the accepted level range and is only reported.
ORDERS = [
    (3, 1.0, (-2e-4, -1e-4, 0.0, 1e-4, 2e-4), 0.01, DIRECT, 0.015),
    (2, 3.0, (-2e-4, 0.0, 2e-4), 0.02, DIRECT, 0.03),
    (1, 3.0, (-2e-4, 0.0, 2e-4), 0.03, DIRECT, 0.045),
    (0, 3.0, (-2e-4, 0.0, 2e-4), 0.05, DIRECT, 0.075),
    (1, 3.0, (-1e-4, 1e-4), 0.025, ECHOES, 0.06),
    (2, 3.0, (-2e-4, 0.0, 2e-4), 0.02, ABOVE_GRID_10, 0.03),
    (2, 3.0, (-2e-4, 0.0, 2e-4), 0.02, ABOVE_GRID_20, None),
]


def record(order, scale, phase, offset, noise, channel, seed):
    rng = np.random.default_rng(seed)
    levels = back.levels_of(order)
    level_i = 2 * rng.integers(0, levels, RECORD_SYMBOLS) - (levels - 1)
    level_q = 2 * rng.integers(0, levels, RECORD_SYMBOLS) - (levels - 1)
    points = (level_i + 1j * level_q) * (1 << scale)
    rms = np.sqrt(np.mean(np.abs(points) ** 2))
    signal = np.zeros(RECORD_SYMBOLS, dtype=complex)
    for delay, gain in channel:
        signal[delay:] += gain * points[:RECORD_SYMBOLS - delay]
    signal = signal + noise * rms / np.sqrt(2) * (rng.standard_normal(RECORD_SYMBOLS)
                                                  + 1j * rng.standard_normal(RECORD_SYMBOLS))
    signal = signal * np.exp(1j * (np.radians(phase) + 2 * np.pi * offset * np.arange(RECORD_SYMBOLS)))
    values_i = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    values_q = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return values_i, values_q, points


def measure(arguments):
    case, order, phase, offset, noise, channel, seed = arguments
    settings = back.defaults(order)
    values_i, values_q, points = record(order, settings['slicer_scale'], phase, offset, noise, channel, seed)
    model = back.Back(settings['mode'], settings['slicer_scale'], settings['carrier_freq'],
                      settings['carrier_gain'], settings['eq_step'])
    # passes 1 and 3 run from the record's end, each pass starting on the symbol that the last one ended on
    symbols = []
    for pass_number in range(4):
        indices = range(RECORD_SYMBOLS) if pass_number % 2 else range(RECORD_SYMBOLS - 1, -1, -1)
        for position, index in enumerate(indices):
            whole = int(PARTIAL <= index < RECORD_SYMBOLS - PARTIAL)
            symbols.append((int(values_i[index]), int(values_q[index]), int(position == 0),
                            int(position == RECORD_SYMBOLS - 1), whole, pass_number))
    model.folds = [0, 0, 0]
    outputs = model.run(symbols)
    stored = [(index % RECORD_SYMBOLS, output) for index, output in enumerate(outputs) if output[2]]
    received = np.array([output[0] + 1j * output[1] for _, output in stored])

    # the filter of pass 4 is turned round, so its centre sits at the mirror of the centre tap
    delay = back.TAPS - 1 - back.CENTRE_TAP
    reference = points[np.array([index - delay for index, _ in stored])]
    # the loop may settle on any quarter turn of the constellation
    evm = min(np.sqrt(np.mean(np.abs(received - reference * 1j ** turn) ** 2) / np.mean(np.abs(reference) ** 2))
              for turn in range(4))
    return case, phase, offset, evm


def main():
    jobs = []
    seed = 0
    for case, (order, phase_step, offsets, noise, channel, limit) in enumerate(ORDERS):
        for phase in np.arange(0.0, 90.0, phase_step):
            for offset in offsets:
                jobs.append((case, order, float(phase), offset, noise, channel, seed))
                seed += 1
    with multiprocessing.Pool(4) as pool:
        results = pool.map(measure, jobs)
    failed = 0
    for case, (order, phase_step, offsets, noise, channel, limit) in enumerate(ORDERS):
        evms = [evm for result_case, _, _, evm in results if result_case == case]
        print('order %d, %d paths, main path %.2f: %d starts, EVM median %.4f, worst %.4f'
              % (order, len(channel), abs(channel[0][1]), len(evms), np.median(evms), max(evms)))
        if limit is None:
            over = sum(1 for result_case, _, _, evm in results if result_case == case and evm > 0.03)
            print('  reported only, %d starts over 3%% EVM' % over)
            continue
        misses = [(phase, offset, evm) for result_case, phase, offset, evm in results
                  if result_case == case and evm > limit]
        print('  limit %.4f, %d over the limit' % (limit, len(misses)))
        for phase, offset, evm in misses:
            print('  start %.1f degrees, offset %.0e: EVM %.4f' % (phase, offset, evm))
        failed += len(misses)
    if failed:
        print('FAIL acquisition')
        sys.exit(1)
    print('PASS acquisition')


if __name__ == '__main__':
    main()
