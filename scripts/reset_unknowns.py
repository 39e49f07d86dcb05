import argparse
import re
import sys
from pathlib import Path

OUTPUTS = ["in_ready", "out_valid", "out_first", "out_last", "out_error",
           "cmd_ready", "sts_valid", "mdi_ready", "mdo_valid", "reg_ack"]
RESULT = re.compile(r"^RESET output (\w+) samples (\d+) unknown (\d+) first_ns (-?[\d.]+)$")
DONE = re.compile(r"^RESET DONE reset_ns ([\d.]+) observe_ns ([\d.]+)$")


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def prepare(arguments):
    arguments.out.mkdir(parents=True, exist_ok=True)
    sources = [arguments.cells, *arguments.macros, *arguments.sources, arguments.bench]
    for source in sources:
        if not Path(source).is_file():
            fail(f"reset_{arguments.name}", f"cannot read {source}")
    with (arguments.out / "bench.f").open("w") as output:
        for source in sources:
            output.write(f"{source}\n")
        output.write(f"+reset_ns={arguments.reset_ns}\n")
        output.write(f"+observe_ns={arguments.observe_ns}\n")


def judge(arguments):
    check = f"reset_{arguments.name}"
    try:
        lines = Path(arguments.log).read_text().splitlines()
    except OSError as error:
        fail(check, f"cannot read the simulation log: {error}")
    results = {}
    done = None
    for line in lines:
        if line.startswith("RESET output"):
            match = RESULT.match(line)
            if not match:
                fail(check, f"result line does not parse: {line!r}")
            results[match[1]] = (int(match[2]), int(match[3]), float(match[4]))
        elif line.startswith("RESET DONE"):
            done = DONE.match(line)
            if not done:
                fail(check, f"last line does not parse: {line!r}")

    failures = 0
    for output in OUTPUTS:
        if output not in results:
            print(f"FAIL {check}_{output}: no result from the simulation")
            failures += 1
            continue
        samples, unknown, first = results[output]
        passed = samples > 0 and unknown == 0
        detail = (f"known in all {samples} samples" if passed
                  else f"unknown in {unknown} of {samples} samples, first {first:.3f} ns after release")
        print(f"{'PASS' if passed else 'FAIL'} {check}_{output}: {detail}")
        failures += not passed
    if arguments.status != 0 or not done:
        print(f"FAIL {check}: the simulation ended with status {arguments.status}"
              f"{'' if done else ' before its last line'}")
        failures += 1
    elif float(done[1]) != arguments.reset_ns:
        print(f"FAIL {check}: the resets were held {done[1]} ns, not {arguments.reset_ns} ns")
        failures += 1
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--name", required=True, help="rtl, synthesized or routed")
    parser.add_argument("--sources", nargs="*", default=[])
    parser.add_argument("--cells")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--bench")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--reset-ns", type=float, required=True)
    parser.add_argument("--observe-ns", type=float)
    parser.add_argument("--log")
    parser.add_argument("--status", type=int, default=0)
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
