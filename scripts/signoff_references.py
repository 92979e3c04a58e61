import argparse
import hashlib
import json
import os
import re
import sys

# Sign-off's timing table names, for each clock, the register that
# at_mean_arrival chose ("nearest CLOCK,PIN") and the clock's arrival at every
# register that a port budget counts from ("reference CLOCK PIN NS"). The flat
# check counts its budgets from the same registers, so the table must belong
# to the layout that is checked.
KIND = re.compile(r"^[a-z_]+$")


class RecordError(Exception):
    pass


def shown(line):
    return line.strip().replace("\t", " ")[:100]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_layout(run, layout):
    report = os.path.join(run, "report.json")
    try:
        with open(report) as stream:
            inputs = json.load(stream)["inputs"]
    except OSError as error:
        raise RecordError(f"cannot read {report}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise RecordError(f"{report} is no sign-off report with its inputs ({error})")
    if not isinstance(inputs, dict) or layout not in inputs:
        raise RecordError(f"the sign-off run in {run} names no {layout} among its inputs")
    if not os.path.isfile(layout):
        raise RecordError(f"missing input {layout}")
    if inputs[layout] != sha256(layout):
        raise RecordError(f"the sign-off run in {run} read another {layout}")


def read_references(path):
    """{clock: (pin, arrival_ps)} of a sign-off timing table."""
    nearest = {}
    arrivals = {}
    complete = False
    try:
        stream = open(path)
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if not KIND.match(fields[0]):
                raise RecordError(f"{path}:{number}: unparsed line '{shown(line)}'")
            if complete:
                raise RecordError(f"{path}:{number}: a row after the table's end")
            if fields[0] == "end":
                complete = True
            elif fields[0] == "nearest":
                clock, _, pin = fields[1].partition(",") if len(fields) == 2 else ("", "", "")
                if not clock or not pin:
                    raise RecordError(f"{path}:{number}: unparsed nearest row '{shown(line)}'")
                if nearest.get(clock, pin) != pin:
                    raise RecordError(f"{path}: sign-off chose both {nearest[clock]} and {pin} for {clock}")
                nearest[clock] = pin
            elif fields[0] == "reference":
                try:
                    _, clock, pin, arrival = fields
                    arrivals[clock, pin] = float(arrival) * 1000.0
                except ValueError:
                    raise RecordError(f"{path}:{number}: unparsed reference row '{shown(line)}'")
    if not complete:
        raise RecordError(f"{path} stops before its end row")
    if not nearest:
        raise RecordError(f"{path} names no register that at_mean_arrival chose")
    references = {}
    for clock, pin in nearest.items():
        if (clock, pin) not in arrivals:
            raise RecordError(f"{path} has no arrival of {clock} at {pin}, its budgets' reference")
        references[clock] = (pin, arrivals[clock, pin])
    return references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the top's sign-off run folder")
    parser.add_argument("--def", dest="layout", required=True, help="the top's DEF that the run must have read")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="NAME:CODE, such as slow:SS")
    parser.add_argument("--out", required=True, help="folder for one MODE_NAME.tsv a reading")
    arguments = parser.parse_args()

    try:
        check_layout(arguments.run, arguments.layout)
    except RecordError as error:
        print(f"FAIL flat_timing: {error}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    failed = False
    count = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            name, _, code = corner.partition(":")
            target = os.path.join(arguments.out, f"{mode}_{name}.tsv")
            if os.path.exists(target):
                os.remove(target)
            try:
                references = read_references(os.path.join(arguments.run, "timing", mode, code, "sta.tsv"))
            except RecordError as error:
                print(f"FAIL flat_timing {mode} {name}: {error}")
                failed = True
                continue
            with open(target, "w") as stream:
                for clock in sorted(references):
                    pin, arrival = references[clock]
                    stream.write(f"reference\t{clock}\t{pin}\t{arrival:.3f}\n")
            count += len(references)
    if failed:
        return 1
    readings = len(arguments.modes) * len(arguments.corners)
    print(f"PASS flat_timing: the sign-off run in {arguments.run} read {arguments.layout} as it is now, "
          f"and names {count} reference registers in {readings} readings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
