#!/usr/bin/env python3
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

import back
import fitter
import front
import make_cases
import signals
from front import RECORD
from make_cases import QAM64, QAM256, Case

# whole-window symbols of the workload record (8 samples per symbol, no timing offset)
EXPECTED_COUNT = {13: 497, 17: 495, 25: 491}

# allowance of the receiver chain on top of the fitter's own bounds
CHAIN_EVM = 0.025
CHAIN_OFFSET = 0.004
CHAIN_SHAPE = 0.004
RELATIVE = 0.03
EVM_RELATIVE = 0.08

# the fitter's own bounds, for symbols that all slice to their transmitted point
FITTER_EVM_RELATIVE = 0.08
FITTER_FLOOR = 2e-4
FITTER_SYMBOLS = 500
FITTER_SETS = 10

CARRIER_OFFSET_TOLERANCE = 0.05
RATE_TOLERANCE = 2e-4


def bounds(truth, reported, count):
    """Failures of the reported results against the true impairments."""
    failures = []
    spread = reported['evm'] / math.sqrt(count)
    evm_low = truth['evm'] * (1 - EVM_RELATIVE)
    evm_high = math.hypot(truth['evm'], CHAIN_EVM) * (1 + EVM_RELATIVE)
    if not evm_low <= reported['evm'] <= evm_high:
        failures.append('evm %.4f outside %.4f..%.4f' % (reported['evm'], evm_low, evm_high))
    limits = {
        'offset_i': 3 * spread + CHAIN_OFFSET,
        'offset_q': 3 * spread + CHAIN_OFFSET,
        'gain_imbalance': 5 * spread + CHAIN_SHAPE,
        'quadrature_error': 5 * spread + CHAIN_SHAPE,
    }
    for name, limit in limits.items():
        limit += RELATIVE * abs(truth[name])
        error = reported[name] - truth[name]
        if abs(error) > limit:
            failures.append('%s %+.4f against %+.4f (limit %.4f)'
                            % (name, reported[name], truth[name], limit))
    return failures


def fitter_set(order, snr, rng):
    # symbols at the slicer's input with known distortion, without the chain
    scale = back.defaults(order)['slicer_scale'] - 1
    level_i, level_q = signals.symbols(order, FITTER_SYMBOLS, rng)
    data = (level_i + 1j * level_q) / signals.constellation_rms(order)
    size = 0.25 if order == QAM256 else 1.0
    offset = complex(*(size * rng.uniform(-0.05, 0.05, 2)))
    impairments = signals.Impairments(gain_imbalance=size * rng.uniform(-0.05, 0.05),
                                      quadrature_error=size * rng.uniform(-3, 3),
                                      offset=offset, snr=snr)
    gain_i, gain_q, half = impairments.gains()
    mixed = (gain_i * np.cos(half) * data.real + gain_q * np.sin(half) * data.imag
             + 1j * (gain_i * np.sin(half) * data.real + gain_q * np.cos(half) * data.imag) + offset)
    sigma = 10 ** (-snr / 20) / math.sqrt(2)
    noisy = mixed + sigma * (rng.standard_normal(FITTER_SYMBOLS) + 1j * rng.standard_normal(FITTER_SYMBOLS))
    noisy *= signals.constellation_rms(order) * (1 << scale)
    symbols = [(int(round(value.real)), int(round(value.imag))) for value in noisy]
    levels = fitter.reference_levels(order, scale, symbols, make_cases.analyzer.level_slicer)
    reported = fitter.decode(fitter.results(fitter.fit_levels(symbols, levels)))
    truth = impairments.truth()
    sent = math.sqrt(np.mean(np.abs(data) ** 2))
    truth['offset_i'] /= sent
    truth['offset_q'] /= sent
    return truth, reported


def check_fitter():
    results = []
    rng = np.random.default_rng(2024)
    for order in range(4):
        for snr in (30.0, 40.0):
            failures = []
            for _ in range(FITTER_SETS):
                truth, reported = fitter_set(order, snr, rng)
                spread = truth['evm'] / math.sqrt(FITTER_SYMBOLS)
                if abs(reported['evm'] - truth['evm']) > FITTER_EVM_RELATIVE * truth['evm'] + FITTER_FLOOR:
                    failures.append('evm %.5f against %.5f' % (reported['evm'], truth['evm']))
                limits = {'offset_i': 3, 'offset_q': 3, 'gain_imbalance': 5, 'quadrature_error': 5}
                for name, factor in limits.items():
                    if abs(reported[name] - truth[name]) > factor * spread + FITTER_FLOOR:
                        failures.append('%s %+.5f against %+.5f' % (name, reported[name], truth[name]))
            results.append(('fitter_order_%d_%d_db' % (order, snr), failures))
    return results


def check_case(case, taps=17):
    measurement = make_cases.run(case, taps)
    failures = bounds(case.impairments.truth(), measurement.values, len(measurement.symbols))
    if measurement.clipped:
        failures.append('%d samples clipped' % measurement.clipped)
    return failures, measurement


