import argparse
import math
import difflib
import sys
import tomllib

# The row derivative's configuration is the 900 MHz top's with the derivative's
# limits, design, folder, outline and bumps. The constraints and the slice run
# stay the top's. Each rewrite must find its text exactly once, so that a change
# to the top's file that it no longer matches stops the script rather than
# leaving a line of the 900 MHz top.
SCRIPT = "scripts/row_config.py"
FOLDER = "build/boreray_kve_row"

# OUTLINE
# The strip's height comes from the layout's settings (--strip), and the
# floorplan rounds it to the nearest whole 0.27 um row, as done here.
ROW_UM = 0.27
SLICE_WIDTH_UM = 109.944
SLICE_HEIGHT_UM = 170.64
CHANNEL_UM = 9.960
SITE_UM = 0.054
# The row of slices and channels, widened to a whole site.
ROW_WIDTH_UM = round(math.ceil(round((4 * SLICE_WIDTH_UM + 3 * CHANNEL_UM) / SITE_UM, 6)) * SITE_UM, 3)
TOP_DIE = (229.878, 411.48)

# BUMPS
BUMP_PITCH_UM = 50.0
BUMP_ORIGIN_UM = {"VDD": 37.5, "VSS": 12.5}
PAD_UM = 16.0
FEED_OFFSET_UM = 7.0


class ConfigError(Exception):
    pass


def bump_centres(origin, length):
    centres = []
    centre = origin
    while centre + PAD_UM / 2 <= length:
        if centre - PAD_UM / 2 >= 0.0:
            centres.append(centre)
        centre += BUMP_PITCH_UM
    return centres


def bump_lines(net, die):
    width, height = die
    origin = BUMP_ORIGIN_UM[net]
    lines = [f"sources.{net} = [\n"]
    for x in bump_centres(origin, width):
        for y in bump_centres(origin, height):
            points = [("M9", x, y - FEED_OFFSET_UM), ("M9", x, y), ("M9", x, y + FEED_OFFSET_UM),
                      ("M8", x - FEED_OFFSET_UM, y), ("M8", x + FEED_OFFSET_UM, y)]
            lines.append("  " + " ".join(f'["{layer}", {px:.1f}, {py:.1f}],' for layer, px, py in points) + "\n")
    lines.append("]\n")
    return "".join(lines)


def bumps(die):
    return bump_lines("VDD", die) + bump_lines("VSS", die)


def outline_goals(die):
    width, height = die
    return (f'[[goal]]\nfigure = "die_width_um"\nmin = {width - 0.001:.3f}\nmax = {width + 0.001:.3f}\n\n'
            f'[[goal]]\nfigure = "die_height_um"\nmin = {height - 0.001:.3f}\nmax = {height + 0.001:.3f}\n')


TOP_BUMP_NOTE = ("# A net's bumps stand where its M9 and M8 straps cross, 50 um apart, so VDD and VSS alternate on the\n"
                 "# diagonals. Each bump feeds the straps under its 16 um pad at five points, one line a bump.\n")


def strip_height(setting):
    if not math.isfinite(setting) or setting < ROW_UM / 2:
        raise ConfigError(f"a strip of {setting} um holds no {ROW_UM} um row")
    return round(math.floor(setting / ROW_UM + 0.5) * ROW_UM, 3)


def rewrites(strip, die):
    return [
        ('include = "signoff/boreray_kve.limits.toml"\ndesign = "designs/boreray_kve.json"\n',
         'include = "signoff/boreray_kve_row.limits.toml"\ndesign = "$row/boreray_kve_row.json"\n'),
        ('[vars]\n',
         '[vars]\n'
         '# The derivative\'s folder. A probe of another layout names its own.\n'
         f'row = "{FOLDER}"\n'
         '# The released slice, whose own run gives each copy\'s verdict and power.\n'
         'slice = "build/kve_slice"\n'),
        ('synth = "build/boreray_kve/synth.v"\ndef = "build/boreray_kve/$layout.def"\ngds = "build/boreray_kve/final.gds"\n',
         'synth = "$row/synth.v"\ndef = "$row/$layout.def"\ngds = "$row/final.gds"\n'),
        ('lef = "build/kve_slice/kve_slice.lef"\ngds = "build/kve_slice/final.gds"\n'
         'lib = { slow = "build/kve_slice/kve_slice_slow.lib", typical = "build/kve_slice/kve_slice_typical.lib", '
         'fast = "build/kve_slice/kve_slice_fast.lib" }\n',
         'lef = "$slice/kve_slice.lef"\ngds = "$slice/final.gds"\n'
         'lib = { slow = "$slice/kve_slice_slow.lib", typical = "$slice/kve_slice_typical.lib", '
         'fast = "$slice/kve_slice_fast.lib" }\n'),
        (TOP_BUMP_NOTE + '[power]\n' + bumps(TOP_DIE),
         TOP_BUMP_NOTE
         + "# A bump stands only where its whole pad lies on the die, so a crossing less than 8 um from an edge has none.\n"
         + '[power]\n' + bumps(die)),
        ('# OUTLINE\n'
         '# The locked limits hold the outline\'s area. Its width and height stand here as well, so that a change of\n'
         '# aspect at the same area is seen too. Release 1.2 follows the slice at 56% utilization.\n'
         + outline_goals(TOP_DIE),
         '# OUTLINE\n'
         '# The locked limits hold the outline\'s area, and these goals its aspect. The width is four slices and\n'
         f'# three {CHANNEL_UM:.3f} um channels, and the height a slice\'s over the {strip:g} um strip.\n'
         + outline_goals(die)),
        ('# WORKLOAD POWER\n'
         '# Release 1.1 gates the clocks of the SRAMs and of the registers that share an enable. Its target is at most\n'
         '# 90.0 mW at the workload with each slice at its own run\'s power, from 152.0 mW in release 1.0.1 (run 25).\n'
         '[[goal]]\nfigure = "power_mw"\nmin = 0.0\nmax = 90.0\n',
         '# WORKLOAD POWER\n'
         '# The locked limits hold the derivative to the 900 MHz top\'s envelope, 90.0 mW at the workload with each\n'
         '# slice at its own run\'s power.\n'),
    ]

