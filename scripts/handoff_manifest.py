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
parser.add_argument("files", nargs="+", help="HANDOFF_FILE=ORIGIN")
arguments = parser.parse_args()

# HEADER
try:
    commit = git("rev-parse", "HEAD")
    described = git("describe", "--always", "--dirty", "--abbrev=7")
except (OSError, subprocess.CalledProcessError) as error:
    sys.exit(f"FAIL handoff manifest: no commit for the checkout ({error})")
lines = [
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

with open(os.path.join(arguments.root, "MANIFEST"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
with open(os.path.join(arguments.root, "SHA256SUMS"), "w") as stream:
    stream.write("\n".join(sums) + "\n")
print(f"handoff manifest: {len(sums)} files, commit {described}")
