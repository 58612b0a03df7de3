#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

FOLLOWER = "read_hold"
MAX_RUNS = 12


class HostsError(Exception):
    pass


# HOSTS
def dispatcher_tests(bench_files):
    for name in bench_files:
        path = Path(name)
        if not path.is_file():
            raise HostsError(f"{name} is missing")
        text = path.read_text()
        match = re.search(r"task\s+automatic\s+run_test\b(.*?)\bendcase\b", text, re.S)
        if match:
            tests = re.findall(r'^\s*"(\w+)"\s*:', match.group(1), re.M)
            if FOLLOWER not in tests:
                raise HostsError(f"the dispatcher in {name} has no test {FOLLOWER}")
            return tests
    raise HostsError("no bench file holds the test dispatcher (task run_test)")


def plusargs_fields(line):
    fields = {}
    for word in line.split():
        match = re.fullmatch(r"\+(\w+)=(\S+)", word)
        if not match:
            raise HostsError(f"plusargs '{line}': cannot read '{word}'")
        fields[match.group(1)] = match.group(2)
    return fields


def release_seeds(design):
    """A test that runs second (+then) takes the seed of its run."""
    seeds = {}
    for line in design["bench"]["plusargs"]:
        fields = plusargs_fields(line)
        if "test" in fields and "seed" in fields:
            seeds[fields["test"]] = int(fields["seed"])
            if "then" in fields and fields["then"] != FOLLOWER:
                seeds.setdefault(fields["then"], int(fields["seed"]))
    return seeds


def hosts_of_dispatcher(tests, seeds):
    hosts = []
    for test in tests:
        if test == FOLLOWER:
            continue
        if test not in seeds:
            raise HostsError(f"the release's bench gives no seed for test {test}")
        hosts.append((test, seeds[test]))
    return hosts


def hosts_of_cases(cases):
    hosts = []
    for case in cases:
        path = Path(case) / "plusargs"
        if not path.is_file():
            raise HostsError(f"{path} is missing")
        fields = plusargs_fields(path.read_text().strip())
        if fields.get("then") != FOLLOWER or "test" not in fields or "seed" not in fields:
            raise HostsError(f"{path} must give +test, +seed and +then={FOLLOWER}")
        hosts.append((fields["test"], int(fields["seed"])))
    return hosts


# CONFIGURATION
def remapped(name, sources):
    for old, new in sources:
        if name == old or name.startswith(old + "/"):
            return new + name[len(old):]
    return name


def write_configuration(args, design, hosts, folder):
    design = json.loads(json.dumps(design))
    bench = design["bench"]
    design["files"] = [remapped(name, args.sources) for name in design["files"]]
    design["inc"] = [remapped(name, args.sources) for name in design["inc"]]
    bench["files"] = [remapped(name, args.sources) for name in bench["files"]]
    bench["inc"] = [remapped(name, args.sources) for name in bench["inc"]]
    for port, period in args.period:
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if not clocks:
            raise HostsError(f"the design has no clock {port}")
        clocks[0]["period_ns"] = period
        clocks[0]["target_ns"] = period
    bench["plusargs"] = [f"+test={test} +seed={seed} +then={FOLLOWER}" for test, seed in hosts]

    for name in design["files"] + bench["files"]:
        if not Path(name).is_file():
            raise HostsError(f"{name} is missing")

    folder.mkdir(parents=True, exist_ok=True)
    design_path = folder / "design.json"
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    config = folder / f"{args.name}.toml"
    includes = ", ".join(f'"{name}"' for name in args.include)
    macros = "".join(f'\n[[macro]]\nname = "{name}"\n' for name in args.macro)
    config.write_text(f'include = [{includes}]\nname = "read_hold_hosts_{args.name}"\ndesign = "{design_path}"\n{macros}')
    return design, config


# RESULTS
def run_name(test, seed):
    return f"test={test},seed={seed},then={FOLLOWER}"


def read_log(path):
    if not path.is_file():
        return None
    lines = path.read_text(errors="replace").splitlines()
    result = {"then": None, "fails": [], "figures": {}, "last": None}
    for number, line in enumerate(lines):
        if line.endswith(f"then test {FOLLOWER}"):
            result["then"] = number
        elif line.startswith("BENCH FAIL"):
            result["fails"].append((number, line))
        elif line.startswith("FIGURE "):
            words = line.split()
            if len(words) == 3:
                result["figures"][words[1]] = words[2]
        if line.startswith("BENCH "):
            result["last"] = line
    return result