# Lines that the derivative keeps as they are, each of which must stand exactly once.
KEPT = [
    'slice_run = "build/signoff*/kve_slice"\n',
    'sdc = ["constraints/boreray_kve.func.sdc"]\n',
    'sdc = ["constraints/boreray_kve.scan_shift.sdc"]\n',
    'sdc = ["constraints/boreray_kve.scan_capture.sdc"]\n',
    'sdc = ["constraints/boreray_kve.mbist.sdc"]\n',
]


def count_once(source, text, old):
    count = text.count(old)
    if count != 1:
        raise ConfigError(f"{source} holds {count} copies of {old.splitlines()[0]!r}, not one")


def generate(source, setting):
    strip = strip_height(setting)
    die = (ROW_WIDTH_UM, round(SLICE_HEIGHT_UM + strip, 3))
    try:
        with open(source) as stream:
            text = stream.read()
        tomllib.loads(text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ConfigError(f"cannot read {source}: {error}")
    for line in KEPT:
        count_once(source, text, line)
    if text.count(bumps(TOP_DIE)) != 1:
        raise ConfigError(f"the bumps in {source} are not those that the pad rule places on the top's "
                          f"{TOP_DIE[0]:.3f} x {TOP_DIE[1]:.3f} um die")
    for old, new in rewrites(strip, die):
        count_once(source, text, old)
        text = text.replace(old, new)
    result = (f"# Generated by {SCRIPT} from {source}, for the row derivative.\n"
              "# Do not edit it by hand. Change the top's file or the script, then run make row-config.\n\n"
              + text.rstrip("\n") + "\n")
    generated = tomllib.loads(result)

    # LEFT OVER FROM THE TOP
    top_figures = [f"{value + offset:.3f}" for value in TOP_DIE for offset in (-0.001, 0.001)]
    left = [line for line in result.splitlines()
            if "build/boreray_kve/" in line or "boreray_kve.limits" in line or "designs/boreray_kve." in line
            or "build/kve_slice/" in line and not line.startswith(("slice =", "#"))
            or line.startswith(("min =", "max =")) and line.split("=")[1].strip() in top_figures]
    if left:
        raise ConfigError(f"lines of the 900 MHz top left in the generated file: {left[0]}")

    # RESULT
    files = generated.get("files", {})
    goals = {goal["figure"]: goal for goal in generated.get("goal", [])}
    if generated.get("vars", {}).get("row") != FOLDER or not generated["design"].startswith("$row/"):
        raise ConfigError("the generated file does not name the derivative's folder and design")
    if any(not files.get(key, "").startswith("$row/") for key in ("synth", "def", "gds")):
        raise ConfigError("the generated file takes the layout from outside the derivative's folder")
    if "power_mw" in goals:
        raise ConfigError("the generated file keeps the top's workload power goal")
    for figure, size in zip(("die_width_um", "die_height_um"), die):
        goal = goals.get(figure, {})
        if not goal.get("min", 0.0) < size < goal.get("max", 0.0):
            raise ConfigError(f"the generated {figure} goal does not hold the derivative's {size:.3f} um")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the 900 MHz top's configuration")
    parser.add_argument("--strip", type=float, required=True, help="the strip's height in the layout's settings, um")
    parser.add_argument("--out", help="write the configuration here")
    parser.add_argument("--check", help="compare the configuration with this file")
    arguments = parser.parse_args()
    result = generate(arguments.source, arguments.strip)
    if arguments.check:
        try:
            with open(arguments.check) as stream:
                committed = stream.read()
        except OSError as error:
            raise ConfigError(f"cannot read {arguments.check}: {error.strerror}")
        if committed != result:
            diff = list(difflib.unified_diff(committed.splitlines(keepends=True), result.splitlines(keepends=True),
                                             arguments.check, "generated"))
            sys.stdout.writelines(diff)
            changed = sum(1 for line in diff if line[:1] in "+-" and line[:3] not in ("+++", "---"))
            print(f"FAIL row_config: {arguments.check} differs from the output of {SCRIPT} in {changed} lines")
            return 1
        print(f"PASS row_config: {arguments.check} is the output of {SCRIPT} from {arguments.source}")
    elif arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(result)
    else:
        sys.stdout.write(result)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ConfigError as error:
        print(f"FAIL row_config: {error}")
        sys.exit(1)
