import argparse
import filecmp
import os
import sys
import tempfile
from dataclasses import replace

import fse_cases as cases
import fse_ideal as ideal
import fse_model as model
import fse_tables as tables

CHECK_FAILED = 3


def bit_errors(decisions, bits):
    return sum(bin(a ^ b).count("1") for a, b in zip(decisions, bits))


def llr_bits(words):
    return [((word >> 10) & 2) | ((word >> 5) & 1) for word in words]


def mean_llr_magnitude(result):
    return sum(abs(v) for word in result.llr for v in model.llr_fields(word)) / (2 * len(result.llr))


class Checker:
    def __init__(self, taps, fault):
        self.taps = taps
        self.fault = fault
        self.passed = 0
        self.failed = 0
        self.case = {case.name: case for case in cases.case_list()}

    def verdict(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def run(self, name, phase_rule="plan", **changes):
        case = replace(self.case[name], **changes)
        stream, results = cases.run_case(case, self.taps, phase_rule=phase_rule)
        return case, stream, results

    # WORKLOAD

    def workload_ber(self):
        config = self.case["workload"].configs[0]
        if self.fault == "unstable-step":
            config = replace(config, mu=0)
        case, stream, results = self.run("workload", configs={0: config})
        errors = [bit_errors(llr_bits(r.llr), stream.bits[k]) for k, r in enumerate(results)]
        ber = sum(errors[1:]) / (2 * model.DATA_SYMBOLS * (case.slots - 1))
        self.verdict("workload bit errors", ber < 1e-3,
                     f"errors per slot {errors}, BER after slot 0 {ber:.2e} (limit 1e-3)")

    def workload_noise(self):
        config = self.case["workload"].configs[0]
        if self.fault == "large-step":
            config = replace(config, mu=3)
        case, stream, results = self.run("workload", configs={0: config})
        reference = ideal.measured_pilot_mse(stream, case.slots, self.taps)
        _, mmse = ideal.wiener(self.taps, stream.channel, stream.noise_power)
        ratios = [r.noise / 65536 / reference[k] for k, r in enumerate(results)]
        estimates = " ".join(f"{r.noise / 65536:.4f}" for r in results)
        references = " ".join(f"{value:.4f}" for value in reference)
        ok = all(abs(ratio - 1) <= 0.25 for ratio in ratios[1:])
        self.verdict("workload noise estimate", ok,
                     f"estimate {estimates}, known-symbol equalizer {references} (MMSE {mmse:.4f}), "
                     f"ratio {' '.join(f'{x:.3f}' for x in ratios)}, slots 1 on within 25%")
        print(f"     mean |llr| {' '.join(f'{mean_llr_magnitude(r):.2f}' for r in results)}")

    # CARRIER OFFSET

    def cfo(self):
        rule = "clear" if self.fault == "phase-clear" else "plan"
        case, _, offset_results = self.run("cfo", phase_rule=rule)
        _, _, plain_results = self.run("cfo", phase_rule=rule, cfo_hz=0.0)
        noise_ratio = [a.noise / b.noise for a, b in zip(offset_results, plain_results)]
        llr_ratio = [mean_llr_magnitude(a) / mean_llr_magnitude(b) for a, b in zip(offset_results, plain_results)]
        self.verdict("cfo noise estimate", all(abs(x - 1) <= 0.30 for x in noise_ratio[1:]),
                     f"with offset {[r.noise for r in offset_results]}, without {[r.noise for r in plain_results]}, "
                     f"ratio {' '.join(f'{x:.3f}' for x in noise_ratio)}, slots 1 on within 30%")
        self.verdict("cfo llr magnitude", all(x >= 0.80 for x in llr_ratio[1:]),
                     f"with offset {' '.join(f'{mean_llr_magnitude(r):.2f}' for r in offset_results)}, "
                     f"without {' '.join(f'{mean_llr_magnitude(r):.2f}' for r in plain_results)}, "
                     f"ratio {' '.join(f'{x:.3f}' for x in llr_ratio)}, slots 1 on at least 0.80")

    # PILOT MISMATCH

    def mismatch(self):
        offset = 0 if self.fault == "aligned" else self.case["misaligned"].offset
        _, _, results = self.run("misaligned", offset=offset)
        counts = [r.status.mismatch_count for r in results]
        self.verdict("misaligned mismatch count", counts == list(range(1, len(results) + 1)),
                     f"offset {offset}, noise {[r.noise for r in results]}, mismatch count {counts}")

        offset = self.case["misaligned"].offset if self.fault == "misaligned" else 0
        _, _, results = self.run("workload", offset=offset)
        counts = [r.status.mismatch_count for r in results]
        self.verdict("aligned mismatch count", all(count == 0 for count in counts),
                     f"offset {offset}, noise {[r.noise for r in results]}, mismatch count {counts}")

    def pilot_rewrite(self):
        case = self.case["pilot_rewrite"]
        configs = case.configs
        if self.fault == "stale-pilot":
            configs = {0: configs[0]}
        _, stream, results = self.run("pilot_rewrite", configs=configs)
        counts = [r.status.mismatch_count for r in results]
        errors = [bit_errors(llr_bits(r.llr), stream.bits[k]) for k, r in enumerate(results)]
        self.verdict("pilot rewrite", all(count == 0 for count in counts) and max(errors[1:]) <= case.error_limit,
                     f"noise {[r.noise for r in results]}, mismatch count {counts}, bit errors {errors}")

    def config_alt(self):
        case, stream, results = self.run("config_alt")
        errors = [bit_errors(llr_bits(r.llr), stream.bits[k]) for k, r in enumerate(results)]
        clamped = sum(abs(v) == 31 for r in results for w in r.llr for v in model.llr_fields(w))
        self.verdict("config_alt bit errors", max(errors[1:]) <= case.error_limit,
                     f"noise {[r.noise for r in results]}, bit errors {errors}, "
                     f"mean |llr| {' '.join(f'{mean_llr_magnitude(r):.2f}' for r in results)}, "
                     f"clamped {clamped / (2 * len(results) * model.DATA_SYMBOLS):.1%}")

    # OVERRUN

    def overrun(self):
        case = self.case["overrun"]
        for first in (64, 300, 1000):
            overruns = {1: (first, first)}
            _, stream, results = self.run("overrun", overruns=overruns)
            later = range(2, case.slots)
            shift = 1 if self.fault == "wrong-slot" else 0
            errors = [bit_errors(llr_bits(results[k].llr), stream.bits[(k + shift) % case.slots]) for k in later]
            erased = results[1].llr[first - model.PILOT_SYMBOLS:]
            ok = (all(word == 0 for word in erased)
                  and all(len(r.llr) == model.DATA_SYMBOLS for r in results)
                  and results[1].status.overrun_count == 1
                  and max(errors) <= case.error_limit)
            self.verdict(f"overrun recovery, slot 1 from symbol {first}", ok,
                         f"bit errors in slots 2 to {case.slots - 1} {errors}, "
                         f"noise {[r.noise for r in results]}, overrun count {[r.status.overrun_count for r in results]}")

    # TABLE AND VECTORS

    def vectors(self):
        with tempfile.TemporaryDirectory() as directory:
            mismatched = []
            for case in cases.case_list():
                if self.fault == "stale-vectors" and case.name == "workload":
                    case.seed += 1
                target = os.path.join("tests", "cases", case.name)
                cases.write_case(case, self.taps, os.path.join(directory, case.name))
                for name in sorted(os.listdir(os.path.join(directory, case.name))):
                    committed = os.path.join(target, name)
                    if not os.path.exists(committed) or not filecmp.cmp(
                            committed, os.path.join(directory, case.name, name), shallow=False):
                        mismatched.append(f"{case.name}/{name}")
        with open(os.path.join("rtl", "fse_sine_table.sv")) as handle:
            if handle.read() != tables.sine_package():
                mismatched.append("rtl/fse_sine_table.sv")
        self.verdict("committed vectors", not mismatched,
                     f"TAPS {self.taps}, differing or missing {mismatched}" if mismatched
                     else f"TAPS {self.taps}, every case file and the sine table match the model")


CHECKS = {
    "workload-ber": Checker.workload_ber,
    "workload-noise": Checker.workload_noise,
    "cfo": Checker.cfo,
    "mismatch": Checker.mismatch,
    "pilot-rewrite": Checker.pilot_rewrite,
    "config-alt": Checker.config_alt,
    "overrun": Checker.overrun,
    "vectors": Checker.vectors,
}

FAULTS = {
    "unstable-step": "workload-ber",
    "large-step": "workload-noise",
    "phase-clear": "cfo",
    "aligned": "mismatch",
    "misaligned": "mismatch",
    "stale-pilot": "pilot-rewrite",
    "wrong-slot": "overrun",
    "stale-vectors": "vectors",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=model.taps_from_environment())
    parser.add_argument("--fault", choices=sorted(FAULTS), help="run one check on a deliberately bad input")
    parser.add_argument("--only", choices=sorted(CHECKS), action="append")
    args = parser.parse_args()
    checker = Checker(args.taps, args.fault)
    names = [FAULTS[args.fault]] if args.fault else (args.only or list(CHECKS))
    for name in names:
        CHECKS[name](checker)
    print(f"model: {checker.passed} passed, {checker.failed} failed")
    if checker.failed:
        sys.exit(CHECK_FAILED)


if __name__ == "__main__":
    main()
