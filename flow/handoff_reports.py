import argparse
import hashlib
import json
import pathlib
import re
import shutil
import sys
import tomllib

ROLES = {"slow": "slow", "typical": "typ", "fast": "fast"}
TIMING_REPORTS = ["setup", "hold", "max_slew", "max_capacitance", "max_fanout", "min_pulse_width"]
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", re.M)
SLACK_DIGITS = 1e-4

errors = []


def fail(message):
    errors.append(message)
    print(f"handoff-reports: {message}")


def read_config(path):
    """Corners, modes, power and files of a sign-off configuration and its includes."""
    config = {"corner": [], "mode": [], "power": {}, "files": {}}
    text = tomllib.loads(path.read_text())
    includes = text.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        included = read_config(pathlib.Path(name))
        config["corner"] += included["corner"]
        config["mode"] += included["mode"]
        config["power"].update(included["power"])
        config["files"].update(included["files"])
    config["corner"] += text.get("corner", [])
    config["mode"] += text.get("mode", [])
    config["power"].update(text.get("power", {}))
    config["files"].update(text.get("files", {}))
    return config


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_spef(first, second):
    """Equal line for line, apart from the date."""
    with open(first) as one, open(second) as other:
        for line, line_other in zip(one, other):
            if line != line_other and not (line.startswith("*DATE") and line_other.startswith("*DATE")):
                return False
        return one.readline() == "" and other.readline() == ""


def copy(source, target, written):
    if not source.is_file():
        fail(f"no {source}")
        return False
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    written.append(target)
    return True


