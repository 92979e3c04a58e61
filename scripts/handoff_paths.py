import argparse
import os
import re
import sys

# An absolute or home path: a slash that starts a word and is followed by a
# name, as in /opt/x or ~/x. Hierarchical pins (u_a/CLK), comments (//, /*)
# and division (a / b) do not match.
ABSOLUTE = re.compile(r"(?<![\w.\]\)\\/*$~-])~?(?:/[\w.+-]+)+/?")
# A command that reads another file, at the start of a command or inside brackets.
READER = re.compile(r"(?:^|[\[;])\s*(source|include|load|open|exec|read_\w+)\b")
ENVIRONMENT = re.compile(r"\benv\(")
PARENT = re.compile(r"(?<![\w.])\.\./")
LIBERTY_INCLUDE = re.compile(r"\binclude_file\s*\(")
VERILOG_INCLUDE = re.compile(r"`include\b")
SPEF_BODY = re.compile(r"^\*(NAME_MAP|POWER_NETS|GROUND_NETS|PORTS|D_NET|R_NET)\b")
PRINTABLE = re.compile(rb"[\x20-\x7e]{6,}")


def absolute(text):
    return [match.group(0) for match in ABSOLUTE.finditer(text) if match.group(0).count("/") > 1 or "." in match.group(0) or match.group(0)[0] == "~"]


def sdc(lines):
    for number, line in lines:
        reader = READER.search(line) if not line.lstrip().startswith("#") else None
        if reader:
            yield number, f"{reader.group(1)} reads another file"
        for path in absolute(line):
            yield number, f"absolute path {path}"
        if ENVIRONMENT.search(line):
            yield number, "reads the environment"
        if PARENT.search(line):
            yield number, "names a folder above the hand-off"


def plain(include):
    def check(lines):
        for number, line in lines:
            if include and include.search(line):
                yield number, "includes another file"
            for path in absolute(line):
                yield number, f"absolute path {path}"
    return check


def text_lines(path, header=None):
    with open(path, encoding="utf-8", errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            if header and header.match(line):
                return
            yield number, line


def binary_strings(path):
    with open(path, "rb") as stream:
        content = stream.read()
    for match in PRINTABLE.finditer(content):
        yield f"byte {match.start()}", match.group(0).decode("ascii")


# What is read of each kind of file, and what is looked for in it.
CHECKS = {
    ".sdc": (text_lines, sdc, "every line"),
    ".lib": (text_lines, plain(LIBERTY_INCLUDE), "every line"),
    ".lef": (text_lines, plain(None), "every line"),
    ".def": (text_lines, plain(None), "every line"),
    ".v": (text_lines, plain(VERILOG_INCLUDE), "every line"),
    ".spef": (lambda path: text_lines(path, SPEF_BODY), plain(None), "the header"),
    ".gds": (binary_strings, plain(None), "its strings"),
}

parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+")
parser.add_argument("--show", type=int, default=3, help="findings shown for each file")
arguments = parser.parse_args()

failed = 0
checked = 0
for folder in arguments.folders:
    if not os.path.isdir(folder):
        print(f"FAIL handoff_paths: missing folder {folder}")
        failed += 1
        continue
    for directory, _, names in sorted(os.walk(folder)):
        for name in sorted(names):
            path = os.path.join(directory, name)
            label = os.path.relpath(path, os.path.dirname(folder.rstrip("/")))
            kind = os.path.splitext(name)[1]
            if kind not in CHECKS:
                print(f"FAIL handoff_paths {label}: no check for a {kind or 'plain'} file")
                failed += 1
                continue
            read, check, _ = CHECKS[kind]
            findings = list(check(read(path)))
            checked += 1
            if findings:
                failed += 1
                for where, finding in findings[:arguments.show]:
                    print(f"FAIL handoff_paths {label}:{where}: {finding}")
                if len(findings) > arguments.show:
                    print(f"FAIL handoff_paths {label}: {len(findings) - arguments.show} more")

if failed:
    sys.exit(1)
print(f"PASS handoff_paths: {checked} files under {', '.join(arguments.folders)} name nothing outside the hand-off")