def judge(test, seed, item, log):
    host = {"test": test, "seed": seed, "passed": False, "errors": "", "note": ""}
    if item is None:
        host["note"] = "the bench check has no result for this run"
        return host
    if log is None:
        host["note"] = f"no log of the run ({item.get('text', '')[:120]})"
        return host

    first = [line for number, line in log["fails"] if log["then"] is None or number < log["then"]]
    second = [line for number, line in log["fails"] if log["then"] is not None and number > log["then"]]
    worst = None
    wrong = 0
    for line in second:
        match = re.search(r"gives (\d+) errors in (\d+)", line)
        if line.startswith("BENCH FAIL segment_data") and match:
            wrong += 1
            errors, checked = int(match.group(1)), int(match.group(2))
            if worst is None or errors > worst[0]:
                worst = (errors, checked)

    if first:
        host["note"] = f"the host test failed: {first[0][len('BENCH FAIL '):]}"
    elif log["then"] is None:
        host["note"] = f"{FOLLOWER} never started ({item.get('text', '')[:120]})"
    elif second:
        counts = {}
        for line in second:
            match = re.match(r"BENCH FAIL (\w+): ", line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        host["note"] = f"in {FOLLOWER}: " + ", ".join(f"{check} x{count}" for check, count in counts.items())
        if any("stopped after" in line for line in second):
            host["note"] += " (the bench stopped at its limit of failed checks)"
        if not worst:
            host["note"] += f"; {second[0][len('BENCH FAIL '):][:120]}"
    elif item.get("status") != "pass":
        host["note"] = f"the bench check failed the run: {item.get('text', '')[:120]}"
    elif log["last"] != "BENCH PASS":
        host["note"] = f"the run does not end with BENCH PASS ({log['last']})"
    elif f"{FOLLOWER}_resume_ns" not in log["figures"]:
        host["note"] = f"{FOLLOWER} printed no figures, so it did not finish"
    else:
        host["passed"] = True
        host["errors"] = "0"
        host["note"] = f"resume {log['figures'][f'{FOLLOWER}_resume_ns']} ns after the clear"
        return host

    if worst:
        host["errors"] = f"{worst[0]} in {worst[1]} ({wrong} segments)"
    return host


def summary_line(host):
    verdict = "PASS" if host["passed"] else "FAIL"
    errors = f"; worst {host['errors']}" if host["errors"] and not host["passed"] else ""
    return f"{host['test']}+{FOLLOWER} (seed {host['seed']}): {verdict} {host['note']}{errors}"


def table(name, hosts):
    rows = [("Host test", "Seed", "Result", "Decision errors", "Note")]
    for host in hosts:
        rows.append((host["test"], str(host["seed"]), "pass" if host["passed"] else "FAIL",
                     host["errors"] or "-", host["note"]))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths) + "  " + "=" * max(len(row[4]) for row in rows)
    lines = [f"{FOLLOWER} behind every other test, {name}", "", rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[4])
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    failed = sum(not host["passed"] for host in hosts)
    lines += ["", f"{len(hosts) - failed} of {len(hosts)} hosts pass, {failed} fail"]
    return "\n".join(lines) + "\n"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[], help="a kit macro that the configuration names")
    parser.add_argument("--sources", action="append", default=[], type=lambda text: tuple(text.split("=", 1)))
    parser.add_argument("--period", action="append", default=[],
                        type=lambda text: (text.split("=", 1)[0], float(text.split("=", 1)[1])))
    parser.add_argument("--case", action="append", default=[])
    parser.add_argument("--work", default="build/read_hold_hosts")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    folder = Path(args.work) / args.name
    (folder / "hosts.rst").unlink(missing_ok=True)
    try:
        if not args.include:
            raise HostsError("no limits to include (--include)")
        design = json.loads(Path(args.design).read_text())
        seeds = release_seeds(json.loads(Path(args.seeds).read_text()))
        bench_files = [remapped(name, args.sources) for name in design["bench"]["files"]]
        tests = dispatcher_tests(bench_files)
        hosts = hosts_of_cases(args.case) if args.case else hosts_of_dispatcher(tests, seeds)
        for test, _ in hosts:
            if test not in tests:
                raise HostsError(f"the dispatcher has no test {test}")
        if not hosts:
            raise HostsError("no host test")
        print(f"{len(tests) - 1} tests besides {FOLLOWER} in the dispatcher: {' '.join(t for t in tests if t != FOLLOWER)}")
        # the bench takes at most MAX_RUNS runs, so more hosts go in batches
        batches = [hosts[start:start + MAX_RUNS] for start in range(0, len(hosts), MAX_RUNS)]
        parts = []
        for number, batch in enumerate(batches):
            part = folder if len(batches) == 1 else folder / f"part{number + 1}"
            parts.append((part, batch, write_configuration(args, design, batch, part)[1]))
    except (HostsError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2

    # BENCH
    results = []
    for part, batch, config in parts:
        out = part / "bench"
        command = args.signoff.split() + ["run", str(config), "--only", "bench", "--out", str(out), "-j", str(args.jobs)]
        print(" ".join(command), flush=True)
        with open(part / "signoff.log", "w") as log:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        verdict = [line for line in (part / "signoff.log").read_text().splitlines() if line.startswith("SIGNOFF ")]
        print(verdict[-1] if verdict else f"FAIL: signoff gave no verdict (exit {finished.returncode})")

        items = {}
        report = out / "report.json"
        if report.is_file():
            bench = json.loads(report.read_text()).get("checks", {}).get("bench", {})
            items = {item["name"]: item for item in bench.get("items", [])}

        for test, seed in batch:
            name = run_name(test, seed)
            results.append(judge(test, seed, items.get(f"run/{name}"), read_log(out / "bench" / f"run.{name}.log")))

    text = table(args.name, results)
    (folder / "hosts.rst").write_text(text)
    for host in results:
        print(summary_line(host))
    print(text.splitlines()[-1])
    return 0 if all(host["passed"] for host in results) else 1


if __name__ == "__main__":
    sys.exit(main())