def check_slack(path, report, figure):
    """The worst slack of a timing report is the sign-off figure, to the report's digits."""
    slacks = [float(value) for value in SLACK_LINE.findall(path.read_text())]
    signed = report.get("figures", {}).get(figure)
    if not slacks:
        fail(f"{path} has no slack line")
    elif not isinstance(signed, (int, float)):
        fail(f"the sign-off report has no figure {figure}")
    elif abs(min(slacks) - signed) > SLACK_DIGITS:
        fail(f"{path} has a worst slack of {min(slacks)} ns, the sign-off figure {figure} is {signed} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", type=pathlib.Path, required=True)
    parser.add_argument("--signoff", type=pathlib.Path, required=True)
    parser.add_argument("--odb", type=pathlib.Path, required=True)
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path, required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--power", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    # EARLIER REPORTS
    reports = args.out / "reports"
    shutil.rmtree(reports, ignore_errors=True)
    for old in args.out.glob("srx_chip_*.spef"):
        old.unlink()
    written = []

    # SIGN-OFF RUN
    config = read_config(args.config)
    try:
        report = json.loads((args.signoff / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report: {error}")
        return 1
    checks = report.get("checks", {})
    for group in ("parasitics", "slack", "power", "ir"):
        if group not in checks:
            fail(f"the sign-off run in {args.signoff} did not run '{group}'")
    for key, path in (("odb", args.odb), ("gds", args.gds)):
        signed = report.get("inputs", {}).get(config["files"].get(key, ""))
        if not path.is_file():
            fail(f"no {path}")
        elif signed != sha256(path):
            fail(f"the sign-off run in {args.signoff} read another {key} than {path}")
    if errors:
        return 1

    # CORNERS AND MODES
    corners = {}
    for corner in config["corner"]:
        short = ROLES.get(corner.get("role"))
        if short in corners:
            fail(f"two sign-off corners have the role {corner['role']}")
        corners[short] = corner["name"]
    wanted = args.corners.split()
    for short in wanted:
        if short not in corners:
            fail(f"the sign-off configuration has no {short} corner")
    modes = [mode["name"] for mode in config["mode"]]
    if not modes:
        fail("the sign-off configuration has no mode")
    if errors:
        return 1

    # PARASITICS
    for short in wanted:
        source = args.signoff / "parasitics" / f"{corners[short]}.spef"
        target = args.out / f"srx_chip_{short}.spef"
        if not copy(source, target, written):
            continue
        with open(target) as handle:
            head = handle.read(4096)
        if '*DESIGN "srx_chip"' not in head:
            fail(f"{source} is not a SPEF of srx_chip")
        elif not (args.spef / f"{short}.spef").is_file():
            fail(f"no {args.spef / f'{short}.spef'}, from which the Liberty models were made")
        elif not same_spef(target, args.spef / f"{short}.spef"):
            fail(f"{source} differs from {args.spef / f'{short}.spef'}, from which the Liberty models were made")

    # TIMING
    for mode in modes:
        for short in wanted:
            folder = args.signoff / "timing" / mode / corners[short]
            for name in TIMING_REPORTS:
                target = reports / "timing" / f"{mode}_{short}" / f"{name}.rpt"
                if copy(folder / f"{name}.rpt", target, written) and name in ("setup", "hold"):
                    check_slack(folder / f"{name}.rpt", report, f"{name}_slack_{mode}_{corners[short]}_ns")

    # POWER
    # Sign-off analyses power in one mode and corner, its [power] settings.
    power = checks.get("power", {})
    mode = config["power"].get("mode", modes[0])
    corner = config["power"].get("corner", corners.get("typ"))
    totals = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    figures = {name: entry.get("value") for name, entry in power.get("figures", {}).items()}
    if not totals or f"mode {mode}, corner {corner}" not in totals[0]:
        fail(f"the sign-off power total is not for mode {mode} at {corner}: {totals}")
    elif not isinstance(figures.get("power_mw"), (int, float)):
        fail("the sign-off report has no power_mw figure")
    else:
        target = reports / f"power_{mode}.rpt"
        lines = [f"Power of srx_chip, mode {mode}, corner {corner}, sign-off verdict {report.get('verdict')}", ""]
        lines += [f"{name:<28} {value:.6g}" for name, value in figures.items() if isinstance(value, (int, float))]
        lines += [""] + [f"{item['name']}: {item['status']}, {item['text']}" for item in power.get("items", [])]
        lines += [f"note: {note}" for note in power.get("notes", [])]
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text("\n".join(lines) + "\n")
        written.append(target)
    target = reports / f"power_{mode}_instances.tsv"
    if copy(args.signoff / "power" / "instances.tsv", target, written):
        with open(target) as handle:
            if not handle.readline().startswith("instance\t") or not handle.readline():
                fail(f"{args.signoff / 'power' / 'instances.tsv'} has no instance rows")

    # OPERATING MODES
    # Full load, locked and the stopped idle window, with the bench's activity
    # on the final netlist, and the scan shift, from the power-ratio check.
    for run in ("full", "locked", "stopped", "scan"):
        target = reports / f"power_{run}.rpt"
        if copy(args.power / "power_typical" / f"{run}.power.rpt", target, written):
            if not re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+\S+", target.read_text(), re.M):
                fail(f"{args.power / 'power_typical' / run}.power.rpt has no total")

    # IR DROP
    nets = [item["name"].split("/", 1)[1] for item in checks.get("ir", {}).get("items", [])
            if item.get("name", "").startswith("drop/")]
    if not nets:
        fail("the sign-off report has no IR drop item")
    for net in nets:
        target = reports / f"ir_{net}.rpt"
        if copy(args.signoff / "ir" / f"{net}.log", target, written):
            text = target.read_text()
            if "IR report" not in text or not re.search(r"^Worstcase IR drop\s*:\s*\S+", text, re.M):
                fail(f"{args.signoff / 'ir' / net}.log has no IR report")

    copy(args.signoff / "report.json", reports / "signoff_report.json", written)

    if errors:
        for path in written:
            path.unlink(missing_ok=True)
        shutil.rmtree(reports, ignore_errors=True)
        print(f"handoff-reports: {len(errors)} error(s), no report kept")
        return 1
    for path in written:
        print(f"{path.stat().st_size:>12}  {path}")
    print(f"handoff-reports: {len(written)} files from {args.signoff}, verdict {report.get('verdict')}")
    return 0


sys.exit(main())