def check_counts():
    results = []
    workload = next(case for case in make_cases.CASES if case.name == 'workload')
    for taps, expected in EXPECTED_COUNT.items():
        failures, measurement = check_case(workload, taps)
        count = len(measurement.symbols)
        if count != expected:
            failures.append('%d symbols stored, expected %d' % (count, expected))
        results.append(('count_taps_%d' % taps, failures))
    return results


def check_phases():
    results = []
    for step in range(13):
        phase = 7.5 * step
        case = Case('phase', QAM256, 100 + step, snr=40.0, carrier_phase=phase, timing_offset=0.15)
        failures, _ = check_case(case)
        results.append(('phase_%.1f' % phase, failures))
    return results


def check_offsets():
    case = next(case for case in make_cases.CASES if case.name == 'qam256_offsets')
    failures, measurement = check_case(case)
    registers = measurement.registers
    frequency = registers[make_cases.analyzer.CARRIER_FREQ_EST]
    if frequency & 0x80000000:
        frequency -= 1 << 32
    cycles = frequency / 2 ** 32
    target = case.impairments.carrier_offset
    if abs(cycles - target) > CARRIER_OFFSET_TOLERANCE * target:
        failures.append('carrier estimate %.3e cycles per symbol, expected %.3e' % (cycles, target))
    rate = registers[make_cases.analyzer.TIMING_STEP_EST] / 2 ** 28
    expected = case.impairments.samples_per_symbol
    if abs(rate - expected) > RATE_TOLERANCE * expected:
        failures.append('timing estimate %.5f samples per symbol, expected %.5f' % (rate, expected))
    return [('offsets_r1', failures)]


def random_record(order, samples_per_symbol, snr, seed, taps=13):
    # a record with random timing, carrier phase from 0 to 90 degrees and carrier offset within 1e-4
    rng = np.random.default_rng(seed)
    impairments = signals.Impairments(samples_per_symbol=samples_per_symbol, snr=snr,
                                      timing_offset=rng.uniform(0, 1), carrier_phase=rng.uniform(0, 90),
                                      carrier_offset=rng.uniform(-1e-4, 1e-4))
    values_i, values_q = signals.record(order, impairments, make_cases.AMPLITUDE, seed, before=0, after=0)
    words = make_cases.analyzer.registers(order, amplitude=make_cases.AMPLITUDE, taps=taps,
                                          timing_step=make_cases.step_word(samples_per_symbol))
    measurement = make_cases.analyzer.measure(values_i[:RECORD], values_q[:RECORD], words, taps)
    return bounds(impairments.truth(), measurement.values, len(measurement.symbols)), measurement


def check_records(name, order, samples_per_symbol, snr, count, first_seed):
    failures = []
    for seed in range(first_seed, first_seed + count):
        found, measurement = random_record(order, samples_per_symbol, snr, seed)
        if found:
            failures.append('seed %d: %s' % (seed, found[0]))
    return [(name, failures)]


def check_timing_range():
    # clean records at both ends of the TIMING_STEP range
    results = []
    for order, rate in ((QAM64, 6.0), (QAM64, 6.05), (QAM256, 6.1), (QAM256, 6.3), (QAM256, 11.9), (QAM64, 12.0)):
        name = 'rate_%s_order_%d' % (('%.2f' % rate).rstrip('0').rstrip('.').replace('.', 'p'), order)
        results += check_records(name, order, rate, 48.0, 8, 300)
    return results


def check_large_shifts():
    # every pass starts within one step of sample 0 and ends, whatever the loop does
    results = []
    for gain, step, taps in ((0x0003DF66, 0x89810625, 17), (0x0003EE57, 0x68000000, 17),
                             (0x0003FF77, 0xB8000000, 17), (0x000163C6, 0x89810625, 25)):
        rng = np.random.default_rng(gain)
        values_i = np.where(rng.integers(0, 2, RECORD) == 1, signals.FULL_SCALE, -signals.FULL_SCALE - 1)
        values_q = np.where(rng.integers(0, 2, RECORD) == 1, signals.FULL_SCALE, -signals.FULL_SCALE - 1)
        config = {'timing_step': step, 'timing_gain': gain, 'coefficients': front.default_coefficients(taps)}
        model = front.Front(config, taps)
        failures = []
        for pass_number in range(front.PASSES):
            if pass_number > 0 and not 0 <= model.on_position < model.frequency:
                failures.append('pass %d starts at %.1f samples' % (pass_number + 1, model.on_position / 2 ** 28))
            model.run_pass(values_i, values_q, pass_number)
        if not model.ended:
            failures.append('pass 4 has not ended')
        results.append(('large_shifts_%05x' % gain, failures))
    return results


def check_seams():
    # random starting phases and offsets through the whole block, at the nominal rate and above it
    results = []
    results += check_records('seams_qam256', QAM256, 8.0, 40.0, 48, 1000)
    results += check_records('seams_qam256_rate_11', QAM256, 11.0, 48.0, 24, 1100)
    return results


