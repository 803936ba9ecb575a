import argparse
import os
from dataclasses import dataclass, field, replace

import fse_model as model
import fse_stimulus as stimulus

EXTRA_WORDS = 18  # enough of the next slot for the last windows at every allowed TAPS
COMMIT = 0x20
ALL_PILOT_BITS = (1 << 128) - 1


@dataclass
class Case:
    name: str
    slots: int
    seed: int
    pilots: dict                        # transmitted slot -> pilot word
    configs: dict                       # engine slot -> Config applied at its start
    cfo_hz: float = 100.0
    noise_power: float = 0.02
    offset: int = 0
    error_limit: int = 2                # bit errors per slot allowed against bits.hex, slots 1 on
    note: str = ""
    channel: tuple = stimulus.CHANNEL
    overruns: dict = field(default_factory=dict)


def enabled(**fields):
    return replace(model.Config(), enable=1, **fields)


def case_list():
    pilot_a = stimulus.random_pilot(101)
    pilot_b = stimulus.random_pilot(102)
    pilot_c = stimulus.random_pilot(103)
    pilot_d = stimulus.random_pilot(104)
    pilot_e = stimulus.random_pilot(105)
    pilot_f = stimulus.random_pilot(106)
    pilot_g = stimulus.random_pilot(107)
    pilot_h = stimulus.random_pilot(108)
    rewrite = enabled(pilot=pilot_d)
    # Slot 0 leaves every error within a few units, so NOISE is 1. From slot 1 the pilot is the
    # complement of the transmitted one and every gain is at its largest, so the LMS diverges and
    # drives each saturation of the datapath to both ends.
    quiet = enabled(pilot=pilot_h, leak=15, kp=0, ki=15)
    overdriven = replace(quiet, pilot=pilot_h ^ ALL_PILOT_BITS, mu=0, leak=0, ki=0, llr_shift=0, threshold=0)
    return [
        Case("workload", 4, 1, {0: pilot_a}, {0: enabled(pilot=pilot_a)},
             note="sustained workload, default configuration with a random pilot"),
        Case("cfo", 5, 2, {0: pilot_b}, {0: enabled(pilot=pilot_b)}, cfo_hz=1465.0, noise_power=0.05,
             error_limit=10, note="carrier offset of a quarter turn per slot"),
        Case("misaligned", 4, 3, {0: pilot_c}, {0: enabled(pilot=pilot_c)}, offset=517,
             error_limit=0xFFFF, note="stream starts 517 samples into a slot, mismatch count rises every slot"),
        Case("pilot_rewrite", 4, 4, {0: pilot_d, 2: pilot_e},
             {0: rewrite, 2: replace(rewrite, pilot=pilot_e, mu=7)},
             note="pilot and mu rewritten, taking effect whole at slot 2"),
        Case("config_alt", 4, 5, {0: pilot_f},
             {0: enabled(pilot=pilot_f, mu=5, leak=0, kp=2, ki=7, llr_shift=19, threshold=0x2000)},
             cfo_hz=300.0, note="every configuration field away from its default"),
        Case("overrun", 5, 6, {0: pilot_g}, {0: enabled(pilot=pilot_g)},
             note="workload stream for a bench-made overrun, vectors without the overrun"),
        Case("overdrive", 3, 7, {0: pilot_h}, {0: quiet, 1: overdriven}, cfo_hz=0.0, noise_power=0.0,
             channel=(1.0, 3.0), error_limit=0xFFFF,
             note="noiseless stream with clipped odd samples, then a diverging configuration that saturates the datapath"),
    ]


def build_stream(case):
    return stimulus.make_stream(case.slots, case.pilots, case.seed, cfo_hz=case.cfo_hz,
                                noise_power=case.noise_power, offset=case.offset,
                                extra_words=EXTRA_WORDS, channel=case.channel)


def run_case(case, taps, stream=None, phase_rule="plan"):
    stream = stream or build_stream(case)
    results = model.run(stream.samples, case.slots, case.configs, taps,
                        overruns=case.overruns, phase_rule=phase_rule)
    return stream, results


def config_lines(case):
    lines = []
    previous = model.Config()
    for slot in sorted(case.configs):
        config = case.configs[slot]
        changes = config.registers() if slot == 0 else config.changed_registers(previous)
        for address, value in changes:
            lines.append((slot << 16) | (address << 8) | value)
        lines.append((slot << 16) | (COMMIT << 8))
        previous = config
    return lines


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(case, taps, directory):
    stream, results = run_case(case, taps)
    os.makedirs(directory, exist_ok=True)
    samples = [stimulus.pack_sample(sample) for sample in stream.samples]
    llr = [word for result in results for word in result.llr]
    bits = [pair for slot_bits in stream.bits for pair in slot_bits]
    config = config_lines(case)
    write_hex(os.path.join(directory, "samples.hex"), samples, 6)
    write_hex(os.path.join(directory, "llr.hex"), llr, 3)
    write_hex(os.path.join(directory, "bits.hex"), bits, 1)
    write_hex(os.path.join(directory, "status.hex"), [r.status.packed() for r in results], 20)
    write_hex(os.path.join(directory, "config.hex"), config, 6)
    counts = [case.slots, len(samples), len(llr), len(config), taps, case.error_limit]
    write_hex(os.path.join(directory, "counts.hex"), counts, 8)
    with open(os.path.join(directory, "case.txt"), "w") as handle:
        handle.write("Generated by model/fse_cases.py, do not edit.\n")
        handle.write(f"case = {case.name}\n")
        handle.write(f"purpose = {case.note}\n")
        handle.write(f"taps = {taps}\n")
        handle.write(f"slots = {case.slots}\n")
        handle.write(f"seed = {case.seed}\n")
        handle.write(f"channel = {', '.join(str(h) for h in stream.channel)} at half-symbol spacing\n")
        handle.write(f"carrier offset = {case.cfo_hz} Hz\n")
        handle.write(f"noise power = {case.noise_power}\n")
        handle.write(f"sample offset = {case.offset}\n")
        for slot in sorted(case.configs):
            handle.write(f"configuration at slot {slot} = {case.configs[slot]}\n")
    return stream, results


def print_table(case, results):
    print(f"{case.name}")
    print("  slot  noise   frequency  mismatch  overrun  recip  mean|llr|")
    for k, result in enumerate(results):
        status = result.status
        magnitude = sum(abs(v) for word in result.llr for v in model.llr_fields(word)) / (2 * len(result.llr))
        print(f"  {k:4d}  {status.noise:5d}  {status.frequency:10d}  {status.mismatch_count:8d}"
              f"  {status.overrun_count:7d}  {result.recip:5d}  {magnitude:9.2f}")


def parse_overrun(text):
    slot, first = text.split(":")[:2]
    last = text.split(":")[2] if text.count(":") == 2 else first
    return int(slot), (int(first), int(last))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=model.taps_from_environment())
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--case", action="append", help="only these cases")
    parser.add_argument("--overrun", action="append", default=[],
                        help="SLOT:FIRST[:LAST] erased from data symbol FIRST, filtered up to LAST")
    args = parser.parse_args()
    for case in case_list():
        if args.case and case.name not in args.case:
            continue
        if args.overrun:
            case.overruns = dict(parse_overrun(text) for text in args.overrun)
        _, results = write_case(case, args.taps, os.path.join(args.out, case.name))
        print_table(case, results)


if __name__ == "__main__":
    main()
