import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def signoff_run(folder):
    report = os.path.join(folder, "report.json")
    log = folder.rstrip("/") + ".log"
    with open(report) as stream:
        content = json.load(stream)
    verdicts = [line.strip() for line in open(log) if line.startswith("SIGNOFF ")]
    if not verdicts:
        raise ValueError(f"{log} has no verdict")
    return f"{verdicts[-1]} (signoff {content['version']}, report.json {file_sum(report)})"


parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True)
parser.add_argument("--run", default="")
parser.add_argument("--tools", default="")
parser.add_argument("--signoff", action="append", default=[])
parser.add_argument("--manifest", default="MANIFEST")
parser.add_argument("--sums", default="SHA256SUMS")
parser.add_argument("--revision", default="", help="a revision's name and what it changes")
parser.add_argument("--base-commit", default="", help="the release commit that a revision starts from")
parser.add_argument("--base", action="append", default=[], help="a file of the release that a revision keeps")
parser.add_argument("--base-report", action="append", default=[], help="a report.json whose inputs hold the base's sums")
parser.add_argument("--grade", default="", help="a speed grade's name, clock and function")
parser.add_argument("files", nargs="+", help="HANDOFF_FILE=ORIGIN")
arguments = parser.parse_args()


def base_lines():
    try:
        full = git("rev-parse", "--verify", f"{arguments.base_commit}^{{commit}}")
    except (OSError, subprocess.CalledProcessError):
        sys.exit(f"FAIL handoff manifest: no commit {arguments.base_commit} for the base")
    found = [f"revision  {arguments.revision}", f"base      commit {full} ({arguments.base_commit})"]
    read = {}
    for report in arguments.base_report:
        try:
            read[report] = json.load(open(report))["inputs"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"FAIL handoff manifest: cannot read the inputs of {report} ({error})")
    for path in arguments.base:
        if not os.path.isfile(path):
            sys.exit(f"FAIL handoff manifest: missing base file {path}")
        digest = file_sum(path)
        listing = [report for report, inputs in read.items() if path in inputs]
        if not listing:
            sys.exit(f"FAIL handoff manifest: none of the base reports read {path}")
        for report in listing:
            if read[report][path] != digest:
                sys.exit(f"FAIL handoff manifest: base {path} is {digest[:12]}, but {report} read {read[report][path][:12]}")
        found.append(f"base      {digest}  {path}")
    return found


# HEADER
lines = base_lines() if arguments.revision else []
if arguments.grade:
    lines.append(f"grade     {arguments.grade}")
try:
    commit = git("rev-parse", "HEAD")
    described = git("describe", "--always", "--dirty", "--abbrev=7")
except (OSError, subprocess.CalledProcessError) as error:
    sys.exit(f"FAIL handoff manifest: no commit for the checkout ({error})")
lines += [
    f"commit    {commit} ({described})",
    f"run       {arguments.run or 'not named, give HANDOFF_RUN'}",
    f"build     {os.path.realpath(os.path.dirname(arguments.root.rstrip('/')))}",
    f"written   {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
    f"tools     {arguments.tools}",
]
for folder in arguments.signoff:
    try:
        lines.append(f"signoff   {signoff_run(folder)}")
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL handoff manifest: no whole sign-off run in {folder} ({error})")

# FILES
lines += ["", "sha256" + " " * 60 + "bytes      file  from"]
sums = []
for pair in arguments.files:
    path, _, origin = pair.partition("=")
    if not os.path.isfile(path):
        sys.exit(f"FAIL handoff manifest: missing {path}")
    name = os.path.relpath(path, arguments.root)
    digest = file_sum(path)
    lines.append(f"{digest}  {os.path.getsize(path):>9}  {name}  {origin}")
    sums.append(f"{digest}  {name}")

with open(os.path.join(arguments.root, arguments.manifest), "w") as stream:
    stream.write("\n".join(lines) + "\n")
with open(os.path.join(arguments.root, arguments.sums), "w") as stream:
    stream.write("\n".join(sums) + "\n")
print(f"handoff manifest: {len(sums)} files, commit {described}")