def seam_record(order, snr, seed, taps, rate_low, rate_high):
    # a record with random rate, timing, carrier phase from 0 to 90 degrees and carrier offset within 2e-4
    rng = np.random.default_rng(seed)
    samples_per_symbol = rng.uniform(rate_low, rate_high)
    impairments = signals.Impairments(samples_per_symbol=samples_per_symbol, snr=snr,
                                      timing_offset=rng.uniform(0, 1), carrier_phase=rng.uniform(0, 90),
                                      carrier_offset=rng.uniform(-2e-4, 2e-4))
    values_i, values_q = signals.record(order, impairments, make_cases.AMPLITUDE, seed, before=0, after=0)
    words = make_cases.analyzer.registers(order, amplitude=make_cases.AMPLITUDE, taps=taps,
                                          timing_step=make_cases.step_word(samples_per_symbol))
    measurement = make_cases.analyzer.measure(values_i[:RECORD], values_q[:RECORD], words, taps)
    return bounds(impairments.truth(), measurement.values, len(measurement.symbols))


def check_seam_records(name, order, snr, first_seed, count, taps, rate_low, rate_high):
    failures = []
    for seed in range(first_seed, first_seed + count):
        found = seam_record(order, snr, seed, taps, rate_low, rate_high)
        if found:
            failures.append('seed %d: %s' % (seed, found[0]))
    return [(name, failures)]


def check_seam_offsets():
    # random records over the accepted carrier offsets and up the rate range, at both tap counts
    results = []
    for taps in (13, 25):
        results += check_seam_records('seams_offsets_taps_%d' % taps, QAM256, 40.0, 2000, 48, taps, 8.0, 8.0)
        for order, first_seed in ((QAM256, 2200), (QAM64, 2300)):
            name = 'seams_rate_order_%d_taps_%d' % (order, taps)
            results += check_seam_records(name, order, 48.0, first_seed, 24, taps, 10.0, 12.0)
    return results


def probe_record(job):
    # a record with random rate, timing, carrier phase over a quarter turn and carrier offset within 2e-4 of
    # CARRIER_FREQ, which is drawn within its range
    order, rate_low, rate_high, snr, seed, taps, frequency_range = job
    rng = np.random.default_rng(seed)
    samples_per_symbol = rng.uniform(rate_low, rate_high)
    carrier_freq = rng.uniform(-frequency_range, frequency_range)
    impairments = signals.Impairments(samples_per_symbol=samples_per_symbol, snr=snr,
                                      timing_offset=rng.uniform(0, 1), carrier_phase=rng.uniform(0, 90),
                                      carrier_offset=carrier_freq + rng.uniform(-2e-4, 2e-4))
    values_i, values_q = signals.record(order, impairments, make_cases.AMPLITUDE, seed, before=0, after=0)
    words = make_cases.analyzer.registers(order, amplitude=make_cases.AMPLITUDE, taps=taps,
                                          timing_step=make_cases.step_word(samples_per_symbol),
                                          carrier_freq=int(round(carrier_freq * 2 ** 32)))
    measurement = make_cases.analyzer.measure(values_i[:RECORD], values_q[:RECORD], words, taps)
    return seed, bounds(impairments.truth(), measurement.values, len(measurement.symbols))


def check_probe(name, order, rate_low, rate_high, snr, first_seed, count, frequency_range):
    # records alternate between 13 and 25 taps
    jobs = [(order, rate_low, rate_high, snr, seed, 13 + 12 * (seed % 2), frequency_range)
            for seed in range(first_seed, first_seed + count)]
    with Pool(os.cpu_count()) as pool:
        found = pool.map(probe_record, jobs, chunksize=4)
    failures = ['seed %d: %s' % (seed, failed[0]) for seed, failed in found if failed]
    return [(name, failures)]


def check_probes():
    # false carrier locks at the nominal rate over a quarter turn of starts, and the wider probe at 10 to 12
    # samples per symbol
    results = []
    for order, name in ((QAM256, 'qam256'), (QAM64, 'qam64')):
        results += check_probe('probe_lock_' + name, order, 8.0, 8.0, 40.0, 20000 + 10000 * order, 400, 0.0)
        results += check_probe('probe_lock_freq_' + name, order, 8.0, 8.0, 40.0, 21000 + 10000 * order, 200, 2.5e-3)
        results += check_probe('probe_rate_' + name, order, 10.0, 12.0, 48.0, 22000 + 10000 * order, 1000, 0.0)
    return results


def check_seam_cases():
    # the bench's seam cases, each at its own tap count
    results = []
    for case in make_cases.SEAM_CASES:
        failures, _ = check_case(case, case.taps)
        results.append(('case_' + case.name, failures))
    return results


def main():
    results = check_fitter()
    for case in make_cases.CASES:
        # a record of full-scale random samples carries no constellation to hold to the bounds
        if case.square:
            continue
        failures, _ = check_case(case)
        results.append(('bounds_' + case.name, failures))
    results += check_counts()
    results += check_phases()
    results += check_offsets()
    results += check_timing_range()
    results += check_large_shifts()
    results += check_seams()
    results += check_seam_offsets()
    results += check_seam_cases()
    results += check_probes()

    passed = 0
    for name, failures in results:
        if failures:
            print('FAIL %-24s %s' % (name, '; '.join(failures)))
        else:
            print('pass %s' % name)
            passed += 1
    failed = len(results) - passed
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
